# Clock tree figures of epk at one corner, run by scripts/clock_report

set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "clock_report: FAIL: $message"
  exit 2
}

foreach name {CLOCK_REPORT_CORNER CLOCK_REPORT_ODB CLOCK_REPORT_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CLOCK_REPORT_CORNER)
set odb $::env(CLOCK_REPORT_ODB)
set spef [expr {[info exists ::env(CLOCK_REPORT_SPEF)] ? $::env(CLOCK_REPORT_SPEF) : ""}]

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
foreach file [concat $libraries [list $odb] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}
foreach library $libraries {
  read_liberty $library
}

# Design and parasitics
read_db $odb
if {$spef ne ""} {
  read_spef $spef
  set parasitics "from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]

# Targets
set insertion_target [dict create clk_core 2.7 clk_div2 3.0 clk_div4 3.0]
set skew_target 0.6
set crossings {{clk_core clk_div2} {clk_core clk_div4}}

# Arrivals
# The latest rising arrival at each clock pin, in ns from the clk_core edge
# at the port, with the SDC's derates. Divided clocks count from the same
# port edge, so their figures include the divider and its mux.
set origin [get_property [sta::get_port_pin [get_ports clk_core]] arrival_max_rise]
# A register belongs to each clock that reaches its clock pin. all_registers
# -clock is not used, because it also counts a divided clock's registers
# under its master.
set registers [dict create]
set macros [dict create]
foreach clock [dict keys $insertion_target] {
  dict set registers $clock {}
  dict set macros $clock {}
}
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*" *] -filter "name =~ ?_CLK"]
# Divider flops, which drive the clock muxes, are the divided clocks'
# sources rather than sinks of the clk_core tree, and their taps are chosen
# early on purpose. They are listed apart and left out of the skew.
set mux_inputs {}
foreach mux [get_cells -filter "ref_name =~ sg13g2_mux2*" *] {
  set output [get_pins -of_objects $mux -filter "direction == output"]
  if {[llength [get_property $output clocks]] > 0} {
    foreach input [get_pins -of_objects $mux -filter "direction == input"] {
      lappend mux_inputs [get_full_name $input]
    }
  }
}
set sources {}
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set source 0
  foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
      if {[get_full_name $load] in $mux_inputs} {
        set source 1
      }
    }
  }
  if {$source} {
    lappend sources $pin
  } else {
    lappend sinks $pin
  }
}
foreach group {registers macros} pins [list $sinks $sram_pins] {
  foreach pin $pins {
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {[dict exists [set $group] $name]} {
        dict lappend $group $name [expr {[get_property $pin arrival_max_rise] - $origin}]
      }
    }
  }
}

# Report
set misses 0
set lines {}
lappend lines "Clock tree of epk_top at the $corner corner"
lappend lines "database    $odb"
lappend lines "libraries   [join [lmap library $libraries {file tail $library}] {, }]"
lappend lines "parasitics  $parasitics"
lappend lines "arrival     latest rising clock arrival at a pin, from the clk_core port edge, with the SDC's derates"
lappend lines ""

lappend lines "Insertion delay (ns), against the latest arrival"
lappend lines [format "%-10s %-9s %6s %7s %7s %7s %7s  %s" clock sinks count min mean max target result]
foreach group {registers macros} label {registers SRAM} {
  dict for {clock times} [set $group] {
    set target [dict get $insertion_target $clock]
    if {[llength $times] == 0} {
      if {$group eq "registers"} {
        lappend lines [format "%-10s %-9s %6d %7s %7s %7s %7.2f  %s" $clock $label 0 - - - $target "MISS, no sinks"]
        incr misses
      }
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set result [expr {$high <= $target ? "pass" : "MISS"}]
    if {$result ne "pass"} {
      incr misses
    }
    lappend lines [format "%-10s %-9s %6d %7.3f %7.3f %7.3f %7.2f  %s" $clock $label [llength $times] $low $mean $high $target $result]
  }
}
lappend lines ""

lappend lines "Skew within each domain (ns): latest minus earliest arrival over its registers"
lappend lines [format "%-22s %7s %7s  %s" clock skew target result]
set window [dict create]
dict for {clock times} $registers {
  if {[llength $times] == 0} {
    continue
  }
  dict set window $clock [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  set skew [expr {[lindex [dict get $window $clock] 1] - [lindex [dict get $window $clock] 0]}]
  set result [expr {$skew <= $skew_target ? "pass" : "MISS"}]
  if {$result ne "pass"} {
    incr misses
  }
  lappend lines [format "%-22s %7.3f %7.2f  %s" $clock $skew $skew_target $result]
}
lappend lines ""

# Between two domains we take the largest difference between the arrivals
# of any register of one and any register of the other, which bounds the
# skew of every crossing path whichever side launches.
lappend lines "Skew between communicating domains (ns): max(latest A - earliest B, latest B - earliest A) over their registers"
lappend lines [format "%-22s %7s %7s  %s" domains skew target result]
foreach pair $crossings {
  lassign $pair first second
  if {![dict exists $window $first] || ![dict exists $window $second]} {
    lappend lines [format "%-22s %7s %7.2f  %s" "$first/$second" - $skew_target "MISS, no sinks"]
    incr misses
    continue
  }
  lassign [dict get $window $first] first_low first_high
  lassign [dict get $window $second] second_low second_high
  set skew [expr {max($first_high - $second_low, $second_high - $first_low)}]
  set result [expr {$skew <= $skew_target ? "pass" : "MISS"}]
  if {$result ne "pass"} {
    incr misses
  }
  lappend lines [format "%-22s %7.3f %7.2f  %s" "$first/$second" $skew $skew_target $result]
}
lappend lines ""

lappend lines "Clock sources (ns): divider flops, left out of the figures above"
lappend lines [format "%-40s %7s" register arrival]
foreach pin $sources {
  lappend lines [format "%-40s %7.3f" [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $origin}]]
}
lappend lines ""

lappend lines "Forwarded clocks (ns): arrival at the port from the clk_core port edge"
lappend lines [format "%-10s %7s %7s" port early late]
foreach port {seg_clk out_clk} {
  set pin [sta::get_port_pin [get_ports $port]]
  lappend lines [format "%-10s %7.3f %7.3f" $port \
    [expr {[get_property $pin arrival_min_rise] - $origin}] [expr {[get_property $pin arrival_max_rise] - $origin}]]
}
lappend lines ""

if {$misses == 0} {
  lappend lines "CLOCK REPORT PASS"
} else {
  lappend lines "CLOCK REPORT MISS: $misses figures over target"
}

file mkdir [file dirname $::env(CLOCK_REPORT_OUT)]
set report [open $::env(CLOCK_REPORT_OUT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {$misses == 0 ? 0 : 1}]
