# correlation-2: worst setup paths at slow in func on the ECO's result, as the
# ECO saw them (VIEW=eco: placement estimates, the base layout's extraction,
# and every changed or new net estimated again) or as sign-off's extraction
# of that layout times them (VIEW=signoff); the endpoints are listed in ENDS
set root $::env(ROOT)
define_corners slow
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)
source $root/flow/layer_rc.tcl
if {$::env(VIEW) eq "eco"} {
  estimate_parasitics -placement
  read_spef -corner slow $::env(SPEF)
  set base [dict create]
  set f [open $::env(BASE_PINS)]
  while {[gets $f line] >= 0} {
    lassign [split $line \t] name pins
    dict set base $name $pins
  }
  close $f
  set est [open $::env(OUT).estimated w]
  set changed 0
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    set name [$db_net getName]
    set pins [lsort [lmap iterm [$db_net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {![dict exists $base $name] || [dict get $base $name] ne $pins} {
      # As the ECO had it: nets that its hand steps made before the SPEF was
      # read have no wire unless HAND=estimate; every other changed or new net
      # has its placement estimate.
      if {[dict exists $base $name] || $::env(HAND) eq "estimate"
          || ![regexp {^(port_buffer|input_port_buffer|macro_slew_buffer|long_wire_buffer)_\d+_net} $name]} {
        est::estimate_parasitic_net $net
      } else {
        puts "no wire: $name"
      }
      puts $est $name
      incr changed
    }
  }
  close $est
  puts "changed or new nets: $changed"
} else {
  read_spef -corner slow $::env(SPEF)
}
set ::env(SCAN_EN_FREE) 0
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 4
report_tns -digits 3
report_checks -path_delay max -format full_clock_expanded -digits 3 -fields {slew cap}
set out [open $::env(OUT) w]
set ends {}
set f [open $::env(ENDS)]
while {[gets $f line] >= 0} { lappend ends [get_pins $line] }
close $f
foreach end $ends {
  set pe [lindex [find_timing_paths -path_delay max -to $end -group_path_count 1] 0]
  puts $out "END\t[get_full_name [get_property $pe endpoint]]\t[get_property $pe slack]"
  foreach pt [get_property $pe points] {
    set pin [get_property $pt pin]
    set net [get_nets -quiet -of_objects $pin]
    puts $out "PT\t[get_full_name $pin]\t[get_property $pt arrival]\t[get_property $pin slew_max]\t[expr {$net eq {} ? {} : [get_full_name $net]}]"
  }
}
close $out
