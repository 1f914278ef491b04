source [file dirname [info script]]/settings.tcl

# sign-off's extraction of a layout: the kit's rules and via resistances
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
