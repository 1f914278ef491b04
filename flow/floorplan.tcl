source [file dirname [info script]]/settings.tcl

load_views
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints
stage_hook floorplan

# cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    switch [$master getType] {
        CORE {set cell_area [expr {$cell_area + $area}]}
        BLOCK {set macro_area [expr {$macro_area + $area}]}
    }
}

# macro rows sit flush with the core edges, one gap between neighbours
set north_row [expr {2 * $macro_gap}]
foreach name {u_dline u_coef u_fftbuf} {
    set north_row [expr {$north_row + [microns [[[find_macro $name] getMaster] getWidth]]}]
}
set south_row $macro_gap
foreach name {u_chstate u_hist_lo} {
    set south_row [expr {$south_row + [microns [[[find_macro $name] getMaster] getWidth]]}]
}
if {$core_width eq ""} {
    set needed [expr {sqrt(($cell_area * $cell_growth + $macro_area) / $utilization)}]
    set needed [expr {max($needed, $north_row, $south_row)}]
    set core_width [expr {ceil($needed / $core_step) * $core_step}]
    set core_height $core_width
}
if {$core_width < max($north_row, $south_row)} {
    puts "error: a core $core_width um wide holds no macro row of [expr {max($north_row, $south_row)}] um"
    exit 1
}
set margin [expr {$seal_space + $bond_pad + $pad_length + $core_ring_space}]
set core_x [expr {ceil($margin / $site_width) * $site_width}]
set core_y [expr {ceil($margin / $row_height) * $row_height}]
set die_side [expr {ceil(max($core_width + 2 * $core_x, $core_height + 2 * $core_y))}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f by %.2f um, die %.2f um" $cell_area $macro_area $core_width $core_height $die_side]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# pad rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset [expr {$bond_pad + $seal_space}]

# pads spread evenly along each row
set row_start [expr {$seal_space + $bond_pad + $pad_length}]
set row_length [expr {$die_side - 2 * $row_start}]
foreach {edge row} {west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH} {
    set count [llength $pad_order($edge)]
    set pitch [expr {$row_length / $count}]
    set index 0
    foreach token $pad_order($edge) {
        set inst [pad_instance $token]
        set width [microns [[$inst getMaster] getWidth]]
        set location [expr {round($row_start + ($index + 0.5) * $pitch - $width / 2)}]
        place_pad -row $row -location $location [$inst getName]
        incr index
    }
}
place_corners sg13g2_Corner
foreach row {IO_WEST IO_NORTH IO_EAST IO_SOUTH} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set pads {}
foreach inst [[block] getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads [$inst getName]
    }
}
place_bondpad -bond bondpad_70x70 $pads -offset [list 5.0 [expr {-$bond_pad}]]
remove_io_rows

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

check_endpoints
close_stage floorplan
