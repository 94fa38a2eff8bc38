# Data windows at the forwarded-clock ports of epk at one corner, run by scripts/port_windows

set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "port_windows: FAIL: $message"
  exit 2
}

foreach name {PORT_WINDOWS_CORNER PORT_WINDOWS_ODB PORT_WINDOWS_SPEF PORT_WINDOWS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(PORT_WINDOWS_CORNER)
set odb $::env(PORT_WINDOWS_ODB)
set spef $::env(PORT_WINDOWS_SPEF)

# Port groups: name, direction, forwarded clock, ports
set groups {
  {seg_credit          output seg_clk {seg_credit[*]}}
  {out_data,out_valid  output out_clk {out_data[*] out_valid}}
  {seg_word,seg_valid  input  seg_clk {seg_word[*] seg_valid[*]}}
  {out_ready           input  out_clk {out_ready}}
}

# Libraries
set stdcell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow {
    set libraries [list $stdcell_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
  }
  fast {
    set libraries [list $stdcell_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
  }
  default {
    fail "unknown corner $corner"
  }
}
foreach file [concat $libraries [list $odb $spef]] {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}
foreach library $libraries {
  read_liberty $library
}

# Design and parasitics
read_db $odb
read_spef $spef

# Port budgets as the SDC sets them
# Every set_input_delay and set_output_delay passes through sta::set_port_delay,
# so a wrapper there records each port's clock, reference pin and delay.
namespace eval port_windows {
  variable budgets {}
  variable referenced {}
}
proc port_windows::record {command arguments} {
  variable budgets
  variable referenced
  sta::parse_key_args $command arguments keys {-clock -reference_pin} \
    flags {-rise -fall -max -min -clock_fall -add_delay -source_latency_included -network_latency_included}
  lassign $arguments delay objects
  set clock [expr {[info exists keys(-clock)] ? $keys(-clock) : ""}]
  set reference [expr {[info exists keys(-reference_pin)] ? [sta::get_port_pin_error pin $keys(-reference_pin)] : ""}]
  if {[info exists flags(-clock_fall)]} {
    fail "$command -clock_fall on $objects: only budgets on rising edges are handled"
  }
  set sides {max min}
  if {[info exists flags(-max)] && ![info exists flags(-min)]} {
    set sides max
  } elseif {[info exists flags(-min)] && ![info exists flags(-max)]} {
    set sides min
  }
  foreach pin [sta::get_port_pins_error pins $objects] {
    foreach side $sides {
      dict set budgets [get_full_name $pin] $side [list $clock $reference $delay]
    }
    if {$reference ne ""} {
      dict lappend referenced [get_full_name $pin] $clock
    }
  }
}
rename ::sta::set_port_delay ::sta::port_windows_set_port_delay
proc ::sta::set_port_delay {command sta_command arguments directions} {
  ::port_windows::record $command $arguments
  port_windows_set_port_delay $command $sta_command $arguments $directions
}

unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
rename ::sta::set_port_delay {}
rename ::sta::port_windows_set_port_delay ::sta::set_port_delay
# The port loads count only once the SPEF is read after them.
read_spef $spef

# Arrivals
# {clock edge arrival} in ns of every path at a pin, for one transition and side
proc arrivals {pin transition side} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [$path tag] -> clock mark]} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    lappend found [list $clock $edge [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]]
  }
  $paths finish
  return $found
}

# Earliest and latest rising arrival of a clock at a pin, in ns
proc clock_arrival {pin clock} {
  set times {}
  foreach side {min max} {
    foreach arrival [arrivals $pin rise $side] {
      lassign $arrival name edge time
      if {$name eq $clock && $edge eq "rise"} {
        lappend times $time
      }
    }
  }
  if {[llength $times] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set origin [get_property [sta::get_port_pin [get_ports clk_core]] arrival_max_rise]
set forwarded [dict create]
foreach group $groups {
  lassign $group name direction clock patterns
  if {[dict exists $forwarded $clock]} {
    continue
  }
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "no clock $clock in the SDC"
  }
  set window [clock_arrival [sta::get_port_pin [get_ports $clock]] $clock]
  if {$window eq ""} {
    fail "$clock has no rising arrival at its pin"
  }
  dict set forwarded $clock [lmap time $window {expr {$time - $origin}}]
}

# Data at the output pins, from the launching register's clock edge
set launched [dict create]
foreach group $groups {
  lassign $group name direction clock patterns
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    fail "no ports $patterns"
  }
  if {$direction ne "output"} {
    continue
  }
  set times {}
  set clocks {}
  foreach port $ports {
    set pin [sta::get_port_pin $port]
    foreach side {min max} {
      foreach transition {rise fall} {
        foreach arrival [arrivals $pin $transition $side] {
          lassign $arrival launch edge time
          if {$edge ne "rise" || $launch in [dict keys $forwarded]} {
            continue
          }
          lappend times [expr {$time - $origin}]
          if {$launch ni $clocks} {
            lappend clocks $launch
          }
        }
      }
    }
  }
  if {[llength $times] == 0} {
    fail "no data arrives at $patterns"
  }
  dict set launched $name [list [join $clocks ,] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Budgets as the SDC sets them, one per group: {clock reference max min}
set budgets [dict create]
foreach group $groups {
  lassign $group name direction clock patterns
  # A group without one budget common to all its ports and both sides is
  # only reported.
  set found {}
  foreach port [get_ports $patterns] {
    set port [get_full_name $port]
    if {![dict exists $port_windows::budgets $port max] || ![dict exists $port_windows::budgets $port min]} {
      set found {}
      break
    }
    lassign [dict get $port_windows::budgets $port max] max_clock max_reference max_delay
    lassign [dict get $port_windows::budgets $port min] min_clock min_reference min_delay
    set budget [list $max_clock $max_reference $max_delay $min_delay]
    if {$max_clock ne $min_clock || $max_reference ne $min_reference || [lsort -unique [concat $found [list $budget]]] ne [list $budget]} {
      set found {}
      break
    }
    set found [list $budget]
  }
  dict set budgets $name [lindex $found 0]
}

# Worst slack per port and check in ns, {port {setup slack hold slack}}, of
# the paths that the clock launches (inputs) or captures (outputs)
proc port_slacks {direction clock patterns} {
  set found {}
  foreach side {max min} check {setup hold} {
    if {$direction eq "output"} {
      set ends [sta::find_timing_paths -to [get_ports $patterns] -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 16]
    } else {
      set ends [sta::find_timing_paths -from [get_ports $patterns] -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 16]
    }
    foreach end $ends {
      if {![$end is_check] && ![$end is_output_delay]} {
        continue
      }
      set start [[$end path] start_path]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [$start tag] -> launch mark]} {
        continue
      }
      if {$direction eq "output"} {
        if {[get_name [$end target_clk]] ne $clock} {
          continue
        }
        set port [get_full_name [$end pin]]
        set other $launch
      } else {
        if {$launch ne $clock} {
          continue
        }
        set port [get_full_name [$start pin]]
        set other [get_name [$end target_clk]]
      }
      # The windows take setup one period after launch and hold at the
      # launching edge, which holds only where both clocks share the period.
      if {[get_property [get_clocks $other] period] != [get_property [get_clocks $clock] period]} {
        fail "$port: $other and $clock differ in period"
      }
      set slack [expr {[$end slack] * 1e9}]
      if {![dict exists $found $port $check] || $slack < [dict get $found $port $check]} {
        dict set found $port $check $slack
      }
    }
  }
  foreach port [get_ports $patterns] {
    set port [get_full_name $port]
    foreach check {setup hold} {
      if {![dict exists $found $port $check]} {
        fail "no $check path with $clock at $port"
      }
    }
  }
  return $found
}

# Worst over a group: {ports setup hold}
proc worst {slacks} {
  set setup {}
  set hold {}
  dict for {port checks} $slacks {
    lappend setup [dict get $checks setup]
    lappend hold [dict get $checks hold]
  }
  return [list [dict size $slacks] [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}

# Margins: the SDC's own checks of each budget, uncertainty included
set margin_slacks [dict create]
foreach group $groups {
  lassign $group name direction clock patterns
  set budget [dict get $budgets $name]
  if {$budget ne {}} {
    dict set margin_slacks $name [worst [port_slacks $direction [lindex $budget 0] $patterns]]
  }
}

# Probes
# Each group is then constrained against its forwarded clock at the pin with
# zero delay and no uncertainty, so the timer's own setup and hold checks
# measure the data against that clock edge, with the common clock path's
# pessimism removed. The probe replaces the port's budgets, except where one
# has a reference pin. OpenSTA can't remove such a delay, so it stays beside
# the probe and is told apart by clock.
foreach group $groups {
  lassign $group name direction clock patterns
  foreach port [get_ports $patterns] {
    set add {}
    if {[dict exists $port_windows::referenced [get_full_name $port]]} {
      if {$clock in [dict get $port_windows::referenced [get_full_name $port]]} {
        fail "[get_full_name $port] has a budget on $clock with a reference pin, which the probe can't replace"
      }
      set add -add_delay
    }
    if {$direction eq "output"} {
      set_output_delay 0.0 -clock $clock {*}$add $port
    } else {
      set_input_delay 0.0 -clock $clock {*}$add $port
    }
  }
}
set_clock_uncertainty 0.0 [all_clocks]
set window_slacks [dict create]
foreach group $groups {
  lassign $group name direction clock patterns
  dict set window_slacks $name [worst [port_slacks $direction $clock $patterns]]
}

# Budgets moved to the forwarded clock at the pin
# A budget on the forwarded clock counts from the pin. One on another clock
# with a reference pin counts from that register's clock arrival, which is
# moved to the pin by the offset (register minus pin, midpoints of early and
# late). The offset leaves out the on-chip variation between the two clock
# paths, so the promised window is shown to within it, while the margins are
# the SDC's own checks.
set offsets [dict create]
set references {}
foreach group $groups {
  lassign $group name direction clock patterns
  set budget [dict get $budgets $name]
  if {$budget eq {}} {
    continue
  }
  lassign $budget budget_clock reference
  lassign [dict get $forwarded $clock] clock_early clock_late
  if {$budget_clock eq $clock && $reference eq ""} {
    dict set offsets $name [list pin 0.0]
  } elseif {$reference ne "" && [get_property [get_clocks $budget_clock] period] == [get_property [get_clocks $clock] period]} {
    set window [clock_arrival $reference $budget_clock]
    if {$window eq ""} {
      fail "$budget_clock has no rising arrival at [get_full_name $reference]"
    }
    lassign [lmap time $window {expr {$time - $origin}}] reference_early reference_late
    dict set offsets $name [list register [expr {($reference_early + $reference_late - $clock_early - $clock_late) / 2}]]
    lappend references [format "reference  %-20s %s at %s, %.3f to %.3f ns" $name $budget_clock [get_full_name $reference] $reference_early $reference_late]
  } else {
    dict set offsets $name [list clock {}]
  }
}

# Report
proc number {value} {
  return [format %.3f $value]
}

set lines {}
lappend lines "Port windows of epk_top at the $corner corner"
lappend lines "database    $odb"
lappend lines "libraries   [join [lmap library $libraries {file tail $library}] {, }]"
lappend lines "parasitics  from $spef"
lappend lines "times       ns, rising clock edges, with the SDC's derates[expr {[sta::crpr_enabled] ? {; windows with the common clock path's pessimism removed} : {}}]"
lappend lines ""

lappend lines "Forwarded clocks at their pins, from the clk_core port edge (ns)"
lappend lines [format "%-20s %9s %9s" clock early late]
dict for {clock window} $forwarded {
  lappend lines [format "%-20s %9s %9s" $clock {*}[lmap time $window {number $time}]]
}
lappend lines ""

lappend lines "Outputs: data change at the pin (ns), from the clk_core port edge and after the launching clock edge at the pin"
lappend lines [format "%-20s %-8s %5s %-9s %9s %9s %9s %9s" ports clock count launch "core min" "core max" "pin min" "pin max"]
set figures [dict create]
foreach group $groups {
  lassign $group name direction clock patterns
  if {$direction ne "output"} {
    continue
  }
  set period [get_property [get_clocks $clock] period]
  lassign [dict get $window_slacks $name] count setup hold
  lassign [dict get $launched $name] launch change_min change_max
  set latest [expr {$period - $setup}]
  set earliest $hold
  dict set figures $name [list $period $earliest $latest]
  lappend lines [format "%-20s %-8s %5d %-9s %9s %9s %9s %9s" $name $clock $count $launch \
    [number $change_min] [number $change_max] [number $earliest] [number $latest]]
}
lappend lines ""

lappend lines "Inputs: what the block needs at the pin (ns), against the receiving clock edge at the pin"
lappend lines [format "%-20s %-8s %5s %9s %9s %9s %9s" ports clock count setup hold "change from" "change to"]
foreach group $groups {
  lassign $group name direction clock patterns
  if {$direction ne "input"} {
    continue
  }
  set period [get_property [get_clocks $clock] period]
  lassign [dict get $window_slacks $name] count setup hold
  set setup_needed [expr {$period - $setup}]
  set hold_needed [expr {-$hold}]
  dict set figures $name [list $period $setup_needed $hold_needed]
  lappend lines [format "%-20s %-8s %5d %9s %9s %9s %9s" $name $clock $count \
    [number $setup_needed] [number $hold_needed] [number $hold_needed] [number [expr {$period - $setup_needed}]]]
}
lappend lines ""

lappend lines "Budgets: stable window around the receiving clock edge at the pin (ns), promised by the SDC's budget and given by the layout, and the SDC's setup and hold slack"
lappend lines [format "%-20s %-8s %7s %7s %8s %9s %9s %9s %9s %8s %8s  %s" ports against max min offset \
  "SDC from" "SDC to" "layout from" "layout to" setup hold result]
set misses 0
set unjudged {}
foreach group $groups {
  lassign $group name direction clock patterns
  lassign [dict get $figures $name] period first second
  # An output's promised window must lie inside the window that the layout
  # gives, and the window that an input needs inside the promised one.
  if {$direction eq "output"} {
    set layout [list [expr {$second - $period}] $first]
  } else {
    set layout [list [expr {-$first}] $second]
  }
  set budget [dict get $budgets $name]
  if {$budget eq {}} {
    lappend unjudged $name
    lappend lines [format "%-20s %-8s %7s %7s %8s %9s %9s %9s %9s %8s %8s  %s" $name - - - - - - \
      [number [lindex $layout 0]] [number [lindex $layout 1]] - - "figures only"]
    continue
  }
  lassign $budget budget_clock reference max_delay min_delay
  lassign [dict get $offsets $name] kind offset
  if {$offset eq ""} {
    set promised {- -}
    set offset -
  } elseif {$direction eq "output"} {
    set promised [list [number [expr {$offset - $max_delay}]] [number [expr {$offset - $min_delay}]]]
    set offset [number $offset]
  } else {
    set promised [list [number [expr {$offset + $max_delay - $period}]] [number [expr {$offset + $min_delay}]]]
    set offset [number $offset]
  }
  lassign [dict get $margin_slacks $name] count setup_slack hold_slack
  set result pass
  if {$setup_slack < 0 || $hold_slack < 0} {
    set result MISS
    incr misses
  }
  lappend lines [format "%-20s %-8s %7s %7s %8s %9s %9s %9s %9s %8s %8s  %s" $name $kind \
    [number $max_delay] [number $min_delay] $offset {*}$promised \
    [number [lindex $layout 0]] [number [lindex $layout 1]] \
    [number $setup_slack] [number $hold_slack] $result]
}
lappend lines {*}$references
lappend lines ""

if {$misses > 0} {
  lappend lines "PORT WINDOWS MISS: $misses port groups with a negative slack against their budget"
} elseif {[llength $unjudged] > 0} {
  lappend lines "PORT WINDOWS FIGURES ONLY: the SDC sets no common budget for [join $unjudged {, }]"
} else {
  lappend lines "PORT WINDOWS PASS"
}

file mkdir [file dirname $::env(PORT_WINDOWS_OUT)]
set report [open $::env(PORT_WINDOWS_OUT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {$misses == 0 ? 0 : 1}]
