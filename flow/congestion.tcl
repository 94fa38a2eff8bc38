# Pin access of the SRAMs and global routing of the placed design

read_db $::env(RESULTS_DIR)/3_place.odb

set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Pin access
# The rotated queue SRAMs have their Metal2 pins on a vertical edge, so each
# pin is left along Metal2 or through a via up to Metal3. The router's summary
# must count no macro pin without an access point (#macroNoAp) and warn of no
# pin off the routing grid (DRT-0418). flow/Makefile reads both from the log.
pin_access

# Global route
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_placed.rpt

# Congestion picture
lassign [ord::get_die_area] x0 y0 x1 y1
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {($x1 - $x0) / 800.0}] $::env(REPORTS_DIR)/congestion_placed.png
