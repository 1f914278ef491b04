set skew_limit 0.6
set insertion_limits {clk_core 3.5}
set hold_area_limit 8.0
set domains {clk_core clk_adc clk_spi}
# timing repair names the cells it adds for hold so
set hold_pattern {^hold[0-9]+$}

proc fail {message} {
    puts "error: $message"
    exit 1
}

foreach name {CLOCK_DEF CLOCK_SDC CLOCK_CORNER CLOCK_LIBS CLOCK_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(CLOCK_CORNER)

# views and layout
foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# parasitics from extraction, else from the placement
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file exists $::env(CLOCK_SPEF)]} {
        fail "no parasitics in $::env(CLOCK_SPEF)"
    }
    read_spef $::env(CLOCK_SPEF)
    puts "parasitics: $::env(CLOCK_SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: placement estimate"
}

set block [ord::get_db_block]
proc microns {value} {
    return [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}
proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# arrival of the rising edge at the pad at every register and macro clock
# pin, as a rise or, behind an inverter, as a fall. The pads rise and fall at
# different speeds, which changes the duty cycle that falling-edge registers
# see but is no skew of the tree, so the falling edge is left out.
set failures 0
foreach domain $domains {
    set clock [get_clocks -quiet $domain]
    if {$clock eq ""} {
        fail "no clock $domain in the constraints"
    }
    set period [get_property $clock period]
    set pins [all_registers -clock $clock -clock_pins]
    if {[llength $pins] == 0} {
        fail "$domain reaches no register"
    }
    set earliest ""
    set latest ""
    foreach pin $pins {
        set arrival ""
        foreach transition {rise fall} {
            set value [get_property $pin arrival_max_$transition]
            if {[string is double -strict $value] && $value >= 0 && $value < $period / 2} {
                if {$arrival eq "" || $value > $arrival} {
                    set arrival $value
                }
            }
        }
        if {$arrival eq ""} {
            fail "no clock arrival at [get_full_name $pin] in $domain"
        }
        set owner($domain,[get_full_name [get_cells -of_objects $pin]]) 1
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%s %s: skew %.3f ns over %d pins, limit %.3f ns: %s" $domain $corner $skew [llength $pins] $skew_limit $verdict]
    puts [format "    earliest %.3f ns at %s" {*}$earliest]
    puts [format "    latest %.3f ns at %s" {*}$latest]
    if {[dict exists $insertion_limits $domain]} {
        set limit [dict get $insertion_limits $domain]
        set verdict [expr {[lindex $latest 0] <= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        puts [format "%s %s: insertion %.3f ns from the pad, limit %.3f ns: %s" $domain $corner [lindex $latest 0] $limit $verdict]
    } else {
        puts [format "%s %s: insertion %.3f ns from the pad" $domain $corner [lindex $latest 0]]
    }
}

# hold cells, each counted in the domain of the registers it leads to
set cell_total 0.0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match CORE* $type] && $type ne "CORE_SPACER"} {
        set cell_total [expr {$cell_total + [cell_area $inst]}]
    }
}
if {$cell_total <= 0} {
    fail "no standard cells"
}

proc domain_of {inst} {
    global domains owner
    set front [list $inst]
    set seen {}
    for {set depth 0} {$depth < 32 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    set other [$load getInst]
                    set name [$other getName]
                    foreach domain $domains {
                        if {[info exists owner($domain,$name)]} {
                            return $domain
                        }
                    }
                    if {[$load isInputSignal] && [dict exists $seen $name] == 0} {
                        dict set seen $name 1
                        lappend next $other
                    }
                }
            }
        }
        set front $next
    }
    return ""
}

foreach domain $domains {
    set hold_area($domain) 0.0
    set hold_count($domain) 0
}
set hold_total 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $hold_pattern $name]} {
        continue
    }
    set domain [domain_of $inst]
    if {$domain eq ""} {
        fail "hold cell $name leads to no register of a known clock"
    }
    set area [cell_area $inst]
    set hold_area($domain) [expr {$hold_area($domain) + $area}]
    incr hold_count($domain)
    set hold_total [expr {$hold_total + $area}]
}
foreach domain $domains {
    puts [format "%s %s: %d hold cells, %.0f um2, %.2f%% of the standard-cell area" $domain $corner \
        $hold_count($domain) $hold_area($domain) [expr {100.0 * $hold_area($domain) / $cell_total}]]
}
set share [expr {100.0 * $hold_total / $cell_total}]
set verdict [expr {$share < $hold_area_limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
    incr failures
}
puts [format "all %s: hold cells %.0f um2 of %.0f um2, %.2f%%, limit %.1f%%: %s" $corner $hold_total $cell_total $share $hold_area_limit $verdict]

if {$failures > 0} {
    puts "clock report: $failures limits missed"
    exit 1
}
puts "clock report: every limit met"
