set flow_dir [file dirname [info script]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8

foreach name $::kept_cells {
  [$block findInst $name] setDoNotTouch 1
}

# clk_core root
# The tree's first buffer stands at the centre of the registers, over a
# millimetre from the west-edge port, and the port's driver would charge that
# whole wire. A strong buffer right inside the port drives it instead, so the
# root of clk_core sits on the west edge and its trunk runs east along the band.
set port [$block findBTerm clk_core]
set root_y [expr {[[$port getBBox] yMin] / double($dbu)}]
set root_x [expr {[[$block getCoreArea] xMin] / double($dbu) + 5.0}]
insert_buffer -net [get_nets [[$port getNet] getName]] -buffer_cell sg13g2_buf_16 -location [list $root_x $root_y] \
  -buffer_name clk_core_root -net_name clk_core_trunk
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

proc distance {first second} {
  lassign [$first getAvgXY] ok x0 y0
  lassign [$second getAvgXY] ok x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Wide tree buffers
# Where a subtree is smaller than the buffer distance, the tree builder drops
# its inner levels and the top buffer drives up to 32 branches, and its
# latency-balancing delay buffers drive up to 28 sinks, over the
# Liberty fanout limit of 8. Such a buffer gets copies, each driving at most
# eight neighbouring branches. Under another buffer the copies go on the same
# input net, so the number of levels stays the same, and that net is split in
# turn if it overflows. Under a clock gate or a mux, whose drive is weak, the
# buffer itself drives the copies.
proc split_clock_buffer {buffer max_fanout} {
  set block [ord::get_db_block]
  set output [[$buffer findITerm X] getNet]
  set input [[$buffer findITerm A] getNet]
  set driver [$input getFirstOutput]
  set beside [expr {$driver ne "NULL" && [string match "sg13g2_buf*" [[[$driver getInst] getMaster] getName]]}]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $x $y $iterm]
    }
  }
  set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  for {set g [expr {$beside ? 1 : 0}]} {$g < $groups} {incr g} {
    set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    set name "[$buffer getName]_split_$g"
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$copy findITerm A] connect [expr {$beside ? $input : $output}]
    [$copy findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
  }
  puts "Clock buffer [$buffer getName] split into $groups [expr {$beside ? {beside it} : {below it}}]"
  if {$beside && [load_count $input] > $max_fanout && [regexp {^(clkbuf|delaybuf)_} [[$driver getInst] getName]]} {
    split_clock_buffer [$driver getInst] $max_fanout
  }
}

foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|delaybuf)_} [$inst getName]] && [load_count [[$inst findITerm X] getNet]] > $max_fanout} {
    split_clock_buffer $inst $max_fanout
  }
}
detailed_placement

# SRAM clock pins onto register leaves
# Each SRAM clock pin joins the leaf net that clocks most of the registers
# reading B_DOUT on the same clock. The output FIFO writes on clk_core and is
# read on clk_div2, so its A_CLK takes the leaf of the registers that drive
# its write port instead.
set sram_groups [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name clock
  dict lappend sram_groups [list $inst_name $clock] $pin_name
}

dict for {key pin_names} $sram_groups {
  lassign $key inst_name clock
  set inst [$block findInst $inst_name]
  set sram [get_cells $inst_name]
  set registers [get_cells -quiet -of_objects [get_fanout -from [get_pins -of_objects $sram -filter "name =~ B_DOUT*"] -endpoints_only -flat]]
  set side read
  set clock_pins [get_pins -quiet -of_objects $registers -filter "name == CLK"]
  set clock_pins [lsearch -all -inline -exact -not [lmap pin $clock_pins {expr {$clock in [clock_names $pin] ? $pin : ""}}] ""]
  if {[llength $clock_pins] == 0} {
    set side write
    set registers [get_fanin -to [get_pins -of_objects $sram -filter "name =~ A_ADDR* || name =~ A_DIN*"] -startpoints_only -only_cells -flat]
    set clock_pins [get_pins -quiet -of_objects $registers -filter "name == CLK"]
    set clock_pins [lsearch -all -inline -exact -not [lmap pin $clock_pins {expr {$clock in [clock_names $pin] ? $pin : ""}}] ""]
  }
  if {[llength $clock_pins] == 0} {
    utl::error FLW 931 "No $clock register beside $inst_name"
  }

  # Leaves by the number of these registers on them
  set leaves [dict create]
  foreach pin $clock_pins {
    dict incr leaves [[sta::sta_to_db_pin $pin] getNet]
  }
  set needed 1
  set best ""
  foreach {net count} [lsort -stride 2 -index 1 -integer -decreasing $leaves] {
    if {[load_count $net] + $needed <= $max_fanout} {
      set best $net
      break
    }
  }

  # Full leaves
  # Where every such leaf is full, registers that are not read-data
  # registers move from the busiest leaf to a sibling leaf under the same
  # parent net, so that the leaf level stays balanced.
  if {$best eq ""} {
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
    set parent [[[$best getFirstOutput] getInst] findITerm A]
    set siblings {}
    foreach iterm [[$parent getNet] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] != [$parent getInst]} {
        foreach term [[$iterm getInst] getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend siblings [$term getNet]
          }
        }
      }
    }
    set own [lmap pin $clock_pins {sta::sta_to_db_pin $pin}]
    foreach iterm [$best getITerms] {
      if {[load_count $best] + $needed <= $max_fanout} {
        break
      }
      if {[$iterm isOutputSignal] || $iterm in $own} {
        continue
      }
      foreach sibling $siblings {
        if {[load_count $sibling] < $max_fanout} {
          $iterm disconnect
          $iterm connect $sibling
          break
        }
      }
    }
  }

  # The read-data registers sit at the channel mouth, hundreds of microns
  # from the SRAM's clock pins. On the leaf itself the pins saw 1.56 ns of
  # slew at global route, which stretched the read access from 6.6 to 7.5 ns.
  # A strong buffer beside the leaf driver drives the pins alone.
  set leaf_driver [[$best getFirstOutput] getInst]
  set name "[string map {\\ {} [ _ ] _ . _} $inst_name]_[join $pin_names _]_buffer"
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
  set clock_net [odb::dbNet_create $block "${name}_net"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $clock_net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $clock_net
  }
  $buffer setLocation {*}[$leaf_driver getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s %s behind %s (%s side, %d loads)" $inst_name [join $pin_names /] [$best getName] $side [load_count $best]]
}
detailed_placement
estimate_parasitics -placement

# Dividers beside their muxes
# The tree builder moves each divided clock's mux to the middle of its
# registers, 1.9 mm away for clk_div4, while the net from the divider flop to
# the mux is dont-touch and cannot be buffered. Scan stitching also left the
# next flop's SCD on that net. Every load other than the mux goes behind the
# divider's data buffer, and the flop and that buffer move onto the mux. Every load other than the mux goes behind the
# divider's data buffer, and the flop and that buffer move onto the mux.
set divider_clock_pins {}
set dividers {}
foreach clock {clk_div2 clk_div4} mux_name {*u_clock_gen*u_div2_mux* *u_clock_gen*u_div4_mux*} {
  set mux [sta::sta_to_db_inst [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2*" $mux_name]]
  set divider_net [[$mux findITerm A0] getNet]
  set divider [[$divider_net getFirstOutput] getInst]
  $divider_net setDoNotTouch 0
  set others {}
  set data_buffer ""
  foreach iterm [$divider_net getITerms] {
    if {[string match "*_data_buffer*" [[$iterm getInst] getName]]} {
      set data_buffer [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [$iterm getInst] ne $mux} {
      lappend others $iterm
    }
  }
  if {$data_buffer eq "" && [llength $others] > 0} {
    insert_buffer -net [get_nets [$divider_net getName]] -buffer_cell sg13g2_buf_2 \
      -load_pins [lmap iterm $others {get_pins [$iterm getName]}] \
      -buffer_name "[$divider_net getName]_data_buffer" -net_name "[$divider_net getName]_data"
    set others {}
    foreach iterm [$divider_net getITerms] {
      if {[string match "*_data_buffer*" [[$iterm getInst] getName]]} {
        set data_buffer [$iterm getInst]
      }
    }
  }
  lassign [$mux getLocation] x y
  if {$data_buffer ne ""} {
    set data_net [[$data_buffer findITerm X] getNet]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $data_net
    }
    $data_buffer setLocation $x $y
  }
  $divider_net setDoNotTouch 1
  $divider setLocation $x $y
  lappend divider_clock_pins [get_pins [$divider getName]/CLK]
  lappend dividers $divider
  puts "Divider [$divider getName] moved to [$mux getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
}
detailed_placement
estimate_parasitics -placement

# Divider taps
# Each divider flop is a clk_core register ahead of its mux and of the whole
# divided tree, so at a leaf of the clk_core tree its domain comes out late by
# the clock-to-output, the mux and that tree. The flop moves up the clk_core
# tree to the buffer whose arrival centres the divided registers' arrivals on
# the clk_core registers' arrivals. A tap far away pays for its wire, about
# 1 ns a millimetre. Where no buffer comes within 0.2 ns of the target, the
# flop gets a branch of its own from the root, repeated every 700 um.
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc window {clock exclude} {
  set times {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {$clock in [clock_names $pin] && [get_full_name $pin] ni $exclude} {
      lappend times [arrival $pin]
    }
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# clk_core delay
# Each divided clock reaches its registers through its divider flop, its mux
# and a tree of its own, so clk_div4 comes out about a nanosecond after
# clk_core. A chain of buffers after the root buffer holds the whole clk_core
# tree back, so that the divider taps below can centre clk_div2 on it and
# clk_div4 comes closer. The placement estimate reads about 0.6 ns over the
# routed tree, so an estimate of 3.2 ns puts the latest routed clk_core
# register near 2.6 ns, under its insertion target of 2.7 ns.
set core_target 3.2
set root [sta::sta_to_db_inst [get_cells clk_core_root*]]
lassign [$root getLocation] root_x root_y
set chain_location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
set trunk_name [[[$root findITerm X] getNet] getName]
set divider_names [lmap pin $divider_clock_pins {get_full_name $pin}]
lassign [window clk_core $divider_names] core_min core_max
set chain_cell sg13g2_buf_16
set chain_length 0
while {$core_max < $core_target - 0.05 && $chain_length < 20} {
  insert_buffer -net [get_nets $trunk_name] -buffer_cell $chain_cell -location $chain_location \
    -buffer_name clk_core_delay_$chain_length -net_name clk_core_delay_${chain_length}_net
  set chain_cell sg13g2_buf_8
  incr chain_length
  estimate_parasitics -placement
  lassign [window clk_core $divider_names] core_min core_max
}
detailed_placement
estimate_parasitics -placement
lassign [window clk_core $divider_names] core_min core_max
puts [format "clk_core delay chain of %d buffers: clk_core registers %.3f to %.3f ns" $chain_length $core_min $core_max]

set core_buffers {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_buf*" {clk_core_root* clkbuf_*}] -filter "direction == output"] {
  if {[clock_names $pin] eq "clk_core"} {
    lappend core_buffers $pin
  }
}

foreach clock {clk_div2 clk_div4} divider_pin $divider_clock_pins divider $dividers {
  set divider_clock [sta::sta_to_db_pin $divider_pin]
  lassign [window clk_core [lmap pin $divider_clock_pins {get_full_name $pin}]] core_min core_max
  lassign [window $clock {}] divided_min divided_max
  set target [expr {[arrival $divider_pin] + (($core_min + $core_max) - ($divided_min + $divided_max)) / 2.0}]

  set best ""
  set best_error 1e9
  foreach pin $core_buffers {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq [$divider_clock getNet] || [load_count $net] >= $max_fanout} {
      continue
    }
    set reach [expr {[distance [sta::sta_to_db_pin $pin] $divider_clock] / double($dbu)}]
    set error [expr {abs([arrival $pin] + $reach / 1000.0 - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  $divider_clock disconnect
  if {$best_error > 0.2} {
    set root [sta::sta_to_db_inst [get_cells clk_core_root*]]
    set root_net [[$root findITerm X] getNet]
    lassign [[$root findITerm X] getAvgXY] ok x0 y0
    lassign [$divider_clock getAvgXY] ok x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set count [expr {max(1, int(ceil($length / 700.0)))}]
    set net $root_net
    for {set i 1} {$i <= $count} {incr i} {
      set name "[$divider getName]_branch_$i"
      set repeater [odb::dbInst_create $block [$root getMaster] $name]
      set next [odb::dbNet_create $block "${name}_net"]
      $next setSigType CLOCK
      [$repeater findITerm A] connect $net
      [$repeater findITerm X] connect $next
      set f [expr {($i - 0.5) / $count}]
      $repeater setLocation [expr {round($x0 + $f * ($x1 - $x0))}] [expr {round($y0 + $f * ($y1 - $y0))}]
      $repeater setPlacementStatus PLACED
      set net $next
    }
    set best $net
    detailed_placement
  }
  $divider_clock connect $best
  estimate_parasitics -placement

  # A branch of its own can come out earlier than the target. Buffers at
  # its end make up the difference.
  lassign [$divider getLocation] x y
  set step 0
  while {[string match "*_branch_*" [$best getName]] && [arrival $divider_pin] < $target - 0.1 && $step < 20} {
    insert_buffer -net [get_nets [$best getName]] -buffer_cell sg13g2_buf_4 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name "[$divider getName]_delay_$step" -net_name "[$divider getName]_delay_${step}_net"
    incr step
    estimate_parasitics -placement
  }
  if {$step > 0} {
    detailed_placement
    estimate_parasitics -placement
  }
  lassign [window $clock {}] new_min new_max
  puts [format "Divider %s on %s: target %.3f ns, now %.3f ns; %s %.3f to %.3f ns, clk_core %.3f to %.3f ns" \
    [get_full_name $divider_pin] [$best getName] $target [arrival $divider_pin] $clock $new_min $new_max $core_min $core_max]
}

# Scan clock taps
# In scan shift each clock mux passes clk_core from its second input, which
# the tree builder hung on some leaf, so the divided trees came out up to 2 ns
# after clk_core and shift paths into them missed hold. The mux input of a
# divided clock joins its divider's clock net, so that in shift its registers
# come out where they do in function, a clock-to-output earlier. The clk_spi
# mux input takes the clk_core buffer whose arrival centres the register
# port's registers on the clk_core registers.
lassign [window clk_core $divider_names] core_min core_max
set core_centre [expr {($core_min + $core_max) / 2.0}]
foreach mux_name {*u_clock_gen*u_div2_mux* *u_clock_gen*u_div4_mux* *u_clock_gen*u_spi_mux*} clock {clk_div2 clk_div4 clk_spi} {
  set mux_cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2*" $mux_name]
  set mux [sta::sta_to_db_inst $mux_cell]
  set scan_input [$mux findITerm A1]
  if {$clock eq "clk_spi"} {
    lassign [window clk_spi {}] spi_min spi_max
    set tree_delay [expr {($spi_min + $spi_max) / 2.0 - [arrival [get_pins -of_objects $mux_cell -filter "name == A0"]]}]
    set target [expr {$core_centre - $tree_delay}]
    set tap ""
    set best_error 1e9
    foreach pin $core_buffers {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {[load_count $net] >= $max_fanout} {
        continue
      }
      set reach [expr {[distance [sta::sta_to_db_pin $pin] $scan_input] / double($dbu)}]
      set error [expr {abs([arrival $pin] + $reach / 1000.0 - $target)}]
      if {$error < $best_error} {
        set tap $net
        set best_error $error
      }
    }
  } else {
    set divider [[[[$mux findITerm A0] getNet] getFirstOutput] getInst]
    set tap [[$divider findITerm CLK] getNet]
  }
  set old [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect $tap
  puts [format "Scan clock of %s from %s now on %s" [$mux getName] [$old getName] [$tap getName]]
}
estimate_parasitics -placement

# Forwarded segment clock
# The tree builder hangs the seg_clk port buffer on the shallow tree of the
# clk_div4 gates, about a nanosecond ahead of the clk_div4 registers, and the
# segment inputs, which count from seg_clk at the port, then need that much
# hold delay each. The buffer takes the latest leaf of the free clk_div4 tree
# near the port instead. The outputs seg_credit pay for it with a little
# hold delay, and the inputs have over 15 ns of setup slack to give.
set seg_buffer [sta::sta_to_db_inst [get_cells -hierarchical -filter "ref_name =~ sg13g2_buf*" *u_seg_clk_buffer*]]
set seg_input [$seg_buffer findITerm A]
set latest ""
set latest_arrival -1e9
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_buf*" clkbuf_*clk_div4_regs*] -filter "direction == output"] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set reach [expr {[distance [sta::sta_to_db_pin $pin] $seg_input] / double($dbu)}]
  if {$reach < 400 && [load_count $net] < $max_fanout && [arrival $pin] > $latest_arrival} {
    set latest $net
    set latest_arrival [arrival $pin]
  }
}
if {$latest ne ""} {
  $seg_buffer setDoNotTouch 0
  $seg_input disconnect
  $seg_input connect $latest
  $seg_buffer setDoNotTouch 1
  estimate_parasitics -placement
  puts [format "seg_clk buffer on %s, %.3f ns" [$latest getName] [arrival [get_pins [$seg_buffer getName]/A]]]
}

# test_mode buffer
# test_mode is held by case analysis, so repair_design never sees its slew
# (3.2 ns at the clock muxes' select pins against a limit of 2.51). A strong
# buffer at the port drives the whole net instead.
insert_buffer -net [get_nets [[[$block findBTerm test_mode] getNet] getName]] -buffer_cell sg13g2_buf_8 \
  -buffer_name test_mode_buffer -net_name test_mode_buffered
detailed_placement

# Timing repair on the built tree
source $flow_dir/repair_cts.tcl
