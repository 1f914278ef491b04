package require json

set dir $::env(HANDOFF_DIR)
set top $::env(HANDOFF_TOP)
set record_name $::env(HANDOFF_RECORD_NAME)
set work $dir/work
set failures {}
set lines {}

proc fail {message} {
    lappend ::failures $message
    lappend ::lines [list "FAIL: $message" 1]
}

# a line of the results, and of the summary unless it is detail
proc say {line {where summary}} {
    lappend ::lines [list $line [expr {$where ne "detail"}]]
}

proc near {value reference tolerance} {
    expr {abs($value - $reference) <= $tolerance}
}

# views
set count 0
foreach view $::env(HANDOFF_VIEWS) {
    set path $dir/$view
    if {![file exists $path]} {
        fail "$view is missing"
    } elseif {[file size $path] == 0} {
        fail "$view is empty"
    } else {
        say [format "view %-34s %11d bytes" $view [file size $path]] detail
        incr count
    }
}

# what each session read back, by its label
set found {}
foreach log [lsort [glob -nocomplain $work/*.log]] {
    set channel [open $log]
    foreach line [split [read $channel] \n] {
        if {[regexp {^readback (\S+) (.*)$} $line -> label text]} {
            dict lappend found $label $text
        }
    }
    close $channel
}

# the numbers of the first line of a session that matches, NUMBER standing
# for a decimal
proc result {label what pattern} {
    set pattern [string map {NUMBER {(-?[0-9.]+)}} $pattern]
    if {[dict exists $::found $label]} {
        foreach text [dict get $::found $label] {
            set match [regexp -inline -- $pattern $text]
            if {[llength $match] > 0} {
                return [lrange $match 1 end]
            }
        }
    }
    fail "no $what read back in session $label"
    return {}
}

# parasitics against the nominal extraction
proc total_capacitance {path} {
    set total 0.0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set total [expr {$total + [lindex $line 2]}]
        }
    }
    close $channel
    return $total
}
set nominal 0.0
if {[file exists $dir/${top}_nom.spef] && [file size $dir/${top}_nom.spef] > 0} {
    set nominal [total_capacitance $dir/${top}_nom.spef]
}
foreach {corner factor} {max 1.12 min 0.88} {
    set path $dir/${top}_$corner.spef
    if {$nominal <= 0.0 || ![file exists $path]} {
        fail "no parasitics to compare at $corner"
        continue
    }
    set ratio [expr {[total_capacitance $path] / $nominal}]
    say [format "parasitics %s: %.4f of the nominal capacitance, %.2f expected" $corner $ratio $factor]
    if {![near $ratio $factor 0.0005]} {
        fail [format "the %s parasitics hold %.4f of the nominal capacitance instead of %.2f" $corner $ratio $factor]
    }
}

# sign-off's figure: given, from its last report, or else as recorded
proc signoff_figure {check variable key} {
    global record_name
    if {$::env($variable) ne ""} {
        return [list $::env($variable) $variable]
    }
    if {[file exists $::env(HANDOFF_REPORT)]} {
        set source $::env(HANDOFF_REPORT)
        set channel [open $source]
        set text [read $channel]
        close $channel
        if {[catch {json::json2dict $text} report]} {
            fail "cannot read $source: $report"
            return {}
        }
        if {![dict exists $report figures $key]} {
            fail "cannot read $key from $source; give $variable"
            return {}
        }
        return [list [dict get $report figures $key] $source]
    }
    # the recorded figure is the worst of every mode and corner, which is func
    # at that corner in this design
    set source $::env(HANDOFF_RECORD)
    if {[file exists $source]} {
        set channel [open $source]
        set rows [split [read $channel] \n]
        close $channel
        foreach row $rows {
            if {[regexp "^$record_name,${check}_slack_ns,(\\S+)\$" $row -> value]} {
                return [list $value $source]
            }
        }
    }
    fail "cannot read ${check}_slack_ns of $record_name from $source; give $variable"
    return {}
}

# func setup at the slow corner and hold at the fast one against sign-off
foreach {check corner variable} {setup slow_1p08V_125C HANDOFF_SETUP_SLACK hold fast_1p32V_m40C HANDOFF_HOLD_SLACK} {
    set label func_[lindex [split $corner _] 0]
    lassign [signoff_figure $check $variable ${check}_slack_func_${corner}_ns] expected source
    lassign [result $label "$check slack" "^$check NUMBER\$"] slack
    if {$expected eq "" || $slack eq ""} {
        continue
    }
    if {![string is double -strict $expected] || $expected == 0} {
        fail "sign-off's $check figure '$expected' is no number to compare with"
        continue
    }
    set apart [expr {100.0 * abs($slack - $expected) / abs($expected)}]
    set verdict [expr {$apart <= 1.0 ? "PASS" : "FAIL"}]
    say [format "func %s slack, %s: %.4f ns read back, %.4f ns at sign-off (%s), %.2f%% apart, limit 1%%: %s" \
        $check $corner $slack $expected $source $apart $verdict]
    if {$verdict eq "FAIL"} {
        fail [format "the read-back func %s slack %.4f ns disagrees with sign-off's %.4f ns" $check $slack $expected]
    }
}

# Every parasitic file annotates all but the port nets, which extraction
# leaves out, and the open output of each spare, which has no wire.
set spare_outputs 0
if {"spare_list.txt" in $::env(HANDOFF_VIEWS) && [file exists $dir/spare_list.txt]} {
    set channel [open $dir/spare_list.txt]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] ne "" && ![string match "#*" $line]} {
            incr spare_outputs
        }
    }
    close $channel
}
foreach label [dict keys $found] {
    if {[regexp {^model_} $label] || $label in {gds netlist spares}} {
        continue
    }
    lassign [result $label "parasitic annotation" {^unannotated (\d+) of (\d+) nets$}] missing nets
    if {$missing ne "" && $missing - $spare_outputs > 0.001 * $nets} {
        fail "$label leaves $missing of $nets nets without parasitics"
    }
}

# each delivered mode's constraints time as the committed ones do
set agreed {}
foreach mode $::env(HANDOFF_MODES) {
    set same 1
    foreach check {setup hold} {
        lassign [result ${mode}_view "$check slack" "^$check NUMBER\$"] view
        lassign [result ${mode}_slow "$check slack" "^$check NUMBER\$"] committed
        if {$view eq "" || $committed eq ""} {
            set same 0
            continue
        }
        say [format "%s %s slack, slow: %.4f ns from ${top}_%s.sdc, %.4f ns from the committed constraints" \
            $mode $check $view $mode $committed] detail
        if {![near $view $committed 0.001]} {
            fail "${top}_$mode.sdc gives $check slack $view ns, the committed constraints $committed ns"
            set same 0
        }
    }
    if {$same} {
        lappend agreed $mode
    }
}
say "constraints of [join $agreed {, }] give the setup and hold slack of the committed ones at the slow corner"

# netlists
lassign [result func_slow "instance count" {^instances (\d+)$}] instances
lassign [result netlist "supply pins" {^instances (\d+), supply pins (\d+) connected and (\d+) open$}] cells supplies open
if {$cells ne ""} {
    say "netlist with supplies: $cells instances, $supplies supply pins connected, $open open; final netlist: $instances instances"
    if {$open > 0} {
        fail "$open supply pins are open in ${top}.pg.v"
    }
    if {$instances ne "" && $cells != $instances} {
        fail "${top}.pg.v holds $cells instances and ${top}.v $instances"
    }
}

# layout and abstract
lassign [result gds "top cell" {^top (\S+), NUMBER by NUMBER um, (\d+) layers, (\d+) placed cells, (\d+) without layout$}] \
    cell width height layers placed bare
if {$cell ne ""} {
    say "gds: top $cell, $width by $height um, $layers layers, $placed cells placed, $bare without layout"
    if {$cell ne $top || $bare > 0} {
        fail "the gds has top cell $cell and $bare placed cells without layout"
    }
}

# timing models against flat timing with the derates, both without the
# board's driving cells, port by port. The models carry the derates, so the
# board reads them without.
foreach {corner reference} {slow_1p08V_125C flat_slow fast_1p32V_m40C flat_fast} {
    set label model_$corner
    lassign [result $label "abstract" {^lef NUMBER by NUMBER um, (\d+) signal pins, (\d+) supply pins, (\d+) obstruction shapes$}] \
        lef_width lef_height signals supply shapes
    lassign [result $label "model pins" {^pins (\d+) of the abstract, (\d+) not in the model$}] pins misses
    if {$pins ne "" && $lef_width ne ""} {
        say "model $corner: $pins pins of the abstract, $misses not in the model; abstract $lef_width by $lef_height um, $supply supply pins, $shapes obstruction shapes"
        if {$misses > 0 || $pins != $signals} {
            fail "$misses pins of the abstract are not in the $corner model"
        }
        if {$width ne "" && (![near $lef_width $width 0.01] || ![near $lef_height $height 0.01])} {
            fail "the abstract is $lef_width by $lef_height um and the gds $width by $height um"
        }
    }
    set ports {}
    if {[dict exists $found $reference]} {
        foreach text [dict get $found $reference] {
            if {[regexp {^port (\S+) } $text -> port]} {
                lappend ports $port
            }
        }
    }
    if {[llength $ports] == 0} {
        fail "no port slack read back in session $reference"
    }
    set worst 0.0
    foreach port $ports {
        set name [string map {[ \\[ ] \\]} $port]
        set kind [expr {$port eq "spi_miso" ? "output" : "time"}]
        lassign [result $label "arcs of $port" "^port $name setup NUMBER setup_$kind NUMBER hold NUMBER hold_$kind NUMBER\$"] \
            setup setup_arc hold hold_arc
        lassign [result $reference "slack at $port" "^port $name setup NUMBER hold NUMBER\$"] flat_setup flat_hold
        if {$setup eq "" || $flat_setup eq ""} {
            continue
        }
        if {$port eq "spi_miso"} {
            set arcs [format "clock to output %.4f ns (max), %.4f ns (min)" $setup_arc $hold_arc]
        } else {
            set arcs [format "setup %.4f ns, hold %.4f ns" $setup_arc $hold_arc]
        }
        say [format "model %s %s: %s; slack setup %.4f ns, hold %.4f ns; flat %.4f ns and %.4f ns" \
            $corner $port $arcs $setup $hold $flat_setup $flat_hold] detail
        set worst [expr {max($worst, abs($setup - $flat_setup), abs($hold - $flat_hold))}]
        # the output tables are interpolated between loads, a few ps apart
        if {![near $setup $flat_setup 0.01] || ![near $hold $flat_hold 0.01]} {
            fail "the $corner model gives $port slack $setup and $hold ns, flat timing with the derates $flat_setup and $flat_hold ns"
        }
    }
    say [format "model %s: %d ports against flat timing with the derates, at most %.4f ns apart, limit 0.01 ns" \
        $corner [llength $ports] $worst]
}

# the spare list against the netlist view
if {"spare_list.txt" in $::env(HANDOFF_VIEWS)} {
    lassign [result spares "spare list" {^NUMBER listed, NUMBER used, NUMBER in the netlist, NUMBER nets, NUMBER differences$}] \
        listed used found nets differences
    if {$listed ne ""} {
        say "spares: $listed listed, $used used, $found in the netlist view on $nets nets, $differences differences"
        if {$listed == 0 || $found != $listed || $differences != 0} {
            fail "the spare list and the netlist view differ"
        }
    }
}

# results
set channel [open $::env(HANDOFF_RESULT) w]
foreach line $lines {
    puts $channel [lindex $line 0]
}
close $channel
foreach line $lines {
    if {[lindex $line 1]} {
        puts "handoff: [lindex $line 0]"
    }
}
if {[llength $failures] > 0} {
    puts "handoff: FAIL, [llength $failures] failed; see $::env(HANDOFF_RESULT)"
    exit 1
}
puts "handoff: PASS, $count views built and read back; see $::env(HANDOFF_RESULT)"
