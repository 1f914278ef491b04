set skew_limit 0.6
set insertion_limits {clk_core 3.5}
set hold_area_limit 8.0
set domains {clk_core clk_adc clk_spi}
# hold repair names the cells it adds hold and a number
set hold_pattern {^hold[0-9]+$}
set delay_masters {sg13g2_dlygate*}

proc fail {message} {
    puts "error: $message"
    exit 1
}

foreach name {CLOCK_DEF CLOCK_SDC CLOCK_MODE CLOCK_CORNER CLOCK_LIBS CLOCK_LEFS CLOCK_SECTIONS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set scene "$::env(CLOCK_MODE) $::env(CLOCK_CORNER)"

# views and layout
foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# parasitics from extraction, else from the placement
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file exists $::env(CLOCK_SPEF)]} {
        fail "no parasitics in $::env(CLOCK_SPEF)"
    }
    read_spef $::env(CLOCK_SPEF)
    set parasitics $::env(CLOCK_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set block [ord::get_db_block]
proc microns {value} {
    return [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}
proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
proc tally {counts} {
    set parts {}
    foreach {name count} [lsort -stride 2 -index 0 $counts] {
        lappend parts "$name $count"
    }
    return [join $parts ", "]
}

# each line goes to the log and to the section of the domain's report
file mkdir $env(CLOCK_SECTIONS)
proc note {section text} {
    puts $text
    puts $::section_file($section) $text
}
foreach domain $domains {
    set section_file($domain,layout) [open $env(CLOCK_SECTIONS)/$domain.layout w]
    set section_file($domain,timing) [open $env(CLOCK_SECTIONS)/$domain.$env(CLOCK_MODE).$env(CLOCK_CORNER) w]
    puts $section_file($domain,layout) "$domain: layout $env(CLOCK_DEF), parasitics $parasitics"
}

# sinks of each domain, the register and memory clock pins
foreach inst [all_registers -cells] {
    set register([[sta::sta_to_db_inst $inst] getName]) 1
}
foreach domain $domains {
    set clock [get_clocks -quiet $domain]
    if {$clock eq ""} {
        fail "no clock $domain in $env(CLOCK_SDC)"
    }
    set sinks($domain) [all_registers -clock $clock -clock_pins]
    if {[llength $sinks($domain)] == 0} {
        fail "$domain reaches no register"
    }
    foreach pin $sinks($domain) {
        set iterm [sta::sta_to_db_pin $pin]
        set sink($iterm) $domain
        set owner([[$iterm getInst] getName]) $domain
    }
}

# arrival of the rising edge at the pad at every sink, as a rise or, behind an
# inverter, as a fall. The pads rise and fall at different speeds, which
# changes the duty cycle that falling-edge registers see but is no skew of the
# tree, so the falling edge is left out.
set failures 0
foreach domain $domains {
    set period [get_property [get_clocks $domain] period]
    set earliest ""
    set latest ""
    set memories 0
    foreach pin $sinks($domain) {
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
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getType] eq "BLOCK"} {
            incr memories
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
    }

    set section $domain,timing
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
    incr failures [expr {$verdict eq "FAIL"}]
    note $section [format "%s %s: skew %.3f ns over %d sinks (%d SRAM clock pins), limit %.3f ns: %s" \
        $domain $scene $skew [llength $sinks($domain)] $memories $skew_limit $verdict]
    set insertion [format "%s %s: insertion %.3f to %.3f ns from the pad" $domain $scene [lindex $earliest 0] [lindex $latest 0]]
    if {[dict exists $insertion_limits $domain]} {
        set limit [dict get $insertion_limits $domain]
        set verdict [expr {[lindex $latest 0] <= $limit ? "PASS" : "FAIL"}]
        incr failures [expr {$verdict eq "FAIL"}]
        append insertion [format ", limit %.3f ns: %s" $limit $verdict]
    }
    note $section $insertion
    note $section [format "    period %.3f ns in %s" $period $env(CLOCK_SDC)]
    note $section [format "    earliest %.3f ns at %s" {*}$earliest]
    note $section [format "    latest %.3f ns at %s" {*}$latest]
}

# the tree from the pad to the sinks. The pad cell and its bond pad are level
# 0, and every buffer, inverter or clock gate behind them adds a level.
foreach domain $domains {
    set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $domain] sources] 0]]]
    if {$port eq "NULL"} {
        fail "$domain has no port in the layout"
    }
    set front [list [list [$port getNet] 0]]
    set cells {}
    set levels {}
    set reached 0
    set stray 0
    set seen {}
    while {[llength $front] > 0} {
        set next {}
        foreach entry $front {
            lassign $entry net level
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[info exists sink($iterm)]} {
                    lappend levels $level
                    incr reached
                    continue
                }
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[info exists register($name)]} {
                    incr stray
                    continue
                }
                if {[dict exists $seen $name]} {
                    continue
                }
                dict set seen $name 1
                set master [$inst getMaster]
                if {[regexp {^(PAD|COVER)} [$master getType]]} {
                    set depth $level
                } else {
                    set depth [expr {$level + 1}]
                    dict incr cells [$master getName]
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] $depth]
                    }
                }
            }
        }
        set front $next
    }
    if {$reached != [llength $sinks($domain)]} {
        fail "the $domain tree from [$port getName] reaches $reached of [llength $sinks($domain)] sinks"
    }

    set buffers 0
    set gates 0
    dict for {master count} $cells {
        if {[string match *gcp* $master]} {
            incr gates $count
        } else {
            incr buffers $count
        }
    }
    set section $domain,layout
    note $section [format "%s: tree of %d buffers and inverters and %d clock gates, %d to %d levels from the pad" \
        $domain $buffers $gates [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
    if {[dict size $cells] > 0} {
        note $section "    [tally $cells]"
    }
    if {$stray > 0} {
        note $section "    $stray data pins of registers on the tree"
    }
}

# hold buffers, each counted in the domain of the first registers or memories
# that it feeds, the clock that its hold check is timed against. Delay cells
# that other repair adds are counted with them, so the share errs high.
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

proc fed_domains {inst} {
    global owner register
    set front [list $inst]
    set seen {}
    for {set depth 0} {$depth < 64 && [llength $front] > 0} {incr depth} {
        set next {}
        set found {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set name [[$load getInst] getName]
                    if {[info exists owner($name)]} {
                        dict set found $owner($name) 1
                    } elseif {![info exists register($name)] && ![dict exists $seen $name]} {
                        dict set seen $name 1
                        lappend next [$load getInst]
                    }
                }
            }
        }
        if {[dict size $found] > 0} {
            return [dict keys $found]
        }
        set front $next
    }
    return {}
}

foreach domain $domains {
    set hold_area($domain) 0.0
    set hold_cells($domain) {}
}
set hold_total 0.0
set shared 0
set other_delays 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set named [regexp $hold_pattern [$inst getName]]
    if {!$named && ![string match $delay_masters $master]} {
        continue
    }
    incr other_delays [expr {!$named}]
    set fed [fed_domains $inst]
    if {[llength $fed] == 0} {
        fail "hold buffer [$inst getName] feeds no register of a known clock"
    }
    # a buffer that feeds two domains goes to the first in the list
    if {[llength $fed] > 1} {
        incr shared
    }
    foreach domain $domains {
        if {$domain in $fed} {
            break
        }
    }
    set area [cell_area $inst]
    set hold_area($domain) [expr {$hold_area($domain) + $area}]
    dict incr hold_cells($domain) $master
    set hold_total [expr {$hold_total + $area}]
}

set share [expr {100.0 * $hold_total / $cell_total}]
set verdict [expr {$share < $hold_area_limit ? "PASS" : "FAIL"}]
incr failures [expr {$verdict eq "FAIL"}]
foreach domain $domains {
    set section $domain,layout
    set count [tcl::mathop::+ 0 {*}[dict values $hold_cells($domain)]]
    note $section [format "%s: hold buffers %d, %.0f um2, %.2f%% of the standard-cell area" \
        $domain $count $hold_area($domain) [expr {100.0 * $hold_area($domain) / $cell_total}]]
    if {$count > 0} {
        note $section "    [tally $hold_cells($domain)]"
    }
}
set total_line [format "all: hold buffers %.0f um2 of %.0f um2, %.2f%%, limit %.1f%%: %s" \
    $hold_total $cell_total $share $hold_area_limit $verdict]
set lines [list $total_line]
if {$other_delays > 0} {
    lappend lines "    $other_delays of them delay cells that other repair added"
}
if {$shared > 0} {
    lappend lines "    $shared hold buffers feed two domains and are counted in the first"
}
foreach line $lines {
    puts $line
    foreach domain $domains {
        puts $section_file($domain,layout) $line
    }
}

foreach section [array names section_file] {
    close $section_file($section)
}
if {$failures > 0} {
    puts "clock report $scene: $failures limits missed"
    exit 1
}
puts "clock report $scene: every limit met"
