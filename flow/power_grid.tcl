source [file dirname [info script]]/settings.tcl
open_stage scan_replace power_grid

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring joined to the supply pads, mesh down to the rails
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
foreach {layer width} $stripe_widths {
    add_pdn_stripe -grid core_grid -layer $layer -width $width -pitch $stripe_pitch \
        -offset [expr {$stripe_pitch / 2}] -extend_to_core_ring
}
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# straps across the upright supply pins of every macro
set macros {}
foreach inst [macro_list] {
    lappend macros [$inst getName]
}
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -instances $macros
add_pdn_stripe -grid macro_grid -layer Metal5 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
close_stage power_grid
