# Kit cells on the clock paths
# The wrappers' clock gates, muxes and forwarded-clock buffers are dont-touch,
# and the tree builder stops with ODB-0370 when it moves their clock pins onto
# its buffers. They are freed for the tree and kept again in flow/post_cts.tcl.
set ::kept_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::kept_cells [$inst getName]
  }
}
puts "Freed [llength $::kept_cells] dont-touch cells for the tree"

# SRAM clock pins
# Left on clk_core, the nine SRAMs would get a macro tree of their own with
# its own insertion delay. They are taken off the clocks here and hung on the
# leaves of their read-data registers once the tree stands.
set ::sram_clock_pins {}
set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
foreach pin [get_pins -of_objects $srams -filter "name == A_CLK || name == B_CLK"] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    utl::error FLW 921 "SRAM clock pin [get_full_name $pin] has clocks {$clocks}, expected one"
  }
  set iterm [sta::sta_to_db_pin $pin]
  lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [lindex $clocks 0]]
  $iterm disconnect
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off the clocks"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_cell sg13g2_buf_16
set ::repeat_distance 700.0

# Scan clock inputs
# test_mode holds every clock mux on its first input in function, so the
# second inputs, which carry clk_core in scan shift, are taken off the clock
# here and joined to the tree in flow/post_cts.tcl.
set ::clock_muxes {}
foreach clock {clk_div2 clk_div4 clk_spi} mux_name {*u_clock_gen*u_div2_mux* *u_clock_gen*u_div4_mux* *u_clock_gen*u_spi_mux*} {
  set mux [sta::sta_to_db_inst [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2*" $mux_name]]
  [$mux findITerm A1] disconnect
  dict set ::clock_muxes $clock [$mux getName]
}

# Buffered clock wires
# A chain of clock buffers from a net to a point, one every repeat_distance
# along an L that runs across first. Where the upright leg would cross an
# SRAM it moves into the nearest channel between SRAMs. The first buffer
# stands at the driver, and the last drives the returned net, which has no
# loads yet.
proc macro_free_x {x y0 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr {20 * $dbu}]
  set blocked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] + $margin > min($y0, $y1) && [$box yMin] - $margin < max($y0, $y1)} {
      lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
    }
  }
  set best $x
  set best_move 1e12
  foreach candidate [concat [list $x] {*}$blocked] {
    set free 1
    foreach interval $blocked {
      lassign $interval low high
      if {$candidate > $low && $candidate < $high} {
        set free 0
      }
    }
    if {$free && abs($candidate - $x) < $best_move} {
      set best $candidate
      set best_move [expr {abs($candidate - $x)}]
    }
  }
  return $best
}

proc clock_wire {net x1 y1 name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] ok x0 y0
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
  }
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set x_turn [macro_free_x $x1 $y0 $y1]
  set points [list $x0 $y0 $x_turn $y0 $x_turn $y1 $x1 $y1]
  set length 0
  set legs {}
  for {set i 0} {$i < 6} {incr i 2} {
    lassign [lrange $points $i [expr {$i + 3}]] xa ya xb yb
    lappend legs [list $xa $ya $xb $yb [expr {abs($xb - $xa) + abs($yb - $ya)}]]
    set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
  }
  set count [expr {max(1, int(ceil($length / double($dbu) / $::repeat_distance)))}]
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * double($i - 1) / $count}]
    foreach leg $legs {
      lassign $leg xa ya xb yb leg_length
      if {$along <= $leg_length || $leg eq [lindex $legs end]} {
        set f [expr {$leg_length > 0 ? min(1.0, $along / double($leg_length)) : 0.0}]
        set x [expr {round($xa + $f * ($xb - $xa))}]
        set y [expr {round($ya + $f * ($yb - $ya))}]
        break
      }
      set along [expr {$along - $leg_length}]
    }
    set buffer [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] $::clock_cell] "${name}_$i"]
    set next [odb::dbNet_create $block "${name}_${i}_net"]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $next
  }
  return $net
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

proc clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {$clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]]
}

# Distribution point
# clk_core spreads from the centre of its registers. The dividers and their
# muxes stand there too, so that the three clocks leave one point and each
# goes its own way to its registers.
set divider_pins {}
set dividers {}
foreach clock {clk_div2 clk_div4} {
  set mux [$block findInst [dict get $::clock_muxes $clock]]
  lappend dividers [[[[$mux findITerm A0] getNet] getFirstOutput] getInst]
}
set core_pins {}
foreach pin [clock_pins clk_core] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getInst] ni $dividers} {
    lappend core_pins $iterm
  }
}
lassign [centre $core_pins] point_x point_y
set ::point_x $point_x
set ::point_y $point_y
puts [format "Distribution point at (%.1f, %.1f)" $point_x $point_y]

# SRAM row
set row_bottom 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
  }
}
proc below_row {iterm row_bottom} {
  lassign [$iterm getAvgXY] ok x y
  return [expr {$y < $row_bottom}]
}

# Divided register regions
# clk_div4 also clocks the merge state's copy for the front ends, and most
# of those registers are placed beside the merge above the SRAM row, 1 mm
# from the front ends. In one tree with the front ends they stretched the
# tree builder's region over the row, and clk_div4's registers spread over
# 0.62 ns, against 0.31 ns apart. Each divided clock's trunk therefore ends
# at the centre of its registers on the side of the row that holds most of
# them, and the loads across the row get a branch of their own.
set region_centres [dict create]
set main_below [dict create]
foreach clock {clk_div2 clk_div4} {
  set below {}
  set above {}
  foreach pin [clock_pins $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[below_row $iterm $row_bottom]} {
      lappend below $iterm
    } else {
      lappend above $iterm
    }
  }
  dict set main_below $clock [expr {[llength $below] > [llength $above]}]
  dict set region_centres $clock [centre [expr {[dict get $main_below $clock] ? $below : $above}]]
}

# clk_core trunk
# Repeaters from the west-edge port to the distribution point, the first
# right inside the port.
set port_net [[$block findBTerm clk_core] getNet]
set core_loads [$port_net getITerms]
foreach iterm $core_loads {
  $iterm disconnect
}
set point_net [clock_wire $port_net $point_x $point_y clk_core_trunk]

# Dividers and muxes at the point
# Every load of a divider other than its mux goes behind a data buffer, so
# that the divided clock's first net stays short. The gate that makes the
# divider's next state and its reset tie move along.
set divider_nets {}
foreach clock {clk_div2 clk_div4} divider $dividers {
  set mux [$block findInst [dict get $::clock_muxes $clock]]
  set divider_net [[$mux findITerm A0] getNet]
  $divider_net setDoNotTouch 0
  set others {}
  foreach iterm [$divider_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $mux} {
      lappend others $iterm
    }
  }
  if {[llength $others] > 0} {
    insert_buffer -net [get_nets [$divider_net getName]] -buffer_cell sg13g2_buf_2 \
      -load_pins [lmap iterm $others {get_pins [$iterm getName]}] \
      -buffer_name "[$divider_net getName]_data_buffer" -net_name "[$divider_net getName]_data" \
      -location [list $point_x $point_y]
  }
  $divider_net setDoNotTouch 1
  set next_state [[[$divider findITerm D] getNet] getFirstOutput]
  set tie [[[$divider findITerm RESET_B] getNet] getFirstOutput]
  foreach inst [list $divider $mux [$next_state getInst] [$tie getInst]] {
    $inst setLocation [expr {round($point_x * $dbu)}] [expr {round($point_y * $dbu)}]
  }
  set clock_input [$divider findITerm CLK]
  set core_loads [lsearch -all -inline -not $core_loads $clock_input]
  move_loads [list $clock_input] $point_net
}

# Divided trunks
# Each mux drives repeaters to the centre of its registers, where the tree
# builder starts that clock's tree. Every clock's loads stay off until the
# chain below is measured.
set region_loads [dict create]
set ::branch_drivers {}
foreach clock {clk_div2 clk_div4} {
  set mux [$block findInst [dict get $::clock_muxes $clock]]
  set mux_net [[$mux findITerm X] getNet]
  set loads [lsearch -all -inline -not [$mux_net getITerms] [$mux findITerm X]]
  lassign [dict get $region_centres $clock] x y
  foreach iterm $loads {
    $iterm disconnect
  }
  set region_net [clock_wire $mux_net $x $y ${clock}_trunk]
  set near {}
  set far {}
  foreach iterm $loads {
    if {[below_row $iterm $row_bottom] == [dict get $main_below $clock]} {
      lappend near $iterm
    } else {
      lappend far $iterm
    }
  }
  dict set region_loads $region_net $near
  dict set ::branch_drivers $clock ${clock}_trunk_1
  puts [format "%s trunk to (%.1f, %.1f), %d loads" $clock $x $y [llength $near]]

  # Branch across the row
  # It leaves the trunk's end, where the main tree starts, so that both
  # start together and the balance holds it back a little at most.
  if {[llength $far] > 0} {
    set side [expr {[dict get $main_below $clock] ? "north" : "south"}]
    lassign [centre $far] x y
    set far_net [clock_wire $region_net $x $y ${clock}_$side]
    dict set region_loads $far_net $far
    dict set ::branch_drivers ${clock}_$side ${clock}_${side}_1
    puts [format "%s %s branch to (%.1f, %.1f), %d loads" $clock $side $x $y [llength $far]]
  }
}

# clk_core branches
# The queue SRAMs stand in a row across the block, and the tree builder put
# the parents of the registers below the row on its far side, 800 to 1000 um
# from their leaves. Those registers get a branch of their own, which runs
# through a channel to the centre of the registers below the row.
set south_loads {}
set main_loads {}
foreach iterm $core_loads {
  lassign [$iterm getAvgXY] ok x y
  if {$y < $row_bottom} {
    lappend south_loads $iterm
  } else {
    lappend main_loads $iterm
  }
}
set held_net [odb::dbNet_create $block clk_core_held]
$held_net setSigType CLOCK
set chain [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] sg13g2_buf_2] clk_core_held_0]
[$chain findITerm A] connect $point_net
[$chain findITerm X] connect $held_net
$chain setLocation [expr {round($point_x * $dbu)}] [expr {round($point_y * $dbu)}]
$chain setPlacementStatus PLACED
set buffer [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] $::clock_cell] clk_core_main_root]
set main_net [odb::dbNet_create $block clk_core_main]
$main_net setSigType CLOCK
[$buffer findITerm A] connect $held_net
[$buffer findITerm X] connect $main_net
$buffer setLocation [expr {round($point_x * $dbu)}] [expr {round($point_y * $dbu)}]
$buffer setPlacementStatus PLACED
dict set ::branch_drivers clk_core_main clk_core_main_root
dict set region_loads $main_net $main_loads
lassign [centre $south_loads] x y
set south_net [clock_wire $held_net $x $y clk_core_south]
dict set ::branch_drivers clk_core_south clk_core_south_1
dict set region_loads $south_net $south_loads
puts [format "clk_core: %d loads on the main branch, %d on the south branch to (%.1f, %.1f)" \
  [llength $main_loads] [llength $south_loads] $x $y]

# clk_core held back
# Each divided clock leaves the point through its divider's clock-to-output
# and its mux. clk_core leaves through a chain of small buffers of the same
# delay at the slow corner, so that the branches below start together.
set_propagated_clock [all_clocks]
proc held_delays {point_net} {
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set start [get_property [get_pins [[lindex [$point_net getITerms] 0] getName]] arrival_max_rise]
  set divided 0.0
  foreach clock {clk_div2 clk_div4} {
    set mux [$block findInst [dict get $::clock_muxes $clock]]
    set divided [expr {$divided + ([get_property [get_pins [$mux getName]/X] arrival_max_rise] - $start) / 2.0}]
  }
  set root [$block findInst clk_core_main_root]
  set held [expr {[get_property [get_pins [$root getName]/A] arrival_max_rise] - $start}]
  return [list $divided $held]
}
proc hold_back {count point_x point_y} {
  set block [ord::get_db_block]
  for {set i 0} {$i < $count} {incr i} {
    set held_net [[[$block findInst clk_core_main_root] findITerm A] getNet]
    insert_buffer -net [get_nets [$held_net getName]] -buffer_cell sg13g2_buf_2 -location [list $point_x $point_y] \
      -buffer_name clk_core_held -net_name clk_core_held
  }
}
lassign [held_delays $point_net] divided first
hold_back 1 $point_x $point_y
lassign [held_delays $point_net] divided held
set step [expr {max(0.02, $held - $first)}]
hold_back [expr {max(0, int(round(($divided - $held) / $step)))}] $point_x $point_y
lassign [held_delays $point_net] divided held
puts [format "clk_core held back by %d buffers: %.3f ns against the dividers' %.3f ns" \
  [llength [get_cells clk_core_held*]] $held $divided]
unset_propagated_clock [all_clocks]

dict for {net loads} $region_loads {
  move_loads $loads $net
}

# Divider clock pins
# The tree builder balances the dividers as clk_core registers, which put
# them 2.3 ns after the point in a trial. Their clock pins are taken off for
# the tree and join the point's net again in flow/post_cts.tcl.
set ::point_net [$point_net getName]
set ::divider_clock_pins {}
foreach divider $dividers {
  lappend ::divider_clock_pins [$divider getName]
  [$divider findITerm CLK] disconnect
}

# Clock wires for the tree builder
# With the platform's clock wire resistance, about four times Metal4's, the
# tree builder sees its long wires as slow and pads the registers near each
# root with delay buffers, which then come out late on the routed tree. Built
# with Metal4's values, as the branch balance times it, clk_div4's latest
# register came 0.1 ns earlier. flow/post_cts.tcl restores the flow's values.
set_wire_rc -clock -layer Metal4
