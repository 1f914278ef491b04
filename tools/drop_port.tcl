set port [lindex $argv 0]
set text [read stdin]

# port list of the first module
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> list]} {
    puts stderr "drop_port: no module header"
    exit 1
}
lassign $list first last
set ports [lmap name [split [string range $text $first $last] ","] { string trim $name }]
set index [lsearch -exact $ports $port]
if {$index < 0} {
    puts stderr "drop_port: $port is not a port"
    exit 1
}
set ports [lreplace $ports $index $index]
set text [string replace $text $first $last [join $ports ", "]]

# its declaration becomes a wire
set count [regsub -line "^(\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?)\\m$port\\M\\s*;" $text "\\1wire\\2$port;" text]
if {$count != 1} {
    puts stderr "drop_port: no output declaration of $port"
    exit 1
}
puts -nonewline $text
