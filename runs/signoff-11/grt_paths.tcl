# Setup endpoints after global routing (slow corner, global-route parasitics),
# written to grt_a405142.txt from the first attempt's 5_1_grt.odb. Run with
# ORFS's "run" target in the build that holds the database:
#   make --file=$FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk \
#     WORK_HOME=build/flow FLOW_VARIANT=base PROJECT_DIR=$PWD \
#     run RUN_SCRIPT=runs/signoff-11/grt_paths.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
