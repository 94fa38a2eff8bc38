# Placed layout, 800 pixels wide

read_db $::env(RESULTS_DIR)/3_place.odb
lassign [ord::get_die_area] x0 y0 x1 y1

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

file mkdir runs
save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {($x1 - $x0) / 800.0}] runs/epk_placed.png
