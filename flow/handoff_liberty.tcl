source [file dirname [info script]]/settings.tcl

set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUTPUT)
foreach file [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC) {*}$::env(HANDOFF_LIBS)] {
    if {![file readable $file]} {
        puts "handoff: error: cannot read $file"
        exit 2
    }
}

# The model would count the board's driving cell into every arc, so its
# constraints leave set_driving_cell out. Each corner has a session of its own,
# because with several corners loaded the fast model takes the slow
# clock-to-output delays.
set channel [open $::env(HANDOFF_SDC)]
set lines [split [read $channel] \n]
close $channel
set model_sdc $::env(HANDOFF_WORK)/model_$corner.sdc
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $channel

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)
read_checked_sdc $model_sdc
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1

write_timing_model -library_name ${design}_$corner -cell_name $design $output
puts "handoff: $corner timing model written to $output"
