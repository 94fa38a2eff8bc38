source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_eco.def
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Global routing guides of the routed block, which the DEF does not carry
# (flow/eco_def.tcl writes them): the router leaves a net without guides
# unrouted, with no error.
proc read_guides {file_name} {
  set block [ord::get_db_block]
  set tech [[$block getDataBase] getTech]
  set channel [open $file_name]
  set count 0
  while {[gets $channel line] >= 0} {
    lassign $line name layer via x1 y1 x2 y2 congested connected jumper
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "guides: no net $name"
    }
    set via_layer [expr {$via eq "-" ? "NULL" : [$tech findLayer $via]}]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsConnectedToTerm $connected
    $guide setIsJumper $jumper
    incr count
  }
  close $channel
  return $count
}
puts "ECO: [read_guides $::env(RESULTS_DIR)/6_0_eco.guides] guides read"
set flow_dir [file dirname [info script]]
set ::project_dir [file dirname $flow_dir]

# Parasitics of the routed block
# Sign-off's own extraction, when ECO_SPEF_DIR names it, gives the repair the
# slack that sign-off judges. Otherwise OpenRCX extracts with the flow's rules.
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  foreach corner $::env(CORNERS) {
    set spef [lindex [glob $::env(ECO_SPEF_DIR)/*${corner}*.spef] 0]
    puts "Parasitics of the $corner corner from $spef"
    read_spef -corner $corner $spef
  }
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
  }
}

proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

# Placement and connections before the repair
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Legalization
# Only new and resized cells move, so that the router keeps the rest of its
# wiring, and new cells keep a site clear on each side, so that the router
# still finds access points on their neighbours' pins (DRT-1231).
proc place_new_cells {} {
  global placed
  set block [ord::get_db_block]
  set locked {}
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } elseif {![$inst isFixed]} {
      set cell [get_cells -quiet [$inst getName]]
      if {$cell ne ""} {
        lappend moving $cell
      }
    }
  }
  if {[llength $moving] > 0} {
    set_placement_padding -instances $moving -left 1 -right 1
  }
  detailed_placement
  # The padding serves this legalization only: fill cells later abut the
  # new cells, and check_placement would fail them on it (DPL-0011).
  if {[llength $moving] > 0} {
    set_placement_padding -instances $moving -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set connected [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connected [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# test_mode buffer
# test_mode is held by case analysis, so repair_design never sees its slew
# (3.2 ns at the clock muxes' select pins against a limit of 2.51). A strong
# buffer at the port drives the whole net instead, unless the tree hook has
# already put it there.
set test_mode_net [[$block findBTerm test_mode] getNet]
if {[llength [$test_mode_net getITerms]] > 1} {
  insert_buffer -net [get_nets [$test_mode_net getName]] -buffer_cell sg13g2_buf_8 \
    -buffer_name test_mode_buffer -net_name test_mode_buffered
}

# SRAM clock buffers
# The SRAM clock pins hang on the leaf of their read-data registers, which
# sit at the channel mouth, hundreds of microns from the pins. At global
# route the clock reached bank 3's B_CLK with 1.56 ns of slew, which stretched
# its read access from 6.6 to 7.5 ns and made the read path the worst one.
# A strong buffer beside the leaf driver now drives the SRAM pins alone,
# unless the tree hook has already given them one (which antenna repair may
# have hung diodes on).
foreach sram [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] {
  set pins [get_pins -of_objects $sram -filter "name == A_CLK || name == B_CLK"]
  set leaves [dict create]
  foreach pin $pins {
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  dict for {leaf leaf_pins} $leaves {
    # Loads other than the SRAM and antenna diodes
    set others 0
    set sram_inst [sta::sta_to_db_inst $sram]
    foreach iterm [[$block findNet $leaf] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $sram_inst
          && ![string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
        incr others
      }
    }
    if {$others == 0} {
      continue
    }
    set driver [[[$block findNet $leaf] getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    insert_buffer -net [get_nets $leaf] -load_pins $leaf_pins -buffer_cell sg13g2_buf_16 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name "[string map {[ _ ] _ . _} [get_full_name $sram]]_clock_buffer" \
      -net_name "[string map {[ _ ] _ . _} [get_full_name $sram]]_clock"
  }
}

# Hold leftovers
# repair_timing gives up on some hold endpoints for good (RSZ-0064), such as
# the seg_credit outputs. Each net that feeds such endpoints gets a delay cell
# in front of them, round by round, as long as they keep 1 ns of setup slack
# in the mode at hand. An output port is delayed at the input of its port
# buffer.
proc repair_hold_leftovers {mode} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 6} {incr round} {
    set endpoints {}
    foreach corner $::env(CORNERS) {
      foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
      }
    }
    set groups [dict create]
    foreach name [lsort -unique $endpoints] {
      if {[string first / $name] < 0} {
        set driver [[[$block findBTerm $name] getNet] getFirstOutput]
        set pin [get_pins [[$driver getInst] getName]/A]
      } else {
        set pin [get_pins $name]
      }
      if {[get_property $pin slack_max] > 1.0} {
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    if {[dict size $groups] == 0} {
      break
    }
    set count 0
    dict for {net pins} $groups {
      insert_buffer -net [get_nets $net] -load_pins [lsort -unique $pins] -buffer_cell sg13g2_dlygate4sd3_1 \
        -buffer_name hold_fix_$::env(ECO_ROUND)_${round}_$count -net_name hold_fix_$::env(ECO_ROUND)_${round}_${count}_net
      incr count
    }
    place_new_cells
    puts "Hold round $round, $mode: [llength $endpoints] endpoints, $count delay cells"
  }
}

# Clock fanout
# The tree builder's delay buffers drive up to 28 sinks, over the Liberty
# fanout limit of 8, which binds clock nets too. Each such buffer gets copies
# on its own input net, each driving at most eight neighbouring sinks from
# their centre.
proc split_clock_nets {max_fanout} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    if {![string match "sg13g2_buf*" [[$buffer getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= $max_fanout} {
      continue
    }
    set input [[$buffer findITerm A] getNet]
    set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 $loads]
    for {set g 1} {$g < $groups} {incr g} {
      set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      set name "[$buffer getName]_split_$g"
      set copy [odb::dbInst_create $block [$buffer getMaster] $name]
      set copy_net [odb::dbNet_create $block "${name}_net"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $copy_net
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
    }
    puts "Clock buffer [$buffer getName] split into $groups"
  }
}

# Modes and corners
# Each round reads one mode, because a port delay with a reference pin can't
# be replaced in the same session. func rounds read one corner alone: with
# both loaded, a divided clock gets the slow corner's latency up to its
# divider at the fast corner too, which put the fast seg_clk 1.2 ns late and
# hid hold misses into clk_core. scan_shift has no divided clock.
proc read_mode {mode} {
  if {$mode eq "func"} {
    # Sign-off holds scan_en at 0 in this mode, so the repair does too
    set ::env(SCAN_EN_FREE) 0
  }
  set ::clock_tree_built 1
  read_sdc $::project_dir/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  set_max_fanout 8 [current_design]
  puts "Constraints of $mode"
}

# Slow setup seen from the fast corner
# The fast round has no slow corner loaded, yet its delay cells must not
# break slow setup. Late data delays scaled by 2.4 on cells (a little over
# their slow-to-fast ratio) and 1.25 on wires let the repair keep setup about
# as it stands at the slow corner, hence also the setup margin. Clock paths
# and early delays, and so hold, keep the constraints' derate.
proc setup_guard {} {
  set_timing_derate -late -data -cell_delay 2.4
  set_timing_derate -late -data -net_delay 1.25
}

set eco_round $::env(ECO_ROUND)
switch $eco_round {
  shift {
    # Clock fanout, then hold in scan shift at both corners
    # In shift every register is on the scan clock, so paths between the
    # clock domains are timed on one edge, and the register port's reset
    # input is timed against it. The flow repairs with func alone.
    split_clock_nets 8
    place_new_cells
    read_mode scan_shift
    source $flow_dir/timing_summary.tcl
    repair_design -verbose
    repair_timing -hold -hold_margin 0.05 -verbose
    repair_hold_leftovers scan_shift
  }
  hold {
    # Hold in func at the fast corner
    read_mode func
    setup_guard
    source $flow_dir/timing_summary.tcl
    repair_timing -hold -hold_margin 0.05 -setup_margin 0.4 -verbose
    repair_hold_leftovers func
  }
  setup {
    # Setup, electrical and hold in func at the slow corner
    read_mode func
    source $flow_dir/timing_summary.tcl
    repair_design -verbose
    # On the placed block the incremental global route stopped this repair
    # with GRT-0703 once. Whatever it has done by then stands, and the rest
    # of the round goes on.
    if {[catch {repair_timing -setup -setup_margin 0.05 -verbose} message]} {
      puts "Setup repair stopped: $message"
    }
    repair_timing -hold -hold_margin 0.05 -verbose
    repair_hold_leftovers func

    # Delay cells drive SRAM inputs and port buffers with slow edges, so the
    # electrical repair runs once more at the end.
    repair_design -verbose
  }
}
source $flow_dir/timing_summary.tcl
place_new_cells
check_placement -verbose

# Nets of new, moved or resized cells, and nets whose pins changed, are
# routed again
# The router keeps wires that still reach their pins, so each such net loses
# its wires and gets a new guide.
proc unroute_changed_nets {} {
  global placed connected
  set block [ord::get_db_block]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set rewired 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "ECO: $changed cells new, moved or resized, $rewired more nets with changed pins"
}
unroute_changed_nets
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    lappend unrouted $net
  }
}

global_route -end_incremental

# Antennas, detailed route and fill
# On a routed block, the global router gives each net that has no wires yet
# a wire along its global route, to check antennas, and leaves it there. The
# router then takes such a net as routed, and stops on its pins for want of
# an access point (DRT-1231). Those nets lose the wires again, as do nets
# that got a diode.
repair_antennas -iterations 5 -ratio_margin 30
set count 0
foreach net $unrouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
puts "ECO: $count of [llength $unrouted] unrouted nets had wires from the antenna check, which are removed"
unroute_changed_nets

# Wires over cells that need new access
# Where an old wire of another net crosses a cell whose pin needs a new
# access (a new or resized cell, or an old one whose net routes again), the
# router left a Metal2 short at the access via for good. Every net whose
# wires cross such a cell routes again along its old guide.
# Nets whose wires cross the given cells (each cell's box grown by margin dbu)
proc nets_over_cells {insts margin} {
  set block [ord::get_db_block]
  set step 20000
  set rects {}
  set buckets [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set r [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
             [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    set i [llength $rects]
    lappend rects $r
    lassign $r x1 y1 x2 y2
    for {set gx [expr {$x1 / $step}]} {$gx <= $x2 / $step} {incr gx} {
      for {set gy [expr {$y1 / $step}]} {$gy <= $y2 / $step} {incr gy} {
        dict lappend buckets "$gx,$gy" $i
      }
    }
  }
  set found {}
  set pitr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    # the box of its terminals, grown by 10 um, as a first filter
    set bx1 inf; set by1 inf; set bx2 -inf; set by2 -inf
    foreach iterm [$net getITerms] {
      set b [[$iterm getInst] getBBox]
      if {[$b xMin] < $bx1} { set bx1 [$b xMin] }
      if {[$b yMin] < $by1} { set by1 [$b yMin] }
      if {[$b xMax] > $bx2} { set bx2 [$b xMax] }
      if {[$b yMax] > $by2} { set by2 [$b yMax] }
    }
    foreach bterm [$net getBTerms] {
      set b [$bterm getBBox]
      if {[$b xMin] < $bx1} { set bx1 [$b xMin] }
      if {[$b yMin] < $by1} { set by1 [$b yMin] }
      if {[$b xMax] > $bx2} { set bx2 [$b xMax] }
      if {[$b yMax] > $by2} { set by2 [$b yMax] }
    }
    if {$bx1 eq "inf"} { continue }
    set bx1 [expr {$bx1 - 10000}]; set by1 [expr {$by1 - 10000}]
    set bx2 [expr {$bx2 + 10000}]; set by2 [expr {$by2 + 10000}]
    # candidate rectangles from the buckets under the net's box
    set cand [dict create]
    set gx1 [expr {$bx1 / $step}]; set gx2 [expr {$bx2 / $step}]
    set gy1 [expr {$by1 / $step}]; set gy2 [expr {$by2 / $step}]
    if {($gx2 - $gx1 + 1) * ($gy2 - $gy1 + 1) > [dict size $buckets]} {
      dict for {key list} $buckets { foreach i $list { dict set cand $i 1 } }
    } else {
      for {set gx $gx1} {$gx <= $gx2} {incr gx} {
        for {set gy $gy1} {$gy <= $gy2} {incr gy} {
          if {[dict exists $buckets "$gx,$gy"]} {
            foreach i [dict get $buckets "$gx,$gy"] { dict set cand $i 1 }
          }
        }
      }
    }
    set hit 0
    foreach i [dict keys $cand] {
      lassign [lindex $rects $i] x1 y1 x2 y2
      if {$bx2 >= $x1 && $bx1 <= $x2 && $by2 >= $y1 && $by1 <= $y2} { set hit 1; break }
    }
    if {!$hit} { continue }
    # shape by shape
    set hit 0
    $pitr begin $wire
    while {!$hit && [$pitr getNextPath $path]} {
      while {[$pitr getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        set sx1 [$shape xMin]; set sy1 [$shape yMin]; set sx2 [$shape xMax]; set sy2 [$shape yMax]
        foreach i [dict keys $cand] {
          lassign [lindex $rects $i] x1 y1 x2 y2
          if {$sx2 > $x1 && $sx1 < $x2 && $sy2 > $y1 && $sy1 < $y2} { set hit 1; break }
        }
        if {$hit} { break }
      }
    }
    if {$hit} { lappend found $net }
  }
  return $found
}
set access [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      dict set access [$inst getName] $inst
    }
  }
}
set count 0
foreach net [nets_over_cells [dict values $access] 0] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
puts "ECO: $count nets cross the [dict size $access] cells whose pins need new access, and route again"

# Non-default rules
# Clock nets that route again with the tree builder's double spacing left
# Metal1 spacing errors against the supply rails at their pins, which the
# router did not mend (144 of 261 errors after four iterations). In the ECO
# they route with the default rule; their old wires stay as they are.
set count 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
puts "ECO: $count nets route with the default rule"
# Detailed route
# Should the router stop with DRT-1231 on a pin without an access point, or
# leave errors after twenty iterations, the cells there that the ECO changed
# move along their row (ten sites one way, then twenty the other), the nets
# of those cells and of the pins named, and every net crossing those cells,
# lose their wires, and the router runs again.
set log_file $::env(LOG_DIR)/6_0_eco_${eco_round}.log
set drc_report $::env(REPORTS_DIR)/6_0_eco_${eco_round}_drc.rpt
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc changed {inst} {
  global placed
  set name [$inst getName]
  return [expr {![dict exists $placed $name] || [dict get $placed $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]}]
}
for {set attempt 1} {$attempt <= 6} {incr attempt} {
  set seen [llength [regexp -all -inline {DRT-1231\] Pin \S+ does not have} [read_file $log_file]]]
  set insts {}
  file delete -force $drc_report
  if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1} message]} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} [read_file $log_file]]
    set pins [lrange [lmap {match pin} $pins {set pin}] $seen end]
    if {$attempt == 6 || [llength $pins] == 0} {
      error "detailed_route: $message"
    }
    foreach pin $pins {
      set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [file dirname $pin]]
      }
      if {$inst eq "NULL"} {
        error "detailed_route: no instance for pin $pin"
      }
      lappend insts $inst
    }
    set what "stopped on [llength $pins] pins without access points"
  } else {
    set boxes {}
    set text [expr {[file exists $drc_report] ? [read_file $drc_report] : ""}]
    foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
      lappend boxes [lmap v [list [expr {$x1 - 1}] [expr {$y1 - 1}] [expr {$x2 + 1}] [expr {$y2 + 1}]] {expr {round($v * $dbu)}}]
    }
    if {[llength $boxes] == 0} {
      break
    }
    if {$attempt == 6} {
      error "detailed_route: [llength $boxes] errors remain"
    }
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || ![changed $inst]} {
        continue
      }
      set b [$inst getBBox]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {[$b xMax] > $x1 && [$b xMin] < $x2 && [$b yMax] > $y1 && [$b yMin] < $y2} {
          lappend insts $inst
          break
        }
      }
    }
    if {[llength $insts] == 0} {
      error "detailed_route: [llength $boxes] errors remain, and no cell that the ECO changed lies under them"
    }
    set what "left [llength $boxes] errors"
  }
  set moved 0
  foreach inst $insts {
    if {![$inst isFixed] && [changed $inst]} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + ($attempt % 2 ? 10 : -20) * $site_width}] $y
      incr moved
    }
  }
  if {$moved > 0} {
    place_new_cells
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  foreach net [nets_over_cells $insts 0] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  unroute_changed_nets
  puts "Detailed route attempt $attempt $what; $moved cells moved, and their nets route again"
}
# Rerouted nets can break the antenna rule again: the flow's own loop of
# check, repair and routing, as after the first detailed route. (The value of
# repair_antennas itself is true even when it finds nothing to repair, which
# cost the shift round on route-5 one idle routing pass.)
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_${eco_round}_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(ECO_OUTPUT)
