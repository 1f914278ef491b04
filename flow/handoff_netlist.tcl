source [file dirname [info script]]/settings.tcl

set netlist $::env(HANDOFF_NETLIST)
if {![file readable $netlist]} {
    puts "handoff: error: cannot read $netlist"
    exit 2
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_verilog $netlist
link_design $design

# every supply pin on a net, as lvs needs it
set instances 0
set connected 0
set open 0
foreach inst [[block] getInsts] {
    incr instances
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            incr open
        } else {
            incr connected
        }
    }
}
puts "readback netlist instances $instances, supply pins $connected connected and $open open"
