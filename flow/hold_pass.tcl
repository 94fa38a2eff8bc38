# Hold repair in one mode at one corner, on the database of one stage
# The flow's stages time the functional mode with every corner in one session,
# where the forwarded clocks' latency and the ports' budget references mix
# the corners. This session reads one mode's constraints at one corner, as
# sign-off does, and repairs hold there: every path in scan_shift, the ports
# in func. After global routing the changed
# nets are routed again incrementally.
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

# Ports only
# In the functional mode, hold between registers and into the SRAMs is
# repaired with every corner loaded, where the repair keeps setup at the
# other corners too. This pass takes only the ports.
if {$::env(HOLD_PORTS_ONLY)} {
  set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
  set_false_path -hold -from [all_registers -clock_pins] -to [all_registers -data_pins]
  set_false_path -hold -from [all_registers -clock_pins] -to [get_pins -of_objects $srams -filter "direction == input"]
}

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

# In incremental mode the router follows the cells that the repair and
# detailed placement add and move, and can stop there with GRT-0183 as well
# (signoff-14a, scan_shift at fast, after 437 hold buffers, with the
# legalization's summary printed). Any other error stops the pass.
set stopped ""
if {[catch {
  repair_timing -hold -hold_margin $::env(HOLD_PASS_MARGIN) -verbose
  detailed_placement
} message]} {
  if {!$routed || ![string match "*GRT-0183*" $message]} {
    error $message
  }
  set stopped $message
} else {
  check_placement -verbose
}

# Congestion left by the incremental route goes to the detailed router, as a
# few hold buffers near crowded SRAM pins left 13 of them in route-6.
# The incremental route can stop on a net with GRT-0183 (heap underflow in
# the 3D maze routing; route-7, scan_shift at fast, after 280 hold buffers).
# The repaired placement is then written, and every net is routed globally
# again in a session of its own (flow/global_reroute.tcl), which legalizes
# the placement first and writes the stage's database.
if {$routed} {
  if {$stopped ne "" || [catch {global_route -end_incremental -allow_congestion \
                -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_pass.rpt} message]} {
    if {$stopped ne ""} {
      set message $stopped
    }
    puts "hold_pass: the incremental global route stopped ($message); every net is routed again"
    write_db $::env(RESULTS_DIR)/$stage.odb
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
      [file dirname [info script]]/global_reroute.tcl >@ stdout 2>@ stderr
    exit
  }
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
source [file dirname [info script]]/timing_summary.tcl
write_db $::env(RESULTS_DIR)/$stage.odb
