# Chains of repair buffers (flow/rebuffer_chains.tcl), after the stock
# repair at this stage; hold is repaired one mode and corner at a time next
set flow_dir [file dirname [info script]]
source $flow_dir/rebuffer_chains.tcl
if {[remove_rebuffer_chains 5] > 0} {
  estimate_parasitics -global_routing
  source $flow_dir/timing_summary.tcl
  repair_setup_without_buffering $::env(SETUP_SLACK_MARGIN)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  rebuffer_chain_names 5
  estimate_parasitics -global_routing
  source $flow_dir/timing_summary.tcl
}

# Antennas
# The repair works to 30% below the limit, so that nets the detailed router
# makes longer stay under it.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

source [file dirname [info script]]/timing_summary.tcl
