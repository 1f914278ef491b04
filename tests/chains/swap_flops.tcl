source [file dirname [info script]]/../../flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(CHAIN_DEF)

# flops of chain 2 in the order of the stitch
set chain 2
set names {}
set channel [open $::env(CHAIN_ORDER)]
while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] == $chain} {
        lappend names [lindex $fields 3]
    }
}
close $channel

# the flops at 300 and 900 change places: each takes the other's scan input, and
# the flop after each takes the scan input of the flop after the other, so the
# chain still passes every flop once
set first 300
set second 900
foreach index [list [expr {$first - 1}] $first [expr {$second - 1}] $second] {
    if {[string match $sync_first_pattern [lindex $names $index]]} {
        puts "error: [lindex $names $index] at $index is a synchronizer stage"
        exit 1
    }
}
proc scan_input {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        puts "error: no flop $name"
        exit 1
    }
    return [$inst findITerm SCD]
}
foreach offset {0 1} {
    set a [scan_input [lindex $names [expr {$first + $offset}]]]
    set b [scan_input [lindex $names [expr {$second + $offset}]]]
    set a_net [$a getNet]
    set b_net [$b getNet]
    $a disconnect
    $b disconnect
    $a connect $b_net
    $b connect $a_net
}
write_def $::env(BAD_DEF)
