proc fail {message} {
    puts "irq_delay: error: $message"
    exit 1
}

foreach name {IRQ_CORNER IRQ_DEF IRQ_SPEF IRQ_SDC IRQ_LEFS IRQ_LIBS IRQ_REPORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(IRQ_CORNER)
foreach file [list $::env(IRQ_DEF) $::env(IRQ_SPEF) $::env(IRQ_SDC) {*}$::env(IRQ_LEFS) {*}$::env(IRQ_LIBS)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# one corner, timed as sign-off times it
foreach lef $::env(IRQ_LEFS) {
    read_lef $lef
}
foreach lib $::env(IRQ_LIBS) {
    read_liberty $lib
}
read_def $::env(IRQ_DEF)
read_spef $::env(IRQ_SPEF)
set ::clock_tree_built 1
read_sdc $::env(IRQ_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1

if {[llength [get_ports -quiet {rst_n host_irq}]] != 2} {
    fail "the layout lacks rst_n or host_irq"
}

# The timer stops paths at asynchronous clear pins unless the clear arcs are
# enabled, and the path crosses the reset synchronizer's and the host_irq
# register's. The hold exceptions on both ports would hide the shortest path,
# so they are lifted in this session.
set sta_preset_clear_arcs_enabled 1
unset_path_exceptions -hold -from [get_ports rst_n]
unset_path_exceptions -hold -to [get_ports host_irq]

# rst_n falling at its pad to host_irq falling at its pad
proc path_delay {corner delay} {
    set file $::env(IRQ_REPORTS)/${corner}_$delay.rpt
    file delete $file
    sta::redirect_file_begin $file
    report_checks -path_delay $delay -fall_from [get_ports rst_n] -fall_to [get_ports host_irq] \
        -unconstrained -fields {slew cap input_pins fanout} -digits 4
    sta::redirect_file_end
    if {![file readable $file]} {
        fail "$corner: no $delay report in $file"
    }
    set channel [open $file]
    set report [read $channel]
    close $channel

    if {[string match "*No paths found*" $report]} {
        fail "$corner: no $delay path from rst_n to host_irq"
    }
    foreach {pattern section} [list {^Startpoint: rst_n } startpoint {^Endpoint: host_irq } endpoint "^Path Type: $delay\$" "path type"] {
        if {![regexp -line $pattern $report]} {
            fail "$corner $delay: the report has no $section line"
        }
    }
    set number {(-?[0-9]+\.[0-9]+)}
    if {![regexp -line "$number v rst_n \\(in\\)$" $report -> start]} {
        fail "$corner $delay: the report has no fall of rst_n at its port"
    }
    if {![regexp -line "$number v host_irq \\(out\\)$" $report -> end]} {
        fail "$corner $delay: the report has no fall of host_irq at its port"
    }
    if {![regexp -line "^\\s*$number\\s+data arrival time$" $report -> arrival]} {
        fail "$corner $delay: the report has no data arrival time"
    }
    if {$arrival != $end} {
        fail "$corner $delay: host_irq arrives at $end ns but the path at $arrival ns"
    }
    if {![regexp -line "^\\s+\[0-9\]+\\s+$number\\s+\\S+\\s+\\S+\\s+\\S+ v (\\S+)/pad \\(" $report -> load pad]} {
        fail "$corner $delay: the report has no load on the output pad"
    }

    # registers whose asynchronous clear the path crosses
    set clears {}
    foreach {-> inst} [regexp -all -inline -line {v (\S+)/RESET_B \(} $report] {
        if {[string first " v $inst/Q (" $report] >= 0} {
            lappend clears $inst
        }
    }
    if {[llength $clears] == 0} {
        set clears none
    }

    set figure [expr {$end - $start}]
    puts [format "%s %s: rst_n at its port %.4f ns, host_irq at its port %.4f ns, %.3f pF on %s" \
        $corner $delay $start $end $load $pad]
    puts "$corner $delay: clears on the path: [join $clears {, }]"
    return $figure
}

set longest [path_delay $corner max]
set shortest [path_delay $corner min]
puts [format "irq_delay: %s rst_n to host_irq low max %.3f ns min %.3f ns" $corner $longest $shortest]

# The interface manual's limit, where the release's constraints state it as a
# maximum delay from rst_n to host_irq; the timer leaves that path out of its
# own checks, since it crosses a clear arc.
if {[info exists ::env(IRQ_LIMIT)] && $::env(IRQ_LIMIT) eq "sdc"} {
    set constraints [open $::env(IRQ_SDC)]
    set limits [regexp -all -inline -line {^set_max_delay\s+([0-9.]+)\s+-from \[get_ports rst_n\] -to \[get_ports host_irq\]\s*$} [read $constraints]]
    close $constraints
    if {[llength $limits] != 2} {
        fail "$::env(IRQ_SDC) states no single maximum delay from rst_n to host_irq"
    }
    set limit [lindex $limits 1]
    if {$longest > $limit} {
        puts [format "irq_delay: FAIL: %s max %.3f ns is over the limit of %s ns" $corner $longest $limit]
        exit 1
    }
    puts [format "irq_delay: %s max within the limit of %s ns" $corner $limit]
}
