# Rows around the SRAMs
# IHP has no tap or end cells. Rows are cut back by the halo, and the slivers
# left between back-to-back macros and at the ends of the SRAM row are dropped,
# so that no rail is left without a strap above it.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 40
