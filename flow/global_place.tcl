source [file dirname [info script]]/settings.tcl
open_stage power_grid global_place

set_routing_layers -signal Metal2-Metal5
set_dont_use $dont_use

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

check_macros
check_supplies
check_endpoints
report_design_area
close_stage global_place
