foreach file [list $::env(CORRELATE_NETLIST) $::env(CORRELATE_SPEF) {*}$::env(CORRELATE_LIBS)] {
    if {![file readable $file]} {
        puts "correlate: error: cannot read $file"
        exit 2
    }
}

# as sign-off times the func mode at one corner
foreach lib $::env(CORRELATE_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CORRELATE_NETLIST)
link_design $::env(CORRELATE_TOP)
read_spef $::env(CORRELATE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

source [file dirname [info script]]/correlate_report.tcl
