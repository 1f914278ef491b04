source [file dirname [info script]]/settings.tcl
open_stage scan_stitch place

set_routing_layers -signal Metal2-Metal5
set_dont_use $dont_use
estimate_parasitics -placement

# scan_en and the other wide nets get their buffer trees here
repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_macros
check_supplies
check_endpoints
report_design_area
report_tns
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -path_group clk_core -fields {slew cap fanout} -digits 3
foreach clock {clk_core clk_adc clk_spi} {
    set setup [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -path_group $clock -path_delay min -group_path_count 1] 0]
    puts [format "slack %s: setup %.3f ns, hold %.3f ns" $clock [get_property $setup slack] [get_property $hold slack]]
}
close_stage place

# congestion estimate, kept out of the checkpoint
utl::teeStringBegin
global_route -allow_congestion -verbose
set routing [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $routing -> overflow]} {
    puts "error: no congestion figure from global routing"
    exit 1
}
puts "overflow: $overflow"
