source [file dirname [info script]]/settings.tcl

set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
foreach file [list $::env(HANDOFF_LEF) $::env(HANDOFF_MODEL) $::env(HANDOFF_SDC)] {
    if {![file readable $file]} {
        puts "handoff: error: cannot read $file"
        exit 2
    }
}

# the die as a board design reads it: its abstract and its timing model
read_lef $tech_lef
read_lef $::env(HANDOFF_LEF)
read_liberty $::env(HANDOFF_MODEL)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "handoff: error: the abstract holds no macro $design"
    exit 1
}

set signals {}
set supplies 0
foreach pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} {
        incr supplies
    } else {
        lappend signals [$pin getName] [string tolower [$pin getIoType]]
    }
}
set shapes [llength [$master getObstructions]]
puts [format "readback model_%s lef %.2f by %.2f um, %d signal pins, %d supply pins, %d obstruction shapes" $corner \
    [expr {double([$master getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}] \
    [expr {double([$master getHeight]) / [[ord::get_db_tech] getDbUnitsPerMicron]}] \
    [expr {[llength $signals] / 2}] $supplies $shapes]

# every signal pin of the abstract has its pin in the model, with its direction
set library [lindex [get_libs *] 0]
set cell [get_lib_cells [get_name $library]/$design]
if {$cell eq ""} {
    puts "handoff: error: the timing model holds no cell $design"
    exit 1
}
set misses 0
foreach {name direction} $signals {
    set lib_pin [get_lib_pins -quiet [get_name $library]/$design/$name]
    if {$lib_pin eq ""} {
        puts "handoff: error: $name of the abstract is not in the timing model"
        incr misses
    } elseif {[get_property $lib_pin direction] ne $direction} {
        puts "handoff: error: $name is [get_property $lib_pin direction] in the timing model and $direction in the abstract"
        incr misses
    }
}
puts "readback model_$corner pins [expr {[llength $signals] / 2}] of the abstract, $misses not in the model"

# a board that holds the die, with each pin on a port of the same name
foreach {name direction} $signals {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict set ports $base $direction
        lappend bits($base) $bit
    } else {
        dict set ports $name $direction
    }
}
set board_file $work/board_$corner.v
set channel [open $board_file w]
puts $channel "module board ([join [dict keys $ports] {, }]);"
dict for {name direction} $ports {
    if {[info exists bits($name)]} {
        set range [lsort -integer $bits($name)]
        puts $channel "  $direction \[[lindex $range end]:[lindex $range 0]\] $name;"
    } else {
        puts $channel "  $direction $name;"
    }
}
puts $channel "  $design u_die ([join [lmap name [dict keys $ports] {string cat . $name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $board_file
link_design board

# the functional constraints without the driving cells and derates, which the
# model leaves out
read_checked_sdc $::env(HANDOFF_SDC)

# setup and hold at the inputs, and the clock-to-output delay at the load
proc worst_end {direction port delay} {
    return [lindex [find_timing_paths $direction $port -path_delay $delay -sort_by_slack] 0]
}
foreach port [get_ports {adc_data[*] adc_ovr spi_mosi spi_cs_n}] {
    set line "readback model_$corner port [get_name $port]"
    foreach {check delay} {setup max hold min} {
        set end [worst_end -from $port $delay]
        if {$end eq ""} {
            append line " $check none"
        } else {
            append line [format " %s %.4f %s_time %.4f" $check [get_property $end slack] $check [sta::time_sta_ui [$end margin]]]
        }
    }
    puts $line
}

# miso launches on the falling edge of spi_sclk, so its delay counts from
# the arrival of that edge at the die
set clock_pin [get_pins u_die/spi_sclk]
set line "readback model_$corner port spi_miso"
foreach {check delay} {setup max hold min} {
    set end [worst_end -to [get_ports spi_miso] $delay]
    if {$end eq ""} {
        append line " $check none"
    } else {
        # a pin query can free the path ends, so the path is read first
        set slack [get_property $end slack]
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set output_delay [expr {$arrival - [get_property $clock_pin arrival_${delay}_fall]}]
        append line [format " %s %.4f %s_output %.4f" $check $slack $check $output_delay]
    }
}
puts $line
