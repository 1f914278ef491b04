source [file dirname [info script]]/../flow/settings.tcl

set def_file $::env(UTILIZATION_DEF)
if {![file readable $def_file]} {
    puts "utilization: error: cannot read $def_file"
    exit 2
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $def_file

# fill and decap cells are CORE_SPACER and do not count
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

set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0.0 || $cell_area <= 0.0} {
    puts "utilization: error: no core or no standard cells in $def_file"
    exit 2
}

set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [expr {100.0 * $utilization}]

# the outline is frozen, and each layout moves the cell area by about 1%
set tolerance 0.5
puts [format "utilization: %.2f%% of a core of %.0f um2 (cells %.0f um2, macros %.0f um2), target %.0f%%" \
    $percent $core_area $cell_area $macro_area $target]
if {abs($percent - $target) > $tolerance} {
    puts [format "utilization: FAIL, outside %.2f%% to %.2f%%" [expr {$target - $tolerance}] [expr {$target + $tolerance}]]
    exit 1
}
puts [format "utilization: PASS, within %.2f%% to %.2f%%" [expr {$target - $tolerance}] [expr {$target + $tolerance}]]
