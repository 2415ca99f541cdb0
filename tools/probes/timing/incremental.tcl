# per-net parasitic updates in a judge-like session, against the time of a full one
source [file join [file dirname [info script]] judge_load.tcl]

proc update {} {
    set start [clock microseconds]
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    expr {([clock microseconds] - $start) / 1000.0}
}

proc slacks {file} {
    set out [open $file w]
    foreach side {max min} {
        foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
            puts $out [join [list $side [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name [$end pin]]] \t]
        }
    }
    close $out
}

proc measured {label script} {
    set start [clock microseconds]
    uplevel 1 $script
    set edit [expr {([clock microseconds] - $start) / 1000.0}]
    set timing [update]
    puts [format "STEP %-28s edit %9.3f ms  update %9.3f ms" $label $edit $timing]
}

proc read_partial {file} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    read_spef $file
    sta::set_path_divider /
}

# reduced model of every driver of the net, for each edge and side
proc pi_models {net} {
    set found {}
    foreach pin [get_pins -of_objects $net] {
        if {[sta::pin_direction $pin] ne "output"} continue
        foreach rf {rise fall} {
            foreach side {min max} {
                set pi [sta::find_pi_elmore $pin $rf $side]
                set loads {}
                foreach load [get_pins -of_objects $net] {
                    if {$load eq $pin} continue
                    lappend loads $load [sta::find_elmore $pin $load $rf $side]
                }
                lappend found $pin $rf $side $pi $loads
            }
        }
    }
    return $found
}

proc apply_pi_models {models} {
    foreach {pin rf side pi loads} $models {
        lassign $pi c2 rpi c1
        sta::set_pi_model_cmd $pin $rf $side $c2 $rpi $c1
        foreach {load elmore} $loads { if {[llength $elmore]} { sta::set_elmore_cmd $pin $load $rf $side [lindex $elmore 0] } }
    }
}

set net [get_nets -of_objects [get_pins $::env(DRIVER)]]
set driver [get_pins $::env(DRIVER)]
puts "NET [get_full_name $net]"
puts "STEP first update after load                    update [format %9.3f [update]] ms"
sta::redirect_string_begin
report_dcalc -from [get_pins -of_objects [get_cells -of_objects $driver] -filter direction==input] -to $driver -max
set text [sta::redirect_string_end]
puts "DCALC [join [lrange [split $text \n] 0 6] { | }]"
slacks base.tsv
set base_models [pi_models $net]
puts "PI base [lrange $base_models 0 4]"

measured "full SPEF read again" { read_partial $::env(SPEF) }
slacks reread.tsv
measured "partial SPEF, changed net" { read_partial $::env(PARTIAL_CHANGED) }
slacks partial.tsv
set changed_models [pi_models $net]
puts "PI changed [lrange $changed_models 0 4]"
measured "partial SPEF, original net" { read_partial $::env(PARTIAL_BASE) }
slacks restored.tsv
measured "pi and elmore, changed" { apply_pi_models $changed_models }
slacks pi.tsv
measured "pi and elmore, original" { apply_pi_models $base_models }
slacks pi_restored.tsv
measured "nothing changed" {}
measured "delays_invalid only" { sta::delays_invalid }

# reducer: OpenSTA's own pi and elmore of the new network, without any update of the graph
set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter direction==input]
set start [clock microseconds]
read_partial $::env(PARTIAL_CHANGED)
sta::redirect_string_begin
foreach side {-max -min} { report_dcalc -from $inputs -to $driver $side }
sta::redirect_string_end
set reduced [pi_models $net]
puts [format "STEP %-28s edit %9.3f ms  (no update)" "reducer: partial and dcalc" [expr {([clock microseconds] - $start) / 1000.0}]]
puts "REDUCED_SAME [expr {$reduced eq $changed_models}]"

# repeated, alternating between the changed and the original net, for a steadier figure
proc repeated {label count one other} {
    set edits {}
    set updates {}
    for {set i 0} {$i < $count} {incr i} {
        set start [clock microseconds]
        uplevel #0 [expr {$i % 2 ? $other : $one}]
        lappend edits [expr {([clock microseconds] - $start) / 1000.0}]
        lappend updates [update]
    }
    set edits [lsort -real $edits]
    set updates [lsort -real $updates]
    set middle [expr {$count / 2}]
    puts [format "MEDIAN %-28s edit %9.3f ms  update %9.3f ms  (%d runs)" $label [lindex $edits $middle] [lindex $updates $middle] $count]
}
read_partial $::env(PARTIAL_BASE)
update
repeated "partial SPEF" 11 {read_partial $::env(PARTIAL_CHANGED)} {read_partial $::env(PARTIAL_BASE)}
repeated "pi and elmore" 21 {apply_pi_models $changed_models} {apply_pi_models $base_models}
repeated "delays_invalid" 11 {sta::delays_invalid} {sta::delays_invalid}
