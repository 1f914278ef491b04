source [file dirname [info script]]/settings.tcl

# the route stage's session on the final layout: both corners and both modes
# loaded, the flow's Liberty and its own extraction
foreach file [list $build_dir/finish.odb $build_dir/route.spef] {
    if {![file readable $file]} {
        puts "correlate: error: cannot read $file"
        exit 2
    }
}
open_corner_stage finish correlate
read_spef $build_dir/route.spef

source [file dirname [info script]]/correlate_report.tcl
