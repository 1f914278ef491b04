set netlist [open [lindex $argv 0]]
set text [read $netlist]
close $netlist

set units {adc_frontend channelizer discriminator sync_correlator decoder_pool frame_store spi_slave host_regs mbist}

# instance lines: cell, then the instance name, then the pin list
foreach {-> cell name} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
    if {$cell in {module input output inout wire assign}} continue
    set path [split [string trimleft $name "\\"] "."]
    if {[llength $path] < 2 || [lindex $path 0] ne "u_core"} {
        set group top
    } elseif {[string range [lindex $path 1] 2 end] in $units} {
        set group [string range [lindex $path 1] 2 end]
    } elseif {[regexp {^u_(dline|coef|fftbuf|chstate|hist_lo|hist_hi|fstore[0-3])$} [lindex $path 1]]} {
        set group memory_wrappers
    } else {
        set group rx_core
    }

    if {[string match RM_IHPSG13_* $cell]} {
        set kind macro
    } elseif {[string match sg13g2_IOPad* $cell]} {
        set kind pad
    } elseif {[regexp {^sg13g2_(buf|tiehi|tielo)} $cell]} {
        set kind aside
    } elseif {[regexp {^sg13g2_(dfr|sdf|dll|dlh|dfb)} $cell]} {
        set kind register
    } else {
        set kind logic
    }
    dict incr count $group,$kind
}

proc figure {group kind} {
    upvar count count
    if {[dict exists $count $group,$kind]} { return [dict get $count $group,$kind] }
    return 0
}

set total 0
set total_registers 0
puts [format "%-18s %8s %10s %8s" unit cells registers aside]
foreach group [concat $units memory_wrappers rx_core top] {
    set registers [figure $group register]
    set cells [expr {$registers + [figure $group logic]}]
    incr total $cells
    incr total_registers $registers
    puts [format "%-18s %8d %10d %8d" $group $cells $registers [figure $group aside]]
}
puts [format "%-18s %8d %10d" total $total $total_registers]
