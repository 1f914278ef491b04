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

# supply pads by cell, with the net they carry and its type and domain
set supply_cells {
    sg13g2_IOPadVdd {VDD supply core}
    sg13g2_IOPadVss {VSS ground core}
    sg13g2_IOPadIOVdd {IOVDD supply I/O}
    sg13g2_IOPadIOVss {IOVSS ground I/O}
}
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
    if {[dict exists $supply_cells $master]} {
        set kind supply
        lassign [dict get $supply_cells $master] signal type domain
    } else {
        set kind signal
        set signal ""
        set type ""
        set domain I/O
        set net [[$inst findITerm pad] getNet]
        if {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                set signal [$bterm getName]
                set type [string tolower [$bterm getIoType]]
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
    lappend rows [list $edge $along $name $master $kind $signal $x $y $bond_name $bond_x $bond_y $type $domain]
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

proc write_table {channel table} {
    set widths {}
    foreach column [lindex $table 0] {
        lappend widths 0
    }
    foreach fields $table {
        set widths [lmap width $widths field $fields {expr {max($width, [string length $field])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    puts $channel $rule
    foreach fields $table {
        puts $channel [string trimright [join [lmap width $widths field $fields {format "%-${width}s" $field}] "  "]]
        if {$fields eq [lindex $table 0]} {
            puts $channel $rule
        }
    }
    puts $channel $rule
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
puts $rst "Pad list"
puts $rst "========"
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
write_table $rst $table
close $rst

# package pins, counter-clockwise seen from the top with pin 1 at the top of
# the west side. Each side bonds its edge's pads in order from its first pin.
set pins_per_side 16
set sides {west -decreasing south -increasing east -increasing north -decreasing}
set bonding {}
set open_pins {}
set first 1
foreach {edge direction} $sides {
    set pads [lsort -real -index 1 $direction [lsearch -all -inline -index 0 $ordered $edge]]
    for {set pin $first} {$pin < $first + $pins_per_side} {incr pin} {
        set row [lindex $pads [expr {$pin - $first}]]
        if {$row eq ""} {
            lappend open_pins $pin
            lappend bonding [list $pin "" "" "" "not bonded" $edge "" "" ""]
            continue
        }
        lassign $row edge along position name master kind signal x y bond_name bond_x bond_y type domain
        lappend bonding [list $pin $signal $name $master $type $edge $domain $bond_x $bond_y]
    }
    set first [expr {$first + $pins_per_side}]
}

set csv [open $out_dir/bonding_list.csv w]
puts $csv "pin,pad,instance,cell,type,edge,supply,bond_x_um,bond_y_um"
foreach row $bonding {
    lassign $row pin pad name master type edge domain bond_x bond_y
    if {$bond_x ne ""} {
        set bond_x [format %.3f $bond_x]
        set bond_y [format %.3f $bond_y]
    }
    puts $csv [join [list $pin $pad $name $master $type $edge $domain $bond_x $bond_y] ,]
}
close $csv

set rst [open $out_dir/bonding_list.rst w]
puts $rst ".. generated by scripts/pad_list.tcl from the routed layout (make bonding-list), not edited by hand"
puts $rst ""
puts $rst "The package is a QFN-64. Its pins are numbered counter-clockwise seen from the"
puts $rst "top, with the die's north edge up and pin 1 at the top of the west side, 16"
puts $rst "pins a side. Each die edge carries 15 pads, which bond in order to the first 15"
puts $rst "pins of their side, so the last pin of every side is not bonded (pins"
puts $rst "[join [lrange $open_pins 0 end-1] ", "] and [lindex $open_pins end]). The four sides are then bonded alike, and pin 1 carries"
puts $rst "a pad. Signal pads switch at the levels of the I/O supply (IOVDD and IOVSS)."
puts $rst "Bond-pad centres are given in um from the lower left corner of the die."
puts $rst ""
set table [list {pin pad instance cell type edge supply "bond x (um)" "bond y (um)"}]
foreach row $bonding {
    lassign $row pin pad name master type edge domain bond_x bond_y
    if {$bond_x ne ""} {
        set bond_x [format %.2f $bond_x]
        set bond_y [format %.2f $bond_y]
    }
    lappend table [list $pin $pad $name $master $type $edge $domain $bond_x $bond_y]
}
write_table $rst $table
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

# bonding. A bond pad must stand straight out from its own cell, and a signal's
# port must lie on that bond pad, or the pin order above is not the wiring.
foreach row $rows {
    lassign $row edge along name master kind signal x y bond_name bond_x bond_y
    if {$bond_name eq ""} {
        continue
    }
    set offset [expr {$edge in {west east} ? $bond_y - $y : $bond_x - $x}]
    switch $edge {
        west {set outward [expr {$bond_x < $x}]}
        east {set outward [expr {$bond_x > $x}]}
        south {set outward [expr {$bond_y < $y}]}
        north {set outward [expr {$bond_y > $y}]}
    }
    if {abs($offset) > 0.5 || !$outward} {
        fault [format "%s is not in front of %s (%.1f um along the %s edge)" $bond_name $name $offset $edge]
    }
    if {$kind ne "signal"} {
        continue
    }
    set port [[block] findBTerm $signal]
    if {$port eq "NULL"} {
        continue
    }
    set bond [[block] findInst $bond_name]
    if {[[$bond findITerm pad] getNet] ne [$port getNet]} {
        fault "$bond_name is not on the net of $signal"
    }
    set box [$port getBBox]
    set port_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set port_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {abs($port_x - $bond_x) > 0.5 || abs($port_y - $bond_y) > 0.5} {
        fault [format "port %s at (%.1f, %.1f) is not on %s" $signal $port_x $port_y $bond_name]
    }
}
set expected_open {}
for {set side 1} {$side <= 4} {incr side} {
    lappend expected_open [expr {$side * $pins_per_side}]
}
if {$open_pins ne $expected_open} {
    fault "package pins {$open_pins} are not bonded, not {$expected_open}"
}

# the committed copy of the bonding list
if {[info exists ::env(PAD_BONDING_DOC)] && $::env(PAD_BONDING_DOC) ne ""} {
    set committed $::env(PAD_BONDING_DOC)
    if {![file readable $committed]} {
        fault "no bonding list in $committed"
    } else {
        set channel [open $committed]
        set old [read $channel]
        close $channel
        set channel [open $out_dir/bonding_list.rst]
        set new [read $channel]
        close $channel
        if {$old ne $new} {
            fault "$committed differs from the bonding list of [file tail $def_file] ($out_dir/bonding_list.rst)"
        }
    }
}

puts "pad_list: [llength $rows] pads written to $out_dir/pad_list.csv and pad_list.rst"
puts "pad_list: [expr {[llength $bonding] - [llength $open_pins]}] of [llength $bonding] package pins bonded, $out_dir/bonding_list.csv and bonding_list.rst"
if {$faults > 0} {
    puts "pad_list: FAIL, $faults faults in the pad ring and its bonding"
    exit 1
}
puts "pad_list: PASS"
