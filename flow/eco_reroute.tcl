# The second routing session of an ECO round
# flow/eco.tcl runs this in a new OpenROAD session where its own router kept
# markers that the database bears out through three attempts. It reads the
# round's database (ECO_REROUTE_INPUT), routes it, and ends the round as
# flow/eco.tcl would: antenna repair, fill, supplies, timing summary, result.
# The round's settings come from the same environment.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set flow_dir [file dirname [info script]]
set mode $::env(ECO_MODE)
set start $::env(ECO_START)
source $flow_dir/eco_routing.tcl

read_db $::env(ECO_REROUTE_INPUT)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Timing for the summary at the end, as the round set it up: sign-off's
# parasitics of the round's input, and in func a placement estimate for the
# nets that the SPEF does not know.
if {$mode eq "func"} {
  estimate_parasitics -placement
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [glob $::env(ECO_SPEF_DIR)/${corner}_*.spef]
}
set ::env(SCAN_EN_FREE) 0
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Detailed route, twice at most: the nets that the first leaves violations
# on lose their wires for the second.
for {set attempt 1} {1} {incr attempt} {
  check_time "detailed route in a session of its own, attempt $attempt" 25
  set errors [route [expr {$attempt == 1 ? 20 : 64}]]
  if {$errors == 0} {
    break
  }
  if {[markers_without_shapes $drc_report] == $errors} {
    puts "ECO: DETAILED ROUTE MARKERS WITHOUT SHAPES: $errors in the session of its own, attempt $attempt; none of them has a shape of its nets within 1 um in the database (6_0_eco_${mode}_drc.rpt), so the round goes on and sign-off's DRC judges them"
    file copy -force $drc_report [file rootname $drc_report]_unconfirmed.rpt
    break
  }
  if {$attempt == 2} {
    give_up "detailed route in a session of its own left $errors violations"
  }
  set count 0
  foreach name [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read_file $drc_report]] {set name}]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "ECO: detailed route in a session of its own left $errors violations; $count nets on them route again"
}
puts "ECO: detailed route in a session of its own done"

source $flow_dir/eco_finish.tcl
