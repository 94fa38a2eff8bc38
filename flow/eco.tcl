# Timing ECO round on the routed block: one mode, every corner
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set flow_dir [file dirname [info script]]
set mode $::env(ECO_MODE)
set start [clock seconds]

source $flow_dir/eco_routing.tcl

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Placement and connections before the repair
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set connected [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connected [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# Port buffers
# Sign-off wants a buffer between the logic and every port. The scan stitch
# gates each scan_out with test_mode after placement, and where placement had
# given the tied port no buffer the gate drives the pin itself (route-6: eight
# ports, up to 532 fF and 3.35 ns of slew at slow). Such a port gets a buffer
# beside its driver, and repair_design below sizes the wire to the pin.
proc buffer_output_ports {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    # A delay cell in front of a port (a hold repair's) is a buffer too
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
      continue
    }
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
      error "ECO: port [$bterm getName] shares its net with other loads; no port buffer inserted"
    }
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set name port_buffer_$count
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
    incr count
  }
  puts "ECO: $count output ports get a buffer of their own"
}

# An input port gets a buffer too where its net reaches logic that is not a
# buffer. Scan inputs come from the scan stitch after placement, and no step
# buffers them: on signoff-8b's layout scan_in[4] drove a scan flop's SCD
# pin alone, and sign-off's port check failed; on signoff-8a's a hold
# repair's delay cell happened to sit there. The buffer takes every load but
# the port's antenna diode, and stands beside the pin.
proc input_port_bare {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_antenna* [$master getName]]} {
      continue
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]] || [$master isBlock]} {
      return 1
    }
  }
  return 0
}
proc buffer_input_ports {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  # Clock ports keep their trees: clk_core and clk_spi feed their own roots
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]
        || [$bterm getName] in $clock_ports} {
      continue
    }
    if {![input_port_bare $net]} {
      continue
    }
    # The loads as the timer's pins: a name built from odb carries the
    # escaped brackets of a bus register, which get_pins does not find
    # (signoff-9a: STA-0363, and the buffer went in front of no load)
    set loads {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {![string match sg13g2_antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend loads $pin
      }
    }
    if {[llength $loads] == 0} {
      error "ECO: input port [$bterm getName]: the timer finds no load pins on its net"
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name input_port_buffer_$count
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
      -load_pins $loads -location [list $x $y] -buffer_name $name -net_name ${name}_net
    if {[input_port_bare [$bterm getNet]]} {
      error "ECO: input port [$bterm getName] still meets logic with no buffer after insert_buffer"
    }
    puts "ECO: input port [$bterm getName] gets a buffer of its own ([llength $loads] loads)"
    incr count
  }
  puts "ECO: $count input ports get a buffer of their own"
}

# Slew at the SRAM inputs
# An SRAM input at the end of a long wire can miss the SRAM's own slew limit
# however strong its driver: on route-7, bank 3's A_ADDR[1] lay 450 um from
# its sg13g2_buf_8 and read 0.82 ns at slow (limit 0.595), and repair_design,
# which judges a net by its own wire estimate, left it. Each SRAM input that
# sign-off's parasitics put over its limit at any corner gets a buffer beside
# the pin, one for the pins of a net that lie together.
proc macro_pin_slew_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set over [dict create]
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line match name limit slew slack]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq "" || ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        continue
      }
      puts "ECO: SRAM input $name at $slew ns of slew at $corner (at most $limit)"
      dict set over $name [get_full_name [get_nets -of_objects $pin]]
    }
  }
  set nets [dict create]
  dict for {name net} $over {
    dict lappend nets $net $name
  }
  set count 0
  dict for {net names} $nets {
    set x 0
    set y 0
    foreach name $names {
      set pin [get_pins $name]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [$box yMin]
    }
    set n [llength $names]
    set name macro_slew_buffer_$count
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net] -load_pins [get_pins $names] \
      -location [list [expr {double($x) / $n / $dbu}] [expr {double($y) / $n / $dbu}]] -buffer_name $name -net_name ${name}_net
    incr count
  }
  puts "ECO: $count buffers for SRAM input slew"
}

# Drivers of long wires on the worst paths
# A gate at the start of a long wire can take more delay than the wire: on
# signoff-9b's routed block the worst path (into u_merge.prefetch[722]) ran
# through _162371_, a sg13g2_nand3_1 beside bank 5 (the kit's only size of
# that gate), which drove 86 fF of wire to a repeater 460 um away with
# 1.18 ns of slew and 0.96 ns of delay; setup repair, with and without the
# buffer move, left it so. On the worst path of each endpoint short of the
# 0.1 ns setup margin, every cell output with more than 0.75 ns of slew gets
# a sg13g2_buf_8 beside the pin, which takes all its loads. Buffers,
# inverters and delay cells are left to the repair, which sizes them, and so
# is a net that reaches a port.
proc long_wire_driver_buffers {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set drivers [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set slew [get_property $pin slew_max]
      if {$slew > 0.75 && ![regexp {^sg13g2_(buf|inv|dlygate)} $cell]
          && [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] == 0} {
        dict set drivers [get_full_name $pin] [list $cell $slew]
      }
    }
  }
  set count 0
  dict for {name driver} $drivers {
    lassign $driver cell slew
    set net [get_nets -of_objects [get_pins $name]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set buffer long_wire_buffer_$count
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads -location [list $x $y] \
      -buffer_name $buffer -net_name ${buffer}_net
    puts [format "ECO: %s (%s) drives its wire with %.2f ns of slew; %s takes its %d loads" \
      $name $cell $slew $buffer [llength $loads]]
    incr count
  }
  puts "ECO: $count buffers for long-wire drivers"
}

# Sign-off's parasitics
foreach corner $::env(CORNERS) {
  set spef [glob -nocomplain $::env(ECO_SPEF_DIR)/${corner}_*.spef]
  if {[llength $spef] != 1} {
    error "ECO: expected one $corner SPEF in $::env(ECO_SPEF_DIR), found [llength $spef]"
  }
  read_spef -corner $corner [lindex $spef 0]
}

# Constraints of the round's mode
# With several corners loaded, OpenSTA gives a divided clock the slow
# corner's latency up to its divider at the typical and fast corners too.
# In func this shows hold misses on clk_div2 and clk_div4 paths at those
# corners that sign-off, one corner a session, does not see, and the hold
# repair below pads them as well. Setup stays exact at the slow corner.
# scan_en is held at 0 in func, as at sign-off: the flow's configuration
# leaves it free only up to the resizing after global placement.
set ::env(SCAN_EN_FREE) 0
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $flow_dir/timing_summary.tcl

# Parasitics of the nets that the repair makes
# The SPEF knows only the nets that existed. Read on its own, it leaves every
# net that the repair makes without a wire (EST-0027): on signoff-4 the func
# round timed its fanout buffers so and read +0.131 ns where sign-off read
# -1.006 ns. In func, every net is estimated from its placement first and the
# SPEF then annotates the nets that it knows, so that the nets made later get
# the estimate. insert_buffer stops with EST-0104 once an estimate is set, so
# the steps that insert buffers by hand come before it. scan_shift repairs
# hold only, where a missing wire errs on the safe side, and keeps the SPEF
# alone. The smallest buffer drives no net that func makes: routed, the
# sg13g2_buf_1 fanout buffers of signoff-4 cost up to 0.67 ns each.
if {$mode eq "func"} {
  buffer_output_ports
  buffer_input_ports
  macro_pin_slew_buffers
  long_wire_driver_buffers
  set_dont_use [get_lib_cells */sg13g2_buf_1]
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [glob $::env(ECO_SPEF_DIR)/${corner}_*.spef]
  }
  # The SPEF also annotates the nets that the steps above changed, with the
  # wire of the net as it was: in a test session on signoff-9b's block the
  # net from _162371_ to its new buffer, 2 um long, kept the 86 fF of the
  # wire that the buffer now drives, so the wire counted twice and the path
  # read -0.441 ns; with that net estimated from its placement it read
  # +0.611 ns. Each net whose pins have changed is estimated again.
  # A net that the steps above made is new to the SPEF, and reading the SPEF
  # takes its estimate away: with no wire, the buffer beside a long-wire
  # driver read as driving its loads at its own pin (a test session on
  # signoff-9d's input, where a buffer's output net of 93 fF estimated had
  # none once the SPEF was read; runs/correlation-2.rst). Such nets are
  # estimated again too. Nets that the repair makes later keep theirs.
  set changed 0
  set made 0
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    set name [$db_net getName]
    if {[$db_net isSpecial]} {
      continue
    }
    if {![dict exists $connected $name]} {
      est::estimate_parasitic_net $net
      incr made
    } elseif {[dict get $connected $name] ne [net_pins $db_net]} {
      est::estimate_parasitic_net $net
      incr changed
    }
  }
  puts "ECO: $changed changed nets and $made new nets are timed by their placement, not by the SPEF"
  source $flow_dir/timing_summary.tcl
}

check_time repair 10

# Hold leftovers
# repair_timing leaves some hold endpoints for good (RSZ-0064), such as
# output ports. The net in front of them gets a delay cell at those pins, as
# long as they keep 1 ns of setup slack, for at most four passes. An output
# port is delayed at the input of its port buffer.
proc repair_hold_leftovers {} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= 4} {incr pass} {
    # Endpoints first: a later timing query frees the paths that this one found
    set endpoints [lmap path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      get_property $path endpoint
    }]
    # In the order of their names: a handle's text is its address, which
    # changes from run to run
    set by_name [dict create]
    foreach pin $endpoints {
      dict set by_name [get_full_name $pin] $pin
    }
    set groups [dict create]
    foreach name [lsort [dict keys $by_name]] {
      set pin [dict get $by_name $name]
      if {[$pin is_top_level_port]} {
        set driver [[[$block findBTerm [get_full_name $pin]] getNet] getFirstOutput]
        set pin [get_pins [[$driver getInst] getName]/A]
      }
      if {[get_property $pin slack_max] > 1.0} {
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    if {[dict size $groups] == 0} {
      return
    }
    set count 0
    dict for {net pins} $groups {
      set name hold_$::env(ECO_MODE)_${pass}_$count
      insert_buffer -net [get_nets $net] -load_pins $pins -buffer_cell sg13g2_dlygate4sd3_1 \
        -buffer_name $name -net_name ${name}_net
      incr count
    }
    puts "ECO: hold pass $pass, $count delay cells"
  }
}

# Clock taps of the dividers and the register port
# The tree joins the clk_spi mux's scan input (A1) to its distribution point,
# about 800 um away. On route-6 that wire gave the two divider flops' clock
# pins 183 ps of slew at the typical corner (sign-off's limit 150), and in
# scan shift the register port's registers, clocked through that input, came
# 1.3 to 1.5 ns before the mean register arrival at slow (sign-off: 81 of 678
# port registers more than 1.2 ns from it). The divider flops get a clock
# buffer of their own beside them, of the size whose delay best makes up for
# the clock-to-output that the sharper edge saves, so that the divided clocks
# keep their time against clk_core (route-6: buf_4, 33 ps earlier at slow).
# The mux input gets delay cells beside the mux, one at a time, until the
# register port's registers lie on average within 0.6 ns of the mean register
# arrival (at most twelve; six on route-6). In function test_mode holds the
# mux on clk_spi, so only scan shift sees them. The round's hold repair
# follows.
proc clock_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc clock_sinks {net} {
  # Register and latch clock pins below a net, through buffers and inverters
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GATE}} {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}
proc scan_clock_taps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Divider flops
  set dividers [lmap name {u_clock_gen.div2_q$_SDFF_PN0_ u_clock_gen.div4_q$_SDFF_PN0_} {$block findInst $name}]
  set clock_nets [lsort -unique [lmap inst $dividers {[[$inst findITerm CLK] getNet] getName}]]
  if {[llength $clock_nets] != 1} {
    error "ECO: the divider flops are not on one clock net: $clock_nets"
  }
  set x 0
  set y 0
  foreach inst $dividers {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set q_pins [lmap inst $dividers {get_pins [$inst getName]/Q}]
  set before [clock_arrival $q_pins]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [lindex $clock_nets 0]] \
    -load_pins [lmap inst $dividers {get_pins [$inst getName]/CLK}] \
    -location [list [expr {$x / 2.0 / $dbu}] [expr {$y / 2.0 / $dbu}]] -buffer_name divider_clock_buffer -net_name divider_clock
  # The size whose delay leaves the dividers' outputs nearest to their old time
  set buffer [[[[[lindex $dividers 0] findITerm CLK] getNet] getFirstOutput] getInst]
  puts "ECO: divider clock buffer [$buffer getName]"
  set buffer [$buffer getName]
  set best ""
  foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
    replace_cell $buffer $cell
    set shift [expr {abs([clock_arrival $q_pins] - $before)}]
    if {$best eq "" || $shift < $best_shift} {
      set best $cell
      set best_shift $shift
    }
  }
  replace_cell $buffer $best
  puts [format "ECO: divider outputs at %.3f ns with a %s, %.3f ns before their clock buffer" [clock_arrival $q_pins] $best $before]
  # Register port
  set mux [lindex [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2*" *u_clock_gen*u_spi_mux*] 0]
  set mux_inst [sta::sta_to_db_inst $mux]
  set port_pins [clock_sinks [[$mux_inst findITerm X] getNet]]
  set all_pins [all_registers -clock_pins -edge_triggered]
  set mean [clock_arrival $all_pins]
  lassign [$mux_inst getLocation] mx my
  for {set count 0} {$count < 12} {incr count} {
    set port_mean [clock_arrival $port_pins]
    puts [format "ECO: register port clock at %.3f ns on average (%d pins), all registers at %.3f ns, %d buffers" \
      $port_mean [llength $port_pins] $mean $count]
    if {$port_mean >= $mean - 0.6} {
      break
    }
    set name spi_scan_delay_$count
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 \
      -load_pins [get_pins [get_full_name $mux]/A1] -location [list [expr {double($mx) / $dbu}] [expr {double($my) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
  }
  if {[clock_arrival $port_pins] < $mean - 0.6} {
    error "ECO: twelve buffers left the register port's scan clock more than 0.6 ns early"
  }
}

# Clock pin slew at the typical corner
# Sign-off holds every register clock pin to 150 ps of slew at the typical
# corner. On route-7 two register port flops (spi_addr[0] and [3], 178 and
# 213 ps) sat far from their clk_spi leaf buffer. Each pin over 145 ps gets
# a clock buffer of its own beside it, one for the pins of a net that lie
# together; the round's hold repair follows.
proc typ_slew {pin} {
  set keys(-corner) typ
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge $scenes max 0 4]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
proc clock_pin_slew_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set over [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set slew [typ_slew $pin]
    if {$slew > 0.145} {
      puts [format "ECO: clock pin %s at %.3f ns of slew at typ" [get_full_name $pin] $slew]
      dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set count 0
  dict for {net pins} $over {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set n [llength $pins]
    set name clock_slew_buffer_$count
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net] -load_pins $pins \
      -location [list [expr {$x / $n / $dbu}] [expr {$y / $n / $dbu}]] -buffer_name $name -net_name ${name}_net
    incr count
  }
  foreach pins [dict values $over] {
    foreach pin $pins {
      puts [format "ECO: clock pin %s at %.3f ns of slew at typ after its buffer" [get_full_name $pin] [typ_slew $pin]]
    }
  }
  puts "ECO: $count clock buffers for clock pin slew"
}

# Repair
# func takes slew, load and fanout first, since buffers on the SRAM data
# pins also add hold delay there, then setup. The repair judges the nets that
# it makes by their placement, below their routed wires: it keeps 30% of each
# slew and load limit and 0.1 ns of setup in hand (signoff-4: read-word
# register outputs at 366 fF against 300 after a repair without margins; in
# a session on route-7, none over 300 fF with them). Its hold is not repaired here: with three corners in one session the
# forwarded clocks' latency mixes them, and on route-6 this session read
# seg_word input hold at -1.01 ns at slow where one corner a session (as
# sign-off times) reads +0.45 ns; the flow repairs func hold one corner at a
# time before detailed routing. scan_shift, whose clocks are all clk_core,
# has setup to spare, so its round repairs hold alone.
# test_mode is held by case analysis in both modes, so that the repair would
# not see the slew on its nets, which sign-off checks; the diodes that the
# antenna repair puts on them after this repair add load (signoff-14b:
# 2.567 ns against 2.507 at slow at scan_out_gate_1's test_mode pin, one of
# 14 diodes on its net). The repair runs with test_mode free, and so keeps the
# margin on its nets too.
if {$mode eq "func"} {
  unset_case_analysis [get_ports test_mode]
  repair_design -cap_margin 30 -slew_margin 30 -verbose
  set_case_analysis 0 [get_ports test_mode]
  source $flow_dir/timing_summary.tcl
  # No unbuffer move: on signoff-7d's routed block the repair had removed
  # one buffer when it stopped with GRT-0703 (no routed segment at a pin
  # position; signoff-6a's ECO stopped with the same error). The cause
  # assumed: a removal joins two routed nets whose wires meet at a pin
  # that is gone.
  # No buffer move either: on signoff-11a's routed block the first call's
  # buffer move strung 40 sg13g2_buf_2, each driving only the next, within
  # 31 um of each other, on the register port's max-delay path from
  # u_reg_port.spi_addr to u_regs.hits, and 7 at one spot on the merge's
  # prefetch paths. This session read that path at +0.101 ns or better, and
  # sign-off's extraction -0.345 ns (signoff-11e): each buffer timed by its
  # placement read a few ps short. Removing such chains here stopped with
  # GRT-0703 (7b7f6d4 on signoff-11a's base), as the unbuffer move did.
  repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap,clone,split" -verbose
  source $flow_dir/timing_summary.tcl
  # A call ends after one walk over the violating endpoints. On signoff-8b's
  # routed block the first left -0.203 ns on one endpoint, and further calls
  # took it to -0.123, -0.094, -0.088, -0.078 and -0.072 ns (a test session
  # on the same input). Calls go on while the worst slack is short of the
  # margin and a call gains 5 ps or more, twelve at most. The further calls
  # make no buffer move: on signoff-9a's block (the branches balanced by
  # their registers) the fifth and sixth calls, which this session read as
  # gains (-0.085 to -0.044 to -0.011 ns), strung chains of 10 and 21
  # sg13g2_buf_2 between gates 21 um apart (_119665_ to _155778_ and on to
  # u_merge.merge_started), and sign-off timed them at 1.2 and 2.3 ns:
  # -0.274 ns on 13 endpoints. Sizing, pin swaps, cloning and load splits
  # make no chain.
  for {set call 2} {$call <= 12} {incr call} {
    set before [sta::worst_slack -max]
    if {$before >= 0.1} {
      break
    }
    repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap,clone,split" -verbose
    set after [sta::worst_slack -max]
    puts [format "ECO: setup repair call %d, %.3f to %.3f ns" $call $before $after]
    if {$after < $before + 0.005} {
      break
    }
  }
  source $flow_dir/timing_summary.tcl
  # Chains of rebuffer cells that are delay, not repeaters, as a report
  # (flow/rebuffer_chains.tcl: five cells or more in a box of 60 um, with
  # the setup slack at the chain's output)
  source $flow_dir/rebuffer_chains.tcl
  puts "ECO: [llength [clustered_rebuffer_chain_names 5 60 1000]] cells in clustered rebuffer chains"
  # Chains of five rebuffer cells or more on the block, as a report
  puts "ECO: [llength [rebuffer_chain_names 5]] cells in rebuffer chains of five or more after setup repair"
} else {
  scan_clock_taps
  clock_pin_slew_buffers
  repair_timing -hold -hold_margin 0.05 -verbose
  repair_hold_leftovers
  source $flow_dir/timing_summary.tcl
}

# Gates near the antenna limit
# check_antennas and the kit's antenna rule on the GDS measure the same wire
# a little differently: on signoff-14b's routed block a merge gate's input
# read 199.71 against 200 at Metal4 here and 200.2 on the GDS, where the
# rule is counted as the layers are built (make antenna-strict). Every gate
# pin at 90% of the limit or more, on a layer that no diffusion has joined
# yet, gets an sg13g2_antennanp beside its cell; legalization and routing
# below treat it as any new cell.
proc near_limit_diodes {mode} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/6_0_eco_${mode}_antennas_all.log
  check_antennas -verbose -report_file $report
  set pins [exec python3 $::flow_dir/antenna_near.py $report 200 0.9]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  # Lines split by hand: the names keep the backslashes of their brackets,
  # which a Tcl list would take as escapes
  foreach line [split [string trim $pins] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line " "] net_name pin_name layer ratio
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "ECO: near-limit pin $pin_name on $net_name is not in the database"
    }
    set box [$inst getBBox]
    set name "eco_antenna_${mode}_$count"
    set cell [odb::dbInst_create $block $diode $name]
    [$cell findITerm A] connect $net
    $cell setLocation [$box xMax] [$box yMin]
    $cell setPlacementStatus PLACED
    puts "ECO: antenna diode $name at $pin_name ($net_name, $ratio on $layer)"
    incr count
  }
  global_connect
  puts "ECO: $count gate pins at 90% of the antenna limit or more get a diode"
}
near_limit_diodes $mode

# Legalization
# Unchanged cells are locked, so that only new and resized cells move and the
# router keeps the rest of its wiring.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [lindex [dict get $placed $name] 2] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
# Every net on a new, moved or resized cell, and every net whose pins
# changed, loses its wires. The router would otherwise keep wires that no
# longer reach their pins.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]
      || [dict get $placed $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    dict set changed $name $inst
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set touched [expr {![dict exists $connected [$net getName]] || [dict get $connected [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$touched} {
      break
    }
    set touched [dict exists $changed [[$iterm getInst] getName]]
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "ECO: [dict size $changed] cells new, moved or resized; $unrouted nets unrouted"

# A round that changed nothing writes its input again, with its fill.
if {[dict size $changed] == 0} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  puts [format "ECO: round %s changed nothing, done in %.1f minutes" $mode [expr {([clock seconds] - $start) / 60.0}]]
  write_db $::env(ECO_OUTPUT)
  return
}

# Wires over changed cells
# Where an old Metal1 or Metal2 wire of another net crosses a new, moved or
# resized cell, the router left a short at the access via that it did not
# mend. Every net with such a wire routes again along its own guides.
proc unroute_nets_over {insts} {
  set rects [lmap inst $insts {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  return [unroute_nets_in $rects {Metal1 Metal2}]
}

# Signal nets with a wire shape on one of the layers inside one of the
# rectangles (database units) lose their wires.
proc unroute_nets_in {rects layers} {
  set block [ord::get_db_block]
  set step 20000
  set boxes [dict create]
  foreach rect $rects {
    lassign $rect bx1 by1 bx2 by2
    for {set x [expr {$bx1 / $step}]} {$x <= $bx2 / $step} {incr x} {
      for {set y [expr {$by1 / $step}]} {$y <= $by2 / $step} {incr y} {
        dict lappend boxes $x,$y $rect
      }
    }
  }
  set count 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set hit 0
    $paths begin $wire
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $path_shape]} {
        if {[[$path_shape cget -layer] getName] ni $layers} {
          continue
        }
        set rect [$path_shape cget -shape]
        set x1 [$rect xMin]
        set y1 [$rect yMin]
        set x2 [$rect xMax]
        set y2 [$rect yMax]
        for {set x [expr {$x1 / $step}]} {!$hit && $x <= $x2 / $step} {incr x} {
          for {set y [expr {$y1 / $step}]} {!$hit && $y <= $y2 / $step} {incr y} {
            if {![dict exists $boxes $x,$y]} {
              continue
            }
            foreach box [dict get $boxes $x,$y] {
              lassign $box bx1 by1 bx2 by2
              if {$x2 > $bx1 && $x1 < $bx2 && $y2 > $by1 && $y1 < $by2} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
puts "ECO: [unroute_nets_over [dict values $changed]] nets cross the changed cells on Metal1 or Metal2, and route again"

# Non-default rules
# Clock nets that route again with the tree builder's double spacing left
# Metal1 spacing errors against the supply rails at their pins, which the
# router did not mend. They route with the default rule; the clock wires that
# stay keep theirs.
set count 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
puts "ECO: $count unrouted nets route with the default rule"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_${mode}_congestion.rpt

# Every unrouted net needs guides, since the router leaves a net without
# them open and says nothing.
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [llength [$net getGuides]] == 0} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  error "ECO: [llength $open] nets to route have no guides: [lrange $open 0 9]"
}

# Detailed route
# The router can stop on a pin without an access point (DRT-1231), also on
# nets that the ECO did not touch, or leave a few shorts against old wires
# that its later iterations do not mend. The nets on those pins, with the nets
# over their cells, or the nets that the violations name, lose their wires,
# and the router runs again, at most three times, and then in a session of
# its own (below).
set rerouted 0
for {set attempt 1} {1} {incr attempt} {
  check_time "detailed route attempt $attempt" 25
  set seen [regexp -all {DRT-1231} [read_file $log_file]]
  set nets {}
  if {[catch {route [expr {$attempt == 1 ? 20 : 64}]} errors]} {
    set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} [read_file $log_file]] {set pin}]
    set pins [lrange $pins $seen end]
    if {[llength $pins] == 0} {
      error $errors
    }
    set insts {}
    foreach pin $pins {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        error "ECO: no cell for the pin $pin that the router could not reach"
      }
      lappend insts $inst
      foreach iterm [$inst getITerms] {
        lappend nets [$iterm getNet]
      }
    }
    set what "stopped on [llength $pins] pins without access points, and [unroute_nets_over $insts] nets over their cells"
  } elseif {$errors == 0} {
    break
  } else {
    foreach {match name} [regexp -all -inline {net:(\S+)} [read_file $drc_report]] {
      lappend nets [$block findNet $name]
    }
    set what "left $errors violations"
    # A short that survives a reroute of its own nets is given room: every
    # net on its layer or the layers next to it within 25 um routes again too.
    if {$attempt == 2} {
      set micron [[$block getTech] getLefUnits]
      set margin [expr {25 * $micron}]
      set layers {}
      set rects {}
      foreach {match x1 y1 x2 y2 layer} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} [read_file $drc_report]] {
        lappend rects [list [expr {round($x1 * $micron) - $margin}] [expr {round($y1 * $micron) - $margin}] \
                           [expr {round($x2 * $micron) + $margin}] [expr {round($y2 * $micron) + $margin}]]
        set level [[[$block getTech] findLayer $layer] getRoutingLevel]
        foreach next [list [expr {$level - 1}] $level [expr {$level + 1}]] {
          set near [[$block getTech] findRoutingLayer $next]
          if {$near ne "NULL"} {
            lappend layers [$near getName]
          }
        }
      }
      set what "$what, and [unroute_nets_in $rects [lsort -unique $layers]] nets within 25 um of them on their layers and the layers next to them"
    }
  }
  if {$attempt == 3} {
    if {[string is integer -strict $errors] && [markers_without_shapes $drc_report] == $errors} {
      # Markers that the database does not bear out are carried in the
      # router's own state only: a fresh detailed_route of such a database
      # reports none. They are written down and the round goes on; sign-off's
      # DRC on the GDS judges the layout.
      puts "ECO: DETAILED ROUTE MARKERS WITHOUT SHAPES: attempt $attempt $what; none of them has a shape of its nets within 1 um in the database (6_0_eco_${mode}_drc.rpt), so the round goes on and sign-off's DRC judges them"
      file copy -force $drc_report [file rootname $drc_report]_unconfirmed.rpt
      break
    }
    # A session of its own
    # The router of this session can keep markers that the database bears
    # out through three attempts, which a detailed_route of the same
    # database in a new session mends (signoff-14c's first func round: eight
    # Metal5 shorts at bank 4's read-word nets kept here, none left in a new
    # session). The round writes its database, and flow/eco_reroute.tcl
    # routes it in a session of its own and ends the round there.
    set reroute [file rootname $::env(ECO_OUTPUT)]_reroute.odb
    write_db $reroute
    puts "ECO: detailed route attempt $attempt $what; the round routes again in a session of its own"
    set ::env(ECO_REROUTE_INPUT) $reroute
    set ::env(ECO_START) $start
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
      $flow_dir/eco_reroute.tcl >@ stdout 2>@ stderr
    set rerouted 1
    break
  }
  set count 0
  set names [lsort -unique [lmap net $nets {expr {$net eq "NULL" ? "" : [$net getName]}}]]
  foreach name $names {
    set net [$block findNet $name]
    if {$name ne "" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "ECO: detailed route attempt $attempt $what; $count nets on them route again"
}

# Antennas, fill and the result
if {!$rerouted} {
  source $flow_dir/eco_finish.tcl
}
