source [file dirname [info script]]/settings.tcl
open_corner_stage route finish

# metal fill to the kit's density rules, clear of wires, pins and obstructions
density_fill -rules $platform/fill.json

check_macros
check_supplies
close_stage finish
