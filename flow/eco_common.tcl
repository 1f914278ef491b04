# procedures of the stages that change a routed layout; each stage sets
# log_prefix to its own name before sourcing this file
set flow_dir [file dirname [info script]]

# Parasitics as sign-off extracts them: OpenROAD's extraction of the written
# DEF with the kit's rules and via resistances, whose capacitance sign-off
# scales by 1.12 at the slow corner and 0.88 at the fast one. The router's own
# extraction reads 0.1 ns less setup slack on the worst path.
proc extract_as_signoff {name} {
    global build_dir timing_scenes flow_dir log_prefix
    write_def $build_dir/$name.def
    if {[catch {exec env EXTRACT_DEF=$build_dir/$name.def EXTRACT_SPEF=$build_dir/$name.spef \
            openroad -exit -no_init -no_splash -threads $::env(PNR_THREADS) $flow_dir/eco_extract.tcl \
            > $build_dir/${name}_extract.log 2>@1} error] || ![file exists $build_dir/$name.spef]} {
        puts "$log_prefix: error: the extraction of $name failed, see $build_dir/${name}_extract.log"
        exit 1
    }
    set source [open $build_dir/$name.spef]
    set text [read $source]
    close $source
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled [open $build_dir/${name}_$corner.spef w]
        puts -nonewline $scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $scaled
    }
    foreach scene $timing_scenes {
        read_spef -corner $scene $build_dir/${name}_[lindex [split $scene _] end].spef
    }
}

# worst setup and hold of each scene, ports included
proc scene_slacks {} {
    global timing_scenes log_prefix
    set slacks {}
    foreach scene $timing_scenes {
        foreach {check delay} {setup max hold min} {
            set worst ""
            foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
                set worst [get_property $path slack]
                puts [format "%s: %s %s %.4f ns at %s" $log_prefix $scene $check $worst [get_full_name [get_property $path endpoint]]]
                break
            }
            dict set slacks $scene $check $worst
        }
    }
    return $slacks
}

proc print_slacks {when slacks} {
    dict for {scene checks} $slacks {
        puts [format "%s: %s %s setup %.4f hold %.4f" $::log_prefix $when $scene [dict get $checks setup] [dict get $checks hold]]
    }
}

# the worst of each check at each corner, over the modes
proc corner_slacks {slacks} {
    set worst {}
    dict for {scene checks} $slacks {
        set corner [lindex [split $scene _] end]
        foreach check {setup hold} {
            set slack [dict get $checks $check]
            if {![dict exists $worst $corner $check] || $slack < [dict get $worst $corner $check]} {
                dict set worst $corner $check $slack
            }
        }
    }
    return $worst
}

# The checks that the specification's targets make, setup at the slow corner
# and hold at both, may read no worse than the start by more than half a
# picosecond, the last digit that sign-off's reports round to. Setup at the
# fast corner is reported beside them.
proc worse_than_start {before after} {
    global log_prefix
    set worse 0
    set start_worst [corner_slacks $before]
    dict for {corner checks} [corner_slacks $after] {
        foreach check {setup hold} {
            set was [dict get $start_worst $corner $check]
            set is [dict get $checks $check]
            puts [format "%s: %s corner, worst %s %.4f ns, start %.4f ns" $log_prefix $corner $check $is $was]
            if {$is < $was - 0.0005 && !($corner eq "fast" && $check eq "setup")} {
                puts "$log_prefix: the $corner corner's $check is worse than the start's"
                set worse 1
            }
        }
    }
    return $worse
}

# Fill comes out where it overlaps a box given to keep_fill_off, grown by the
# fill rules' 1 um to other metal, on the box's layer. The boxes are binned by
# 20 um, since the layout holds some 180,000 fill shapes.
set fill_boxes {}
set fill_corridors {}

proc keep_fill_off {layer box} {
    global fill_boxes fill_corridors
    set margin [dbu 1.0]
    set bin [dbu 20.0]
    set lx [expr {[$box xMin] - $margin}]
    set ly [expr {[$box yMin] - $margin}]
    set ux [expr {[$box xMax] + $margin}]
    set uy [expr {[$box yMax] + $margin}]
    lappend fill_corridors [list $lx $ly $ux $uy]
    for {set x [expr {$lx / $bin}]} {$x <= $ux / $bin} {incr x} {
        for {set y [expr {$ly / $bin}]} {$y <= $uy / $bin} {incr y} {
            dict lappend fill_boxes "$layer,$x,$y" [list $lx $ly $ux $uy]
        }
    }
}

# the corridors that global routing gave a net
proc keep_fill_off_guides {net} {
    foreach guide [$net getGuides] {
        keep_fill_off [[$guide getLayer] getName] [$guide getBox]
    }
}

# a net's wires, and its vias on both of their layers
proc keep_fill_off_wires {net} {
    if {[$net getWire] eq "NULL"} {
        return
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::dbShape]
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
        foreach layer $layers {
            keep_fill_off $layer [$shape getBox]
        }
    }
}

proc clear_fill {} {
    global fill_boxes
    set bin [dbu 20.0]
    set cleared 0
    foreach fill [[block] getFills] {
        set box [$fill getRect]
        set layer [[$fill getTechLayer] getName]
        set hit 0
        for {set x [expr {[$box xMin] / $bin}]} {!$hit && $x <= [$box xMax] / $bin} {incr x} {
            for {set y [expr {[$box yMin] / $bin}]} {!$hit && $y <= [$box yMax] / $bin} {incr y} {
                if {![dict exists $fill_boxes "$layer,$x,$y"]} {
                    continue
                }
                foreach rect [dict get $fill_boxes "$layer,$x,$y"] {
                    if {[$box xMin] < [lindex $rect 2] && [lindex $rect 0] < [$box xMax] && [$box yMin] < [lindex $rect 3] && [lindex $rect 1] < [$box yMax]} {
                        set hit 1
                        break
                    }
                }
            }
        }
        if {$hit} {
            odb::dbFill_destroy $fill
            incr cleared
        }
    }
    set fill_boxes {}
    return $cleared
}

# detailed routing of the changed nets, then antenna repair with the router
# again after each round; returns the router's markers
proc route_changes {report} {
    global antenna_diode antenna_margin log_prefix
    detailed_route -output_drc $report -bottom_routing_layer Metal2 -top_routing_layer Metal5
    for {set round 1} {$round <= 3} {incr round} {
        set violations [check_antennas]
        puts "$log_prefix: antenna round $round: $violations nets"
        if {$violations == 0} {
            break
        }
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_route -output_drc $report -bottom_routing_layer Metal2 -top_routing_layer Metal5
    }
    set markers 0
    if {[file exists $report]} {
        set drc [open $report]
        set markers [regexp -all -line {^\s*violation type:} [read $drc]]
        close $drc
    }
    puts "$log_prefix: router markers: $markers"
    return $markers
}

# the route stage's extraction for the clock reports, without the port nets
proc write_route_spef {} {
    global rcx_rules build_dir
    extract_parasitics -ext_model_file $rcx_rules
    set inner_nets {}
    foreach net [[block] getNets] {
        if {[llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
            lappend inner_nets [$net getName]
        }
    }
    write_spef -nets $inner_nets $build_dir/route.spef
}
