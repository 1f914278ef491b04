source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# change list
set section ""
set diff [open $::env(PICTURE_DIFF)]
while {[gets $diff line] >= 0} {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
        inst {
            lappend cells($section) [lindex $fields 1]
            lappend masters($section) [lindex $fields 2]
            lappend places($section) [lrange $fields 3 4]
        }
        net {
            lappend nets($section) [lindex $fields 1]
        }
        bbox - focus {
            set area([lindex $fields 0]) [lrange $fields 1 4]
        }
        default {
            set section [lindex $fields 0]
            set cells($section) {}
            set nets($section) {}
            set places($section) {}
            set masters($section) {}
        }
    }
}
close $diff

# dimmed layout
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Layers/*" color "#2c2c2c"

# rerouted and new nets
foreach name $nets(rerouted) {
    gui::highlight_net $name 1
}

# footprints of removed cells
set removed [odb::dbMarkerCategory_createOrReplace $block removed]
foreach place $places(removed) cell $masters(removed) {
    if {$place eq ""} {
        continue
    }
    set master [[ord::get_db] findMaster $cell]
    set x [expr {round([lindex $place 0] * $dbu)}]
    set y [expr {round([lindex $place 1] * $dbu)}]
    set corners [odb::new_Points]
    foreach {dx dy} [list 0 0 [$master getWidth] 0 [$master getWidth] [$master getHeight] 0 [$master getHeight]] {
        $corners push [odb::new_Point [expr {$x + $dx}] [expr {$y + $dy}]]
    }
    set marker [odb::dbMarker_create $removed]
    $marker addShape [odb::new_Polygon $corners]
}
select -type Marker -filter Category=removed -highlight 3

# a cell is a few pixels wide on the whole die, so each added or changed
# cell is marked by a square of 24 pixels around it, and overlapping squares
# make a cluster stand out
set width 1600
set die [$block getDieArea]
set half [expr {12 * [$die dx] / $width}]
set added [odb::dbMarkerCategory_createOrReplace $block added]
foreach name [concat $cells(added) $cells(changed)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_picture: $name is not in $::env(PICTURE_DEF)"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set corners [odb::new_Points]
    foreach {dx dy} {-1 -1 1 -1 1 1 -1 1} {
        $corners push [odb::new_Point [expr {$x + $dx * $half}] [expr {$y + $dy * $half}]]
    }
    set marker [odb::dbMarker_create $added]
    $marker addShape [odb::new_Polygon $corners]
}
select -type Marker -filter Category=added -highlight 4

# close view, a square around the focus of the change
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    set area(focus) $::env(PICTURE_AREA)
}
if {![info exists area(focus)]} {
    error "eco_picture: no change in $::env(PICTURE_DIFF) and no PICTURE_AREA"
}
lassign $area(focus) x0 y0 x1 y1
set side [expr {max($x1 - $x0, $y1 - $y0)}]
set side [expr {$side + 2 * max(10.0, 0.1 * $side)}]
set cx [expr {($x0 + $x1) / 2.0}]
set cy [expr {($y0 + $y1) / 2.0}]
set close_area [list [expr {$cx - $side / 2}] [expr {$cy - $side / 2}] [expr {$cx + $side / 2}] [expr {$cy + $side / 2}]]

# markers are drawn one pixel wide, so the outline is three lines a pixel apart
set outline [odb::dbMarkerCategory_createOrReplace $block "close view"]
set marker [odb::dbMarker_create $outline]
set pixel [expr {[$die dx] / $width}]
foreach step {0 1 2} {
    lassign [lmap v $close_area {expr {round($v * $dbu)}}] x0 y0 x1 y1
    set x0 [expr {$x0 - $step * $pixel}]
    set y0 [expr {$y0 - $step * $pixel}]
    set x1 [expr {$x1 + $step * $pixel}]
    set y1 [expr {$y1 + $step * $pixel}]
    foreach {xa ya xb yb} [list $x0 $y0 $x1 $y0 $x1 $y0 $x1 $y1 $x1 $y1 $x0 $y1 $x0 $y1 $x0 $y0] {
        $marker addShape [odb::new_Line [odb::new_Point $xa $ya] [odb::new_Point $xb $yb]]
    }
}
select -type Marker -filter "Category=close view" -highlight 2

# select also selects, and the selection colour would cover the groups' own
gui::clear_selections

# whole die, cells hidden under their routing
gui::set_display_controls "Instances/StdCells/*" visible false
set die_area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -width $width -area $die_area $::env(PICTURE_PNG)

# close view with the cells themselves
gui::clear_highlights 4
gui::clear_highlights 2
foreach name [concat $cells(added) $cells(changed)] {
    gui::highlight_inst $name 4
}
gui::set_display_controls "Instances/StdCells/*" visible true
save_image -width $width -area $close_area $::env(PICTURE_DETAIL_PNG)

puts "eco_picture: [llength $cells(added)] added, [llength $cells(removed)] removed,\
    [llength $cells(changed)] moved or resized, [llength $nets(rerouted)] nets rerouted"
puts "eco_picture: close view [format {%.1f %.1f %.1f %.1f} {*}$close_area] um"
