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

# no chain ends on the first stage of a synchronizer
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $segments($chain) end 1]
    set last [expr {[llength $flops] - 1}]
    set index $last
    while {$index >= 0 && [string match $sync_first_pattern [[lindex $flops $index] getName]]} {
        incr index -1
    }
    if {$index != $last} {
        set keep [lindex $flops $index]
        set flops [lreplace $flops $index $index]
        lappend flops $keep
        lset segments($chain) end 1 $flops
    }
}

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
