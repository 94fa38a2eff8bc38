# Layout picture, 800 pixels wide: placed (3_place.odb) or routed (6_final.odb)

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
read_db $::env(RESULTS_DIR)/[dict get {placed 3_place.odb routed 6_final.odb} $stage]
lassign [ord::get_die_area] x0 y0 x1 y1

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible [expr {$stage eq "routed"}]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

file mkdir runs
save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {($x1 - $x0) / 800.0}] runs/epk_$stage.png
