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

# an inverter before its scan enable
set enable [$flop findITerm SCE]
set feed [$enable getNet]
set inverter [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_inv_1] scan_enable_inverter]
$inverter setLocation {*}[$flop getLocation]
$inverter setPlacementStatus PLACED
set inverted [odb::dbNet_create [block] scan_enable_inverted]
$enable disconnect
$enable connect $inverted
[$inverter findITerm A] connect $feed
[$inverter findITerm Y] connect $inverted
write_def $::env(BAD_DEF)
