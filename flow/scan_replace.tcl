source [file dirname [info script]]/settings.tcl
open_stage macros scan_replace

set pad [pad_instance scan_en]
# each scan flop shifts into itself until the chains are stitched
set scan_enable [[$pad findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create [block] scan_en_core]
    [$pad findITerm p2c] connect $scan_enable
}

array set twin $scan_twins
set db [ord::get_db]
set swapped 0
foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists twin($master_name)]} {
        continue
    }
    set name [$inst getName]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_cell [odb::dbInst_create [block] [$db findMaster $twin($master_name)] $name]
    $scan_cell setOrient $orient
    $scan_cell setLocation $x $y
    $scan_cell setPlacementStatus $status
    foreach {pin net} $pins {
        [$scan_cell findITerm $pin] connect $net
    }
    [$scan_cell findITerm SCE] connect $scan_enable
    set output [$scan_cell findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create [block] ${name}_q]
    }
    [$scan_cell findITerm SCD] connect [$output getNet]
    if {$group ne "NULL"} {
        $group addInst $scan_cell
    }
    incr swapped
}
puts "scan: $swapped flops replaced by scan flops"

global_connect
close_stage scan_replace
