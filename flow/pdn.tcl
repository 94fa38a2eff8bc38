# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}

# The wrappers' kit cells are dont-touch, which global_connect skips
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Block pins are the TopMetal1 straps. TopMetal2 stays free for the chip's
# own grid, which crosses these straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6

# Metal5 straps run along the middle of a row
# They are parallel to the Metal1 rails, so a strap over a rail, or too close
# to one, cuts that rail off from its via stacks to TopMetal1. In the bank
# channels a rail crosses only one strap of its net, and pdngen fails there
# with straps wider than 1.4 um. Straps of 1.2 um, centred between two rails,
# leave every stack in place.
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 75.6 -offset 1.29 -spacing 36.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Rotated queue SRAMs
# Turned by 90 degrees, the SRAM's Metal4 supply pins run east to west. The
# core TopMetal1 straps run on across the macro and reach down to every pin
# they cross. The macro grid draws no straps of its own, because pdngen would
# then cut the core straps at the halo, and with Metal5 held by the macro grid
# too, the SRAM grid would be left as an island.
# At the 75.6 um pitch, the 47 um VDD! pins beside the pin edge of some banks
# lie between two VDD straps. They are fed through the macro's own VDD!
# metal, which joins them to the long VDD! pins under every strap.
define_pdn_grid -name sram_rotated -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
  -orient {R90 R270 MXR90 MYR90} -halo 3 -grid_over_boundary
add_pdn_connect -grid sram_rotated -layers {Metal4 TopMetal1}

# Upright output FIFO SRAM
# Its Metal4 pins run north to south, parallel to TopMetal1, so Metal5 straps
# cross them and carry the supply to the core grid's TopMetal1 straps.
define_pdn_grid -name sram_upright -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
  -orient {R0 R180 MX MY} -halo 3 -grid_over_boundary
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.2 -pitch 40.0 -offset 5.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}
