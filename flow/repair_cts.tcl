set flow_dir [file dirname [info script]]

# Constraints on the built tree
# The port budgets follow the tree's mean arrivals, so the functional SDC is
# read again now that the tree stands.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $flow_dir/timing_summary.tcl

# Setup and hold at every corner
repair_timing_helper -setup_margin 0.05 -hold_margin 0.1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source $flow_dir/timing_summary.tcl
