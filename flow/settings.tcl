set design tulear_rx
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 4}]

# views
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef]
set sram_sizes {256x32 256x16 64x64 256x64}
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach size $sram_sizes {
    lappend cell_lefs $sram_views/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
    lappend slow_libs $sram_views/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
set rc_script $platform/setRC.tcl
set rcx_rules $platform/rcx_patterns.rules

# floorplan
set utilization 0.52
set cell_growth 1.30
# outline frozen at rtl freeze: the routed cell area of that run (765,735 um2)
# and the macros at 52%, on whole sites across and whole rows up
set core_width 1598.40
set core_height 1598.94
set core_ring_space 35.0
set pad_length 180.0
set bond_pad 70.0
set seal_space 70.0
set row_height 3.78
set site_width 0.48
# least common multiple of row height and site width, so that rows fill the core exactly
set core_step 30.24

# pad ring, each edge in the order of its row (west and east upward, north and south eastward)
set pad_order(west) {
    vdd_w0 adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5]
    adc_clk
    adc_data[6] adc_data[7] adc_data[8] adc_data[9] adc_data[10] adc_data[11] vss_w0
}
set pad_order(north) {
    adc_ovr scan_en test_mode iovdd_n0 scan_in[0] scan_in[1] vdd_n0 scan_in[2] scan_in[3]
    vss_n0 scan_out[0] scan_out[1] iovss_n0 scan_out[2] scan_out[3]
}
set pad_order(east) {
    vdd_e0 iovss_e0 vss_e0 iovdd_e0 vdd_e1 spi_sclk spi_cs_n spi_mosi spi_miso host_irq
    vss_e1 iovdd_e1 vdd_e2 iovss_e1 vss_e2
}
set pad_order(south) {
    vdd_s0 iovss_s0 vss_s0 rst_n bist_en iovdd_s0 vdd_s1 clk_core vss_s1 bist_done bist_fail
    iovss_s1 vdd_s2 iovdd_s1 vss_s2
}
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# macros
set macro_halo 40.0
set pin_channel 140.0
set hist_channel 300.0
set macro_gap 20.0

# adc front end region at the west edge
set adc_region_width 60.0
set adc_region_pattern {u_core?u_adc_frontend?*}
set adc_capture_reach 150.0

# power grid
set ring_width 10.0
# The kit's rule TM2.bR asks for 5 um beside a TopMetal2 line wider than 5 um
# over a run of more than 50 um, which the ring's two nets are. Release 2.0
# sets FLOW_RING_SPACING to 5.0; the layouts of 1.0.1 to 1.3, whose masks
# stand, keep the 3 um that they were drawn with.
set ring_spacing [expr {[info exists ::env(FLOW_RING_SPACING)] ? $::env(FLOW_RING_SPACING) : 3.0}]
set ring_offset 4.0
set rail_width 0.44
set stripe_widths {TopMetal1 2.2 TopMetal2 5.0}
set stripe_pitch 75.6
set strap_width 2.8
set strap_pitch 20.0

# placement
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dllrq_1}
set place_density 0.60
# the clock tree and hold repair still come after placement
set utilization_band 0.10
set setup_margin 0.0

# scan
set scan_chains 4
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set scan_strip 40.0
set scan_enable_fanout 8
set sync_first_pattern {*stage1*}
# synchronizer wrappers and the register of their first stage
set synchronizers {sync_2ff stage1 reset_sync stage1}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# clock trees
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_buffer_distance 100.0
set clock_skew_target 0.2
set hold_margin 0.1
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_buf_2}

# routing
# Metal2 keeps 60% for the wide fft buses that pass the frame-store column; at
# 50% one edge beside the column overflowed by a track that the router still had
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# a stage's tool-specific additions, where the tools provide them
proc stage_hook {stage} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$stage.tcl]} {
        source $::env(FLOW_HOOKS)/$stage.tcl
    }
}

proc load_views {} {
    global tech_lef cell_lefs slow_libs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

proc open_stage {previous stage} {
    global build_dir
    load_views
    read_db $build_dir/$previous.odb
    read_constraints
    stage_hook $stage
}

# stages from the clock tree on time the functional and the shift mode, each at
# the slow and the fast corner, because the functional case analysis hides the
# scan paths. Each mode comes with the variable that names its constraints,
# which know whether the tree stands, since port budgets follow it.
set timing_modes {func FLOW_SDC shift FLOW_SHIFT_SDC}
set timing_scenes {func_slow func_fast shift_slow shift_fast}

# the tree is built in the functional mode alone, which left 0.3 ns more
# functional setup after its repair than a tree built with both modes loaded
proc open_corner_stage {previous stage {tree_built 1}} {
    global build_dir tech_lef cell_lefs timing_modes
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lib [concat $::env(LIB_SLOW) $::env(LIB_FAST)] {
        read_liberty $lib
    }
    read_db $build_dir/$previous.odb
    set ::clock_tree_built $tree_built
    if {$tree_built} {
        read_modes $timing_modes
        propagate_clocks
    } else {
        read_modes [lrange $timing_modes 0 1]
    }
    stage_hook $stage
}

# constraints of each mode, and its two scenes when the mode is new
proc read_modes {modes} {
    global rc_script
    foreach {mode variable} $modes {
        read_checked_sdc $::env($variable) -mode $mode
        if {$mode ni $::modes_read} {
            define_scene ${mode}_slow -mode $mode -liberty $::env(LIB_SLOW)
            define_scene ${mode}_fast -mode $mode -liberty $::env(LIB_FAST)
            lappend ::modes_read $mode
        }
    }
    set_mode func
    source $rc_script
}
set modes_read {}

proc propagate_clocks {} {
    foreach mode $::modes_read {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# worst setup and hold slack and the failing sum of each clock in each scene
proc report_corner_slacks {} {
    global timing_scenes
    foreach scene $timing_scenes {
        foreach clock {clk_core clk_adc clk_spi asynchronous} {
            set line "slack $scene $clock:"
            foreach {check delay} {setup max hold min} {
                set ends [find_timing_paths -path_group $clock -path_delay $delay -scenes $scene \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
                set total 0.0
                foreach end $ends {
                    set total [expr {$total + [get_property $end slack]}]
                }
                set worst [lindex [find_timing_paths -path_group $clock -path_delay $delay -scenes $scene] 0]
                if {$worst eq ""} {
                    append line " $check none,"
                } else {
                    append line [format " %s %.3f ns (%d failing, %.2f ns)," $check [get_property $worst slack] [llength $ends] $total]
                }
            }
            puts [string trimright $line ,]
        }
    }
}

proc close_stage {stage} {
    global build_dir io_fillers
    write_def $build_dir/$stage.def
    write_verilog -remove_cells [list bondpad_70x70 sg13g2_Corner {*}$io_fillers] $build_dir/$stage.v
    write_db $build_dir/$stage.odb
}

# an object that the constraints name but the design lacks fails the stage
proc read_checked_sdc {sdc args} {
    utl::teeStringBegin
    read_sdc {*}$args $sdc
    set messages [utl::teeStringEnd]
    set misses [regexp -all -inline -line {^.*not found.*$} $messages]
    if {[llength $misses] > 0} {
        puts "error: [llength $misses] constraints of $sdc match nothing"
        exit 1
    }
}

proc read_constraints {} {
    global rc_script
    read_checked_sdc $::env(FLOW_SDC)
    source $rc_script
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {value} {
    return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

# the pad that serves a port, or a supply pad by its instance name
proc pad_instance {token} {
    set port [[block] findBTerm $token]
    if {$port ne "NULL"} {
        foreach iterm [[$port getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getType] ne "CORE"} {
                return [$iterm getInst]
            }
        }
    }
    set inst [[block] findInst u_pad_$token]
    if {$inst eq "NULL"} {
        puts "error: no pad for $token"
        exit 1
    }
    return $inst
}

proc find_macro {name} {
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [regexp "(^|\[./\])${name}\[./\]u_sram\$" [$inst getName]]} {
            return $inst
        }
    }
    puts "error: no macro $name"
    exit 1
}

proc macro_list {} {
    set macros {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend macros $inst
        }
    }
    return $macros
}

# placed, inside the core, on the grid, unrotated and apart
proc check_macros {} {
    set core [[block] getCoreArea]
    set grid [dbu 0.005]
    set faults 0
    set boxes {}
    foreach inst [macro_list] {
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} {
            puts "error: macro $name is not placed"
            incr faults
            continue
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            puts "error: macro $name is turned to [$inst getOrient]"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "error: macro $name lies outside the core"
            incr faults
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            puts "error: macro $name is off the manufacturing grid"
            incr faults
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                puts "error: macros $name and $other_name overlap"
                incr faults
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$faults > 0} {
        exit 1
    }
    puts "macros: [llength $boxes] legal"
}

# every supply pin of every cell on its net
proc check_supplies {} {
    set open 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                if {$open < 10} {
                    puts "error: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
                }
                incr open
            }
        }
    }
    if {$open > 0} {
        puts "error: $open supply pins unconnected"
        exit 1
    }
    puts "supplies: every supply pin connected"
}

proc check_endpoints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints
    set report [utl::teeStringEnd]
    if {[regexp {(\d+) unconstrained endpoint} $report -> count] && $count > 0} {
        puts "error: $count unconstrained endpoints"
        exit 1
    }
    puts "endpoints: every endpoint constrained"
}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# clock port and edge of a clock pin, through pads, buffers, inverters and clock gates
proc clock_source {iterm} {
    set inversions 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} {
            return [list $driver [expr {$inversions % 2}]]
        }
        if {$kind ne "pin"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} {
            set net [[$inst findITerm pad] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            if {$kind eq "inv"} {
                incr inversions
            }
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    puts "error: no clock port found for [[$iterm getInst] getName]"
    exit 1
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
