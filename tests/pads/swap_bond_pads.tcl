source [file dirname [info script]]/../../flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PAD_DEF)

# the bond pads of adc_clk and adc_data[6] change places while their cells stay,
# so the wires to pins 7 and 8 would cross
set first [[block] findInst IO_BOND_u_pad_adc_clk]
set second [[block] findInst IO_BOND_u_pad_adc_data_6]
set first_place [$first getLocation]
set second_place [$second getLocation]
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
$first setLocation {*}$second_place
$second setLocation {*}$first_place
write_def $::env(BAD_DEF)
