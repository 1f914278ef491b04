set label $::env(HANDOFF_LABEL)
foreach file [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC) {*}$::env(HANDOFF_LIBS)] {
    if {![file readable $file]} {
        puts "handoff: error: cannot read $file"
        exit 2
    }
}

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
puts "readback $label instances [llength [get_cells *]]"
read_spef $::env(HANDOFF_SPEF)

# as sign-off times a mode: propagated clocks, recovery, removal and gating checks
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

puts [format "readback %s setup %.4f" $label [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "readback %s hold %.4f" $label [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# extraction leaves out the port nets, which join a pad to its bond pad
# only by abutment
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "handoff: error: cannot read the parasitic annotation report"
    exit 2
}
puts "readback $label unannotated $unannotated of [llength [get_nets -hierarchical *]] nets"

# worst slack at each port whose budget the timing model carries
proc port_slack {direction port delay} {
    set path [lindex [find_timing_paths $direction $port -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} {
        return none
    }
    return [format %.4f [get_property $path slack]]
}
foreach {pattern direction} {adc_data[*] -from adc_ovr -from spi_mosi -from spi_cs_n -from spi_miso -to} {
    foreach port [get_ports $pattern] {
        puts "readback $label port [get_name $port] setup [port_slack $direction $port max] hold [port_slack $direction $port min]"
    }
}
