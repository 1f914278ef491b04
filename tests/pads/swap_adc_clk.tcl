source [file dirname [info script]]/../../flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PAD_DEF)

# adc_clk changes places with adc_data[0], so it is no longer in the middle of its group
foreach pair {{u_pad_adc_clk u_pad_adc_data_0} {IO_BOND_u_pad_adc_clk IO_BOND_u_pad_adc_data_0}} {
    lassign $pair first second
    set first [[block] findInst $first]
    set second [[block] findInst $second]
    set first_place [$first getLocation]
    set second_place [$second getLocation]
    $first setPlacementStatus PLACED
    $second setPlacementStatus PLACED
    $first setLocation {*}$second_place
    $second setLocation {*}$first_place
}
write_def $::env(BAD_DEF)
