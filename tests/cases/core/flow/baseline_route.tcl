utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_start.odb 5_1_grt.sdc

erase_non_stage_variables route
set_propagated_clock [all_clocks]

# the same router arguments as detail_route.tcl, so that each repair round routes as the stock flow does
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set arguments [expr {
  [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
  [concat $additional_args {-drc_report_iter_step 5}]
}]
set all_args [concat [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] \
  $arguments]

set times [open $::env(REPORTS_DIR)/baseline_steps.tsv w]
puts $times "step\titeration\tseconds"
proc timed {times step iteration args} {
  set start [clock milliseconds]
  set result [uplevel 1 $args]
  puts $times "$step\t$iteration\t[format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]"
  flush $times
  return $result
}

source [file join [file dirname [info script]] release_dont_touch.tcl]

# the stock post-route antenna loop of detail_route.tcl
set repair_antennas_iters 1
if {[timed $times repair_antennas 1 repair_antennas]} {
  timed $times detailed_route 1 detailed_route {*}$all_args
}
while {[timed $times check_antennas $repair_antennas_iters check_antennas]
       && $repair_antennas_iters < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  incr repair_antennas_iters
  timed $times repair_antennas $repair_antennas_iters repair_antennas
  timed $times detailed_route $repair_antennas_iters detailed_route {*}$all_args
}
close $times

source [file join [file dirname [info script]] dont_touch.tcl]
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
report_design_area

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
