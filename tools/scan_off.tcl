set text [read stdin]

# scan_out leaves the port list and becomes a wire
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> list]} {
    puts stderr "scan_off: no module header"
    exit 1
}
lassign $list first last
set ports [lmap name [split [string range $text $first $last] ","] { string trim $name }]
set index [lsearch -exact $ports scan_out]
if {$index < 0} {
    puts stderr "scan_off: scan_out is not a port"
    exit 1
}
set ports [lreplace $ports $index $index]
set text [string replace $text $first $last [join $ports ", "]]
if {[regsub -line {^(\s*)output(\s+\[3:0\]\s*)scan_out\s*;} $text {\1wire\2scan_out;} text] != 1} {
    puts stderr "scan_off: no output declaration of scan_out"
    exit 1
}

# the scan pads go, and what they drove reads 0, as scan_en = 0 leaves it
set pattern {\n\s*(sg13g2_IOPad\w+)\s+(u_pad_scan_(?:en|in_\d|out_\d))\s*\(([^;]*)\);}
set removed 0
set ties {}
while {[regexp -indices $pattern $text whole cell_range name_range pins_range]} {
    set pins [string range $text {*}$pins_range]
    if {[regexp {\.p2c\(\s*(\S+?)\s*\)} $pins -> net]} {
        lappend ties "  assign $net = 1'b0;"
    }
    set text [string replace $text {*}$whole ""]
    incr removed
}
if {$removed != 9} {
    puts stderr "scan_off: $removed scan pads found, 9 expected"
    exit 1
}
set end [string last "endmodule" $text]
set text [string replace $text $end [expr {$end + 8}] "[join $ties \n]\nendmodule"]
puts -nonewline $text
