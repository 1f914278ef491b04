source [file dirname [info script]]/settings.tcl
set log_prefix spares
source [file dirname [info script]]/eco_common.tcl

proc fail {message} {
    puts "spares: error: $message"
    puts "spares: FAIL"
    exit 1
}

foreach file [list $::env(SPARES_START) $::env(SPARES_START_ORDER)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# the routed database of release 1.1, timed with sign-off's Liberty
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [concat $::env(LIB_SLOW) $::env(LIB_FAST)] {
    read_liberty $lib
}
read_db $::env(SPARES_START)
set ::clock_tree_built 1
read_modes $timing_modes
propagate_clocks
stage_hook spares

extract_as_signoff start
set before [scene_slacks]
print_slacks before $before

# places of the start's cells, fillers aside, and every net's wiring
proc wiring {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    set text ""
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            append text [$via getName]
        } else {
            append text [[$shape getTechLayer] getName]
        }
        append text " [$box xMin] [$box yMin] [$box xMax] [$box yMax];"
    }
    return $text
}

set start_places {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
}
set start_wiring {}
foreach net [[block] getNets] {
    dict set start_wiring [$net getName] [wiring $net]
}

set_routing_layers -signal Metal2-Metal5
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The clusters stand on a diagonal lattice of 225 um pitch, from the lower
# left of the standard cells' centres and 140 um up. A lattice point is kept
# where it is the nearest one (Manhattan, ties to the lower index) to some
# standard cell, so that none is put out over a macro or the empty core.
set pitch 225.0
set lift 140.0
set cluster_count 30
if {[info exists ::env(SPARES_CLUSTERS)] && $::env(SPARES_CLUSTERS) ne ""} {
    set cluster_count $::env(SPARES_CLUSTERS)
}
set centres {}
foreach inst [[block] getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match CORE* $type] && $type ne "CORE_SPACER" && [$inst isPlaced]} {
        lappend centres [centre $inst]
    }
}
set x0 [tcl::mathfunc::min {*}[lmap centre $centres {lindex $centre 0}]]
set y0 [tcl::mathfunc::min {*}[lmap centre $centres {lindex $centre 1}]]
# a later release keeps the lattice of release 1.2, whose origin it names
if {[info exists ::env(SPARES_ORIGIN)] && $::env(SPARES_ORIGIN) ne ""} {
    lassign $::env(SPARES_ORIGIN) x0 y0
}
puts [format "spares: %d standard cells, lower left centre %.2f %.2f" [llength $centres] $x0 $y0]

set lattice {}
foreach centre $centres {
    lassign $centre x y
    set u [expr {($x - $x0) / $pitch}]
    set v [expr {($y - $y0 - $lift) / $pitch}]
    set best ""
    foreach i [list [expr {int(floor($u))}] [expr {int(floor($u)) + 1}]] {
        foreach j [list [expr {int(floor($v))}] [expr {int(floor($v)) + 1}]] {
            if {($i + $j) % 2 != 0} {
                continue
            }
            set distance [expr {abs($u - $i) + abs($v - $j)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $i $j]
            }
        }
    }
    dict set lattice [lrange $best 1 2] 1
}
set points [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $lattice]]]
if {[llength $points] != $cluster_count} {
    fail "[llength $points] lattice points hold standard cells, the plan has $cluster_count clusters"
}

# free stretches of the rows, outside the memories and the placement
# blockages round them
set keepouts {}
foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [macro_list] {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set stretches {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$ky0 >= [$box yMax] || $ky1 <= [$box yMin]} {
            continue
        }
        set rest {}
        foreach stretch $free {
            lassign $stretch a b
            if {$kx0 > $a} {
                lappend rest [list $a [expr {min($b, $kx0)}]]
            }
            if {$kx1 < $b} {
                lappend rest [list [expr {max($a, $kx1)}] $b]
            }
        }
        set free $rest
    }
    foreach stretch $free {
        lappend stretches [list [lindex $stretch 0] [$box yMin] [lindex $stretch 1] [$box yMax]]
    }
}

# The detailed placer keeps every other cell out of the adc front end's
# region, so the cells of a cluster whose point lies in it join its group.
proc group_at {x y} {
    foreach group [[block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
                return $group
            }
        }
    }
    return ""
}

# a point outside them goes to the middle of the nearest free row
proc nearest_free {x y} {
    global stretches
    set best ""
    foreach stretch $stretches {
        lassign $stretch lx ly ux uy
        if {$lx <= $x && $x <= $ux && $ly <= $y && $y <= $uy} {
            return [list $x $y]
        }
        set fx [expr {min(max($x, $lx), $ux)}]
        set fy [expr {($ly + $uy) / 2}]
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $fx $fy]
        }
    }
    return [lrange $best 1 2]
}

# Each cluster: two reset scan flops and six gates, with every input on one
# of three tie-low cells, eight inputs a tie at most for the Liberty fanout
# limit. Clock low and reset asserted, so the flops never toggle.
set spare_cells {
    dff0 sg13g2_sdfrbpq_1 {CLK RESET_B D SCD SCE}
    dff1 sg13g2_sdfrbpq_1 {CLK RESET_B D SCD SCE}
    mux sg13g2_mux2_1 {A0 A1 S}
    nand sg13g2_nand2_1 {A B}
    nor sg13g2_nor2_1 {A B}
    aoi sg13g2_a22oi_1 {A1 A2 B1 B2}
    inv sg13g2_inv_1 {A}
    buf sg13g2_buf_8 {A}
}
set tie_master sg13g2_tielo
set tie_count 3
set tie_loads 8
set db [ord::get_db]
set added {}
set tie_nets {}

proc new_cluster {index x y} {
    global db tie_master tie_count tie_loads spare_cells added tie_nets
    set cluster [format "spare_c%02d" $index]
    set cells {}
    set ties {}
    for {set tie 0} {$tie < $tie_count} {incr tie} {
        set net [odb::dbNet_create [block] ${cluster}_lo$tie]
        set inst [odb::dbInst_create [block] [$db findMaster $tie_master] ${cluster}_tie$tie]
        [$inst findITerm L_LO] connect $net
        lappend ties $net
        lappend tie_nets $net
        lappend cells $inst
    }
    set load 0
    foreach {kind master pins} $spare_cells {
        set inst [odb::dbInst_create [block] [$db findMaster $master] ${cluster}_$kind]
        foreach pin $pins {
            [$inst findITerm $pin] connect [lindex $ties [expr {$load / $tie_loads}]]
            incr load
        }
        lappend cells $inst
    }
    set group [group_at $x $y]
    if {$group ne ""} {
        foreach inst $cells {
            $group addInst $inst
        }
        puts "spares: $cluster joins the group [$group getName], whose region holds its point"
    }
    lappend added {*}$cells
    return [list $cluster $x $y $cells]
}

set clusters {}
set index 0
foreach point $points {
    lassign $point i j
    set x [dbu [expr {$x0 + $i * $pitch}]]
    set y [dbu [expr {$y0 + $lift + $j * $pitch}]]
    lassign [nearest_free $x $y] fx fy
    set line [format "spares: spare_c%02d lattice point %.1f %.1f" $index [microns $x] [microns $y]]
    if {$fx != $x || $fy != $y} {
        append line [format ", moved out of the keep-outs to %.1f %.1f" [microns $fx] [microns $fy]]
    }
    puts $line
    lappend clusters [new_cluster $index $fx $fy]
    incr index
}
# only the new cells move, into the filler space round their point
remove_fillers
set new_cells {}
foreach inst $added {
    dict set new_cells $inst 1
}
set locked {}
foreach inst [[block] getInsts] {
    if {![dict exists $new_cells $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# what stands on each row once the fillers are gone, keep-outs included
set row_step [dbu $row_height]
set row_base [tcl::mathfunc::min {*}[lmap row [[block] getRows] {[$row getBBox] yMin}]]
set taken {}
proc take {lx ly ux uy} {
    global taken row_step row_base
    for {set k [expr {($ly - $row_base) / $row_step}]} {$row_base + $k * $row_step < $uy} {incr k} {
        dict lappend taken [expr {$row_base + $k * $row_step}] [list $lx $ux]
    }
}
foreach inst [[block] getInsts] {
    if {[$inst isPlaced] && ![dict exists $new_cells $inst]} {
        set box [$inst getBBox]
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach keepout $keepouts {
    take {*}$keepout
}

# The free stretches of the rows round a point, inside the region of the
# cluster's group or outside every region.
proc free_near {x y group} {
    global taken row_step reach
    set window [expr {3 * [dbu $reach]}]
    set gaps {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] + $row_step / 2 - $y) > $window} {
            continue
        }
        set busy [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
        set allowed [list [expr {max([$box xMin], $x - $window)}] [expr {min([$box xMax], $x + $window)}]]
        set whole $allowed
        foreach other [[block] getGroups] {
            set region [$other getRegion]
            if {$region eq "NULL"} {
                continue
            }
            foreach bound [$region getBoundaries] {
                if {[$bound yMin] >= [$box yMax] || [$bound yMax] <= [$box yMin]} {
                    continue
                }
                if {$other eq $group} {
                    lassign $whole start end
                    set allowed [list [expr {max($start, [$bound xMin])}] [expr {min($end, [$bound xMax])}]]
                } else {
                    lappend busy [list [$bound xMin] [$bound xMax]]
                }
            }
        }
        if {$group ne "" && $allowed eq $whole} {
            continue
        }
        lassign $allowed start end
        foreach interval [lsort -integer -index 0 $busy] {
            lassign $interval a b
            if {$b <= $start} {
                continue
            }
            if {$a >= $end} {
                break
            }
            if {$a > $start} {
                lappend gaps [list [$box yMin] [$row getOrient] [$box xMin] [$row getSpacing] $start $a]
            }
            set start [expr {max($start, $b)}]
        }
        if {$start < $end} {
            lappend gaps [list [$box yMin] [$row getOrient] [$box xMin] [$row getSpacing] $start $end]
        }
    }
    return $gaps
}

# Metal1 and Metal2 of the routed nets, binned by 5 um. A spare goes where
# no such wire crosses its cell or comes near the pins that its tie net
# reaches, or the router moves that wire aside.
set wire_bin [dbu 5.0]
set wire_boxes {}
proc add_wire_box {layer lx ly ux uy} {
    global wire_bin wire_boxes
    for {set x [expr {$lx / $wire_bin}]} {$x <= $ux / $wire_bin} {incr x} {
        for {set y [expr {$ly / $wire_bin}]} {$y <= $uy / $wire_bin} {incr y} {
            dict lappend wire_boxes "$layer,$x,$y" [list $lx $ly $ux $uy]
        }
    }
}
set shape [odb::dbShape]
foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        set box [$shape getBox]
        foreach layer $layers {
            if {$layer in {Metal1 Metal2}} {
                add_wire_box $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

proc wired {layer lx ly ux uy} {
    global wire_bin wire_boxes
    for {set x [expr {$lx / $wire_bin}]} {$x <= $ux / $wire_bin} {incr x} {
        for {set y [expr {$ly / $wire_bin}]} {$y <= $uy / $wire_bin} {incr y} {
            if {![dict exists $wire_boxes "$layer,$x,$y"]} {
                continue
            }
            foreach box [dict get $wire_boxes "$layer,$x,$y"] {
                lassign $box bx0 by0 bx1 by1
                if {$lx < $bx1 && $bx0 < $ux && $ly < $by1 && $by0 < $uy} {
                    return 1
                }
            }
        }
    }
    return 0
}

# the Metal1 shapes of the pins on tie nets, in the cell's own frame
proc tied_pins {inst} {
    set boxes {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

proc clear_of_wires {inst left bottom orient} {
    set master [$inst getMaster]
    set height [$master getHeight]
    if {[wired Metal1 $left $bottom [expr {$left + [$master getWidth]}] [expr {$bottom + $height}]]} {
        return 0
    }
    set margin [dbu 0.25]
    foreach box [tied_pins $inst] {
        lassign $box lx ly ux uy
        if {$orient eq "MX"} {
            lassign [list [expr {$height - $uy}] [expr {$height - $ly}]] ly uy
        }
        if {[wired Metal2 [expr {$left + $lx - $margin}] [expr {$bottom + $ly - $margin}] \
                [expr {$left + $ux + $margin}] [expr {$bottom + $uy + $margin}]]} {
            return 0
        }
    }
    return 1
}

# The wider cells go first, each to the free site nearest the point that is
# clear of wires, so that the flops take the nearest gaps that hold them.
# Stacked at the point and left to the detailed placer, ten clusters had a
# flop over 30 um away. Where no clear site lies within the reach, the
# nearest free site is taken.
proc plan_cluster {cells x y group} {
    global row_step reach
    set limit [dbu $reach]
    set gaps [free_near $x $y $group]
    set plan {}
    set worst 0
    set crossed 0
    foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
        set width [[$inst getMaster] getWidth]
        set nearest ""
        set clear ""
        set index 0
        foreach gap $gaps {
            lassign $gap row_y orient row_x site a b
            set rise [expr {abs($row_y + $row_step / 2 - $y)}]
            set left [expr {min(max($x - $width / 2, $a), $b - $width)}]
            set start [expr {$row_x + (($left - $row_x) / $site) * $site}]
            foreach left [list $start [expr {$start + $site}]] {
                set distance [expr {abs($left + $width / 2 - $x) + $rise}]
                if {$left >= $a && $left + $width <= $b && ($nearest eq "" || $distance < [lindex $nearest 0])} {
                    set nearest [list $distance $index $left]
                }
            }
            # sites outward from the nearest, while within the reach
            for {set step 0} {$step * $site <= $limit} {incr step} {
                foreach left [list [expr {$start - $step * $site}] [expr {$start + ($step + 1) * $site}]] {
                    set distance [expr {abs($left + $width / 2 - $x) + $rise}]
                    if {$left < $a || $left + $width > $b || $distance > $limit
                            || ($clear ne "" && $distance >= [lindex $clear 0])} {
                        continue
                    }
                    if {[clear_of_wires $inst $left $row_y $orient]} {
                        set clear [list $distance $index $left]
                    }
                }
            }
            incr index
        }
        if {$nearest eq ""} {
            return [list inf {} 0]
        }
        if {$clear ne ""} {
            lassign $clear distance index left
        } else {
            lassign $nearest distance index left
            incr crossed
        }
        lassign [lindex $gaps $index] row_y orient row_x site a b
        set gaps [lreplace $gaps $index $index [list $row_y $orient $row_x $site $a $left] \
            [list $row_y $orient $row_x $site [expr {$left + $width}] $b]]
        lappend plan [list $inst $left $row_y $orient]
        set worst [expr {max($worst, $distance)}]
    }
    return [list [microns $worst] $plan $crossed]
}

# Along the memories' halos the rows can be full, so that the flops find no
# gap within the reach of the plan's point, and elsewhere a wire may cross
# every gap near it. Such a cluster goes to the nearest point, in steps of a
# row height and at most twice the reach away, from which all of its cells
# fit within the reach on sites clear of wires.
proc ring {k} {
    set offsets {}
    for {set a -$k} {$a <= $k} {incr a} {
        set b [expr {$k - abs($a)}]
        lappend offsets [list $a $b]
        if {$b != 0} {
            lappend offsets [list $a [expr {-$b}]]
        }
    }
    return $offsets
}

# fitting within the reach first, then fewer cells under wires, then nearer
proc better {candidate best} {
    global reach
    lassign $candidate worst crossed ring
    lassign $best best_worst best_crossed best_ring
    set fits [expr {$worst <= $reach}]
    set best_fits [expr {$best_worst <= $reach}]
    if {$fits != $best_fits} {
        return $fits
    }
    if {$crossed != $best_crossed} {
        return [expr {$crossed < $best_crossed}]
    }
    if {$ring != $best_ring} {
        return [expr {$ring < $best_ring}]
    }
    return [expr {$worst < $best_worst}]
}

set reach 30.0
set search [expr {2 * $reach}]

proc place_cluster {cluster {trial 0}} {
    global reach search row_height row_step
    lassign $cluster name x y cells
    set group [group_at $x $y]
    lassign [plan_cluster $cells $x $y $group] worst plan crossed
    set best [list $worst $crossed 0 $x $y $plan]
    for {set k 1} {([lindex $best 0] > $reach || [lindex $best 1] > 0) && $k * $row_height <= $search} {incr k} {
        foreach offset [ring $k] {
            lassign $offset a b
            set try_x [expr {$x + $a * $row_step}]
            set try_y [expr {$y + $b * $row_step}]
            lassign [plan_cluster $cells $try_x $try_y $group] worst plan crossed
            if {[better [list $worst $crossed $k] $best]} {
                set best [list $worst $crossed $k $try_x $try_y $plan]
            }
        }
    }
    lassign $best worst crossed ring new_x new_y plan
    if {$trial} {
        return [list $worst $crossed]
    }
    if {$worst eq "inf"} {
        fail "no room for the cells of $name near [microns $x] [microns $y]"
    }
    if {$crossed > 0} {
        puts "spares: $name has $crossed cells where wires cross them"
    }
    if {$new_x != $x || $new_y != $y} {
        puts [format "spares: %s point moved on from %.1f %.1f to %.1f %.1f, where its cells fit within %.1f um" \
            $name [microns $x] [microns $y] [microns $new_x] [microns $new_y] $worst]
    }
    foreach entry $plan {
        lassign $entry inst left bottom orient
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $left $bottom
        set box [$inst getBBox]
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    return [list $name $new_x $new_y $cells]
}

set placed {}
foreach cluster $clusters {
    lappend placed [place_cluster $cluster]
}
set clusters $placed

# Standard cells that a memory's keep-out or a full row leaves farther than
# the gap limit from a spare of some type, centre to centre, get a cluster of
# their own at the middle of those within 250 um of the first of them. The
# limit leaves 2 um of the specification's 250 um, and the count is bounded by the room that the
# utilization range leaves: 5 unless SPARES_GAP_CLUSTERS sets it.
set gap_limit 248.0
set gap_max 5
if {[info exists ::env(SPARES_GAP_CLUSTERS)] && $::env(SPARES_GAP_CLUSTERS) ne ""} {
    set gap_max $::env(SPARES_GAP_CLUSTERS)
}

proc uncovered {} {
    global centres added spare_cells gap_limit
    set kinds {}
    foreach {kind master pins} $spare_cells {
        dict set kinds $master {}
    }
    set points {}
    foreach inst $added {
        set master [[$inst getMaster] getName]
        if {[dict exists $kinds $master]} {
            dict lappend kinds $master [centre $inst]
        }
    }
    set far {}
    foreach centre $centres {
        lassign $centre x y
        dict for {master spots} $kinds {
            set covered 0
            foreach spot $spots {
                if {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y) <= $gap_limit} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                lappend far $centre
                break
            }
        }
    }
    return [lsort -real -index 1 [lsort -real -index 0 $far]]
}

for {set far [uncovered]} {[llength $far] > 0} {set far [uncovered]} {
    if {$index - [llength $points] >= $gap_max} {
        fail "[llength $far] standard cells lie over $gap_limit um from a spare after $gap_max gap clusters"
    }
    # the far cell, a point up to 150 um from it, or the midpoint of two far
    # cells, whose neighbourhood holds the most far cells and that has room
    set spots {}
    foreach centre $far {
        lassign $centre x y
        foreach {dx dy} {0 0 100 0 -100 0 0 100 0 -100 150 0 -150 0 0 150 0 -150} {
            lappend spots [list [expr {$x + $dx}] [expr {$y + $dy}]]
        }
    }
    foreach a $far {
        foreach b $far {
            if {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) <= 2 * ($gap_limit - $reach)} {
                lappend spots [list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]]
            }
        }
    }
    set candidates {}
    foreach centre [lsort -unique $spots] {
        lassign $centre x y
        set count 0
        set spread 0.0
        foreach other $far {
            set distance [expr {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y)}]
            if {$distance <= $gap_limit - $reach} {
                incr count
                set spread [expr {$spread + $distance}]
            }
        }
        lappend candidates [list $count $x $y [expr {$spread / $count}]]
    }
    set candidates [lsort -integer -decreasing -index 0 [lsort -real -index 3 $candidates]]
    set chosen ""
    foreach candidate [lrange $candidates 0 19] {
        lassign $candidate count x y
        lassign [nearest_free [dbu $x] [dbu $y]] fx fy
        lassign [place_cluster [list trial $fx $fy [lindex [lindex $clusters 0] 3]] 1] worst crossed
        if {$worst ne "inf" && $worst <= $reach && $crossed == 0} {
            set chosen $candidate
            break
        }
    }
    if {$chosen eq ""} {
        fail "no room for a gap cluster near the [llength $far] standard cells over $gap_limit um from a spare"
    }
    puts [format "spares: spare_c%02d for %d cells over %.0f um from a spare, at %.1f %.1f" \
        $index [llength $far] $gap_limit [microns $fx] [microns $fy]]
    foreach inst [lindex [set cluster [new_cluster $index $fx $fy]] 3] {
        dict set new_cells $inst 1
    }
    lappend clusters [place_cluster $cluster]
    incr index
}
puts "spares: [llength $clusters] clusters, [llength $added] cells added, [llength $tie_nets] tie nets"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set far 0
foreach cluster $clusters {
    lassign $cluster name x y cells
    set farthest 0.0
    foreach inst $cells {
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - [microns $x]) + abs($cy - [microns $y])}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $reach} {
            puts [format "spares: %s at %.2f %.2f, %.1f um from the point" [$inst getName] $cx $cy $distance]
        }
    }
    puts [format "spares: %s at %.1f %.1f, cells within %.1f um" $name [microns $x] [microns $y] $farthest]
    if {$farthest > $reach} {
        incr far
    }
}
if {$far > 0} {
    fail "$far clusters have a cell more than $reach um from their point"
}

filler_placement $fill_cells
global_connect

global_route -end_incremental

# The router sees the fill, so the fill goes from the tie nets' corridors and
# the new cells' boxes, as in the ECO stage.
foreach net $tie_nets {
    keep_fill_off_guides $net
}
foreach inst $added {
    foreach layer $signal_layers {
        keep_fill_off $layer [$inst getBBox]
    }
}
set cleared [clear_fill]
puts "spares: $cleared fill shapes taken out of [llength [lsort -unique $fill_corridors]] corridors"

set markers [route_changes $build_dir/spares_drc.rpt]

# every net whose wiring the router changed, the tie nets and any other
set tie_names [lmap net $tie_nets {$net getName}]
set rerouted {}
set others {}
foreach net [[block] getNets] {
    set name [$net getName]
    if {[dict exists $start_wiring $name] && [dict get $start_wiring $name] eq [wiring $net]} {
        continue
    }
    lappend rerouted $net
    if {$name ni $tie_names} {
        lappend others $name
    }
}
puts "spares: nets rerouted [llength $rerouted] (tie nets [expr {[llength $rerouted] - [llength $others]}], other [llength $others])"
foreach name $others {
    puts "spares: rerouted other net $name"
}

# fill beside every changed wire and via goes too, as in the ECO stage, and
# the GDS step fills Metal1 to Metal4 again
foreach net $rerouted {
    keep_fill_off_wires $net
}
set cleared [clear_fill]
puts "spares: $cleared fill shapes taken out beside the new wires"

# no cell of the start moved
set moved 0
dict for {name place} $start_places {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        puts "spares: error: $name of the start is gone"
        incr moved
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        puts "spares: error: $name moved from $place"
        incr moved
    }
}
puts "spares: [dict size $start_places] cells of the start, $moved moved or gone"

# timing against the start, at both corners and in both modes
extract_as_signoff spares
set after [scene_slacks]
print_slacks after $after
set worse [worse_than_start $before $after]

set spef_failed [catch write_route_spef message]
if {$spef_failed} {
    puts "spares: error: route.spef not written: $message"
}

set placement_failed [catch {check_placement -verbose}]
if {$placement_failed} {
    puts "spares: error: the placement check failed"
}
check_macros
check_supplies
close_stage spares
file copy -force $::env(SPARES_START_ORDER) $build_dir/scan_chains.txt

set orient_names {R0 N R90 W R180 S R270 E MY FN MXR90 FW MX FS MYR90 FE}
set report [open $build_dir/spare_list.txt w]
puts $report "# instance cell x_um y_um orientation pin=tie_net..., written by flow/spares.tcl"
foreach cluster $clusters {
    set name [lindex $cluster 0]
    foreach {kind master pins} $spare_cells {
        set inst [[block] findInst ${name}_$kind]
        lassign [$inst getLocation] x y
        set line [format "%s %s %.2f %.2f %s" [$inst getName] $master [microns $x] [microns $y] [dict get $orient_names [$inst getOrient]]]
        foreach pin $pins {
            append line " $pin=[[[$inst findITerm $pin] getNet] getName]"
        }
        puts $report $line
    }
}
close $report

# A start that is a release's frozen layout keeps its timing and wires. A new
# implementation (SPARES_START_FROZEN=0) needs only its cells left in place,
# and sign-off then judges its timing.
if {[info exists ::env(SPARES_START_FROZEN)] && $::env(SPARES_START_FROZEN) eq "0"} {
    if {$worse || [llength $others] > 0} {
        puts "spares: the start is not frozen, so its slack and rerouted neighbours above are reported alone"
    }
    set worse 0
    set others {}
}
if {$worse || $markers > 0 || $moved > 0 || $spef_failed || $placement_failed || [llength $others] > 0} {
    puts "spares: FAIL"
    exit 1
}
puts "spares: PASS"
