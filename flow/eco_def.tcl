# Routed block as DEF for the ECO
# The router cannot read some of its own pin stubs back from the .odb
# (DRT-1010, a U-turn of three points read as one diagonal segment), so the
# ECO starts from a DEF of the routed block, whose reader stores them anew.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Nets named as cells
# The hooks of route-1 gave some nets the name of the cell that drives them
# (split clock buffers, divider branches, SRAM ties). The SPEF name map then
# holds that name twice and read_spef annotates none of those nets
# (STA-1652). They get a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Renamed $renamed nets"

write_def $::env(RESULTS_DIR)/6_0_eco.def

# Global routing guides
# A DEF carries no guides, and the router leaves a net without guides
# unrouted, with no error. The ECO unroutes nets that it did not change (those
# that cross changed cells), so it gets every net's guides from here, one
# line each as a Tcl list: net, layer, via layer, box, congested, connected
# to a pin, jumper.
set channel [open $::env(RESULTS_DIR)/6_0_eco.guides w]
set count 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    puts $channel [list [$net getName] [[$guide getLayer] getName] [expr {$via eq "NULL" ? "-" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    incr count
  }
}
close $channel
puts "Wrote $count guides"
