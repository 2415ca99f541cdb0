source [file join [file dirname [info script]] ../../core/flow/dont_touch.tcl]

# Port budgets count from the mean clock arrival, which exists only once the tree is built,
# so the block's own SDC is read again here and timing is repaired against it.
set ::clock_tree_built 1
source $::env(CORE_SDC)
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[catch {detailed_placement} message]} {
  orfs_write_db $::env(RESULTS_DIR)/4_1_cts_unplaced.odb
  error $message
}
check_placement -verbose
