source [file dirname [info script]]/settings.tcl
set log_prefix eco
source [file dirname [info script]]/eco_common.tcl

foreach file [list $::env(ECO_START) $::env(ECO_PATCH) $::env(ECO_START_ORDER)] {
    if {![file readable $file]} {
        puts "eco: error: cannot read $file"
        exit 1
    }
}

# the routed database of the release, timed with sign-off's Liberty
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [concat $::env(LIB_SLOW) $::env(LIB_FAST)] {
    read_liberty $lib
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_modes $timing_modes
propagate_clocks
stage_hook eco

extract_as_signoff start
set before [scene_slacks]
print_slacks before $before

set_routing_layers -signal Metal2-Metal5
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# the patch: changed endpoints, new cells and new registers, from the cones of
# the patched synthesis
source $::env(ECO_PATCH)
set db [ord::get_db]
array set twin $scan_twins
set touched {}
set added {}

proc net_of {key} {
    global touched
    lassign $key kind first second
    switch $kind {
        new {
            set net [[block] findNet $first]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] $first]
            }
        }
        pin {
            set inst [[block] findInst $first]
            if {$inst eq "NULL"} {
                puts "eco: error: the patch names $first, which the database lacks"
                exit 1
            }
            set iterm [$inst findITerm $second]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] [$inst getName]_$second]
                $iterm connect $net
            }
            set net [nearest_copy $net]
        }
        default {
            puts "eco: error: the patch connects to $key, which this stage does not handle"
            exit 1
        }
    }
    dict set touched [$net getName] 1
    return $net
}

# A signal that the layout carries through buffers or inverter pairs is taken
# from the copy whose driver is nearest to the changed endpoints. A copy that
# leads on to an output pad is taken only if there is no other, and one at the
# fanout limit of 8 only after that, so that no new load lands on a pad's path:
# bist_fail reaches its pad through two inverters, and the read-back of STATUS
# has a copy of its own.
proc repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        return 0
    }
    if {[string match sg13g2_inv_* $master]} {
        return 1
    }
    return -1
}

proc pad_bound {net} {
    set front [list $net]
    set seen {}
    while {[llength $front] > 0} {
        set current [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match PAD* [[$inst getMaster] getType]]} {
                return 1
            }
            if {[repeater $inst] >= 0} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend front [$output getNet]
                    }
                }
            }
        }
    }
    return 0
}

proc nearest_copy {net} {
    global patch_centre
    lassign $patch_centre x y
    set best ""
    set front [list [list $net 0]]
    set seen {}
    while {[llength $front] > 0} {
        lassign [lindex $front 0] current inverted
        set front [lrange $front 1 end]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                if {$inverted} {
                    continue
                }
                set loads 0
                foreach other [$current getITerms] {
                    incr loads [$other isInputSignal]
                }
                lassign [$inst getLocation] dx dy
                set cost [list [expr {[pad_bound $current] + 2 * ($loads >= 8)}] [expr {abs($dx - $x) + abs($dy - $y)}]]
                if {$best eq "" || [lindex $cost 0] < [lindex $best 0]
                        || ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
                    set best [list {*}$cost $current]
                }
            } elseif {[set flip [repeater $inst]] >= 0} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend front [list [$output getNet] [expr {$inverted ^ $flip}]]
                    }
                }
            }
        }
    }
    return [lindex $best 2]
}

set xs {}
set ys {}
foreach endpoint $eco_changed {
    lassign [[[block] findInst [lindex $endpoint 0]] getLocation] x y
    lappend xs $x
    lappend ys $y
}
set patch_centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

set tree_pins {}

# new registers become scan flops, on the clock and reset nets of a register
# that shares both in the patched synthesis
foreach register $eco_registers {
    lassign $register name master pins
    if {![info exists twin($master)]} {
        puts "eco: error: no scan twin of $master"
        exit 1
    }
    set inst [odb::dbInst_create [block] [$db findMaster $twin($master)] $name]
    lappend added $inst
    foreach entry $pins {
        lassign $entry pin key
        if {[lindex $key 0] eq "like"} {
            set sibling [[block] findInst [lindex $key 1]]
            lappend tree_pins [list $inst $pin [[$sibling findITerm $pin] getNet]]
        } else {
            [$inst findITerm $pin] connect [net_of $key]
        }
    }
}

foreach cell $eco_cells {
    lassign $cell name master
    lappend added [odb::dbInst_create [block] [$db findMaster $master] $name]
}
foreach connection $eco_connections {
    lassign $connection name pin key
    [[[block] findInst $name] findITerm $pin] connect [net_of $key]
}

# each changed endpoint leaves its old cone, which is swept where nothing else reads it
set orphans {}
foreach endpoint $eco_changed {
    lassign $endpoint name pin key
    set iterm [[[block] findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    lappend orphans $old
    dict set touched [$old getName] 1
    $iterm connect [net_of $key]
}

set removed {}
while {[llength $orphans] > 0} {
    set net [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    foreach driver $drivers {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential]} {
            continue
        }
        set outputs_used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set outputs_used 1
            }
        }
        if {$outputs_used} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal]} {
                dict set touched [$input getName] 1
                lappend orphans $input
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $eco_changed] endpoints moved to new cones, [llength $added] cells added, [llength $removed] cells swept"
foreach name $removed {
    puts "eco: swept $name"
}

# new cells start at the middle of the placed cells that they join, those
# next to the layout first
set waiting $added
while {[llength $waiting] > 0} {
    set still {}
    foreach inst $waiting {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer ne $inst && [$peer getPlacementStatus] ni {NONE UNPLACED}} {
                    lassign [$peer getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] == 0} {
            lappend still $inst
            continue
        }
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
    }
    if {[llength $still] == [llength $waiting]} {
        puts "eco: error: [[lindex $still 0] getName] joins no placed cell"
        exit 1
    }
    set waiting $still
}

# only the new cells move: fillers go, and every other cell is locked
remove_fillers
set locked {}
foreach inst [[block] getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "eco: placed %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
check_placement -verbose

# Clock, reset and scan enable of a new flop come from the leaf of the same
# tree nearest to it that has room under the fanout limit of 8, since the
# register whose nets the patch names may sit on a full leaf.
proc loads_of {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc buffer_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc tree_root {net} {
    while {[set driver [buffer_driver $net]] ne ""} {
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# a leaf drives flops only, no further buffer of the tree and no memory
proc is_leaf {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && (![$master isSequential] || [$master getType] ne "CORE")} {
            return 0
        }
    }
    return 1
}

proc nearest_leaf {net inst} {
    global max_fanout
    set root [tree_root $net]
    lassign [centre $inst] x y
    set best ""
    foreach candidate [[block] getNets] {
        set driver [buffer_driver $candidate]
        if {$driver eq "" || [loads_of $candidate] >= $max_fanout || ![is_leaf $candidate] || [tree_root $candidate] ne $root} {
            continue
        }
        lassign [centre $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $candidate]
        }
    }
    if {$best eq ""} {
        if {[loads_of $net] < $max_fanout} {
            return $net
        }
        puts "eco: error: no leaf of the tree of [$net getName] has room for [$inst getName]"
        exit 1
    }
    puts [format "eco: nearest leaf with room %s, %.1f um from %s" [[lindex $best 1] getName] [lindex $best 0] [$inst getName]]
    return [lindex $best 1]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# a leaf with room within 150 um whose clock arrives closest to that of the
# next flop in the chain, with a picosecond for each micron of distance
proc matched_leaf {net inst next} {
    global max_fanout
    set root [tree_root $net]
    set wanted [get_property [get_pins -of_objects [get_cells [$next getName]] -filter "name == CLK"] arrival_max_rise]
    lassign [centre $inst] x y
    set best ""
    foreach candidate [[block] getNets] {
        set driver [buffer_driver $candidate]
        if {$driver eq "" || [loads_of $candidate] >= $max_fanout || ![is_leaf $candidate] || [tree_root $candidate] ne $root} {
            continue
        }
        set sink ""
        foreach iterm [$candidate getITerms] {
            if {[$iterm isInputSignal]} {
                set sink $iterm
                break
            }
        }
        lassign [centre $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance > 150.0} {
            continue
        }
        set arrival [get_property [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] arrival_max_rise]
        set cost [expr {abs($arrival - $wanted) + 0.001 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $candidate $arrival]
        }
    }
    if {$best eq ""} {
        return [nearest_leaf $net $inst]
    }
    puts [format "eco: clock leaf %s arrives at %.3f ns against %.3f ns at %s" [[lindex $best 1] getName] [lindex $best 2] $wanted [$next getName]]
    return [lindex $best 1]
}

set max_fanout 8
set clock_like {}
foreach entry $tree_pins {
    lassign $entry inst pin like
    if {$pin eq "CLK"} {
        dict set clock_like [$inst getName] $like
        continue
    }
    set net [nearest_leaf $like $inst]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
    puts "eco: [$inst getName]/$pin on [$net getName], [loads_of $net] loads"
}

# the new flop joins the chain of its clock domain at the place where it keeps
# the serpentine order of the stitch, nearest to it
proc follows {a b} {
    global scan_strip
    set slack [expr {$scan_strip / 2}]
    lassign $a ax ay
    lassign $b bx by
    set from [expr {int(floor(($ax - $slack) / $scan_strip))}]
    set to [expr {int(floor(($bx + $slack) / $scan_strip))}]
    if {$to != $from} {
        return [expr {$to > $from}]
    }
    if {$from % 2 == 0} {
        return [expr {$by <= $ay + $slack}]
    }
    return [expr {$by >= $ay - $slack}]
}

set order {}
set channel [open $::env(ECO_START_ORDER)]
while {[gets $channel line] >= 0} {
    if {![regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> chain index domain name]} {
        puts "eco: error: stitch order line not understood: $line"
        exit 1
    }
    lappend order [list $chain $domain $name]
}
close $channel

set domain_of {}
foreach entry $order {
    dict set domain_of [string map {\\ ""} [lindex $entry 2]] [lindex $entry 1]
}
foreach register $eco_registers {
    lassign $register name master pins
    set inst [[block] findInst $name]
    set sibling [string map {\\ ""} [lindex [lindex [lsearch -inline -index 0 $pins CLK] 1] 1]]
    if {![dict exists $domain_of $sibling]} {
        puts "eco: error: $sibling, whose clock $name takes, is in no chain"
        exit 1
    }
    set domain [dict get $domain_of $sibling]
    set place [centre $inst]
    set clock_root [tree_root [dict get $clock_like $name]]
    set best ""
    for {set index 1} {$index < [llength $order]} {incr index} {
        lassign [lindex $order [expr {$index - 1}]] chain_a domain_a name_a
        lassign [lindex $order $index] chain_b domain_b name_b
        if {$chain_a != $chain_b || $domain_a ne $domain || $domain_b ne $domain || [string match $sync_first_pattern $name_a]} {
            continue
        }
        set a [[block] findInst $name_a]
        set b [[block] findInst $name_b]
        if {![follows [centre $a] $place] || ![follows $place [centre $b]]} {
            continue
        }
        set cost 0.0
        foreach other [list $a $b] {
            lassign [centre $other] x y
            set cost [expr {$cost + abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        }
        # a place before a flop whose clock leaf can take the new flop comes first
        set leaf [[$b findITerm CLK] getNet]
        set full [expr {[buffer_driver $leaf] eq "" || [loads_of $leaf] >= $max_fanout || [tree_root $leaf] ne $clock_root}]
        if {$best eq "" || $full < [lindex $best 3] || ($full == [lindex $best 3] && $cost < [lindex $best 0])} {
            set best [list $cost $index $b $full]
        }
    }
    if {$best eq ""} {
        puts "eco: error: no place in a $domain chain keeps the order for $name"
        exit 1
    }
    lassign $best cost index next full
    set scan_in [$next findITerm SCD]
    set shift_net [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SCD] connect $shift_net
    $scan_in connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCE] connect [nearest_leaf [[$next findITerm SCE] getNet] $inst]

    # The clock comes from the next flop's leaf, so that the short shift path
    # between them sees no skew. Every leaf near it holds the fanout limit of
    # 8, so the flop takes the nearest net above it in the same tree that has
    # room, one buffer earlier, rather than a leaf far away.
    set like [dict get $clock_like [$inst getName]]
    set leaf [[$next findITerm CLK] getNet]
    if {[tree_root $leaf] ne [tree_root $like]} {
        set leaf [matched_leaf $like $inst $next]
    }
    while {[loads_of $leaf] >= $max_fanout && [set driver [buffer_driver $leaf]] ne ""} {
        set leaf [[$driver findITerm A] getNet]
    }
    if {[loads_of $leaf] >= $max_fanout} {
        puts "eco: error: no net of the tree above [[$next findITerm CLK] getNet] has room for [$inst getName]"
        exit 1
    }
    [$inst findITerm CLK] connect $leaf
    dict set touched [$leaf getName] 1
    puts "eco: [$inst getName]/CLK on [$leaf getName], [loads_of $leaf] loads"
    foreach net [list $shift_net [[$inst findITerm Q] getNet] [[$inst findITerm SCE] getNet]] {
        dict set touched [$net getName] 1
    }
    set chain [lindex [lindex $order $index] 0]
    set order [linsert $order $index [list $chain $domain [$inst getName]]]
    puts [format "eco: %s joins chain %d before %s, %.1f um from its neighbours" $name $chain [$next getName] $cost]
}

set report [open $build_dir/scan_chains.txt w]
set position 0
set last -1
foreach entry $order {
    lassign $entry chain domain name
    if {$chain != $last} {
        set position 0
        set last $chain
    }
    puts $report "$chain $position $domain $name"
    incr position
}
close $report

filler_placement $fill_cells
global_connect

# wires of every net whose pins changed are routed again; the metal fill goes
# first and comes back around the new wires
set rerouted 0
foreach name [lsort [dict keys $touched]] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route"

# no net that the patch touched may pass the fanout limit
foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [loads_of $net] > $max_fanout} {
        puts "eco: error: [$net getName] drives [loads_of $net] loads, over the limit of $max_fanout"
        exit 1
    }
}

global_route -end_incremental

# The router sees the fill, so the fill goes from the corridors that global
# routing gave the changed nets, layer by layer, and from the new cells' boxes,
# each with the fill rules' 1 um to other metal. The fill of every other net
# stays as it was signed off.
foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    if {$net ne "NULL"} {
        keep_fill_off_guides $net
    }
}
foreach inst $added {
    foreach layer $signal_layers {
        keep_fill_off $layer [$inst getBBox]
    }
}
set cleared [clear_fill]
puts "eco: $cleared fill shapes taken out of [llength [lsort -unique $fill_corridors]] corridors"

set markers [route_changes $build_dir/eco_drc.rpt]

# The router keeps only its own spacing to fill, and may leave a guide, while
# the kit wants 0.42 um from fill to other metal. Fill within the fill rules'
# 1 um of a new wire or via goes too, on the wire's layers. The corridors are
# not filled again here: fill made in a box does not see the wires beside it,
# and gave 25 markers of 0.42 um from fill to metal in the kit's deck. The
# GDS step fills Metal1 to Metal4 wherever the rules allow, these holes
# included.
foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    if {$net ne "NULL"} {
        keep_fill_off_wires $net
    }
}
set cleared [clear_fill]
puts "eco: $cleared fill shapes taken out beside the new wires"

# timing against the start, at both corners and in both modes
extract_as_signoff eco
set after [scene_slacks]
print_slacks after $after
set worse [worse_than_start $before $after]
report_checks -path_delay min -scenes {func_fast shift_slow} -format end -group_path_count 3
report_checks -path_delay min -scenes shift_slow
report_checks -path_delay max -scenes func_slow -through [get_pins -of_objects [get_cells eco_*]] -format end -group_path_count 5
report_checks -path_delay min -scenes func_fast -through [get_pins -of_objects [get_cells eco_*]] -format end -group_path_count 5

write_route_spef

check_placement -verbose
check_macros
check_supplies
close_stage eco
if {$worse || $markers > 0} {
    puts "eco: FAIL"
    exit 1
}
puts "eco: PASS"
