# Not standalone: endpoint_slacks.py puts ahead of it the ::so variables of signoff's own session script
# (libs, odb, spef, sdc, vars, root, helper), ::judge::rows, the file for the rows, and ::judge::paths, a list
# of {name from to} whose worst setup path it writes to ::judge::path_rows.

proc ::judge::read_parasitics {} {
  if {$::so::spef eq ""} {
    error "no parasitics were given"
  }
  # signoff writes a flat layout's SPEF with | as divider, since its names hold slashes
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
  read_spef $::so::spef
  sta::set_path_divider /
}

suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
::judge::read_parasitics
source $::so::helper
set ::clock_tree_built 1

# A latency on a pin is a request to the tree builder, and signoff leaves it out on a built tree.
rename ::sta::set_clock_latency_cmd ::judge::set_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
  if {$pin eq "NULL"} {
    ::judge::set_clock_latency_cmd $clock $pin {*}$args
  }
}
# get_ports * holds the supply ports, and a load on one of them stops the timer
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::judge::set_$command
  proc ::sta::set_$command {port args} [format {
    if {[port_direction $port] ni {power ground}} { ::judge::set_%s $port {*}$args }
  } $command]
}

dict for {name value} $::so::vars {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $::so::root
foreach file $::so::sdc {
  source $file
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# read again once the SDC has set its loads, as signoff does
::judge::read_parasitics

sta::worst_slack_cmd max
set rows [open $::judge::rows w]
foreach side {max min} {
  set count 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    puts $rows [join [list $side [$end check_role] [[$end pin] is_top_level_port] \
      [format %.6f [expr {[$end slack] * 1e9}]] [sta::get_full_name [$end pin]]] \t]
    incr count
  }
  if {$count == 0} {
    error "no $side path is timed"
  }
}
puts $rows "end"
close $rows

# Each named path, from input ports to pins: its worst setup path, or 'none' where no path is timed.
set rows [open $::judge::path_rows w]
foreach path $::judge::paths {
  lassign $path name from to
  set ports [get_ports -quiet $from]
  set pins [get_pins -quiet $to]
  set ends {}
  if {[llength $ports] && [llength $pins]} {
    set ends [sta::find_timing_paths -path_delay max -from $ports -to $pins -group_path_count 1 -endpoint_path_count 1]
  }
  if {[llength $ends] == 0} {
    puts $rows [join [list path $name none] \t]
    continue
  }
  set end [lindex $ends 0]
  puts $rows [join [list path $name [expr {[$end is_path_delay] ? "max_delay" : "clock"}] \
    [format %.6f [expr {[$end slack] * 1e9}]] [format %.6f [expr {[$end data_arrival_time] * 1e9}]] \
    [format %.6f [expr {[$end data_required_time] * 1e9}]] [sta::get_full_name [$end pin]]] \t]
}
puts $rows "end"
close $rows
