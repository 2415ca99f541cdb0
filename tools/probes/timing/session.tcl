source [file join [file dirname [info script]] judge_load.tcl]
puts "LOAD_MS [expr {[clock milliseconds] - $start}]"

set start [clock milliseconds]
sta::worst_slack_cmd max
puts "UPDATE_MS [expr {[clock milliseconds] - $start}]"

set out [open $::env(SLACKS) w]
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
        set startpoint [get_property $end startpoint]
        puts $out [join [list $side [$end check_role] [[$end pin] is_top_level_port] \
            [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name [$end pin]] [get_full_name $startpoint]] \t]
    }
}
close $out
