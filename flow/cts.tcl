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


