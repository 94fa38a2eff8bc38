# Scan chains by location
# Eight chains run from scan_in[c] to scan_out[c]. Flops are grouped by the
# clock net at their CLK pin, each group is ordered in a serpentine over 40 um
# bands, and the groups follow each other by their centre, with clk_core and
# clk_spi last. The ordered list is cut into eight chains of equal length.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set band [expr {40 * $dbu}]

set groups [dict create]
foreach inst [$block getInsts] {
  if {[string match "sg13g2_sdfrbp*" [[$inst getMaster] getName]]} {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
}

set centres {}
dict for {clock members} $groups {
  set sum_x 0
  set sum_y 0
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  set centre_row [expr {$sum_y / $count / $band}]
  lappend centres [list $centre_row [expr {$sum_x / $count}] $clock]
  dict set groups $clock [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# clk_spi last
# The flops on clk_spi close the last chain, right behind the flops on
# clk_core itself, so that the chain crosses between those two trees once.
set core_clock [[[$block findBTerm clk_core] getNet] getName]
set spi_clock ""
foreach clock [dict keys $groups] {
  set driver [[$block findNet $clock] getFirstOutput]
  if {$driver != "NULL" && [string match "sg13g2_mux2_*" [[[$driver getInst] getMaster] getName]]} {
    foreach bterm [[[[$driver getInst] findITerm A0] getNet] getBTerms] {
      if {[$bterm getName] == "clk_spi"} {
        set spi_clock $clock
      }
    }
  }
}
set ordered {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $centres]] {
  if {[lindex $entry 2] ni [list $core_clock $spi_clock]} {
    lappend ordered {*}[dict get $groups [lindex $entry 2]]
  }
}
lappend ordered {*}[dict get $groups $core_clock]
if {$spi_clock != ""} {
  lappend ordered {*}[dict get $groups $spi_clock]
}
set total [llength $ordered]

# Connections
# Dont-touch nets (the clock dividers' outputs) are opened for the moment of
# the connection.
proc attach {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Lockup latch
# Where a chain passes from one clock net to another, a negative-level latch
# on the launching clock holds the data for half a cycle, so that skew between
# the two trees in scan shift cannot cause a hold failure. Its reset is tied
# off by a tie cell beside it.
set lockups 0
proc insert_lockup {from_inst to_iterm name} {
  set block [ord::get_db_block]
  lassign [$from_inst getLocation] x y

  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] "${name}_tie"]
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }

  set tie_net [odb::dbNet_create $block "${name}_reset_n"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  attach [$latch findITerm D] [output_net $from_inst]
  attach [$latch findITerm GATE_N] [[$from_inst findITerm CLK] getNet]
  set latch_net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $latch_net
  $to_iterm connect $latch_net
}

# scan_out gates
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set test_mode_net [[$block findBTerm test_mode] getNet]

# Stitching
# A chain never ends on the first flop of a synchronizer, whose input is
# asynchronous to its clock. Such a flop is swapped with the one before it.
set first_stage {\.meta\$}
for {set c 0} {$c < $chain_count} {incr c} {
  set first [expr {$c * $total / $chain_count}]
  set last [expr {($c + 1) * $total / $chain_count - 1}]
  set chain [lrange $ordered $first $last]
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && [regexp $first_stage [[lindex $chain $end] getName]]} {
    incr end -1
  }
  if {$end != [llength $chain] - 1} {
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
  }

  set scan_in [$block findBTerm "scan_in\[$c\]"]
  set net [$scan_in getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$c\]"]
    $scan_in connect $net
  }
  [[lindex $chain 0] findITerm SCD] connect $net

  for {set i 1} {$i < [llength $chain]} {incr i} {
    set previous [lindex $chain [expr {$i - 1}]]
    set current [lindex $chain $i]
    set to_iterm [$current findITerm SCD]
    if {[[$previous findITerm CLK] getNet] == [[$current findITerm CLK] getNet]} {
      attach $to_iterm [output_net $previous]
    } else {
      insert_lockup $previous $to_iterm "scan_lockup_${c}_$i"
      incr lockups
    }
  }

  # scan_out gate
  # scan_out shows the end of the chain only in test mode, and stays low while
  # test_mode is low, as the RTL ties it. Some chains end on flops without a
  # reset, which would leave scan_out unknown after a functional reset. The
  # port keeps the output buffer that placement gave its tied net.
  set scan_out [$block findBTerm "scan_out\[$c\]"]
  set port_net [$scan_out getNet]
  set gated [odb::dbNet_create $block "scan_out_gated_$c"]
  set port_buffer ""
  if {$port_net != "NULL"} {
    set driver [$port_net getFirstOutput]
    if {$driver != "NULL" && [string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
      set port_buffer [$driver getInst]
    }
  }
  if {$port_buffer != ""} {
    set tied [[$port_buffer findITerm A] getNet]
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $gated
  } else {
    set tied $port_net
    if {$tied != "NULL"} {
      $scan_out disconnect
    }
    $scan_out connect $gated
  }
  if {$tied != "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match "sg13g2_tie*" [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  set end_net [output_net [lindex $chain end]]
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$c"]
  attach [$gate findITerm A] $end_net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $gated
  lassign [[lindex $chain end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "Scan chain $c: [llength $chain] flops, ends on [[lindex $chain end] getName]"
}
puts "Scan chains: $chain_count, $total flops, $lockups lockup latches"
