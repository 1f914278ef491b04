source [file dirname [info script]]/settings.tcl
open_corner_stage place cts 0

set_routing_layers -signal Metal2-Metal5
set_dont_use $dont_use
estimate_parasitics -placement

# trees from the three clock pads
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
    -max_skew $clock_skew_target

# port budgets count from the built tree, and shift joins the functional mode
set ::clock_tree_built 1
read_modes $timing_modes
propagate_clocks
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# hold in both modes at both corners
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

check_placement -verbose
check_macros
check_supplies
report_design_area
report_corner_slacks
report_checks -path_delay max -scenes func_slow -format end -group_path_count 3
report_checks -path_delay min -scenes func_fast -format end -group_path_count 3
report_checks -path_delay min -scenes {shift_slow shift_fast} -format end -group_path_count 3
close_stage cts
