source [file dirname [info script]]/settings.tcl

set def_file $::env(HANDOFF_DEF)
set out_dir $::env(HANDOFF_DIR)
if {![file readable $def_file]} {
    puts "handoff: error: cannot read $def_file"
    exit 2
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $def_file

# netlist for lvs, with the cells of the final netlist and their supply pins
write_verilog -include_pwr_gnd -remove_cells [list bondpad_70x70 sg13g2_Corner {*}$io_fillers] $out_dir/$design.pg.v

# abstract of the die: outline, bond pads as pins, obstructions
write_abstract_lef $out_dir/$design.lef

# The kit's extraction rules are nominal only. The maximum and minimum corners
# scale every capacitance by 1.12 and 0.88 and keep the resistance, as the
# sign-off timer does, and the slow and fast corners take them. Each factor
# applies to the extracted values, not to those of the last adjustment.
define_process_corner -ext_model_index 0 nom
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/${design}_nom.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out_dir/${design}_max.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $out_dir/${design}_min.spef
