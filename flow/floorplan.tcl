# L outline: notch keep-outs and pin placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1

# Notch corner from the die polygon
set notch_x $die_x0
set notch_y $die_y0
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  set x [expr {[$point x] / double($dbu)}]
  set y [expr {[$point y] / double($dbu)}]
  if {$y == $die_y1} {
    set notch_x [expr {max($notch_x, $x)}]
  }
  if {$x == $die_x1} {
    set notch_y [expr {max($notch_y, $y)}]
  }
}
puts "Notch from ($notch_x, $notch_y) to ($die_x1, $die_y1)"

# Notch keep-outs
# initialize_floorplan already cuts the rows at the core polygon and reserves
# the notch for placement. An obstruction on every routing layer keeps wires
# and straps out of it too, and the hard placement blockage still holds the
# notch if the die has to fall back to a rectangle.
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_x1 * $dbu)}] [expr {round($die_y1 * $dbu)}]]
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
  if {[$layer getType] == "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# Shared floorplan figures
set sram [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set sram_long [expr {[$sram getWidth] / double($dbu)}]
set sram_short [expr {[$sram getHeight] / double($dbu)}]
set band_y0 [expr {$core_y0 + $::env(QUEUE_ROW_Y) + $sram_long}]
set band_y1 $notch_y
set fifo_y0 [expr {$core_y1 - $sram_short}]

# Pin spreading along one edge
# South and north pins go on Metal2 at the site pitch, west and east pins on
# Metal3 at the track pitch of the rows.
proc place_along_edge {names edge from to} {
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2.0}]
  lassign [ord::get_die_area] x0 y0 x1 y1
  foreach name $names {
    switch $edge {
      south { set location [list [expr {round($position / 0.48) * 0.48}] $y0] }
      north { set location [list [expr {round($position / 0.48) * 0.48}] $y1] }
      west  { set location [list $x0 [expr {round($position / 0.42) * 0.42}]] }
      east  { set location [list $x1 [expr {round($position / 0.42) * 0.42}]] }
    }
    if {$edge == "south" || $edge == "north"} {
      place_pin -pin_name $name -layer Metal2 -location $location -pin_size {0.30 0.80} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer Metal3 -location $location -pin_size {0.80 0.30} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

proc bus {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "${name}\[$i\]"
  }
  return $names
}

# Segment ports, south edge
# Segment s takes the s-th sixteenth of the edge, west to east, beside its
# front end. seg_clk stands at the middle, between segments 7 and 8.
set sixteenth [expr {($die_x1 - $die_x0) / 16.0}]
for {set s 0} {$s < 16} {incr s} {
  set names [concat [bus seg_word [expr {32 * $s}] [expr {32 * $s + 31}]] "seg_valid\[$s\]" "seg_credit\[$s\]"]
  set from [expr {$die_x0 + $s * $sixteenth + 2.0}]
  place_along_edge $names south $from [expr {$from + $sixteenth - 4.0}]
}
place_pin -pin_name seg_clk -layer Metal2 -location [list [expr {round(($die_x0 + $die_x1) / 2 / 0.48) * 0.48}] $die_y0] \
  -pin_size {0.30 0.80} -force_to_die_boundary

# Clock, reset and output port, west edge
# clk_core enters at the band's height, where its trunk runs east.
set band_middle [expr {($band_y0 + $band_y1) / 2.0}]
place_along_edge {rst_n clk_core} west [expr {$band_middle - 20.0}] [expr {$band_middle + 20.0}]
set names [concat [bus out_data 0 31] out_valid out_ready out_clk]
place_along_edge $names west [expr {$band_y1 + 40.0}] [expr {$fifo_y0 - 40.0}]

# Register port, east edge below the notch
set names [concat reg_req reg_write [bus reg_addr 0 7] [bus reg_wdata 0 31] reg_ack [bus reg_rdata 0 31] clk_spi spi_rst_n]
place_along_edge $names east [expr {$band_y0 + 5.0}] [expr {$band_y1 - 5.0}]

# Test port, north edge between the output FIFO and the notch
set names [concat test_mode scan_en [bus scan_in 0 7] [bus scan_out 0 7]]
place_along_edge $names north [expr {$core_x0 + $sram_long + 40.0}] [expr {$notch_x - 40.0}]
