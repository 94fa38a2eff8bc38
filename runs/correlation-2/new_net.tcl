# correlation-2: does a net that insert_buffer makes before estimate_parasitics and read_spef keep its estimate?
define_corners slow
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)
source $::env(ROOT)/flow/layer_rc.tcl
remove_fillers
set driver [get_pins _162371_/Y]
set net [get_nets -of_objects $driver]
set loads [get_pins -of_objects $net -filter "direction == input"]
puts "net [get_full_name $net] loads [llength $loads]"
set inst [sta::sta_to_db_inst [get_cells _162371_]]
set loc [$inst getLocation]
insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads -location [list [expr {[lindex $loc 0]/1000.0}] [expr {[lindex $loc 1]/1000.0}]] -buffer_name test_buffer -net_name test_net
set buf [get_cells test_buffer*]
puts "buffer [get_full_name $buf]"
set made [get_nets -of_objects [get_pins -of_objects $buf -filter "direction == output"]]
set in [get_nets -of_objects [get_pins -of_objects $buf -filter "direction == input"]]
puts "input net [get_full_name $in]"
puts "made [get_full_name $made]"
estimate_parasitics -placement
puts "after estimate:"; report_net -digits 4 [get_full_name $made]
read_spef -corner slow $::env(SPEF)
puts "after read_spef:"; report_net -digits 4 [get_full_name $made]; report_net -digits 4 [get_full_name $in]
set ::env(SCAN_EN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 4
puts "after timing update:"; report_net -digits 4 [get_full_name $made]
set before [dict create]
foreach n [[ord::get_db_block] getNets] { dict set before [$n getName] 1 }
set_dont_use [get_lib_cells */sg13g2_buf_1]
repair_design -cap_margin 30 -slew_margin 30
report_worst_slack -max -digits 4
set shown 0
foreach n [[ord::get_db_block] getNets] {
  if {[dict exists $before [$n getName]]} continue
  if {[llength [$n getITerms]] < 3} continue
  report_net -digits 4 [$n getName]
  if {[incr shown] >= 4} break
}
