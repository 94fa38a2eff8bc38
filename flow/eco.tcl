source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_eco.def
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flow_dir [file dirname [info script]]

# Parasitics of the routed block
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}
source $flow_dir/timing_summary.tcl

# Placement before the repair
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# test_mode buffer
# test_mode is held by case analysis, so repair_design never sees its slew
# (3.2 ns at the clock muxes' select pins against a limit of 2.51). A strong
# buffer at the port drives the whole net instead, unless the tree hook has
# already put it there.
set test_mode_net [[$block findBTerm test_mode] getNet]
if {[llength [$test_mode_net getITerms]] > 1} {
  insert_buffer -net [get_nets [$test_mode_net getName]] -buffer_cell sg13g2_buf_8 \
    -buffer_name test_mode_buffer -net_name test_mode_buffered
}

# SRAM clock buffers
# The SRAM clock pins hang on the leaf of their read-data registers, which
# sit at the channel mouth, hundreds of microns from the pins. At global
# route the clock reached bank 3's B_CLK with 1.56 ns of slew, which stretched
# its read access from 6.6 to 7.5 ns and made the read path the worst one.
# A strong buffer beside the leaf driver now drives the SRAM pins alone,
# unless the tree hook has already given them one.
foreach sram [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] {
  set pins [get_pins -of_objects $sram -filter "name == A_CLK || name == B_CLK"]
  set leaves [dict create]
  foreach pin $pins {
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  dict for {leaf leaf_pins} $leaves {
    if {[llength [[$block findNet $leaf] getITerms]] == [llength $leaf_pins] + 1} {
      continue
    }
    set driver [[[$block findNet $leaf] getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    insert_buffer -net [get_nets $leaf] -load_pins $leaf_pins -buffer_cell sg13g2_buf_16 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name "[string map {[ _ ] _ . _} [get_full_name $sram]]_clock_buffer" \
      -net_name "[string map {[ _ ] _ . _} [get_full_name $sram]]_clock"
  }
}

repair_design -verbose
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.1 -verbose

# Hold leftovers
# repair_timing gives up on some hold endpoints for good (RSZ-0064), mostly
# scan_en into the SCE pins of the late clk_div4 registers and the seg_credit
# outputs. Each net that feeds such endpoints gets a delay cell in front of
# them, round by round, as long as they keep 1 ns of setup slack. An output
# port is delayed at the input of its port buffer.
for {set round 1} {$round <= 6} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -corner fast -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set groups [dict create]
  foreach name $endpoints {
    if {[string first / $name] < 0} {
      set driver [[[$block findBTerm $name] getNet] getFirstOutput]
      set pin [get_pins [[$driver getInst] getName]/A]
    } else {
      set pin [get_pins $name]
    }
    if {[get_property $pin slack_max] > 1.0} {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  if {[dict size $groups] == 0} {
    break
  }
  set count 0
  dict for {net pins} $groups {
    insert_buffer -net [get_nets $net] -load_pins $pins -buffer_cell sg13g2_dlygate4sd3_1 \
      -buffer_name hold_fix_${round}_$count -net_name hold_fix_${round}_${count}_net
    incr count
  }
  detailed_placement
  estimate_parasitics -placement
  puts "Hold round $round: [llength $endpoints] endpoints, $count delay cells"
}
detailed_placement
check_placement -verbose

# Nets of new, moved or resized cells are routed again
# The router keeps wires that still reach their pins, so every net at a
# changed cell loses its wires and gets a new guide.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: $changed cells new, moved or resized"

global_route -end_incremental
estimate_parasitics -global_routing
source $flow_dir/timing_summary.tcl

# Antennas, detailed route and fill
repair_antennas -iterations 5 -ratio_margin 30
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
