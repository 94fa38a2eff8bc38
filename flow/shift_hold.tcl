# Hold repair in the scan_shift mode, on the database of one stage
# The flow's stages time the functional mode alone. Shift paths (each flop's Q
# into the next flop's scan input, and every port against the one scan clock)
# get their hold delay here, in a session that reads only the scan_shift
# constraints. After global routing the changed nets are routed again
# incrementally.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(SHIFT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

set ::clock_tree_built 1
source $::env(SHIFT_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set routed [string match "5_*" $stage]
if {$routed} {
  global_route -start_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
source [file dirname [info script]]/timing_summary.tcl

repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

if {$routed} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_shift_hold.rpt
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
source [file dirname [info script]]/timing_summary.tcl
write_db $::env(RESULTS_DIR)/$stage.odb
