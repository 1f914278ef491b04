# sessions as label and log, the first one the reference
set sessions $::env(CORRELATE_SESSIONS)
set output $::env(CORRELATE_OUTPUT)
set failures 0

proc fail {message} {
    puts "correlate: error: $message"
    incr ::failures
}

# the one path report of a session: its points by section, and its totals
proc read_session {label log} {
    if {![file readable $log]} {
        fail "no log $log"
        return {}
    }
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel
    set result [dict create points {} worst "" section launch edges {}]
    foreach line $lines {
        if {[regexp {^correlate \S+ worst (\S+) from (\S+) to (\S+)$} $line -> slack from to]} {
            dict set result worst $slack
            dict set result worst_path "$from $to"
        } elseif {[regexp {^Startpoint: (\S+)} $line -> start]} {
            dict set result start $start
        } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
            dict set result end $end
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
            dict lappend result edges $time
        } elseif {[regexp {^\s*((?:-?[0-9.]+\s+)+)([v^])\s+(\S+)} $line -> numbers edge pin]} {
            set numbers [regexp -all -inline {\S+} $numbers]
            set kind [expr {[llength $numbers] == 4 ? "cell" : "wire"}]
            if {[string match {*(in)*} $line] || [string match {*(out)*} $line]} {
                set kind port
            }
            dict lappend result points [list [dict get $result section] $pin $edge $kind \
                [lindex $numbers end-1] [lindex $numbers end]]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(clock uncertainty|clock reconvergence pessimism|library (setup|hold) time)} $line -> delay time what]} {
            dict set result [string map {" " _ "library setup time" check "library hold time" check} $what] $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
            dict set result arrival $time
            dict set result section capture
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
            dict set result slack $slack
        }
    }
    foreach key {start end arrival slack check clock_uncertainty} {
        if {![dict exists $result $key]} {
            fail "the path report of session $label has no $key"
            return {}
        }
    }
    if {![dict exists $result clock_reconvergence_pessimism]} {
        dict set result clock_reconvergence_pessimism 0.0
    }

    # clock latency at each register, data path by arc kind
    set start [dict get $result start]
    set end [dict get $result end]
    set launch_clock ""
    set capture_clock ""
    set cells 0.0
    set wires 0.0
    set in_data 0
    foreach point [dict get $result points] {
        lassign $point section pin edge kind delay time
        if {$section eq "launch"} {
            if {$in_data} {
                set cells [expr {$cells + ($kind eq "cell" ? $delay : 0.0)}]
                set wires [expr {$wires + ($kind ne "cell" ? $delay : 0.0)}]
            } elseif {[string first $start/ $pin] == 0} {
                set launch_clock $time
                set in_data 1
            }
        } elseif {[string first $end/ $pin] == 0} {
            set capture_clock $time
        }
    }
    if {$launch_clock eq "" || $capture_clock eq "" || [llength [dict get $result edges]] < 2} {
        fail "cannot find the clock pins of session $label's path"
        return {}
    }
    lassign [dict get $result edges] launch_edge capture_edge
    dict set result launch_latency [expr {$launch_clock - $launch_edge}]
    dict set result capture_latency [expr {$capture_clock - $capture_edge}]
    dict set result cells $cells
    dict set result wires $wires
    return $result
}

set data {}
set labels {}
foreach {label log} $sessions {
    set result [read_session $label $log]
    if {$result ne ""} {
        dict set data $label $result
        lappend labels $label
    }
}
if {$failures > 0} {
    exit 1
}

set reference [lindex $labels 0]
set path "[dict get $data $reference start] [dict get $data $reference end]"
foreach label $labels {
    if {"[dict get $data $label start] [dict get $data $label end]" ne $path} {
        fail "session $label timed another path"
    }
}
if {$failures > 0} {
    exit 1
}

set channel [open $output w]
puts $channel "path from [dict get $data $reference start] to [dict get $data $reference end], $::env(CORRELATE_TITLE)"
puts $channel ""
puts $channel [format "%-22s %s" "session" [join [lmap label $labels {format %10s $label}] " "]]
foreach {key name} {launch_latency "launch clock" cells "data cells" wires "data wires" capture_latency "capture clock" \
        clock_reconvergence_pessimism "reconvergence" check "library check" clock_uncertainty "uncertainty" slack "slack" worst "own worst"} {
    puts $channel [format "%-22s %s" $name [join [lmap label $labels {format %10.4f [dict get $data $label $key]}] " "]]
}
puts $channel ""
foreach label $labels {
    puts $channel "own worst of $label: [dict get $data $label worst_path]"
}

# stage by stage, each delay against the reference
puts $channel ""
puts $channel [format "%-8s %-60s %-4s %s" section point kind [join [lmap label $labels {format %10s $label}] " "]]
set index 0
foreach point [dict get $data $reference points] {
    lassign $point section pin edge kind
    set row [format "%-8s %-60s %-4s" $section "$pin $edge" $kind]
    foreach label $labels {
        set match [lsearch -exact -inline -index 1 [lmap other [dict get $data $label points] {
            if {[lindex $other 0] ne $section || [lindex $other 2] ne $edge} continue
            set other
        }] $pin]
        if {$match eq ""} {
            append row [format " %10s" -]
        } else {
            append row [format " %10.4f" [lindex $match 4]]
        }
    }
    puts $channel $row
}
close $channel
puts "correlate: table written to $output"
