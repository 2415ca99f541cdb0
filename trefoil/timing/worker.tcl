package require json

namespace eval ::worker {
    variable answers [open $::env(TREFOIL_ANSWERS) w]
    variable warnings {}
    variable derated 0
    variable derate_source settings
    variable defining
    variable above
    variable sinks {}
    variable drivers {}
    variable loaded 0
    array set defining {}
    array set above {}

    proc quote {text} {
        return "\"[string map {\\ \\\\ \" \\\" \n \\n \r \\r \t \\t} $text]\""
    }

    proc number {value} {
        if {![string is double -strict $value] || abs($value) > 1e20} { return null }
        return [format %.6f $value]
    }

    proc names {items} {
        return "\[[join [lmap item $items { quote $item }] ,]\]"
    }

    proc answer {id ok body} {
        variable answers
        if {$ok} {
            puts $answers "{\"id\":$id,\"ok\":true,\"result\":$body}"
        } else {
            puts $answers "{\"id\":$id,\"ok\":false,\"error\":[quote $body]}"
        }
        flush $answers
    }

    proc read_parasitics {path} {
        set line [exec grep -m1 "^\\*DIVIDER" $path]
        sta::set_path_divider [lindex $line 1]
        set code [catch { read_spef $path } message]
        sta::set_path_divider /
        if {$code} { error $message }
    }

    proc pin_net {pin} {
        if {[$pin is_top_level_port]} {
            set term [$pin term]
            set net [expr {$term eq "NULL" ? "NULL" : [$term net]}]
        } else {
            set net [$pin net]
        }
        return [expr {$net eq "NULL" ? "" : [get_full_name $net]}]
    }

    proc slack {pin side} {
        return [get_property $pin slack_$side]
    }

    proc lesser {a b} {
        if {![string is double -strict $a]} { return $b }
        if {![string is double -strict $b]} { return $a }
        return [expr {min($a, $b)}]
    }

    # load

    proc op_load {request} {
        variable warnings
        variable derated
        variable derate_source
        variable loaded
        if {$loaded} { error "a scene is already loaded" }
        set start [clock milliseconds]
        suppress_message STA 1212
        foreach lib [dict get $request liberty] { read_liberty $lib }
        read_db [dict get $request odb]
        set spef [dict get $request spef]
        read_parasitics $spef
        set ::clock_tree_built 1
        constrain $request
        # read again, so that no net keeps a model reduced before the SDC set its loads
        read_parasitics $spef
        set loaded 1
        set load_ms [expr {[clock milliseconds] - $start}]
        set start [clock milliseconds]
        sta::worst_slack_cmd max
        set update_ms [expr {[clock milliseconds] - $start}]
        set unmatched {}
        foreach item $warnings {
            lassign $item number text
            if {[regexp {not found|no valid|ignored|unknown|extra positional|required|not allowed on|not supported} $text]} {
                lappend unmatched "STA-$number $text"
            }
        }
        set nets [llength [[ord::get_db_block] getNets]]
        return "{\"nets\":$nets,\"unannotated\":[names [unannotated]],\"no_view\":[names [without_view]],\"unmatched\":[names $unmatched],\"derate\":[quote $derate_source],\"load_ms\":$load_ms,\"update_ms\":$update_ms}"
    }

    proc constrain {request} {
        variable warnings
        variable derated
        # a latency on a pin is a request to the tree builder, and would make the clock ideal from there on
        rename ::sta::set_clock_latency_cmd ::sta::sdc_clock_latency_cmd
        proc ::sta::set_clock_latency_cmd {clock pin args} {
            if {$pin eq "NULL"} { sdc_clock_latency_cmd $clock $pin {*}$args }
        }
        # a load on a supply port crashes the timer
        foreach command {port_ext_pin_cap port_ext_wire_cap} {
            rename ::sta::set_$command ::sta::sdc_$command
            proc ::sta::set_$command {port args} [format {
                if {[port_direction $port] ni {power ground}} { sdc_%s $port {*}$args }
            } $command]
        }
        # write_sdc drops a derate of exactly 1 on an instance, cell or net, so sign-off raises it
        foreach kind {inst cell net} {
            rename ::sta::set_timing_derate_${kind}_cmd ::sta::sdc_timing_derate_${kind}_cmd
            proc ::sta::set_timing_derate_${kind}_cmd {args} [format {
                set value [lindex $args end]
                sdc_timing_derate_%s_cmd {*}[lrange $args 0 end-1] [expr {$value == 1 ? 1.000001 : $value}]
            } $kind]
        }
        # the global command is an import of the timer's own, so the import is replaced
        set origin [namespace origin ::set_timing_derate]
        rename ::set_timing_derate {}
        proc ::set_timing_derate {args} [format {
            set ::worker::derated 1
            uplevel 1 [list %s {*}$args]
        } $origin]
        rename ::sta::sta_warn ::sta::sdc_warn
        proc ::sta::sta_warn {id message} {
            lappend ::worker::warnings [list $id $message]
            ::sta::sdc_warn $id $message
        }
        # the timer's own error carries the message number alone
        rename ::sta::sta_error ::sta::sdc_error
        proc ::sta::sta_error {id message} { error "STA-$id $message" }

        dict for {name value} [dict get $request vars] { set ::$name $value; set ::env($name) $value }
        set here [pwd]
        cd [dict get $request root]
        foreach file [dict get $request sdc] {
            if {[catch { uplevel #0 [list source $file] } message]} {
                set line ?
                regexp {\(file "([^"]*)" line (\d+)\)} $::errorInfo -> file line
                cd $here
                rename ::sta::sta_error {}
                rename ::sta::sdc_error ::sta::sta_error
                error "$file:$line: $message"
            }
        }
        cd $here
        rename ::sta::sta_warn {}
        rename ::sta::sdc_warn ::sta::sta_warn
        rename ::sta::sta_error {}
        rename ::sta::sdc_error ::sta::sta_error

        foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
        sta::set_analysis_type_cmd on_chip_variation
        sta::set_recovery_removal_checks_enabled 1
        sta::set_gated_clk_checks_enabled 1
        set percent [dict get $request derate_pct]
        variable derate_source [expr {$derated ? "sdc" : "settings"}]
        if {!$derated && $percent > 0} {
            set_timing_derate -early [expr {1 - $percent / 100.0}]
            set_timing_derate -late [expr {1 + $percent / 100.0}]
        }
    }

    # sign-off's count: a loaded net with a pin that the timer reports without parasitics
    proc unannotated {} {
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set text [sta::redirect_string_end]
        if {[regexp -all {Found \d+} $text] != 2} { error "cannot read report_parasitic_annotation" }
        set bare {}
        foreach line [split $text \n] { dict set bare [string map {\\ {}} [string trim $line]] 1 }
        set found {}
        foreach net [[ord::get_db_block] getNets] {
            set pins [concat [$net getITerms] [$net getBTerms]]
            if {[llength $pins] < 2 || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] eq "NULL" && [llength [lmap pin [$net getITerms] {
                if {[regexp {^(PAD|COVER)} [[[$pin getMTerm] getMaster] getType]]} continue
            }]] == 0} continue
            foreach pin $pins {
                if {[dict exists $bare [string map {\\ {}} [$pin getName]]]} { lappend found [$net getName]; break }
            }
        }
        return $found
    }

    # masters with signal pins in use and no Liberty cell; antenna diodes have no arcs to time
    proc without_view {} {
        set found {}
        foreach instance [sta::network_leaf_instances] {
            if {[$instance liberty_cell] ne "NULL"} continue
            set master [[sta::sta_to_db_inst $instance] getMaster]
            if {[$master getType] eq "CORE_ANTENNACELL" || [$master getName] in $found} continue
            foreach pin [[sta::sta_to_db_inst $instance] getITerms] {
                set net [$pin getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
                lappend found [$master getName]
                break
            }
        }
        return $found
    }

    # parasitics and netlist

    proc op_read_spef {request} {
        set start [clock milliseconds]
        read_parasitics [dict get $request spef]
        return "{\"ms\":[expr {[clock milliseconds] - $start}]}"
    }

    # the timer warns and carries on where an edit names nothing, so every edit is checked

    proc op_make_instance {request} {
        set name [dict get $request instance]
        if {[llength [get_cells -quiet $name]]} { error "instance $name exists already" }
        make_instance $name [dict get $request master]
        if {![llength [get_cells -quiet $name]]} { error "instance $name was not made" }
        return null
    }

    proc op_delete_instance {request} {
        set name [dict get $request instance]
        if {![llength [get_cells -quiet $name]]} { error "no instance $name" }
        delete_instance $name
        if {[llength [get_cells -quiet $name]]} { error "instance $name is still there" }
        return null
    }

    proc op_connect {request} {
        set pin [dict get $request instance]/[dict get $request pin]
        set net [dict get $request net]
        if {![llength [get_nets -quiet $net]]} { error "no net $net" }
        if {![llength [get_cells -quiet [dict get $request instance]]]} { error "no instance [dict get $request instance]" }
        connect_pin $net $pin
        set found [get_pins -quiet $pin]
        if {![llength $found] || [pin_net $found] ne $net} { error "$pin is not on $net" }
        return null
    }

    proc op_disconnect {request} {
        set pin [dict get $request instance]/[dict get $request pin]
        set found [get_pins -quiet $pin]
        if {![llength $found]} { error "no pin $pin" }
        set net [pin_net $found]
        if {$net eq ""} { error "$pin is on no net" }
        disconnect_pin $net $pin
        if {[pin_net [get_pins $pin]] ne ""} { error "$pin is still on $net" }
        return null
    }

    # sign-off's reading: every path end of every group, worst per endpoint
    proc op_endpoints {request} {
        set worst {}
        foreach {side index} {max 0 min 1} {
            foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
                set pin [get_full_name [$end pin]]
                set value [format %.6f [expr {[$end slack] * 1e9}]]
                if {![dict exists $worst $pin]} { dict set worst $pin {null null} }
                set pair [dict get $worst $pin]
                set old [lindex $pair $index]
                if {$old eq "null" || $value < $old} { dict set worst $pin [lreplace $pair $index $index $value] }
            }
        }
        set items {}
        dict for {pin pair} $worst { lappend items "[quote $pin]:\[[join $pair ,]\]" }
        return "{[join $items ,]}"
    }

    # clock nets: every net on the clock path of a register or a clocked port, generated clocks' sources included

    proc clock_structure {} {
        variable defining
        variable sinks
        variable drivers
        array unset defining
        foreach clock [all_clocks] {
            if {[$clock is_generated]} { foreach pin [$clock sources] { set defining($pin) 1 } }
        }
        set sinks {}
        set ends {}
        foreach pin [sta::endpoints] { dict set ends $pin 1 }
        foreach pin [all_registers -clock_pins] {
            set instance [$pin instance]
            set members {}
            foreach other [get_pins -quiet -of_objects $instance] {
                if {[sta::pin_direction $other] in {output tristate bidirect} || [dict exists $ends $other]} { lappend members $other }
            }
            lappend sinks [list [ancestors $pin 0] $members]
        }
        foreach port [get_ports -quiet *] {
            set pin [sta::get_port_pin $port]
            if {$pin eq "NULL" || [sta::is_clock $pin]} continue
            set nets {}
            foreach side {max min} {
                if {[sta::pin_direction $pin] eq "input"} {
                    set found [sta::find_timing_paths -from $pin -path_delay $side]
                } else {
                    set found [sta::find_timing_paths -to $pin -path_delay $side]
                }
                foreach end $found {
                    foreach clock [concat [get_property $end startpoint_clock] [list [$end target_clk]]] {
                        if {$clock in {NULL {}}} continue
                        foreach source [$clock sources] { lappend nets {*}[ancestors $source 0] }
                    }
                    set target [$end target_clk_path]
                    if {$target ne "NULL"} { lappend nets {*}[chain_nets [$target pins]] }
                }
            }
            if {[llength $nets]} { lappend sinks [list [lsort -unique $nets] [list $pin]] }
        }
        set drivers {}
        foreach net [get_nets -quiet *] {
            set found [sta::net_driver_pins $net]
            if {[llength $found]} { lappend drivers [list [get_full_name $net] $found] }
        }
        foreach port [get_ports -quiet *] {
            set pin [sta::get_port_pin $port]
            if {$pin eq "NULL" || [sta::pin_direction $pin] ne "input"} continue
            set net [pin_net $pin]
            if {$net ne ""} { lappend drivers [list $net [list $pin]] }
        }
    }

    # nets from the clock sources down to the pin; through a generated clock's defining pin the
    # walk follows its source path (buffers and a divider's clock-to-output arc) back to the master
    proc ancestors {pin source} {
        variable above
        variable defining
        set key "$pin,$source"
        if {[info exists above($key)]} { return $above($key) }
        set above($key) {}
        set nets {}
        set net [pin_net $pin]
        if {$net ne ""} { lappend nets $net }
        set source [expr {$source || [info exists defining($pin)]}]
        set clocked {}
        set data {}
        foreach vertex [lrange [$pin vertices] 0 0] {
            set edges [$vertex in_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                set from [$edge from_pin]
                set role [$edge role]
                if {$role ni {wire combinational {Reg Clk to Q} {Latch En to Q} {tristate enable}}} continue
                if {[$edge is_disabled_constant] || [$edge is_disabled_cond_default]} continue
                if {[sta::is_clock $from]} { lappend clocked $from } elseif {$source} { lappend data $from }
            }
            $edges finish
        }
        if {[llength $clocked]} {
            foreach from $clocked { lappend nets {*}[ancestors $from 0] }
        } else {
            foreach from $data { lappend nets {*}[ancestors $from 1] }
        }
        set above($key) [lsort -unique $nets]
        return $above($key)
    }

    proc chain_nets {pins} {
        set nets {}
        foreach pin $pins {
            set net [pin_net $pin]
            if {$net ne ""} { lappend nets $net }
        }
        if {[llength $pins]} { lappend nets {*}[ancestors [lindex $pins end] 0] }
        return $nets
    }

    proc op_net_slack {request} {
        variable sinks
        variable drivers
        variable structure
        if {![info exists structure]} { clock_structure; set structure 1 }
        set wanted {}
        set all [expr {![dict exists $request nets]}]
        if {!$all} { foreach net [dict get $request nets] { dict set wanted $net 1 } }
        foreach side {max min} {
            set worst($side) [dict create]
        }
        foreach item $drivers {
            lassign $item net pins
            if {!$all && ![dict exists $wanted $net]} continue
            foreach side {max min} {
                foreach pin $pins {
                    set value [slack $pin $side]
                    if {[dict exists $worst($side) $net]} { set value [lesser [dict get $worst($side) $net] $value] }
                    dict set worst($side) $net $value
                }
            }
        }
        foreach item $sinks {
            lassign $item nets members
            if {!$all && ![llength [lmap net $nets { if {[dict exists $wanted $net]} { set net } else continue }]]} continue
            foreach side {max min} {
                set value ""
                foreach pin $members { set value [lesser $value [slack $pin $side]] }
                if {$value eq ""} continue
                foreach net $nets {
                    if {!$all && ![dict exists $wanted $net]} continue
                    set merged $value
                    if {[dict exists $worst($side) $net]} { set merged [lesser [dict get $worst($side) $net] $value] }
                    dict set worst($side) $net $merged
                }
            }
        }
        set items {}
        dict for {net setup} $worst(max) {
            set hold [expr {[dict exists $worst(min) $net] ? [dict get $worst(min) $net] : ""}]
            set setup [number $setup]
            set hold [number $hold]
            if {$setup eq "null" && $hold eq "null"} continue
            lappend items "[quote $net]:\[$setup,$hold\]"
        }
        return "{[join $items ,]}"
    }

    proc op_clock_nets {request} {
        variable sinks
        variable structure
        if {![info exists structure]} { clock_structure; set structure 1 }
        set found {}
        foreach item $sinks { foreach net [lindex $item 0] { dict set found $net 1 } }
        return "\[[join [lmap net [lsort [dict keys $found]] { quote $net }] ,]\]"
    }

    # nets on the worst path to each endpoint: data path with its launch clock path, capture clock
    # path, and the source paths of the generated clocks on either
    proc op_paths {request} {
        set items {}
        foreach item [dict get $request endpoints] {
            lassign $item name check
            set side [expr {$check eq "hold" ? "min" : "max"}]
            set pins [get_pins -quiet $name]
            if {![llength $pins]} { set pins [get_ports -quiet $name] }
            if {![llength $pins]} { error "no endpoint $name" }
            set worst ""
            foreach end [sta::find_timing_paths -to $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
            }
            if {$worst eq ""} {
                lappend items "{\"endpoint\":[quote $name],\"check\":[quote $check],\"nets\":\[\],\"slack\":null}"
                continue
            }
            set nets [chain_nets [[$worst path] pins]]
            set target [$worst target_clk_path]
            if {$target ne "NULL"} { lappend nets {*}[chain_nets [$target pins]] }
            set clock [$worst target_clk]
            if {$clock ne "NULL"} { foreach source [$clock sources] { lappend nets {*}[ancestors $source 0] } }
            set value [expr {[$worst slack] * 1e9}]
            lappend items "{\"endpoint\":[quote $name],\"check\":[quote $check],\"nets\":[names [lsort -unique $nets]],\"slack\":[number $value]}"
        }
        return "\[[join $items ,]\]"
    }

    proc serve {} {
        fconfigure stdin -buffering line -encoding utf-8
        answer 0 1 {"ready"}
        while {[gets stdin line] >= 0} {
            if {[string trim $line] eq ""} continue
            if {[catch { json::json2dict $line } request]} {
                answer -1 0 "request is not JSON: $request"
                continue
            }
            set id [expr {[dict exists $request id] ? [dict get $request id] : -1}]
            set op [expr {[dict exists $request op] ? [dict get $request op] : ""}]
            if {$op eq "quit"} {
                answer $id 1 null
                break
            }
            if {[info commands ::worker::op_$op] eq ""} {
                answer $id 0 "unknown op $op"
                continue
            }
            if {[catch { op_$op $request } result]} {
                answer $id 0 "$op: $result"
            } else {
                answer $id 1 $result
            }
        }
    }
}

::worker::serve
