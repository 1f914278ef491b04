source [file dirname [info script]]/settings.tcl

set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUTPUT)
set work $::env(HANDOFF_WORK)
foreach file [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC) {*}$::env(HANDOFF_LIBS)] {
    if {![file readable $file]} {
        puts "handoff: error: cannot read $file"
        exit 2
    }
}

# The model would count the board's driving cell into every arc, so its
# constraints leave set_driving_cell out. Each corner has a session of its own,
# because with several corners loaded the fast model takes the slow
# clock-to-output delays.
set channel [open $::env(HANDOFF_SDC)]
set lines [split [read $channel] \n]
close $channel
set model_sdc $work/model_$corner.sdc
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $channel

# derates of the constraints, early and late, for cells and nets
set derate [dict create early,cell 1.0 early,net 1.0 late,cell 1.0 late,net 1.0]
foreach line [lsearch -all -inline -regexp $lines {^\s*set_timing_derate\s}] {
    set words [lrange $line 1 end]
    set factor [lindex $words end]
    set options [lrange $words 0 end-1]
    set kinds {}
    set edge ""
    foreach option $options {
        switch -- $option {
            -early - -late { set edge [string range $option 1 end] }
            -cell_delay { lappend kinds cell }
            -net_delay { lappend kinds net }
            default {
                puts "handoff: error: the model cannot carry '$line'"
                exit 2
            }
        }
    }
    if {$edge eq "" || ![string is double -strict $factor]} {
        puts "handoff: error: cannot read '$line'"
        exit 2
    }
    if {$kinds eq ""} {
        set kinds {cell net}
    }
    foreach kind $kinds {
        dict set derate $edge,$kind $factor
    }
}
puts "handoff: $corner derates [dict get $derate early,cell] and [dict get $derate late,cell] on cells,\
    [dict get $derate early,net] and [dict get $derate late,net] on nets"

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)
read_checked_sdc $model_sdc
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# The model writer sets the derates aside, so they are carried in annotated
# delays instead: the delays are written without derate and without the board
# load, which the writer also sets aside, and read back with each delay
# scaled by its derate. Timing checks keep their library values, but under
# on-chip variation the SDF reader times every check with the maximum value
# of its triple, which for a hold or removal check is the margin at the setup
# analysis's slews. Where a pin's two slews differ (the reset of the SPI
# registers, which an AOI gate drives from spi_cs_n and rst_n), the model's
# hold arcs came out optimistic. Hold and removal checks are therefore written
# with their minimum value twice, setup and recovery with their maximum.
proc scale_sdf {input output factors} {
    set in [open $input]
    set out [open $output w]
    set triple {\((-?[0-9.]+)::(-?[0-9.]+)\)}
    while {[gets $in line] >= 0} {
        if {[regexp {\((IOPATH|INTERCONNECT) } $line -> kind]} {
            set kind [expr {$kind eq "IOPATH" ? "cell" : "net"}]
            set result ""
            while {[regexp -indices $triple $line whole min max]} {
                set values [dict create min [string range $line {*}$min] max [string range $line {*}$max]]
                append result [string range $line 0 [expr {[lindex $whole 0] - 1}]]
                append result [format "(%.6f::%.6f)" \
                    [expr {[dict get $values min] * [dict get $factors min,$kind]}] \
                    [expr {[dict get $values [dict get $factors max,source]] * [dict get $factors max,$kind]}]]
                set line [string range $line [expr {[lindex $whole 1] + 1}] end]
            }
            set line $result$line
        } elseif {[regexp {^\s*\((HOLD|REMOVAL|SETUP|RECOVERY) } $line -> check]} {
            set own [expr {$check in {HOLD REMOVAL} ? 1 : 2}]
            regsub $triple $line "(\\${own}::\\${own})" line
        }
        puts $out $line
    }
    close $in
    close $out
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_load 0 [all_outputs]
write_sdf -digits 6 -no_timestamp $work/delays_$corner.sdf

# The late model takes early delays on its minimum paths and late ones on its
# maximum paths, as a check does. Its clock-to-output arcs come from the
# maximum paths alone, so a second model gives the early clock-to-output arcs,
# with the minimum delays, early, in both slots. The maximum delays would not
# do, because they are calculated at the upper end of each pin's capacitance
# range and at the larger slews, which flat timing's minimum paths do not see.
set views {}
foreach {view min_edge max_edge max_source} {late early late max early early early min} {
    set factors [dict create min,cell [dict get $derate $min_edge,cell] min,net [dict get $derate $min_edge,net] \
        max,cell [dict get $derate $max_edge,cell] max,net [dict get $derate $max_edge,net] max,source $max_source]
    scale_sdf $work/delays_$corner.sdf $work/delays_${corner}_$view.sdf $factors
    read_sdf $work/delays_${corner}_$view.sdf
    write_timing_model -library_name ${design}_$corner -cell_name $design $work/model_${corner}_$view.lib
    dict set views $view [dict get $derate $max_edge,cell]
}

# A clock-to-output table holds the delay to the output at the pin's own load,
# from annotated delays, plus the output pad's change with load from its
# Liberty, without derate. Each table is stretched about its value at the
# pin's own load by the cell derate.
proc table_at {indices values load} {
    set last [expr {[llength $indices] - 1}]
    set upper 1
    while {$upper < $last && [lindex $indices $upper] < $load} {
        incr upper
    }
    set lower [expr {$upper - 1}]
    set x0 [lindex $indices $lower]
    set x1 [lindex $indices $upper]
    set y0 [lindex $values $lower]
    set y1 [lindex $values $upper]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc numbers {text} {
    return [lmap value [split [string map {" " ""} $text] ,] {string trim $value}]
}

# output pins and their timing groups, each group as its lines
proc read_model {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set pins {}
    set pin ""
    set depth 0
    set group {}
    foreach line $lines {
        if {$depth == 0 && [regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
        }
        if {$pin ne "" && [regexp {direction : output;} $line]} {
            dict set pins $pin {}
        }
        if {$pin ne "" && [dict exists $pins $pin] && $depth == 0 && [regexp {^\s*timing\(\)} $line]} {
            set depth 1
            set group [list $line]
            continue
        }
        if {$depth > 0} {
            lappend group $line
            incr depth [regexp -all {\{} $line]
            incr depth -[regexp -all {\}} $line]
            if {$depth == 0} {
                dict lappend pins $pin $group
            }
        }
    }
    return [list $lines $pins]
}

proc pin_load {lines pin} {
    set inside 0
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set inside [expr {$name eq $pin}]
        }
        if {$inside && [regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> load]} {
            return $load
        }
    }
    return -code error "no capacitance for $pin"
}

proc stretch {group load factor} {
    set result {}
    set table ""
    foreach line $group {
        if {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
            set indices {}
        } elseif {[regexp {^\s*(\w+)\(} $line -> other] && $other ni {index_1 values}} {
            set table ""
        }
        if {$table ne "" && [regexp {index_1\("([^"]*)"\)} $line -> text]} {
            set indices [numbers $text]
        }
        if {$table ne "" && [llength $indices] > 1 && [regexp {^(\s*)values\("([^"]*)"\)(.*)$} $line -> indent text tail]} {
            set values [numbers $text]
            set own [table_at $indices $values $load]
            set values [lmap value $values {format %.5f [expr {$own + $factor * ($value - $own)}]}]
            set line "${indent}values(\"[join $values ,]\")$tail"
        }
        lappend result $line
    }
    return $result
}

# The early arcs stand beside the late ones, and a timer takes the later arc
# for setup and the earlier for hold. Each early group keeps one output edge,
# since a timer keeps only one of two groups with the same arcs.
proc one_edge {group edge} {
    set other [expr {$edge eq "rise" ? "fall" : "rise"}]
    set result {}
    set depth 0
    set drop 0
    foreach line $group {
        if {$depth == 1 && [regexp "^\\s*(cell_$other|${other}_transition)\\(" $line]} {
            set drop 1
        }
        set before $depth
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {!$drop} {
            lappend result $line
        }
        if {$drop && $depth == 1 && $before > 1} {
            set drop 0
        }
    }
    return $result
}

lassign [read_model $work/model_${corner}_late.lib] late_lines late_pins
lassign [read_model $work/model_${corner}_early.lib] early_lines early_pins
set channel [open $output w]
set pin ""
set emitted {}
set depth 0
foreach line $late_lines {
    if {$depth > 0} {
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
    }
    if {[dict exists $late_pins $pin] && [regexp {^\s*timing\(\)} $line]} {
        if {$pin ni $emitted} {
            set load [pin_load $late_lines $pin]
            foreach group [dict get $late_pins $pin] {
                puts $channel [join [stretch $group $load [dict get $views late]] \n]
            }
            foreach group [dict get $early_pins $pin] {
                foreach edge {rise fall} {
                    puts $channel [join [one_edge [stretch $group $load [dict get $views early]] $edge] \n]
                }
            }
            lappend emitted $pin
        }
        set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        continue
    }
    puts $channel $line
}
close $channel
puts "handoff: $corner timing model written to $output"
