# Global route of every net of a stage's database, in a session of its own
# hold_pass.tcl runs it when its incremental route stopped, since the router
# of that session does not recover (route-7: GRT-0171 on a second try there).
# Arguments as the flow's global routing stage.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(HOLD_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 0
source $::env(HOLD_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

# The pass may have stopped inside detailed placement (signoff-14a), so the
# placement is legalized here, where no incremental route follows it; on a
# legal placement this moves nothing.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

global_route -allow_congestion -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_${stage}_reroute.rpt
estimate_parasitics -global_routing
source [file dirname [info script]]/timing_summary.tcl
write_db $::env(RESULTS_DIR)/$stage.odb
