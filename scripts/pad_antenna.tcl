source [file dirname [info script]]/../flow/settings.tcl

set def_file $::env(ANTENNA_DEF)
set out_dir $::env(ANTENNA_DIR)
if {![file readable $def_file]} {
    puts "pad_antenna: error: cannot read $def_file"
    exit 2
}
file mkdir $out_dir

# The kit's pad abstracts carry no antenna data, so the router never counts a
# gate at an output pad's c2p or c2p_en. A run-time copy of the pad LEF gives
# each such pin the thin-oxide gate area of the pad's two input inverters
# (2 x (2.75 + 4.75) um x 0.13 um in the kit's netlist). The thick-oxide gates
# on the same pin are left out, so that the ratio comes out higher.
set pad_gate_area [expr {[info exists ::env(ANTENNA_GATE_AREA)] ? $::env(ANTENNA_GATE_AREA) : 1.95}]
set pad_lef_copy $out_dir/sg13g2_io_antenna.lef
set source [open [lindex $cell_lefs 1]]
set copy [open $pad_lef_copy w]
set macro ""
set pins_given 0
while {[gets $source line] >= 0} {
    regexp {^MACRO (\S+)} $line -> macro
    puts $copy $line
    if {[regexp {^  PIN (c2p|c2p_en)$} $line] && [regexp {^sg13g2_IOPad(Tri|InOut)?Out} $macro]} {
        puts $copy "    ANTENNAMODEL OXIDE1 ;"
        puts $copy "    ANTENNAGATEAREA $pad_gate_area LAYER Metal2 ;"
        incr pins_given
    }
}
close $source
close $copy
if {$pins_given == 0} {
    puts "pad_antenna: error: no output pad pin found in [lindex $cell_lefs 1]"
    exit 2
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef [expr {$lef eq [lindex $cell_lefs 1] ? $pad_lef_copy : $lef}]
}
read_def $def_file

# nets from the core into output pads
set pad_nets {}
foreach inst [[block] getInsts] {
    if {![regexp {^sg13g2_IOPad(Tri|InOut)?Out} [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {c2p c2p_en} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$net getSigType] eq "SIGNAL"} {
            lappend pad_nets [list [$inst getName]/$pin [$net getName]]
        }
    }
}
if {[llength $pad_nets] == 0} {
    puts "pad_antenna: error: no net into an output pad in $def_file"
    exit 2
}

# cumulative area ratio nearest its limit on each net
set failed 0
set table [open $out_dir/pad_antenna.csv w]
puts $table "pin,net,layer,cumulative_area_ratio,required_ratio"
foreach entry $pad_nets {
    lassign $entry pin net
    set report_file $out_dir/[string map {/ _} $pin].rpt
    file delete $report_file
    check_antennas -verbose -net $net -report_file $report_file
    if {![file readable $report_file]} {
        puts "pad_antenna: error: no report for $net"
        exit 2
    }
    set report [open $report_file]
    set text [read $report]
    close $report

    set worst -1.0
    set worst_layer ""
    set worst_required 0.0
    set layer ""
    set pin_seen 0
    foreach line [split $text \n] {
        if {[regexp {Pin:\s+(\S+)} $line -> reported]} {
            set pin_seen [expr {$reported eq $pin}]
        } elseif {[regexp {Layer:\s+(\S+)} $line -> layer]} {
        } elseif {$pin_seen && [regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
            set pending_ratio $ratio
        } elseif {$pin_seen && [info exists pending_ratio]
                  && [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]} {
            if {$required > 0.0 && ($worst < 0.0 || $pending_ratio / $required > $worst / $worst_required)} {
                set worst $pending_ratio
                set worst_layer $layer
                set worst_required $required
            }
            unset pending_ratio
        }
    }
    if {$worst < 0.0} {
        puts "pad_antenna: error: no cumulative area ratio for $pin on $net in $report_file"
        exit 2
    }
    set verdict pass
    if {$worst > $worst_required} {
        set verdict FAIL
        set failed 1
    }
    puts $table "$pin,$net,$worst_layer,$worst,$worst_required"
    puts [format "pad_antenna: %-24s %-10s worst ratio %8.2f on %-7s required %8.2f: %s" \
        $pin $net $worst $worst_layer $worst_required $verdict]
}
close $table

if {$failed} {
    puts "pad_antenna: FAIL"
    exit 1
}
puts "pad_antenna: PASS, [llength $pad_nets] pad inputs"
