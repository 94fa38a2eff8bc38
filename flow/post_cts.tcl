set flow_dir [file dirname [info script]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8

foreach name $::kept_cells {
  [$block findInst $name] setDoNotTouch 1
}

# Flow's wire values again after the tree builder's
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Dividers back on the distribution point
foreach name $::divider_clock_pins {
  [[$block findInst $name] findITerm CLK] connect [$block findNet $::point_net]
}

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

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Scan clock taps
# In scan shift each clock mux passes clk_core from its second input. A
# divided clock's input joins its divider's clock net at the distribution
# point, so that in shift its registers come out a clock-to-output earlier
# than in function. The clk_spi mux input takes the clk_core tree buffer
# whose arrival centres the register port's registers on the clk_core
# registers.
proc window {pins} {
  set times [lmap pin $pins {arrival $pin}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {$clock in [clock_names $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

set core_buffers {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_buf*" {clk_core_trunk* clkbuf_* delaybuf_*}] -filter "direction == output"] {
  if {[clock_names $pin] eq "clk_core"} {
    lappend core_buffers $pin
  }
}
lassign [window [clock_pins clk_core]] core_min core_max
set core_centre [expr {($core_min + $core_max) / 2.0}]
foreach clock {clk_div2 clk_div4 clk_spi} {
  set mux_cell [get_cells [dict get $::clock_muxes $clock]]
  set scan_input [[sta::sta_to_db_inst $mux_cell] findITerm A1]
  if {$clock eq "clk_spi"} {
    lassign [window [clock_pins clk_spi]] spi_min spi_max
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

    # The register port stands hundreds of microns from its tap, and that
    # wire on the tap's own net slows the tree below the tap. On the point's
    # net it put 0.27 ns of wire delay and a slow edge ahead of the dividers
    # and the clk_core chain, and every clock came 0.3 ns later. A buffer at
    # the tap's driver drives the wire instead.
    lassign [[$tap getFirstOutput] getAvgXY] ok x y
    set buffer [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] sg13g2_buf_8] clk_spi_scan_buffer]
    set buffered [odb::dbNet_create $block clk_spi_scan_tap]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm X] connect $buffered
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set tap $buffered
  } else {
    set tap [$block findNet $::point_net]
  }
  $scan_input connect $tap
  puts [format "Scan clock of %s on %s" [get_full_name $mux_cell] [$tap getName]]
}
detailed_placement
estimate_parasitics -placement

# Forwarded clocks
# Each forwarded clock's port buffer takes a leaf of the free tree of its
# clock next to it, so that the port clock leaves with the registers that
# launch and capture the port's data. Gated leaves are left out, since their
# clock stops. A leaf here is a buffer that drives register clock pins, and
# the buffers that drive the clock gates are not leaves.
foreach port_name {out_clk seg_clk} clock {clk_div2 clk_div4} {
  set port_buffer [[[[$block findBTerm $port_name] getNet] getFirstOutput] getInst]
  set port_input [$port_buffer findITerm A]
  set leaf ""
  set nearest 1e12
  foreach inst [$block getInsts] {
    if {![regexp "^clkbuf_.*${clock}_trunk" [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set registers 0
    foreach iterm [[$output getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match "*lgcp*" [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    set reach [distance $output $port_input]
    if {$registers > 0 && [load_count [$output getNet]] < $max_fanout && $reach < $nearest} {
      set leaf [$output getNet]
      set nearest $reach
    }
  }
  if {$leaf eq ""} {
    utl::error FLW 941 "No free $clock leaf for $port_name"
  }
  $port_buffer setDoNotTouch 0
  $port_input disconnect
  $port_input connect $leaf
  $port_buffer setDoNotTouch 1
  puts [format "%s buffer on %s, %.0f um away" $port_name [$leaf getName] [expr {$nearest / double($dbu)}]]
}
estimate_parasitics -placement

# Branch balance
# The branches leave the distribution point together (a branch across the
# SRAM row leaves its trunk's end), and the trees below differ. Small
# buffers where a branch starts hold the earlier branches back until each
# branch's latest register comes within a buffer's delay of the latest
# register of all. That gives the narrowest window that the latest branch
# allows, without raising its insertion delay.
# The placement estimate takes the platform's clock wire resistance, about
# four times Metal4's, and read the routed route-5 tree 0.5 ns late on
# clk_core but only 0.05 ns on clk_div2. With Metal4's values it came within
# 0.15 ns on every clock, so the balance is judged with those and the flow's
# values are restored for repair.
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
proc branch_windows {} {
  set branch_of [dict create]
  dict for {branch driver} $::branch_drivers {
    dict set branch_of [[[[[ord::get_db_block] findInst $driver] findITerm X] getNet] getName] $branch
  }
  set times [dict create]
  # Registers only, as the clock report's skew targets count them: the
  # placement estimate read the main branch's SRAM clock pins 0.2 to 0.3 ns
  # late on signoff-7g (3.216 ns against 2.897 routed), its registers
  # 0.15 ns, so with the SRAMs the main branch seemed as late as the target
  # and was held back by one buffer; the skew between clk_core and clk_div2
  # then missed by 0.020 ns on signoff-8b.
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set seen {}
    while {$net ne "NULL" && ![dict exists $branch_of [$net getName]] && [$net getName] ni $seen} {
      lappend seen [$net getName]
      set driver [$net getFirstOutput]
      set net NULL
      if {$driver ne "NULL"} {
        foreach name {A CLK} {
          set input [[$driver getInst] findITerm $name]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set net [$input getNet]
            break
          }
        }
      }
    }
    if {$net ne "NULL" && [dict exists $branch_of [$net getName]]} {
      dict lappend times [dict get $branch_of [$net getName]] [arrival $pin]
    }
  }
  set windows [dict create]
  dict for {branch values} $times {
    dict set windows $branch [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  return $windows
}

proc report_windows {windows label} {
  dict for {branch window} $windows {
    lassign $window low high count
    puts [format "%s: %-16s %5d registers %.3f to %.3f ns" $label $branch $count $low $high]
  }
}

proc latest {windows} {
  set target -1e9
  dict for {branch window} $windows {
    lassign $window low high
    set target [expr {max($target, $high)}]
  }
  return $target
}

# Tree builder delay buffers
# The tree builder pads a clock's ungated registers up to its slowest clock
# gate subtree as its own model sees it, and overshoots: the front ends'
# ungated registers came 0.06 ns after the latest gated one, and the balance
# below lifts every other branch to the latest register. A delay buffer is
# taken out where the registers below it stay within 0.05 ns of the latest
# register of their branch that has no delay buffer above it, at most one on
# a path in each round.
proc register_paths {} {
  set branch_of [dict create]
  dict for {branch driver} $::branch_drivers {
    dict set branch_of [[[[[ord::get_db_block] findInst $driver] findITerm X] getNet] getName] $branch
  }
  set paths {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set delays {}
    set seen {}
    while {$net ne "NULL" && ![dict exists $branch_of [$net getName]] && [$net getName] ni $seen} {
      lappend seen [$net getName]
      set driver [$net getFirstOutput]
      set net NULL
      if {$driver ne "NULL"} {
        if {[string match "delaybuf_*" [[$driver getInst] getName]]} {
          lappend delays [[$driver getInst] getName]
        }
        foreach name {A CLK} {
          set input [[$driver getInst] findITerm $name]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set net [$input getNet]
            break
          }
        }
      }
    }
    if {$net ne "NULL" && [dict exists $branch_of [$net getName]]} {
      lappend paths [list [dict get $branch_of [$net getName]] [arrival $pin] $delays]
    }
  }
  return $paths
}

set trimmed 0
for {set round 0} {$round < 6} {incr round} {
  set plain [dict create]
  set below [dict create]
  set branch_of_delay [dict create]
  set paths [register_paths]
  foreach path $paths {
    lassign $path branch time delays
    if {[llength $delays] == 0 && (![dict exists $plain $branch] || $time > [dict get $plain $branch])} {
      dict set plain $branch $time
    }
    foreach delay $delays {
      dict set branch_of_delay $delay $branch
      if {![dict exists $below $delay] || $time > [dict get $below $delay]} {
        dict set below $delay $time
      }
    }
  }
  set chosen {}
  set blocked {}
  foreach {delay time} [lsort -stride 2 -index 1 -real -decreasing $below] {
    set branch [dict get $branch_of_delay $delay]
    if {$delay in $blocked || ![dict exists $plain $branch]} {
      continue
    }
    set inst [$block findInst $delay]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    if {[load_count $input_net] - 1 + [load_count $output_net] > $max_fanout} {
      continue
    }
    set step [expr {[arrival [get_pins $delay/X]] - [arrival [get_pins $delay/A]]}]
    if {$time - $step < [dict get $plain $branch] - 0.05} {
      continue
    }
    lappend chosen $delay
    foreach path $paths {
      if {$delay in [lindex $path 2]} {
        lappend blocked {*}[lindex $path 2]
      }
    }
  }
  if {[llength $chosen] == 0} {
    break
  }
  foreach delay $chosen {
    set inst [$block findInst $delay]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  incr trimmed [llength $chosen]
  estimate_parasitics -placement
}
puts "Removed $trimmed tree builder delay buffers"

set windows [branch_windows]
report_windows $windows "Branches before balance"

# One buffer a round for each branch that is short of the target, each
# round timed again, and the step of a branch measured on its last buffer.
# The balance of signoff-7d took several buffers in one round on the rise
# of a branch's second buffer: the south branch's rose 0.031 ns (the main
# branch's first buffer unloaded the point in the same round), taken as
# 0.05 ns, against 0.099 ns for each buffer after it, so four buffers at
# once put the branch 0.16 ns past the target, and sign-off read clk_core's
# skew at slow 0.733 ns against 0.6 on that layout (signoff-7g). A buffer is
# taken only while the branch is more than three quarters of its step
# short, so that it ends about a quarter step past the target at most and
# the latest register of all does not creep up.
set counts [dict create]
set steps [dict create]
set target [latest $windows]
for {set round 0} {$round < 12} {incr round} {
  set changed 0
  set inserted [dict create]
  dict for {branch window} $windows {
    set short [expr {$target - [lindex $window 1]}]
    set step [expr {[dict exists $steps $branch] ? [dict get $steps $branch] : 0.1}]
    set count [expr {$short > 0.75 * $step ? 1 : 0}]
    if {$count > 0} {
      # A branch across the SRAM row starts at its trunk's end, not at the
      # point, and is held back there
      set driver_input [[$block findInst [dict get $::branch_drivers $branch]] findITerm A]
      lassign [[[$driver_input getNet] getFirstOutput] getAvgXY] ok x y
      insert_buffer -net [get_nets [[$driver_input getNet] getName]] -load_pins [get_pins [$driver_input getName]] \
        -buffer_cell sg13g2_buf_2 -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${branch}_hold_back -net_name ${branch}_hold_back
      set changed 1
    }
    dict incr counts $branch $count
    dict set inserted $branch $count
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
  set previous $windows
  set windows [branch_windows]
  dict for {branch window} $windows {
    if {[dict get $inserted $branch] > 0} {
      set rise [expr {[lindex $window 1] - [lindex [dict get $previous $branch] 1]}]
      # The first buffer also unloads the branch's driver, so its rise is
      # not taken as the step
      if {[dict get $counts $branch] > 1} {
        dict set steps $branch [expr {max(0.03, $rise)}]
      }
      puts [format "Balance round %d: %-16s %.3f to %.3f ns, %d buffers, rise %.3f ns" $round $branch \
        [lindex $window 0] [lindex $window 1] [dict get $counts $branch] $rise]
    }
  }
}
report_windows $windows "Branches after balance"
dict for {branch count} $counts {
  puts "$branch held back by $count buffers"
}
detailed_placement
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

# test_mode buffer
# test_mode is held by case analysis, so repair_design never sees its slew
# (3.2 ns at the clock muxes' select pins against a limit of 2.51). A strong
# buffer at the port drives the whole net instead.
insert_buffer -net [get_nets [[[$block findBTerm test_mode] getNet] getName]] -buffer_cell sg13g2_buf_8 \
  -buffer_name test_mode_buffer -net_name test_mode_buffered
detailed_placement

# Timing repair on the built tree
source $flow_dir/repair_cts.tcl
