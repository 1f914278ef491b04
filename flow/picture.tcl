source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and pads without the grid
set options {}
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 800 {*}$options $::env(PICTURE_PNG)
