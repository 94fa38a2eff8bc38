# SRAM tie cells back at their pins
# Global placement carried the tie cells of the SRAM inputs a median 460 um
# away from the pins they tie, and their nets then crossed the SRAM edges.
# Each tie goes back in front of the middle of its pins, just outside the
# macro, and legalization puts it at the edge of the halo.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set macro [[lindex $pins 0] getInst]
  set box [$macro getBBox]
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set tie [$driver getInst]
  switch [$macro getOrient] {
    R90     { set x [expr {[$box xMax] + $dbu}] }
    R270    { set x [expr {[$box xMin] - $dbu - [[$tie getMaster] getWidth]}] }
    default { set y [expr {[$box yMin] - $dbu - [[$tie getMaster] getHeight]}] }
  }
  $tie setLocation $x $y
  incr moved
}
puts "Moved $moved SRAM tie cells to their pins"
source [file dirname [info script]]/sram_diodes.tcl
detailed_placement
check_placement -verbose
