source [file dirname [info script]]/../../flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(CHAIN_DEF)

# flop 700 of chain 3 in the order of the stitch
set name ""
set channel [open $::env(CHAIN_ORDER)]
while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] == 3 && [lindex $fields 1] == 700} {
        set name [lindex $fields 3]
    }
}
close $channel
set flop [[block] findInst $name]
if {$flop eq "NULL"} {
    puts "error: no flop 700 in chain 3"
    exit 1
}

# an inverter before its scan input
set scan_in [$flop findITerm SCD]
set feed [$scan_in getNet]
set inverter [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_inv_1] scan_inverter]
$inverter setLocation {*}[$flop getLocation]
$inverter setPlacementStatus PLACED
set inverted [odb::dbNet_create [block] scan_inverted]
$scan_in disconnect
$scan_in connect $inverted
[$inverter findITerm A] connect $feed
[$inverter findITerm Y] connect $inverted
write_def $::env(BAD_DEF)
