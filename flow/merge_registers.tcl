# Merge registers above the SRAM row
# The merge's per-segment state (head and prefetch entries, entry counts)
# belongs with its grant loop, above the bank SRAM row: every cycle the
# granted head's load signal selects all of that segment's prefetch entries.
# Global placement pulled some of them into the front-end band below the row,
# toward the banks' bypass capture registers that the fill path also reads:
# in signoff-7's placement, segment 8's four entries, segment 9's first two
# and its count lay there, while segment 9's other entries lay 1,500 um away
# at the top, and the tree stage's worst path was that load net (a nand2_2
# on 311 fF, 1 ns, then 1.3 ns of wire across the row). Such registers, with
# the gates in front of their D pins that drive nothing else (three levels),
# go just above the row at their own x; the fill path, which starts at a
# bank register, then crosses the row in its own cycle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outside [expr {16 * $dbu}]
set depth 3

set row_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "g_bank*" [$inst getName]]} {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  }
}
if {$row_top == 0} {
  error "merge_registers: no bank SRAM found"
}

proc movable_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![$master isSequential] && ![$inst isFixed]
        && ![string match "sg13g2_tie*" [$master getName]]}
}

# Gates in front of a register's D pin that drive nothing else
proc d_cone {flop depth} {
  set cone {}
  set front [list [$flop findITerm D]]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set loads 0
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      if {$loads != 1 || ![movable_logic $inst] || $inst in $cone} {
        continue
      }
      lappend cone $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set front $next
  }
  return $cone
}

set moved_registers 0
set moved_gates 0
set y [expr {$row_top + $outside}]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_merge\.(prefetch|prefetch_count|head_[a-z]+)\[} $name]} {
    continue
  }
  if {[[$inst getBBox] yMin] >= $row_top} {
    continue
  }
  set x [[$inst getBBox] xMin]
  $inst setLocation $x $y
  incr moved_registers
  foreach gate [d_cone $inst $depth] {
    $gate setLocation [[$gate getBBox] xMin] $y
    incr moved_gates
  }
}
puts "Moved $moved_registers merge registers and $moved_gates gates in front of them above the SRAM row"
