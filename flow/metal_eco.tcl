source [file dirname [info script]]/settings.tcl
set log_prefix metal_eco
source [file dirname [info script]]/eco_common.tcl

proc fail {message} {
    puts "metal_eco: error: $message"
    puts "metal_eco: FAIL"
    exit 1
}

foreach name {METAL_ECO_START METAL_ECO_PLAN METAL_ECO_CONES METAL_ECO_SPARES METAL_ECO_START_ORDER FLOW_SDC FLOW_SHIFT_SDC METAL_ECO_BIST_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        fail "cannot read $name"
    }
}

# the routed database of release 1.2 in every mode and corner of sign-off,
# with its Liberty
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [concat $::env(LIB_SLOW) $::env(LIB_TYP) $::env(LIB_FAST)] {
    read_liberty $lib
}
read_db $::env(METAL_ECO_START)
set ::clock_tree_built 1

set timing_scenes {}
foreach {mode sdc} [list func $::env(FLOW_SDC) shift $::env(FLOW_SHIFT_SDC) bist $::env(METAL_ECO_BIST_SDC)] {
    read_checked_sdc $sdc -mode $mode
    foreach corner {slow typ fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $::env(LIB_[string toupper $corner])
        lappend timing_scenes ${mode}_$corner
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
source $rc_script
stage_hook metal_eco

# sign-off's extraction, its capacitance scaled by corner as sign-off does
proc extract_corners {name} {
    global build_dir timing_scenes flow_dir
    write_def $build_dir/$name.def
    if {[catch {exec env EXTRACT_DEF=$build_dir/$name.def EXTRACT_SPEF=$build_dir/$name.spef \
            openroad -exit -no_init -no_splash -threads $::env(PNR_THREADS) $flow_dir/eco_extract.tcl \
            > $build_dir/${name}_extract.log 2>@1}] || ![file exists $build_dir/$name.spef]} {
        fail "the extraction of $name failed, see $build_dir/${name}_extract.log"
    }
    set source [open $build_dir/$name.spef]
    set text [read $source]
    close $source
    foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
        set scaled [open $build_dir/${name}_$corner.spef w]
        puts -nonewline $scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $scaled
    }
    foreach scene $timing_scenes {
        read_spef -corner $scene $build_dir/${name}_[lindex [split $scene _] end].spef
    }
}

# slack of every endpoint in every scene, setup and hold
proc endpoint_slacks {} {
    global timing_scenes
    set slacks {}
    foreach scene $timing_scenes {
        foreach {check delay} {setup max hold min} {
            foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
                dict set slacks "$scene $check [get_full_name [get_property $path endpoint]]" [get_property $path slack]
            }
        }
    }
    return $slacks
}

extract_corners start
set before [scene_slacks]
print_slacks before $before
set before_ends [endpoint_slacks]
puts "metal_eco: [dict size $before_ends] endpoint slacks at the start"

# wiring of every net and place of every cell at the start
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
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_wiring {}
foreach net [[block] getNets] {
    dict set start_wiring [$net getName] [wiring $net]
}

# the plan against the cones of the patched synthesis
source $::env(METAL_ECO_PLAN)
set cones [open $::env(METAL_ECO_CONES)]
set cone_endpoints {}
set cone_registers {}
foreach line [split [read $cones] \n] {
    if {[regexp {^eco_cones: changed (\S+)$} $line -> endpoint]} {
        lappend cone_endpoints $endpoint
    } elseif {[regexp {^eco_cones: new register (\S+) } $line -> register]} {
        lappend cone_registers $register
    }
}
close $cones
if {[lsort $cone_endpoints] ne [lsort $plan_endpoints]} {
    fail "the cones change [lsort $cone_endpoints], the plan [lsort $plan_endpoints]"
}
if {[llength $cone_registers] != [llength $plan_registers]} {
    fail "the cones add [llength $cone_registers] registers ($cone_registers), the plan [llength $plan_registers]"
}
foreach register $cone_registers {
    if {![string match "[lindex $plan_registers 0]*" $register]} {
        fail "the cones add $register, which the plan lacks"
    }
}
puts "metal_eco: the plan covers the cones' [llength $cone_endpoints] changed endpoints and [llength $cone_registers] new register"

# every spare that the plan takes must be free in the spare list of 1.2
set spare_lines {}
set listing [open $::env(METAL_ECO_SPARES)]
foreach line [split [read $listing] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
        dict set spare_lines [lindex $line 0] $line
    }
}
close $listing
dict for {spare use} $plan_spares {
    if {![dict exists $spare_lines $spare]} {
        fail "$spare is not in the spare list"
    }
    if {[[block] findInst $spare] eq "NULL"} {
        fail "$spare is not in the database"
    }
}

set_routing_layers -signal Metal2-Metal5
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# new nets, then each pin off its old net and onto its new one
set touched {}
dict for {name driver} $plan_nets {
    if {[[block] findNet $name] ne "NULL"} {
        fail "net $name is already in the layout"
    }
    set net [odb::dbNet_create [block] $name]
    lassign $driver inst pin
    [[[block] findInst $inst] findITerm $pin] connect $net
    dict set touched $name 1
}
foreach {inst_name pin net_name} $plan_connections {
    set inst [[block] findInst $inst_name]
    set net [[block] findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        fail "the plan names $inst_name or $net_name, which the layout lacks"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}
puts "metal_eco: [dict size $plan_spares] spares used, [dict size $touched] nets changed, [expr {[llength $plan_connections] / 3}] pins joined"
if {[dict size $touched] != $plan_changed_nets} {
    fail "the plan changes [dict size $touched] nets, not $plan_changed_nets: [lsort [dict keys $touched]]"
}

# fanout of the changed nets under the Liberty limit
set max_fanout 8
foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    puts "metal_eco: net $name drives $loads loads"
    if {$loads > $max_fanout} {
        fail "$name drives $loads loads, over the limit of $max_fanout"
    }
}

# the changed nets are routed again from their new pins
foreach name [dict keys $touched] {
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

foreach name [dict keys $touched] {
    keep_fill_off_guides [[block] findNet $name]
}
set cleared [clear_fill]
puts "metal_eco: $cleared fill shapes taken out of [llength [lsort -unique $fill_corridors]] corridors"

# detailed routing, then jumpers where a new net breaks an antenna rule,
# since a diode is a new cell
detailed_route -output_drc $build_dir/metal_eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
set antennas 0
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas]
    puts "metal_eco: antenna round $round: $antennas nets"
    if {$antennas == 0} {
        break
    }
    repair_antennas $antenna_diode -jumper_only -ratio_margin $antenna_margin
    detailed_route -output_drc $build_dir/metal_eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
}
set markers 0
if {[file exists $build_dir/metal_eco_drc.rpt]} {
    set drc [open $build_dir/metal_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
puts "metal_eco: router markers: $markers"

# no net but the changed ones has new wiring
set rerouted 0
set others {}
foreach net [[block] getNets] {
    set name [$net getName]
    if {[dict exists $start_wiring $name] && [dict get $start_wiring $name] eq [wiring $net]} {
        continue
    }
    incr rerouted
    if {![dict exists $touched $name]} {
        lappend others $name
    }
}
puts "metal_eco: nets rerouted $rerouted (changed nets [expr {$rerouted - [llength $others]}], other [llength $others])"
foreach name $others {
    puts "metal_eco: rerouted other net $name"
}

# fill beside the new wires and vias goes too; the GDS step fills again
foreach name [dict keys $touched] {
    keep_fill_off_wires [[block] findNet $name]
}
set cleared [clear_fill]
puts "metal_eco: $cleared fill shapes taken out beside the new wires"

# every cell of the start, fillers included, with its master, place and orientation
set moved 0
dict for {name place} $start_places {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        puts "metal_eco: error: $name of the start is gone"
        incr moved
    } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        puts "metal_eco: error: $name changed from $place"
        incr moved
    }
}
set added [expr {[llength [[block] getInsts]] - [dict size $start_places]}]
puts "metal_eco: [dict size $start_places] cells of the start, $moved changed or gone, $added added"

# timing against the start in every scene, and every endpoint that moved
extract_corners metal_eco
set after [scene_slacks]
print_slacks after $after
worse_than_start $before $after
set worse 0
foreach scene $timing_scenes {
    foreach {check delay} {setup max hold min} {
        set worst [dict get $after $scene $check]
        if {$worst ne "" && $worst < 0 && $worst < [dict get $before $scene $check] - 0.0005} {
            puts "metal_eco: error: $scene $check violated at $worst ns"
            set worse 1
        }
    }
}
set after_ends [endpoint_slacks]
set shifted 0
dict for {key slack} $after_ends {
    if {![dict exists $before_ends $key]} {
        puts [format "metal_eco: endpoint %s new, slack %.4f ns" $key $slack]
        incr shifted
    } elseif {abs($slack - [dict get $before_ends $key]) > 0.0005} {
        puts [format "metal_eco: endpoint %s moved from %.4f to %.4f ns" $key [dict get $before_ends $key] $slack]
        incr shifted
    }
}
puts "metal_eco: $shifted endpoint slacks moved by more than 0.5 ps, of [dict size $after_ends]"
report_checks -path_delay max -scenes func_slow -through [get_pins -of_objects [get_cells [dict keys $plan_spares]]] -format end -group_path_count 10
report_checks -path_delay min -scenes func_fast -through [get_pins -of_objects [get_cells [dict keys $plan_spares]]] -format end -group_path_count 10
report_checks -path_delay max -scenes func_slow -through [get_pins spare_c14_dff0/Q]
report_checks -path_delay min -scenes func_fast -through [get_pins spare_c14_dff0/Q]

set spef_failed [catch write_route_spef message]
if {$spef_failed} {
    puts "metal_eco: error: route.spef not written: $message"
}
set placement_failed [catch {check_placement -verbose}]
if {$placement_failed} {
    puts "metal_eco: error: the placement check failed"
}
check_supplies
close_stage metal_eco
file copy -force $::env(METAL_ECO_START_ORDER) $build_dir/scan_chains.txt

# the spare list again, each used spare marked with what it takes
set report [open $build_dir/spare_list.txt w]
puts $report "# instance cell x_um y_um orientation pin=net... used=function, written by flow/metal_eco.tcl"
dict for {name line} $spare_lines {
    set inst [[block] findInst $name]
    set text [lrange $line 0 4]
    foreach field [lrange $line 5 end] {
        set pin [lindex [split $field =] 0]
        set net [[$inst findITerm $pin] getNet]
        append text " $pin=[expr {$net eq "NULL" ? "none" : [string map {\\ {}} [$net getName]]}]"
    }
    if {[dict exists $plan_spares $name]} {
        append text " used=[dict get $plan_spares $name]"
    }
    puts $report $text
}
close $report

if {$worse || $markers > 0 || $antennas > 0 || $moved > 0 || $added != 0 || [llength $others] > 0 || $spef_failed || $placement_failed} {
    puts "metal_eco: FAIL"
    exit 1
}
puts "metal_eco: PASS"
