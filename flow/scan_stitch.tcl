source [file dirname [info script]]/settings.tcl
open_stage global_place scan_stitch

set db [ord::get_db]
set scan_masters {}
foreach {plain scan} $scan_twins {
    lappend scan_masters $scan
}

# serpentine through upright strips, west to east, starting at the north end where the scan pads are
proc snake {insts} {
    global scan_strip
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set strip [expr {int(floor($x / $scan_strip))}]
        set key [expr {$strip % 2 == 0 ? -$y : $y}]
        lappend keyed [list $strip $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# instance paths of the wanted modules, from the rtl hierarchy below the top;
# a scope of a generate loop matches each of its indices
proc instance_paths {top wanted} {
    set bodies {}
    foreach file [glob $::env(FLOW_RTL_DIR)/*.sv] {
        set channel [open $file]
        set text [read $channel]
        close $channel
        regsub -all {//[^\n]*} $text {} text
        regsub -all {/\*.*?\*/} $text {} text
        if {[regexp {\mmodule\s+(\w+)} $text -> name]} {
            dict set bodies $name $text
        }
    }
    set found {}
    set children {}
    set queue [list [list $top ""]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] module path
        set queue [lrange $queue 1 end]
        if {$module in $wanted} {
            lappend found $path
        } elseif {[dict exists $bodies $module]} {
            if {![dict exists $children $module]} {
                dict set children $module [rtl_children [dict get $bodies $module] [dict keys $bodies]]
            }
            foreach {type name} [dict get $children $module] {
                lappend queue [list $type [expr {$path eq "" ? $name : "$path.$name"}]]
            }
        }
    }
    return $found
}

# module and scoped instance name of every instance in a module's text
proc rtl_children {text modules} {
    set marks {}
    foreach mark [regexp -all -inline -indices {\m(?:begin|end)\M} $text] {
        lassign $mark from to
        set label ""
        if {[string range $text $from $to] eq "end"} {
            set label "end"
        } elseif {[regexp {^begin\s*:\s*(\w+)} [string range $text $from end] -> label]} {
            if {[regexp {\mfor\s*\(\s*genvar\s+\w+[^;]*;[^;]*;[^;]*\)\s*$} [string range $text [expr {$from - 300}] [expr {$from - 1}]]]} {
                append label {\[*\]}
            }
        }
        lappend marks $from $label
    }
    set children {}
    foreach module $modules {
        foreach match [regexp -all -inline -indices "\\m$module\\M\\s*(?:#|\\w)" $text] {
            set at [expr {[lindex $match 0] + [string length $module]}]
            regexp -start $at -indices {\S} $text first
            set at [lindex $first 0]
            if {[string index $text $at] eq "#"} {
                set depth 0
                regexp -start $at -indices {\(} $text open
                for {set at [lindex $open 0]} {$at < [string length $text]} {incr at} {
                    set char [string index $text $at]
                    if {$char eq "("} {
                        incr depth
                    } elseif {$char eq ")" && [incr depth -1] == 0} {
                        incr at
                        break
                    }
                }
            }
            if {![regexp {^\s*(\w+)\s*\(} [string range $text $at end] -> name]} {
                continue
            }
            set scopes {}
            foreach {from label} $marks {
                if {$from > $at} {
                    break
                }
                if {$label eq "end"} {
                    set scopes [lrange $scopes 0 end-1]
                } else {
                    lappend scopes $label
                }
            }
            set scope [join [lsearch -all -inline -not -exact $scopes ""] .]
            lappend children $module [expr {$scope eq "" ? $name : "$scope.$name"}]
        }
    }
    return $children
}

# first and second stage of every synchronizer bit: the register that the
# wrapper names first, and the flop whose data input that register drives
proc synchronizer_stages {} {
    global design synchronizers scan_masters
    set paths {}
    foreach {module register} $synchronizers {
        foreach path [instance_paths $design $module] {
            lappend paths "$path.$register"
        }
    }
    set stages {}
    set seen {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        set path ""
        foreach candidate $paths {
            if {[string match $candidate $name] || [string match "$candidate\\\[*" $name] || [string match "$candidate\\$*" $name]} {
                set path $candidate
                break
            }
        }
        if {$path eq ""} {
            continue
        }
        set seconds {}
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [[$load getMaster] getName] in $scan_masters} {
                lappend seconds $load
            }
        }
        if {[llength $seconds] != 1} {
            puts "error: synchronizer stage [$inst getName] drives [llength $seconds] flops, not one"
            exit 1
        }
        lappend stages $inst [lindex $seconds 0]
        dict set seen $path 1
    }
    foreach path $paths {
        if {![dict exists $seen $path]} {
            puts "error: no flop for the synchronizer stage $path"
            exit 1
        }
    }
    return $stages
}

# scan flops by clock domain, falling-edge ones apart
array set members {}
set domains {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    lassign [clock_source [$inst findITerm CLK]] port falling
    if {$port ni $domains} {
        lappend domains $port
        set members($port,0) {}
        set members($port,1) {}
    }
    lappend members($port,$falling) $inst
}
set total 0
set sizes {}
foreach domain $domains {
    set size [expr {[llength $members($domain,0)] + [llength $members($domain,1)]}]
    incr total $size
    lappend sizes [list $domain $size]
    puts "scan: domain $domain has $size flops, [llength $members($domain,1)] on the falling edge"
}
set sizes [lsort -integer -decreasing -index 1 $sizes]
set bulk [lindex $sizes 0 0]

# chain lengths differ by one flop at most
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set capacity($chain) [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
    set segments($chain) {}
}

# each smaller domain opens chains of its own, falling-edge flops first
set free_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend free_chains $chain
}
foreach item [lrange $sizes 1 end] {
    set domain [lindex $item 0]
    set flops [concat [snake $members($domain,1)] [snake $members($domain,0)]]
    while {[llength $flops] > 0} {
        if {[llength $free_chains] == 0} {
            puts "error: more clock domains than scan chains"
            exit 1
        }
        set chain [lindex $free_chains 0]
        set free_chains [lrange $free_chains 1 end]
        set take [expr {min($capacity($chain), [llength $flops])}]
        lappend segments($chain) [list $domain [lrange $flops 0 [expr {$take - 1}]]]
        set flops [lrange $flops $take end]
        set capacity($chain) [expr {$capacity($chain) - $take}]
    }
}

# the largest domain fills the rest, in pieces of its serpentine matched to each chain's west-east position
set core_middle [expr {([microns [[[block] getCoreArea] xMin]] + [microns [[[block] getCoreArea] xMax]]) / 2}]
set order {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set anchor $core_middle
    if {[llength $segments($chain)] > 0} {
        set sum 0.0
        set flops [lindex $segments($chain) end 1]
        foreach inst $flops {
            set sum [expr {$sum + [lindex [centre $inst] 0]}]
        }
        set anchor [expr {$sum / [llength $flops]}]
    }
    lappend order [list $chain $anchor]
}
set bulk_rising [snake $members($bulk,0)]
set bulk_falling [snake $members($bulk,1)]
foreach item [lsort -real -index 1 $order] {
    set chain [lindex $item 0]
    set need $capacity($chain)
    set head {}
    if {[llength $segments($chain)] == 0 && [llength $bulk_falling] > 0} {
        set head $bulk_falling
        set need [expr {$need - [llength $head]}]
        set bulk_falling {}
    }
    if {$need < 0} {
        puts "error: falling-edge flops of $bulk outnumber a chain"
        exit 1
    }
    set piece [lrange $bulk_rising 0 [expr {$need - 1}]]
    set bulk_rising [lrange $bulk_rising $need end]
    if {[llength $segments($chain)] > 0} {
        set tail [lindex $segments($chain) end 1 end]
        if {[distance $tail [lindex $piece end]] < [distance $tail [lindex $piece 0]]} {
            set piece [lreverse $piece]
        }
    }
    if {[llength $head] + [llength $piece] > 0} {
        lappend segments($chain) [list $bulk [concat $head $piece]]
    }
}
if {[llength $bulk_falling] > 0} {
    puts "error: falling-edge flops of $bulk found no chain that starts with them"
    exit 1
}

# each synchronizer's first stage is followed by its own second stage, so that
# its output feeds that flop alone and never a lockup latch, the scan output
# or another flop
set located {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    for {set index 0} {$index < [llength $segments($chain)]} {incr index} {
        foreach inst [lindex $segments($chain) $index 1] {
            dict set located $inst [list $chain $index]
        }
    }
}
set pairs 0
foreach {first second} [synchronizer_stages] {
    lassign [dict get $located $second] chain index
    set flops [lindex $segments($chain) $index 1]
    lset segments($chain) $index 1 [lsearch -all -inline -not -exact $flops $second]
    lassign [dict get $located $first] chain index
    set flops [lindex $segments($chain) $index 1]
    set at [lsearch -exact $flops $first]
    lset segments($chain) $index 1 [linsert $flops [expr {$at + 1}] $second]
    dict set located $second [list $chain $index]
    incr pairs
}
puts "scan: $pairs synchronizer first stages followed by their second stages"

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [block] "[$inst getName]_q"]
    }
    return [$iterm getNet]
}

proc lockup {chain index from} {
    global db lockup_master tie_high_master
    set name "scan_lockup_${chain}_$index"
    set latch [odb::dbInst_create [block] [$db findMaster $lockup_master] $name]
    set tie [odb::dbInst_create [block] [$db findMaster $tie_high_master] "${name}_tie"]
    lassign [$from getLocation] x y
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set high [odb::dbNet_create [block] "${name}_high"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect [output_net $from]
    [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
    set out [odb::dbNet_create [block] "${name}_q"]
    [$latch findITerm Q] connect $out
    return $out
}

# with SCAN_OUT_HOLD naming an input port, each chain reaches its scan_out pad
# through an and gate on that port's pad, so that the pads stay low outside
# test mode instead of toggling with the last flops.
set hold_port ""
if {[info exists ::env(SCAN_OUT_HOLD)] && $::env(SCAN_OUT_HOLD) ne ""} {
    set hold_port $::env(SCAN_OUT_HOLD)
    if {[[block] findBTerm $hold_port] eq "NULL"} {
        puts "error: SCAN_OUT_HOLD names $hold_port, which is not a port"
        exit 1
    }
    set hold_pin [[pad_instance $hold_port] findITerm p2c]
    if {$hold_pin eq "NULL"} {
        puts "error: the pad of $hold_port has no core-side output p2c"
        exit 1
    }
    set hold_net [$hold_pin getNet]
    if {$hold_net eq "NULL"} {
        set hold_net [odb::dbNet_create [block] "${hold_port}_core"]
        $hold_pin connect $hold_net
    }
    set hold_master [$db findMaster sg13g2_and2_1]
    if {$hold_master eq "NULL"} {
        puts "error: no cell sg13g2_and2_1 to hold the scan outputs"
        exit 1
    }
}

# the nearest place to a pin, in the core and clear of the macros and their
# blockages, for legalization to start from
# stitch: scan_in pad, flops and lockup latches, scan_out pad
set report [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set source [pad_instance "scan_in\[$chain\]"]
    set feed [[$source findITerm p2c] getNet]
    if {$feed eq "NULL"} {
        set feed [odb::dbNet_create [block] "scan_in_core_$chain"]
        [$source findITerm p2c] connect $feed
    }
    set previous ""
    set length 0
    set changes 0
    set wire 0.0
    foreach segment $segments($chain) {
        lassign $segment domain flops
        if {$previous ne ""} {
            set feed [lockup $chain $changes $previous]
            incr changes
        }
        foreach inst $flops {
            set scan_in [$inst findITerm SCD]
            $scan_in disconnect
            $scan_in connect $feed
            puts $report "$chain $length $domain [$inst getName]"
            if {$previous ne ""} {
                set wire [expr {$wire + [distance $previous $inst]}]
            }
            set feed [output_net $inst]
            set previous $inst
            incr length
        }
    }
    set sink [[pad_instance "scan_out\[$chain\]"] findITerm c2p]
    set tied [$sink getNet]
    $sink disconnect
    if {$hold_port ne ""} {
        set name "scan_out_hold_$chain"
        set gate [odb::dbInst_create [block] $hold_master $name]
        $gate setLocation {*}[$previous getLocation]
        $gate setPlacementStatus PLACED
        [$gate findITerm A] connect $feed
        [$gate findITerm B] connect $hold_net
        set feed [odb::dbNet_create [block] "${name}_x"]
        [$gate findITerm X] connect $feed
        puts "scan: chain $chain ends through $name, held low while $hold_port is low"
    }
    $sink connect $feed
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    }
    puts [format "scan: chain %d has %d flops, %d lockup latches and %.1f mm of wire" $chain $length $changes [expr {$wire / 1000}]]
}
close $report

global_connect
check_supplies
check_endpoints
close_stage scan_stitch
