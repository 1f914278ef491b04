# the session's own worst func path, setup or hold, and the path that
# sign-off finds worst, timed here
set label $::env(CORRELATE_LABEL)
set delay $::env(CORRELATE_DELAY)
set scene_args {}
if {[info exists ::env(CORRELATE_SCENE)]} {
    set scene_args [list -scenes $::env(CORRELATE_SCENE)]
}
set own [lindex [find_timing_paths -path_delay $delay -sort_by_slack {*}$scene_args] 0]
if {$own eq ""} {
    puts "correlate: error: no $delay path in session $label"
    exit 1
}
puts [format "correlate %s worst %.4f from %s to %s" $label [get_property $own slack] \
    [get_full_name [get_property $own startpoint]] [get_full_name [get_property $own endpoint]]]

if {[info exists ::env(CORRELATE_PATH)]} {
    set channel [open $::env(CORRELATE_PATH)]
    set line [gets $channel]
    close $channel
    if {![regexp {^correlate \S+ worst \S+ from (\S+) to (\S+)$} $line -> from to]} {
        puts "correlate: error: cannot read the path from $::env(CORRELATE_PATH)"
        exit 2
    }
} else {
    set from [get_full_name [get_property $own startpoint]]
    set to [get_full_name [get_property $own endpoint]]
}
puts "correlate $label path from $from to $to"
report_checks -from [get_pins $from] -to [get_pins $to] -path_delay $delay {*}$scene_args \
    -format full_clock_expanded -fields {slew cap} -digits 4
