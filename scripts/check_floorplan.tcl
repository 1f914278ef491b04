source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
read_liberty [lindex $slow_libs 0]

set faults 0
proc fault {text} {
    global faults
    puts "fail: $text"
    incr faults
}

proc box_of {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

lassign [box_of [[block] getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_of [[block] getDieArea]] die_x0 die_y0 die_x1 die_y1
set cells {}
set flops {}
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    switch [$master getType] {
        CORE {
            lappend cells $inst
            set cell_area [expr {$cell_area + $area}]
        }
        BLOCK {
            set macro_area [expr {$macro_area + $area}]
        }
    }
}

# utilization
set used [expr {($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
puts [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $used}] $cell_area $macro_area]
if {$used > $utilization + 0.01 || $used < $utilization - $utilization_band} {
    fault [format "utilization %.3f lies outside %.2f to %.2f" $used [expr {$utilization - $utilization_band}] [expr {$utilization + 0.01}]]
}

# macro orientation and places
set macros [macro_list]
if {[llength $macros] != 10} {
    fault "[llength $macros] macros, not 10"
}
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {$orient ni {R0 MX}} {
        fault "macro $name is turned to $orient"
        continue
    }
    if {abs($y1 - $core_y1) < 0.01 && $orient ne "R0"} {
        fault "macro $name on the north edge is $orient, not R0"
    }
    if {abs($y0 - $core_y0) < 0.01 && $orient ne "MX"} {
        fault "macro $name on the south edge is $orient, not MX"
    }
}
proc macro_box {name} {
    return [box_of [[find_macro $name] getBBox]]
}
foreach name {u_dline u_coef u_fftbuf} {
    if {abs([lindex [macro_box $name] 3] - $core_y1) > 0.01} {
        fault "$name is not on the north edge"
    }
}
if {[lindex [macro_box u_dline] 0] > [lindex [macro_box u_fftbuf] 0] || [lindex [macro_box u_coef] 0] > [lindex [macro_box u_fftbuf] 0]} {
    fault "u_fftbuf is not east of u_dline and u_coef"
}
set middle [expr {($core_x0 + $core_x1) / 2}]
lassign [macro_box u_chstate] x0 y0 x1 y1
if {abs($y0 - $core_y0) > 0.01 || ($x0 + $x1) / 2 > $middle} {
    fault "u_chstate is not on the south edge, west half"
}
lassign [macro_box u_hist_lo] lo_x0 lo_y0 lo_x1 lo_y1
lassign [macro_box u_hist_hi] hi_x0 hi_y0 hi_x1 hi_y1
if {abs($lo_y0 - $core_y0) > 0.01 || ($lo_x0 + $lo_x1) / 2 < $middle} {
    fault "u_hist_lo is not on the south edge, east half"
}
if {[[find_macro u_hist_lo] getOrient] ne "MX" || [[find_macro u_hist_hi] getOrient] ne "R0" || abs($lo_x0 - $hi_x0) > 0.01} {
    fault "u_hist_lo and u_hist_hi do not face each other"
}
set channel [expr {$hi_y0 - $lo_y1}]
puts [format "history channel: %.1f um" $channel]
if {abs($channel - $hist_channel) > 0.1 * $hist_channel} {
    fault [format "history channel %.1f um, not about %.0f" $channel $hist_channel]
}
foreach {lower upper} {u_fstore0 u_fstore1 u_fstore2 u_fstore3} {
    lassign [macro_box $lower] x0 y0 x1 y1
    lassign [macro_box $upper] ux0 uy0 ux1 uy1
    if {[[find_macro $lower] getOrient] ne "MX" || [[find_macro $upper] getOrient] ne "R0" || $uy0 < $y1} {
        fault "$lower and $upper do not face each other"
    }
    if {abs($x1 - $core_x1) > 0.01 || abs($ux1 - $core_x1) > 0.01} {
        fault "$lower and $upper are not on the east edge"
    }
}

# channels between facing pin edges
foreach lower $macros {
    foreach upper $macros {
        if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
            continue
        }
        lassign [box_of [$lower getBBox]] x0 y0 x1 y1
        lassign [box_of [$upper getBBox]] ux0 uy0 ux1 uy1
        if {$uy0 >= $y1 && $ux0 < $x1 && $x0 < $ux1 && $uy0 - $y1 < $pin_channel} {
            fault [format "channel of %.1f um between [$lower getName] and [$upper getName]" [expr {$uy0 - $y1}]]
        }
    }
}

# halos: no cell on a macro or within the halo of its pin edge
set zones {}
foreach inst $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    lappend zones [list [$inst getName] [list $x0 $y0 $x1 $y1]]
    if {[$inst getOrient] eq "R0"} {
        lappend zones [list "halo of [$inst getName]" [list $x0 [expr {$y0 - $macro_halo}] $x1 $y0]]
    } else {
        lappend zones [list "halo of [$inst getName]" [list $x0 $y1 $x1 [expr {$y1 + $macro_halo}]]]
    }
}
set intruders 0
foreach inst $cells {
    set box [box_of [$inst getBBox]]
    foreach zone $zones {
        if {[overlaps $box [lindex $zone 1]]} {
            if {$intruders < 5} {
                fault "[$inst getName] lies in [lindex $zone 0]"
            }
            incr intruders
        }
    }
}
puts "keep-outs: $intruders cells inside"
if {$intruders > 5} {
    fault "$intruders cells inside keep-outs in all"
}

# pads by edge and order
set pads {}
foreach inst [[block] getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads $inst
    }
}
if {[llength $pads] != 60} {
    fault "[llength $pads] pads, not 60"
}
proc pad_edge {inst} {
    global die_x0 die_y0 die_x1 die_y1
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set gaps [list [expr {$x0 - $die_x0}] west [expr {$die_y1 - $y1}] north [expr {$die_x1 - $x1}] east [expr {$y0 - $die_y0}] south]
    set best [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
    return $best
}
foreach edge {west north east south} {
    set found {}
    foreach inst $pads {
        if {[pad_edge $inst] eq $edge} {
            lassign [box_of [$inst getBBox]] x0 y0 x1 y1
            lappend found [list [expr {$edge in {west east} ? $y0 : $x0}] $inst]
        }
    }
    set placed {}
    foreach item [lsort -real -index 0 $found] {
        lappend placed [[lindex $item 1] getName]
    }
    set wanted {}
    foreach token $pad_order($edge) {
        lappend wanted [[pad_instance $token] getName]
    }
    if {$placed ne $wanted} {
        fault "pads of the $edge edge are [llength $placed] in the order $placed"
    } else {
        puts "pads: $edge edge holds its [llength $placed] pads in order"
    }
}
foreach {token edge} {adc_clk west clk_core south} {
    set index [lsearch -exact $pad_order($edge) $token]
    if {$index != ([llength $pad_order($edge)] - 1) / 2} {
        fault "$token is not in the middle of the $edge edge"
    }
}
if {[lindex $pad_order(north) 0] ne "adc_ovr"} {
    fault "adc_ovr is not at the west end of the north edge"
}
set supplies {}
foreach inst $pads {
    if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} [[$inst getMaster] getName]]} {
        lappend supplies $inst
    }
}
foreach a $supplies {
    foreach b $supplies {
        if {$a ne $b && [overlaps [box_of [$a getBBox]] [box_of [$b getBBox]]] == 0} {
            lassign [box_of [$a getBBox]] ax0 ay0 ax1 ay1
            lassign [box_of [$b getBBox]] bx0 by0 bx1 by1
            if {(abs($ax1 - $bx0) < 0.01 && $ay0 < $by1 && $by0 < $ay1) || (abs($ay1 - $by0) < 0.01 && $ax0 < $bx1 && $bx0 < $ax1)} {
                fault "supply pads [$a getName] and [$b getName] abut without a filler"
            }
        }
    }
}

# adc capture flops near their pads, through any buffers
set farthest 0.0
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    set pin [[pad_instance "adc_data\[$bit\]"] findITerm p2c]
    lassign [$pin getAvgXY] ok px py
    set px [microns $px]
    set py [microns $py]
    set captures 0
    set nets [list [$pin getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "D"} {
                incr captures
                lassign [centre $inst] x y
                set reach [expr {abs($x - $px) + abs($y - $py)}]
                set farthest [expr {max($farthest, $reach)}]
                if {$reach > $adc_capture_reach} {
                    fault [format "capture flop [$inst getName] lies %.0f um from its pad" $reach]
                }
            } elseif {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    if {$captures == 0} {
        fault "adc_data\[$bit\] reaches no capture flop"
    }
}
puts [format "adc capture: farthest flop %.0f um from its pad" $farthest]

# the adc front end inside its region
set region [[block] findRegion adc_frontend]
if {$region eq "NULL"} {
    fault "no region adc_frontend"
} else {
    set outside 0
    set inside 0
    foreach box [$region getBoundaries] {
        set area [box_of $box]
    }
    foreach inst $cells {
        if {[string match $adc_region_pattern [$inst getName]]} {
            if {[overlaps [box_of [$inst getBBox]] $area]} {
                incr inside
            } else {
                incr outside
            }
        }
    }
    puts "region adc_frontend: $inside cells inside, $outside outside"
    if {$outside > 0 || $inside == 0} {
        fault "$outside cells of the adc front end lie outside its region"
    }
}

# scan chains traced from the pads
set scan_masters {}
foreach {plain scan} $scan_twins {
    lappend scan_masters $scan
    foreach inst $cells {
        if {[[$inst getMaster] getName] eq $plain} {
            fault "[$inst getName] is not a scan flop"
        }
    }
}
# Spare flops are left out of the chains on purpose: their scan inputs are
# tied low with the rest of their inputs, and a metal-only ECO that uses one
# decides whether it joins a chain.
set spare_pattern {spare_c*}
set scan_total 0
set spare_flops 0
foreach inst $cells {
    if {[[$inst getMaster] getName] in $scan_masters} {
        if {[string match $spare_pattern [$inst getName]]} {
            incr spare_flops
        } else {
            incr scan_total
        }
    }
}
if {$spare_flops > 0} {
    puts "spares: $spare_flops spare flops ($spare_pattern) outside the chains, scan inputs tied"
}

# input, output and inversion of a buffer, delay cell or inverter, from its function in the library
proc repeater {master} {
    global repeaters
    if {![info exists repeaters($master)]} {
        set repeaters($master) {}
        set cell [sta::find_liberty_cell $master]
        if {$cell ne "" && $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            set input ""
            set output ""
            foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
                if {[$mterm getSigType] ne "SIGNAL"} {
                    continue
                }
                switch [$mterm getIoType] {
                    INPUT {set input [$mterm getName]}
                    OUTPUT {set output [$mterm getName]}
                }
            }
            if {$input ne "" && $output ne ""} {
                set repeaters($master) [list $input $output [$cell is_inverter]]
            }
        }
    }
    return $repeaters($master)
}

# whether a net carries test_mode from its pad, through repeaters and an even
# number of inverters
proc from_test_mode {net} {
    set pad [pad_instance test_mode]
    set inverters 0
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind driver
        if {$kind ne "pin"} {
            return 0
        }
        set inst [$driver getInst]
        if {$inst eq $pad} {
            return [expr {$inverters % 2 == 0}]
        }
        lassign [repeater [[$inst getMaster] getName]] input output inverting
        if {$input eq "" || [[$driver getMTerm] getName] ne $output} {
            return 0
        }
        incr inverters $inverting
        set net [[$inst findITerm $input] getNet]
    }
    return 0
}

# the next scan input on a net, through repeaters and and gates, with the
# inverters and all repeaters passed on the way, and each and gate passed with
# its other input
proc next_stage {net} {
    global scan_masters lockup_master
    set found {}
    set queue [list $net 0 0 {}]
    set visited {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net inverters passed gates]
        if {[dict exists $visited $net]} {
            continue
        }
        dict set visited $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {($pin eq "SCD" && $master in $scan_masters) || ($pin eq "D" && $master eq $lockup_master)
                    || ($pin eq "c2p" && [string match u_pad_scan_out* [$inst getName]])} {
                lappend found [list $iterm $inverters $passed $gates]
                continue
            }
            if {[regexp {^sg13g2_and2_\d+$} $master] && $pin in {A B}} {
                set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out $inverters $passed [concat $gates [list [list $inst $other]]]
                }
                continue
            }
            lassign [repeater $master] input output inverting
            if {$input ne "" && $pin eq $input} {
                set out [[$inst findITerm $output] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out [expr {$inverters + $inverting}] [expr {$passed + 1}] $gates
                }
            }
        }
    }
    return $found
}

# a synchronizer's second stage: the flop whose data input the first stage drives
proc drives_data {first second} {
    set queue [list [[$first findITerm Q] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $second && [[$iterm getMTerm] getName] eq "D"} {
                return 1
            }
            lassign [repeater [[$inst getMaster] getName]] input output
            if {$input ne "" && [[$iterm getMTerm] getName] eq $input && [[$inst findITerm $output] getNet] ne "NULL"} {
                lappend queue [[$inst findITerm $output] getNet]
            }
        }
    }
    return 0
}

# whether a flop at b may follow one at a in the serpentine of the stitch, with
# both allowed to have moved by the slack since then
proc follows {a b} {
    global scan_strip order_slack
    lassign $a ax ay
    lassign $b bx by
    set from [expr {int(floor(($ax - $order_slack) / $scan_strip))}]
    set to [expr {int(floor(($bx + $order_slack) / $scan_strip))}]
    if {$to != $from} {
        return [expr {$to > $from}]
    }
    if {$from % 2 == 0} {
        return [expr {$by <= $ay + $order_slack}]
    }
    return [expr {$by >= $ay - $order_slack}]
}

# legalization, the clock tree and repair move flops from the places that the
# stitch sorted, all but a few by less than 15 um, so a step back within half a
# strip is not counted
set order_slack [expr {$scan_strip / 2}]

set lengths {}
set traced {}
set seen 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[[pad_instance "scan_in\[$chain\]"] findITerm p2c] getNet]
    set length 0
    set changes 0
    set latches 0
    set repeaters_passed 0
    set inverters 0
    set domain ""
    set latch ""
    set last ""
    set end ""
    set visited {}
    set flops {}
    set holds {}
    while {$net ne "NULL"} {
        set next [next_stage $net]
        set after [expr {$latch ne "" ? [$latch getName] : $last eq "" ? "its input" : [$last getName]}]
        if {[llength $next] != 1} {
            fault "chain $chain forks or breaks after $after ([llength $next] scan loads)"
            break
        }
        lassign [lindex $next 0] iterm inverted passed gates
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        incr repeaters_passed $passed
        incr inverters $inverted
        if {$inverted % 2 != 0} {
            fault "chain $chain arrives inverted at [$inst getName] after $after"
        }
        foreach gate $gates {
            lassign $gate gate other
            if {[$other getNet] ne "NULL" && [from_test_mode [$other getNet]]} {
                lappend holds [$gate getName]
            } else {
                fault "chain $chain passes the and gate [$gate getName] before [$inst getName], whose other input is not test_mode"
            }
        }
        if {[dict exists $visited $inst]} {
            fault "chain $chain loops back to [$inst getName]"
            break
        }
        dict set visited $inst 1
        set second [expr {$last ne "" && $latch eq "" && [string match $sync_first_pattern [$last getName]]}]
        if {$second && ![string match sg13g2_IOPad* $master] && ($master eq $lockup_master || ![drives_data $last $inst])} {
            fault "chain $chain follows the synchronizer stage [$last getName] with [$inst getName], not its second stage"
        }

        if {$master eq $lockup_master} {
            incr latches
            if {$latch ne "" || $last eq ""} {
                fault "chain $chain has a lockup latch [$inst getName] after $after"
            } elseif {[clock_source [$inst findITerm GATE_N]] ne [clock_source [$last findITerm CLK]]} {
                fault "lockup latch [$inst getName] is not gated by the clock of [$last getName]"
            }
            set reset [[$inst findITerm RESET_B] getNet]
            set tie [expr {$reset eq "NULL" ? {} : [driver_of $reset]}]
            if {[lindex $tie 0] ne "pin" || [[[[lindex $tie 1] getInst] getMaster] getName] ne $tie_high_master} {
                fault "lockup latch [$inst getName] has RESET_B not tied high"
            }
            set latch $inst
            set net [[$inst findITerm Q] getNet]
            continue
        }

        if {[string match sg13g2_IOPad* $master]} {
            if {$latch ne ""} {
                fault "chain $chain has the lockup latch [$latch getName] without a change of domain before its scan output"
            }
            set end [$inst getName]
            break
        }

        lassign [clock_source [$inst findITerm CLK]] this falling
        if {$domain ne "" && $this ne $domain} {
            incr changes
            if {$latch eq ""} {
                fault "chain $chain changes from $domain to $this at [$inst getName] without a lockup latch"
            }
        } elseif {$latch ne ""} {
            fault "chain $chain has a lockup latch before [$inst getName] without a change of domain"
        }
        lappend flops [list $inst $this $falling [expr {$domain ne "" && $this ne $domain}] $second [centre $inst]]
        set latch ""
        set domain $this
        set last $inst
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    if {$end ne [[pad_instance "scan_out\[$chain\]"] getName]} {
        fault "chain $chain does not end on scan_out\[$chain\]"
    }
    if {$changes > 1} {
        fault "chain $chain changes clock domain $changes times"
    }
    if {$last ne "" && [string match $sync_first_pattern [$last getName]]} {
        fault "chain $chain ends on the synchronizer stage [$last getName]"
    }

    # placement order: falling-edge flops lead their domain's piece, and every
    # run of one domain and edge follows the serpentine of the stitch, except
    # that the piece after a change of domain may go backward
    set runs {}
    set run {}
    set key ""
    set rising ""
    foreach flop $flops {
        lassign $flop inst this falling changed second place
        if {$changed} {
            set rising ""
        }
        if {$falling && $rising ne ""} {
            fault "chain $chain takes the falling-edge flop [$inst getName] after the rising-edge flop $rising"
        } elseif {!$falling && $rising eq ""} {
            set rising [$inst getName]
        }
        if {"$this $falling" ne $key} {
            if {[llength $run] > 0} {
                lappend runs $run
            }
            set run [list $changed]
            set key "$this $falling"
        }
        if {!$second} {
            lappend run [list [$inst getName] $place]
        }
    }
    if {[llength $run] > 0} {
        lappend runs $run
    }
    set back_steps 0
    foreach run $runs {
        set steps [lrange $run 1 end]
        set forward {}
        set backward {}
        for {set index 1} {$index < [llength $steps]} {incr index} {
            lassign [lindex $steps [expr {$index - 1}]] from from_place
            lassign [lindex $steps $index] to to_place
            if {![follows $from_place $to_place]} {
                lappend forward "$to after $from"
            }
            if {![follows $to_place $from_place]} {
                lappend backward "$to after $from"
            }
        }
        set wrong $forward
        if {[lindex $run 0] && [llength $backward] < [llength $forward]} {
            set wrong $backward
        }
        foreach step [lrange $wrong 0 4] {
            fault "chain $chain leaves placement order at $step"
        }
        incr back_steps [llength $wrong]
    }

    puts "chain $chain: $length flops, $changes domain changes, $latches lockup latches, $repeaters_passed repeaters\
        ($inverters inverting), [llength $runs] runs in placement order with $back_steps steps back"
    if {[llength $holds] > 0} {
        puts "chain $chain: passes [join $holds {, }], an and gate on test_mode"
    }
    lappend lengths $length
    set names {}
    foreach flop $flops {
        lappend names [[lindex $flop 0] getName]
    }
    lappend traced $names
    incr seen $length
}
if {$seen != $scan_total} {
    fault "the chains hold $seen of $scan_total scan flops"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest == 0 || ($longest - $shortest) > 0.01 * $longest} {
    fault "chains of $shortest to $longest flops are not balanced within 1%"
}

# the chains against the order that the stitch wrote, where it is given
if {![info exists ::env(CHECK_SCAN_ORDER)]} {
    puts "scan order: no stitch order given, placement order only"
} elseif {![file readable $::env(CHECK_SCAN_ORDER)]} {
    fault "cannot read the stitch order $::env(CHECK_SCAN_ORDER)"
} else {
    set recorded {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        dict set recorded $chain {}
    }
    set unparsed 0
    set channel [open $::env(CHECK_SCAN_ORDER)]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\d+) (\d+) \S+ (\S+)$} $line -> chain index name] || ![dict exists $recorded $chain]
                || $index != [llength [dict get $recorded $chain]]} {
            if {$unparsed == 0} {
                fault "stitch order line not understood: $line"
            }
            incr unparsed
            continue
        }
        dict lappend recorded $chain $name
    }
    close $channel
    set differ 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set wanted [dict get $recorded $chain]
        set names [lindex $traced $chain]
        set index 0
        while {$index < [llength $wanted] && $index < [llength $names] && [lindex $wanted $index] eq [lindex $names $index]} {
            incr index
        }
        if {$index < [llength $wanted] || $index < [llength $names]} {
            fault "chain $chain holds [lindex $names $index] at position $index, where the stitch put [lindex $wanted $index]"
            incr differ
        }
    }
    if {$unparsed == 0 && $differ == 0} {
        puts "scan order: every chain as the stitch wrote it"
    }
}

# scan_en through a tree of buffers, delay cells and inverters to every scan
# flop, each enable reached through an even number of inverters
set queue [list [[[pad_instance scan_en] findITerm p2c] getNet] 0]
set buffers 0
set enables 0
set inverted_enables 0
set widest 0
while {[llength $queue] > 0} {
    set queue [lassign $queue net inverters]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr fanout
        set inst [$iterm getInst]
        set repeating [repeater [[$inst getMaster] getName]]
        if {[llength $repeating] > 0 && [[$iterm getMTerm] getName] eq [lindex $repeating 0]} {
            incr buffers
            set output [$inst findITerm [lindex $repeating 1]]
            if {[$output getNet] ne "NULL"} {
                lappend queue [$output getNet] [expr {$inverters + [lindex $repeating 2]}]
            }
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            if {$inverters % 2 == 0} {
                incr enables
            } else {
                incr inverted_enables
            }
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
puts "scan_en: $buffers repeaters, $enables scan enables, fanout up to $widest"
if {$inverted_enables > 0} {
    fault "scan_en reaches $inverted_enables scan enables inverted"
}
if {$enables != $scan_total} {
    fault "scan_en reaches $enables of $scan_total scan flops"
}
if {$widest > $scan_enable_fanout} {
    fault "a scan_en net drives $widest pins"
}

# signal wires only on the signal layers
set stray 0
set wired 0
set decoder [odb::dbWireDecoder]
foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    incr wired
    $decoder begin [$net getWire]
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] ni $signal_layers} {
            incr stray
            break
        }
    }
}
puts "routing layers: $wired routed nets, $stray with wires off [join $signal_layers {, }]"
if {$stray > 0} {
    fault "$stray nets routed outside the signal layers"
}

if {$faults > 0} {
    puts "floorplan check: $faults faults"
    exit 1
}
puts "floorplan check: pass"
