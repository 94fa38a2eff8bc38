# SRAM placement: queue banks in facing pairs, output FIFO in the north-west corner

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
lassign $::env(MACRO_PLACE_HALO) halo

set queue_macros [dict create]
set fifo_macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    continue
  }
  if {[string match -nocase "*fifo*" [$inst getName]]} {
    set fifo_macro $inst
  } elseif {[regexp {bank[^0-9]*([0-9]+)} [$inst getName] match bank]} {
    dict set queue_macros $bank $inst
  } else {
    utl::error FLW 901 "SRAM [$inst getName] belongs to neither a queue bank nor the output FIFO"
  }
}
if {[dict size $queue_macros] != 8 || $fifo_macro == ""} {
  utl::error FLW 902 "Expected eight queue SRAMs and one FIFO SRAM, found [dict size $queue_macros] and [llength $fifo_macro]"
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# The SRAM's signal pins are 0.26 um squares on Metal2 along one edge. After
# placement the macro is moved down or left, by less than one track, so that
# the pins' centres sit on the Metal2 tracks (vertical pin edge) or on the
# Metal3 tracks (horizontal pin edge). Off the tracks, the router found no
# access to about 140 pins of each R90 macro (DRT-0418).
proc place_sram {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]

  set pin [[$inst findITerm A_CLK] getBBox]
  set centre_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set centre_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$inst getBBox]
  if {[$pin xMin] == [$box xMin] || [$pin xMax] == [$box xMax]} {
    set shift_x [expr {$centre_x % round(0.48 * $dbu)}]
    set shift_y 0
  } else {
    set shift_x 0
    set shift_y [expr {$centre_y % round(0.42 * $dbu)}]
  }
  $inst setLocation [expr {[$box xMin] - $shift_x}] [expr {[$box yMin] - $shift_y}]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  puts [format "Placed %s at (%.3f, %.3f) %s" [$inst getName] [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}] $orient]
}

# Queue SRAM row
# Rotated, an SRAM is 219.77 um wide and 685.49 um tall. R90 turns its pin
# edge east and R270 west, so bank 2p (R90) and bank 2p+1 (R270) face each
# other across the bank channel. Pair p is centred over the strips of
# segments 4p to 4p+3, one quarter of the core width.
set sram [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set sram_long [expr {[$sram getWidth] / double($dbu)}]
set sram_short [expr {[$sram getHeight] / double($dbu)}]
set channel $::env(BANK_CHANNEL)
set row_y [snap [expr {$core_y0 + $::env(QUEUE_ROW_Y)}] 3.78]
set quarter [expr {($core_x1 - $core_x0) / 4.0}]
set pair_width [expr {2 * $sram_short + $channel}]
for {set p 0} {$p < 4} {incr p} {
  set pair_x [expr {$core_x0 + $p * $quarter + ($quarter - $pair_width) / 2.0}]
  set west_x [snap $pair_x 0.48]
  set east_x [snap [expr {$pair_x + $sram_short + $channel}] 0.48]
  place_sram [dict get $queue_macros [expr {2 * $p}]] $west_x $row_y R90
  place_sram [dict get $queue_macros [expr {2 * $p + 1}]] $east_x $row_y R270
}

# Output FIFO SRAM, pin edge down
place_sram $fifo_macro $core_x0 [expr {$core_y1 - $sram_short}] R0

# Halos, clipped to the core
set margin [expr {round($halo * $dbu)}]
set core [$block getCoreArea]
foreach inst [concat [dict values $queue_macros] $fifo_macro] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
    [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
}

# Gaps between back-to-back macros and at the ends of the row
# These strips are too narrow for useful logic and only strand cells away
# from their bank, so they are blocked whole.
set row_y0 [expr {[[[dict get $queue_macros 0] getBBox] yMin] - $margin}]
set row_y1 [expr {[[[dict get $queue_macros 0] getBBox] yMax] + $margin}]
set edges [list [expr {round($core_x0 * $dbu)}]]
for {set p 0} {$p < 4} {incr p} {
  lappend edges [[[dict get $queue_macros [expr {2 * $p}]] getBBox] xMin]
  lappend edges [[[dict get $queue_macros [expr {2 * $p + 1}]] getBBox] xMax]
}
lappend edges [expr {round($core_x1 * $dbu)}]
foreach {gap_x0 gap_x1} $edges {
  odb::dbBlockage_create $block $gap_x0 $row_y0 $gap_x1 $row_y1
}

# Bank channels
# Filled by the placer with bank and merge logic, the channels overflowed at
# global route (1556, on Metal3 and Metal5 over banks 2 and 3), because
# their wires to the other channels can only cross the SRAMs on Metal5. Soft
# blockages keep global placement out of them, and the logic moves to the
# channel mouths. Repair buffers and legalization may still use them.
for {set p 0} {$p < 4} {incr p} {
  set channel_x0 [expr {[[[dict get $queue_macros [expr {2 * $p}]] getBBox] xMax] + $margin}]
  set channel_x1 [expr {[[[dict get $queue_macros [expr {2 * $p + 1}]] getBBox] xMin] - $margin}]
  set channel [odb::dbBlockage_create $block $channel_x0 $row_y0 $channel_x1 $row_y1]
  $channel setSoft
}

# SRAM tie-offs
# The wrapper ties most SRAM inputs (BIST port, bit masks, delay selects, the
# unused write data of port B). repair_tie_fanout gives each pin a tie cell of
# its own, before the macros are placed, and the placer then scattered them
# across the channels, with routes over the macros. Here up to four
# neighbouring pins of one value share a tie cell, placed in front of them.
# With eight, the SRAM inputs' 0.38 ns slew limit was just reached.
# The router may join a tie cell's pins by a Metal2 strap along the pin edge
# before its Metal3 reaches the tie, and each pin brings the macro's own
# Metal2 wire (up to 16.4 um2 per 0.20 um2 gate, the LEF's
# ANTENNAPARTIALMETALAREA and ANTENNAGATEAREA): on signoff-14b four bank 2
# BIST address pins read 217 against the antenna limit of 200 at Metal2.
# The pins of one tie cell therefore carry at most half the limit of macro
# wire together, counted on the smallest gate of any SRAM input, so that a
# strap stays under it.
set sram_lef [lsearch -inline -glob $::env(ADDITIONAL_LEFS) *RM_IHPSG13_2P_512x32*]
set sram_pin_metal [dict create]
set min_gate ""
set lef_pin ""
set lef_channel [open $sram_lef]
while {[gets $lef_channel line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set lef_pin $name
  } elseif {[regexp {ANTENNAPARTIALMETALAREA\s+(\S+)\s+LAYER\s+Metal2} $line -> area] && $lef_pin ne ""} {
    dict set sram_pin_metal $lef_pin $area
  } elseif {[regexp {ANTENNAGATEAREA\s+(\S+)} $line -> area]} {
    if {$min_gate eq "" || $area < $min_gate} {
      set min_gate $area
    }
  }
}
close $lef_channel
if {[dict size $sram_pin_metal] < 300 || $min_gate eq "" || $min_gate <= 0} {
  error "macros.tcl: [dict size $sram_pin_metal] SRAM pins with Metal2 antenna area and smallest gate '$min_gate' in $sram_lef"
}
set sram_pin_ratio [dict map {pin area} $sram_pin_metal {expr {$area / $min_gate}}]
set tie_budget 100.0
set tie_count 0
set old_ties {}
foreach inst [concat [dict values $queue_macros] $fifo_macro] {
  set box [$inst getBBox]
  set pin_edge_x [expr {[$box xMax] - [$box xMin] < [$box yMax] - [$box yMin]}]
  set tied [dict create sg13g2_tielo {} sg13g2_tiehi {}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach other [$net getITerms] {
      set tie_master [[[$other getInst] getMaster] getName]
      if {[$other getInst] != $inst && [dict exists $tied $tie_master]} {
        set pin [$iterm getBBox]
        set along [expr {$pin_edge_x ? [$pin yMin] : [$pin xMin]}]
        dict lappend tied $tie_master [list $along $iterm]
        lappend old_ties [$other getInst]
      }
    }
  }

  dict for {tie_master pins} $tied {
    set pins [lsort -integer -index 0 $pins]
    set groups {}
    set group {}
    set sum 0.0
    foreach entry $pins {
      set pin_name [[[lindex $entry 1] getMTerm] getName]
      if {![dict exists $sram_pin_ratio $pin_name]} {
        error "macros.tcl: no antenna figures for SRAM pin $pin_name"
      }
      set ratio [dict get $sram_pin_ratio $pin_name]
      if {[llength $group] == 4 || ([llength $group] > 0 && $sum + $ratio > $tie_budget)} {
        lappend groups $group
        set group {}
        set sum 0.0
      }
      lappend group $entry
      set sum [expr {$sum + $ratio}]
    }
    if {[llength $group] > 0} {
      lappend groups $group
    }
    foreach group $groups {
      set name "[$inst getName]_tie_$tie_count"
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] $name]
      # The net must not share its name with the tie cell, or the written netlist
      # declares one identifier twice.
      set net [odb::dbNet_create $block "${name}_net"]
      [$tie findITerm [expr {$tie_master == "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
      foreach entry $group {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $net
      }
      set middle [lindex $group [expr {[llength $group] / 2}] 0]
      set outside [expr {$margin + 2 * $dbu}]
      switch [$inst getOrient] {
        R90     { $tie setLocation [expr {[$box xMax] + $outside}] $middle }
        R270    { $tie setLocation [expr {[$box xMin] - $outside - [[$tie getMaster] getWidth]}] $middle }
        default { $tie setLocation $middle [expr {[$box yMin] - $outside - [[$tie getMaster] getHeight]}] }
      }
      $tie setPlacementStatus PLACED
      incr tie_count
    }
  }
}
# Removed in the order of their names: a handle's text is its address, so
# sorting handles would order the removals, and with them the database's
# free slots and every later placement, differently from run to run.
set old_names [lsort -unique [lmap old $old_ties {$old getName}]]
foreach name $old_names {
  set old [$block findInst $name]
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [llength [$net getITerms]] == 1} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $old
}
puts "SRAM tie-offs: [llength $old_names] tie cells replaced by $tie_count"
