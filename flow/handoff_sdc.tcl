source [file dirname [info script]]/settings.tcl

set mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_OUTPUT)
foreach file [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SDC) {*}$::env(HANDOFF_LIBS)] {
    if {![file readable $file]} {
        puts "handoff: error: cannot read $file"
        exit 2
    }
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design

# the constraints as sign-off reads them, after the clock trees, with every
# clock propagated, written out flat so that they need none of the files they
# source
set ::clock_tree_built 1
read_checked_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $output.body

set channel [open $output.body]
set body [read $channel]
close $channel
set channel [open $output w]
puts $channel "# $design, mode $mode: $::env(HANDOFF_SDC) as the timer read it, clocks propagated"
puts -nonewline $channel $body
close $channel
file delete $output.body
puts "handoff: $mode constraints written to $output"
