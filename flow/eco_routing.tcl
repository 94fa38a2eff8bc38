# Procedures and settings of an ECO round's routing, sourced by flow/eco.tcl
# and by flow/eco_reroute.tcl, the round's second routing session.
# They read the globals flow_dir, mode and start.

# Time budget
# A round that cannot finish within ECO_MINUTES stops before its next long
# step instead of running on. Each step names the minutes it needs.
proc check_time {step minutes} {
  set elapsed [expr {([clock seconds] - $::start) / 60.0}]
  puts [format "ECO: %s at %.1f minutes" $step $elapsed]
  if {$elapsed + $minutes > $::env(ECO_MINUTES)} {
    error [format "ECO: %s needs about %d minutes, and %.0f of the round's %d are gone; the round stops without a result" \
      $step $minutes $elapsed $::env(ECO_MINUTES)]
  }
}

set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set drc_report $::env(REPORTS_DIR)/6_0_eco_${mode}_drc.rpt
proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}
# From the second attempt on the router gets its full 64 iterations.
proc route {iterations} {
  file delete -force $::drc_report
  detailed_route -output_drc $::drc_report -droute_end_iter $iterations -verbose 1
  return [regexp -all {violation type} [read_file $::drc_report]]
}
proc give_up {message} {
  write_db [file rootname $::env(ECO_OUTPUT)]_unfinished.odb
  error "ECO: $message; the round stops without a result"
}
# The number of the router's markers in the report for which neither named
# net has a wire or via shape on the marker's layer within 1 um of it in the
# database.
proc markers_without_shapes {report} {
  set block [ord::get_db_block]
  set micron [[$block getTech] getLefUnits]
  set margin $micron
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set count 0
  foreach {match srcs x1 y1 x2 y2 layer} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} [read_file $report]] {
    set bx1 [expr {round($x1 * $micron) - $margin}]
    set by1 [expr {round($y1 * $micron) - $margin}]
    set bx2 [expr {round($x2 * $micron) + $margin}]
    set by2 [expr {round($y2 * $micron) + $margin}]
    set nets [lmap {m name} [regexp -all -inline {net:(\S+)} $srcs] {set name}]
    set found [expr {[llength $nets] == 0}]
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        set found 1
        continue
      }
      $paths begin [$net getWire]
      while {!$found && [$paths getNextPath $path]} {
        while {!$found && [$paths getNextShape $path_shape]} {
          set rect [$path_shape cget -shape]
          if {[[$path_shape cget -layer] getName] eq $layer && [$rect xMax] > $bx1 && [$rect xMin] < $bx2
              && [$rect yMax] > $by1 && [$rect yMin] < $by2} {
            set found 1
          }
        }
      }
    }
    if {!$found} {
      puts "ECO: router marker on $layer at ($x1, $y1) - ($x2, $y2) between $nets has no shape of them in the database"
      incr count
    }
  }
  return $count
}
