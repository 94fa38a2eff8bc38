# The end of an ECO round on a routed database: antenna repair, fill,
# supplies, the timing summary and the result. Sourced by flow/eco.tcl, or by
# flow/eco_reroute.tcl where the round routed again in a session of its own.
# It reads the procedures of flow/eco_routing.tcl and the globals block,
# mode, start and flow_dir.

# Antennas
# Rerouted nets can break the antenna rule. check_antennas decides, since
# repair_antennas is true even with nothing to repair. Up to four repairs,
# each with a detailed route of about 18 minutes: on route-6 the flow's own
# routing needed three (33, 2 and 1 nets), and the ECO's func round two or
# more (7, then 2).
# A net that a repair leaves as it was is not repaired again: on
# signoff-7e and signoff-7f one reset net (bank 1's read and write
# registers) kept a Metal2 ratio of 279 against 200 at a read register's
# reset pin through repairs 2 to 4, with and without the margin below, one
# diode each time. Such nets are listed and the round goes on to its
# result, so that sign-off's antenna check judges them (and fails) and the
# other checks still run.
set previous -1
for {set pass 1} {[set violations [check_antennas]] > 0} {incr pass} {
  if {$pass > 4 || $violations == $previous} {
    check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_${mode}_antennas.log
    puts "ECO: ANTENNA VIOLATIONS REMAIN after [expr {$pass - 1}] repairs (6_0_eco_${mode}_antennas.log); sign-off's antenna check will fail"
    break
  }
  set previous $violations
  check_time "antenna repair $pass" 25
  # To 30% below the limit, as at global routing, so that a detailed
  # route's longer wire stays under it.
  repair_antennas -ratio_margin 30
  set errors [route 20]
  if {$errors > 0 && [markers_without_shapes $drc_report] != $errors} {
    give_up "detailed routing after antenna repair $pass left $errors violations"
  } elseif {$errors > 0} {
    puts "ECO: DETAILED ROUTE MARKERS WITHOUT SHAPES: $errors after antenna repair $pass; sign-off's DRC judges them"
    file copy -force $drc_report [file rootname $drc_report]_unconfirmed.rpt
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_${mode}_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  give_up "nets remain unrouted"
}

source $flow_dir/timing_summary.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "ECO: round %s done in %.1f minutes" $mode [expr {([clock seconds] - $start) / 60.0}]]
write_db $::env(ECO_OUTPUT)
