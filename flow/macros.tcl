source [file dirname [info script]]/settings.tcl
open_stage floorplan macros

set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

proc macro_width {name} {
    return [microns [[[find_macro $name] getMaster] getWidth]]
}

proc macro_height {name} {
    return [microns [[[find_macro $name] getMaster] getHeight]]
}

# pins on the lower edge, so R0 faces south and MX faces north
proc put_macro {name x y orient} {
    set inst [find_macro $name]
    set grid 0.005
    set x [expr {round($x / $grid) * $grid}]
    set y [expr {round($y / $grid) * $grid}]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "macro %-10s %-4s at %9.3f %9.3f" $name $orient $x $y]
}

# north edge: delay line and coefficients at the west end, fft buffer east of them
set north_y [expr {$core_y1 - [macro_height u_dline]}]
put_macro u_dline $core_x0 $north_y R0
set x [expr {$core_x0 + [macro_width u_dline] + $macro_gap}]
put_macro u_coef $x [expr {$core_y1 - [macro_height u_coef]}] R0
set x [expr {$x + [macro_width u_coef] + $macro_gap}]
put_macro u_fftbuf $x [expr {$core_y1 - [macro_height u_fftbuf]}] R0

# south edge: channel state at the west end, history pair facing across its channel at the east end
put_macro u_chstate $core_x0 $core_y0 MX
set hist_x [expr {$core_x1 - [macro_width u_hist_lo]}]
put_macro u_hist_lo $hist_x $core_y0 MX
set hist_top [expr {$core_y0 + [macro_height u_hist_lo] + $hist_channel + [macro_height u_hist_hi]}]
put_macro u_hist_hi $hist_x [expr {$hist_top - [macro_height u_hist_hi]}] R0

# east column of two facing frame-store pairs, on the history pair's margin, so
# that the room left goes to the fft pass logic that routes round its upper corner
set height [macro_height u_fstore0]
set column [expr {4 * $height + 2 * $pin_channel + $macro_gap}]
set ceiling [expr {$core_y1 - [macro_height u_fftbuf] - $pin_channel}]
set floor [expr {$hist_top + $macro_halo}]
if {$ceiling - $floor < $column} {
    puts "error: the frame-store column needs $column um and has [expr {$ceiling - $floor}]"
    exit 1
}
set y $floor
set x [expr {$core_x1 - [macro_width u_fstore0]}]
put_macro u_fstore0 $x $y MX
put_macro u_fstore1 $x [expr {$y + $height + $pin_channel}] R0
set y [expr {$y + 2 * $height + $pin_channel + $macro_gap}]
put_macro u_fstore2 $x $y MX
put_macro u_fstore3 $x [expr {$y + $height + $pin_channel}] R0

check_macros
cut_rows -halo_width_x [expr {$macro_gap / 2}] -halo_width_y [expr {$macro_gap / 2}]

# keep-outs: the halo on the pin edge, a narrow margin on the others
set edge_margin [expr {$macro_gap / 2}]
foreach inst [macro_list] {
    set box [$inst getBBox]
    set x0 [expr {[microns [$box xMin]] - $edge_margin}]
    set y0 [expr {[microns [$box yMin]] - $edge_margin}]
    set x1 [expr {[microns [$box xMax]] + $edge_margin}]
    set y1 [expr {[microns [$box yMax]] + $edge_margin}]
    if {[$inst getOrient] eq "R0"} {
        set y0 [expr {[microns [$box yMin]] - $macro_halo}]
    } else {
        set y1 [expr {[microns [$box yMax]] + $macro_halo}]
    }
    set x0 [expr {max($x0, $core_x0)}]
    set y0 [expr {max($y0, $core_y0)}]
    set x1 [expr {min($x1, $core_x1)}]
    set y1 [expr {min($y1, $core_y1)}]
    odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

# adc front end along the west edge between the delay line and the channel state halos
set members {}
set area 0.0
foreach inst [[block] getInsts] {
    if {[string match $adc_region_pattern [$inst getName]]} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
if {[llength $members] == 0} {
    puts "error: no cell of the adc front end"
    exit 1
}
set bottom [expr {$core_y0 + [macro_height u_chstate] + $macro_halo}]
set top [expr {$north_y - $macro_halo}]
set width [expr {max($adc_region_width, $area * $cell_growth / $place_density / ($top - $bottom))}]
set region [odb::dbRegion_create [block] adc_frontend]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $core_x0] [dbu $bottom] [dbu [expr {$core_x0 + $width}]] [dbu $top]
set group [odb::dbGroup_create $region adc_frontend]
foreach inst $members {
    $group addInst $inst
}
puts [format "region adc_frontend: %d cells, %.0f um2, %.1f by %.1f um" [llength $members] $area $width [expr {$top - $bottom}]]

# adc capture flops fixed beside their pads and inside the region, so that the bus keeps its budget
set rows {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] == [dbu $core_x0]} {
        lappend rows $row
    }
}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    set pin [[pad_instance "adc_data\[$bit\]"] findITerm p2c]
    lassign [$pin getAvgXY] ok pin_x pin_y
    set pin_y [expr {min(max($pin_y, [dbu $bottom]), [dbu [expr {$top - $row_height}]])}]
    set x [dbu $core_x0]
    foreach iterm [[$pin getNet] getITerms] {
        if {[[$iterm getMTerm] getName] ne "D"} {
            continue
        }
        set flop [$iterm getInst]
        foreach row $rows {
            set box [$row getBBox]
            if {[$box yMin] <= $pin_y && $pin_y < [$box yMax]} {
                $flop setOrient [$row getOrient]
                $flop setLocation $x [$box yMin]
                $flop setPlacementStatus FIRM
                set x [expr {$x + [[$flop getMaster] getWidth]}]
            }
        }
    }
    if {$x == [dbu $core_x0]} {
        puts "error: no capture flop placed for adc_data\[$bit\]"
        exit 1
    }
}

close_stage macros
