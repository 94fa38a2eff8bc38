# Layout picture, 800 pixels wide: standard cells coloured by unit over the macros, no routing

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
if {[info exists ::env(PICTURE_DB)]} {
  set database $::env(PICTURE_DB)
} else {
  set database $::env(RESULTS_DIR)/[dict get {placed 3_place.odb routed 6_final.odb} $stage]
}
set image [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "runs/epk_$stage.png"}]
read_db $database
set block [ord::get_db_block]

# Units by instance name, with their highlight group and its colour
set units {
  frontend {^g_frontend\[}            0 green      "front ends"
  bank     {^g_bank\[}                1 yellow     "queue banks"
  merge    {^u_merge\.}               2 cyan       "merge"
  coder    {^u_coder\.}               3 magenta    "coder and packer"
  fifo     {^u_out_fifo\.}            4 red        "output FIFO"
  clock    {^u_clock_gen\.}           5 dark_green "clock generation"
  regs     {^u_(regs|reg_port)\.}     7 blue       "registers"
}

# Buffers that the clock tree and repair insert, drawn unhighlighted
set neutral {^(clkbuf|clkload|delaybuf|clk_core_|place|hold|wire|rebuffer|fanout|input|output|load_slew|split|test_mode_buffer|scan_lockup)|(_clk_buffer|_CLK_buffer)$}

# Seed cells by name
array set unit {}
set seeds {}
set others {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set found 0
  foreach {key pattern group color text} $units {
    if {[regexp $pattern $name]} {
      set unit($inst) $key
      lappend seeds $inst
      set found 1
      break
    }
  }
  if {!$found} {
    lappend others $inst
  }
}
foreach {key pattern group color text} $units {
  set count($key) 0
}
foreach inst $seeds {
  incr count($unit($inst))
}
foreach {key pattern group color text} $units {
  if {$count($key) == 0} {
    error "no instance matches $pattern for $text"
  }
}

# Cell neighbours through signal nets
array set neighbours {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend cells $inst
    }
  }
  foreach inst $cells {
    lappend neighbours($inst) {*}$cells
  }
}

# Synthesized logic and buffers carry no unit in their names. Each takes the
# unit that most of its neighbours have, one net step at a time out from the
# named flops, so logic between two units goes to the nearer one.
set frontier $seeds
while {[llength $frontier] > 0} {
  array unset candidate
  foreach inst $frontier {
    if {![info exists neighbours($inst)]} {
      continue
    }
    foreach other $neighbours($inst) {
      if {![info exists unit($other)]} {
        set candidate($other) 1
      }
    }
  }
  set frontier [array names candidate]
  array unset vote
  foreach inst $frontier {
    array unset tally
    set best ""
    foreach other $neighbours($inst) {
      if {[info exists unit($other)]} {
        set key $unit($other)
        incr tally($key)
        if {$best eq "" || $tally($key) > $tally($best)} {
          set best $key
        }
      }
    }
    set vote($inst) $best
  }
  foreach inst $frontier {
    set unit($inst) $vote($inst)
  }
}

# Highlight by unit
foreach {key pattern group color text} $units {
  set highlight($key) $group
  set shown($key) 0
}
set buffers 0
set unreached 0
foreach inst [concat $seeds $others] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $neutral $name]} {
    incr buffers
  } elseif {![info exists unit($inst)]} {
    incr unreached
  } else {
    incr shown($unit($inst))
    gui::highlight_inst [$inst getName] $highlight($unit($inst))
  }
}
foreach {key pattern group color text} $units {
  puts [format "%-22s %6d cells" $text $shown($key)]
}
puts [format "%-22s %6d cells" "clock tree and repair" $buffers]
puts [format "%-22s %6d cells" "no unit" $unreached]

# Display
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Labels" visible true

# Macro names
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {^g_bank\[([0-9]+)\]} $name -> index]} {
    set text "bank $index"
  } else {
    foreach {key pattern group color text} $units {
      if {[regexp $pattern $name]} {
        break
      }
    }
  }
  add_label -position [list $x $y] -anchor center -color white -size 12 $text
}

# Legend in the cut-out corner
lassign [ord::get_die_area] x0 y0 x1 y1
set step [expr {($y1 - $y0) / 24.0}]
set x [expr {$x0 + 0.70 * ($x1 - $x0)}]
set y [expr {$y1 - $step}]
set indent [expr {($x1 - $x0) / 40.0}]
set legend {}
foreach {key pattern group color text} $units {
  lappend legend $color $text
}
lappend legend gray "clock tree and repair"
foreach {color text} $legend {
  add_label -position [list $x $y] -anchor "left center" -color $color -size 16 "\u25a0"
  add_label -position [list [expr {$x + $indent}] $y] -anchor "left center" -color white -size 14 $text
  set y [expr {$y - $step}]
}

file mkdir [file dirname $image]
save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {($x1 - $x0) / 800.0}] $image
