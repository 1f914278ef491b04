source [file dirname [info script]]/../flow/settings.tcl

set def_file $::env(PAD_DEF)
set out_dir [expr {[info exists ::env(PAD_DIR)] ? $::env(PAD_DIR) : "build/pads"}]
if {![file readable $def_file]} {
    puts "pad_list: error: cannot read $def_file"
    exit 2
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $def_file

set supply_nets {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
lassign [list [microns [[[block] getDieArea] xMin]] [microns [[[block] getDieArea] yMin]] \
    [microns [[[block] getDieArea] xMax]] [microns [[[block] getDieArea] yMax]]] die_x0 die_y0 die_x1 die_y1

# signal or supply of each pad cell, and its edge
set rows {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $supply_nets $master]} {
        set kind supply
        set signal [dict get $supply_nets $master]
    } else {
        set kind signal
        set signal ""
        set net [[$inst findITerm pad] getNet]
        if {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                set signal [$bterm getName]
            }
        }
    }
    lassign [centre $inst] x y
    set distances [list west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    set bond [[block] findInst IO_BOND_$name]
    if {$bond eq "NULL"} {
        lassign {"" "" ""} bond_name bond_x bond_y
    } else {
        set bond_name [$bond getName]
        lassign [centre $bond] bond_x bond_y
    }
    set along [expr {$edge in {west east} ? $y : $x}]
    lappend rows [list $edge $along $name $master $kind $signal $x $y $bond_name $bond_x $bond_y]
}

# west and east rows run northward, north and south rows eastward
set edges {west north east south}
set ordered {}
foreach edge $edges {
    set position 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        incr position
        lappend ordered [linsert $row 2 $position]
        lappend order($edge) [lindex $row 5]
        lappend kinds($edge) [lindex $row 4]
    }
}

file mkdir $out_dir
set csv [open $out_dir/pad_list.csv w]
puts $csv "edge,position,instance,cell,kind,signal,x_um,y_um,bond_pad,bond_x_um,bond_y_um"
foreach row $ordered {
    lassign $row edge along position name master kind signal x y bond_name bond_x bond_y
    puts $csv [join [list $edge $position $name $master $kind $signal [format %.3f $x] [format %.3f $y] \
        $bond_name [format %.3f $bond_x] [format %.3f $bond_y]] ,]
}
close $csv

set rst [open $out_dir/pad_list.rst w]
puts $rst "Pad and bonding list"
puts $rst "===================="
puts $rst ""
puts $rst "The list is written by ``scripts/pad_list.tcl`` from [file tail $def_file]. Coordinates are"
puts $rst "the centres of the pad cell and of its bond pad, in um from the lower left corner"
puts $rst "of the die. West and east rows are numbered from south to north, north and south"
puts $rst "rows from west to east."
puts $rst ""
set table [list {edge position instance cell kind signal x y "bond pad" "bond x" "bond y"}]
foreach row $ordered {
    lassign $row edge along position name master kind signal x y bond_name bond_x bond_y
    lappend table [list $edge $position $name $master $kind $signal [format %.2f $x] [format %.2f $y] $bond_name [format %.2f $bond_x] [format %.2f $bond_y]]
}
set widths {}
foreach column [lindex $table 0] {
    lappend widths 0
}
foreach fields $table {
    set widths [lmap width $widths field $fields {expr {max($width, [string length $field])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
puts $rst $rule
foreach fields $table {
    puts $rst [string trimright [join [lmap width $widths field $fields {format "%-${width}s" $field}] "  "]]
    if {$fields eq [lindex $table 0]} {
        puts $rst $rule
    }
}
puts $rst $rule
close $rst

# the specification's pad ring
set faults 0
proc fault {text} {
    global faults
    puts "pad_list: fail: $text"
    incr faults
}

set expected_signals(west) {adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5]
    adc_data[6] adc_data[7] adc_data[8] adc_data[9] adc_data[10] adc_data[11] adc_clk}
set expected_signals(north) {adc_ovr scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set expected_signals(east) {spi_sclk spi_cs_n spi_mosi spi_miso host_irq}
set expected_signals(south) {clk_core rst_n bist_en bist_done bist_fail}
set expected_supplies(west) {VDD 1 VSS 1 IOVDD 0 IOVSS 0}
set expected_supplies(north) {VDD 1 VSS 1 IOVDD 1 IOVSS 1}
set expected_supplies(east) {VDD 3 VSS 3 IOVDD 2 IOVSS 2}
set expected_supplies(south) {VDD 3 VSS 3 IOVDD 2 IOVSS 2}

if {[llength $rows] != 60} {
    fault "[llength $rows] pads, not 60"
}
foreach edge $edges {
    if {![info exists order($edge)]} {
        fault "no pads on the $edge edge"
        continue
    }
    if {[llength $order($edge)] != 15} {
        fault "[llength $order($edge)] pads on the $edge edge, not 15"
    }
    set signals {}
    foreach signal $order($edge) kind $kinds($edge) {
        if {$kind eq "signal"} {
            lappend signals $signal
        }
    }
    if {[lsort $signals] ne [lsort $expected_signals($edge)]} {
        fault "$edge edge carries {$signals}, not {$expected_signals($edge)}"
    }
    dict for {supply count} $expected_supplies($edge) {
        set found 0
        foreach signal $order($edge) kind $kinds($edge) {
            incr found [expr {$kind eq "supply" && $signal eq $supply}]
        }
        if {$found != $count} {
            fault "$edge edge has $found $supply pads, not $count"
        }
    }
}

# placement rules within an edge
if {[info exists order(west)]} {
    set group [lsearch -all -inline -glob $order(west) adc_*]
    set before [lsearch -exact $group adc_clk]
    set after [expr {[llength $group] - 1 - $before}]
    if {$before < 0 || $before != $after} {
        fault "adc_clk is not in the middle of the ADC group ($before pads before it, $after after)"
    }
}
if {[info exists order(north)] && [lindex $order(north) 0] ne "adc_ovr"} {
    fault "the north edge starts with [lindex $order(north) 0], not adc_ovr"
}
if {[info exists order(south)]} {
    set middle [expr {[llength $order(south)] / 2}]
    if {[lindex $order(south) $middle] ne "clk_core"} {
        fault "the middle pad of the south edge is [lindex $order(south) $middle], not clk_core"
    }
}

# every pad has its bond pad and the cell of its direction
foreach row $rows {
    lassign $row edge along name master kind signal x y bond_name
    if {$bond_name eq ""} {
        fault "$name has no bond pad"
    }
    if {$kind eq "signal"} {
        set port [[block] findBTerm $signal]
        if {$port eq "NULL"} {
            fault "$name reaches no port"
        } elseif {[$port getIoType] eq "INPUT" && $master ne "sg13g2_IOPadIn"} {
            fault "input $signal uses $master"
        } elseif {[$port getIoType] eq "OUTPUT" && ![string match sg13g2_IOPadOut* $master]} {
            fault "output $signal uses $master"
        }
    }
}

puts "pad_list: [llength $rows] pads written to $out_dir/pad_list.csv and pad_list.rst"
if {$faults > 0} {
    puts "pad_list: FAIL, $faults differences from the specification's pad ring"
    exit 1
}
puts "pad_list: PASS"
