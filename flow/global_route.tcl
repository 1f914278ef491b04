source [file dirname [info script]]/settings.tcl
open_corner_stage cts global_route

set_routing_layers -signal Metal2-Metal5
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use

proc route_globally {args} {
    utl::teeStringBegin
    global_route -verbose {*}$args
    set routing [utl::teeStringEnd]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $routing -> overflow]} {
        puts "error: no congestion figure from global routing"
        exit 1
    }
    return $overflow
}

set overflow [route_globally -congestion_iterations 100 -congestion_report_file $build_dir/congestion.rpt]
puts "overflow: $overflow"
if {$overflow > 0} {
    puts "error: global routing overflows on $overflow tracks"
    exit 1
}
estimate_parasitics -global_routing

# repair on the routes, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
check_antennas

check_macros
check_supplies
report_design_area
report_corner_slacks
report_checks -path_delay max -scenes func_slow -format end -group_path_count 3
report_checks -path_delay min -scenes func_fast -format end -group_path_count 3
report_checks -path_delay min -scenes {shift_slow shift_fast} -format end -group_path_count 3
close_stage global_route
