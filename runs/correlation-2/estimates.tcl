# correlation-2: the ECO view of view.tcl, then the wire capacitance of each net that it estimated
# sign-off's extraction of the final layout times them (VIEW=signoff)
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
set f [open $::env(OUT).estimated]
set names [split [string trim [read $f]] \n]
close $f
foreach name $names {
  puts "NET $name"
  report_net -digits 5 $name
}
