# Setup endpoints at placement (slow corner, placement parasitics): the worst
# D-pin endpoints per capturing clock (slack_0d6b04a.txt, slack_c0e1fbd.txt)
# and, with PLACE3_ENDPOINTS=1, the worst path from the merge frame into front
# end 15's registers and into the merge's heads (slack_464373f.txt). Run with
# ORFS's "run" target on a build's 3_place.odb:
#   make --file=$FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk \
#     WORK_HOME=build/flow FLOW_VARIANT=base run RUN_SCRIPT=runs/place-3/slack_paths.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

if {[info exists ::env(PLACE3_ENDPOINTS)]} {
  set from [get_pins -of_objects [get_cells u_merge.merge_frame*] -filter "direction==output"]
  foreach pattern {fe_valid* skid_count* fe_far* credit_store* frame*} {
    puts "=== $pattern"
    report_checks -corner slow -path_delay max -from $from -to [get_cells g_frontend[15].u_frontend.$pattern] -format end
  }
  report_checks -corner slow -path_delay max -from [get_cells u_merge.merge_frame*] -to [get_cells u_merge.head_*] -format end
} else {
  foreach clock {clk_core clk_div4 clk_div2} {
    set d [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "lib_pin_name==D"]
    report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -to $d
  }
}
