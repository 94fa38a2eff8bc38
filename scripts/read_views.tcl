# Read-back of the hand-off views against the routed block, at one mode and corner
set role $::env(VIEWS_CHECK_ROLE)
set mode $::env(VIEWS_CHECK_MODE)
set corner $::env(VIEWS_CHECK_CORNER)
set work $::env(VIEWS_CHECK_WORK)
set table $work/block_${mode}_$corner.tsv
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
switch $corner {
  slow { set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] }
  fast { set libraries [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib] }
}

# Tolerance in ns
# Both sides read the same extraction, so only table interpolation and
# rounding separate them. A driving cell counted into the arcs (about 25 ps)
# or another corner's latency (hundreds of ps) lies well beyond it.
set tolerance 0.005

set checked_inputs {seg_word* seg_valid* out_ready reg_req reg_write reg_addr* reg_wdata*}
set checked_outputs {seg_credit* out_data* out_valid reg_ack reg_rdata*}
set forwarded_clocks {seg_clk out_clk}

foreach library $libraries {
  read_liberty $library
}

# The clock port that an arc names: divided and scan clocks start at clk_core
proc related {clock} {
  if {[get_name $clock] eq "clk_spi"} { return clk_spi }
  return clk_core
}

# {clock edge arrival} of every path at a pin, for one transition and side
proc arrivals {pin transition side} {
  set found {}
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [$path tag] -> clock mark]} continue
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
    lappend found [list $clock $edge $time]
  }
  $paths finish
  return $found
}

# Worst value under a key of a dictionary
proc keep {name key value} {
  upvar $name values
  if {![dict exists $values $key] || $value > [dict get $values $key]} {
    dict set values $key $value
  }
}

# The mode's SDC without set_driving_cell, as the views were written
proc read_undriven_sdc {mode work} {
  set source [open constraints/$mode.sdc]
  set text [read $source]
  close $source
  set copy [open $work/${mode}_undriven.sdc w]
  puts $copy [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
  close $copy
  unset -nocomplain ::env(SCAN_EN_FREE)
  set ::clock_tree_built 1
  read_sdc $work/${mode}_undriven.sdc
  set_propagated_clock [all_clocks]
  if {![regexp {set_load\s+(\S+)\s+\[all_outputs\]} $text -> load]} {
    error "no set_load on all outputs in constraints/$mode.sdc"
  }
  return $load
}

# Side of a pin box on a w x h outline
proc side {box width height} {
  lassign $box x0 y0 x1 y1
  if {$x0 <= 0} { return W }
  if {$x1 >= $width} { return E }
  if {$y0 <= 0} { return S }
  if {$y1 >= $height} { return N }
  return inside
}

# Port timing of the block, from the clk_core or clk_spi port edge, under
# roles that end in suffix
proc port_timing {store suffix} {
  upvar $store checks
  global checked_inputs checked_outputs forwarded_clocks
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  # Setup and hold at inputs
  foreach port [get_ports $checked_inputs] {
    set name [get_full_name $port]
    foreach side {max min} role {setup hold} {
      foreach end [sta::find_timing_paths -from $port -path_delay $side -group_path_count 100000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {![$end is_check]} continue
        set path [$end path]
        set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        if {$role eq "setup"} {
          set value [expr {($margin + $delay - $latency) * 1e9}]
        } else {
          set value [expr {($margin + $latency - $delay) * 1e9}]
        }
        keep checks [list $role$suffix $name [related [$end target_clk]]] $value
      }
    }
  }

  # Clock-to-output, late and early
  foreach port [get_ports $checked_outputs] {
    set name [get_full_name $port]
    foreach side {max min} role {output output_early} {
      foreach transition {rise fall} {
        foreach arrival [arrivals $port $transition $side] {
          lassign $arrival clock edge time
          if {$edge ne "rise"} continue
          if {$side eq "min"} { set time [expr {-$time}] }
          keep checks [list $role$suffix $name [related [sta::find_clock $clock]]] $time
        }
      }
    }
  }

  # Forwarded clocks: the generated clock's own arrival at its pin
  foreach name $forwarded_clocks {
    set port [get_ports $name]
    foreach transition {rise fall} {
      foreach arrival [arrivals $port $transition max] {
        lassign $arrival clock edge time
        if {$clock ne $name || $edge ne $transition} continue
        keep checks [list clock_$transition$suffix $name clk_core] $time
      }
    }
  }
}

# Block: its pins and own port timing, to the table
if {$role eq "block"} {
  read_db $::env(VIEWS_CHECK_ODB)
  read_spef $::env(VIEWS_CHECK_SPEF)
  set load [read_undriven_sdc $mode $work]
  # The port loads count only once the SPEF is read after them.
  read_spef $::env(VIEWS_CHECK_SPEF)
  set out [open $table w]
  puts $out "load\t$load"

  # Pins
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die xMax] - [$die xMin]) / $micron}]
  set height [expr {double([$die yMax] - [$die yMin]) / $micron}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set box [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
          expr {double($value) / $micron}
        }]
        set box [list [expr {[lindex $box 0] - [$die xMin] / $micron}] [expr {[lindex $box 1] - [$die yMin] / $micron}] \
          [expr {[lindex $box 2] - [$die xMin] / $micron}] [expr {[lindex $box 3] - [$die yMin] / $micron}]]
        puts $out [join [list pin [$bterm getName] [[$shape getTechLayer] getName] [side $box $width $height] {*}$box] \t]
      }
    }
  }

  # write_timing_model leaves set_timing_derate out, so the model is held
  # against the block without derates. The figures with the SDC's derates
  # (OCV) are only printed beside them.
  set checks {}
  port_timing checks _ocv
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  port_timing checks ""

  dict for {key value} $checks {
    puts $out [join [list {*}$key [format %.4f [expr {[string match output_early* [lindex $key 0]] ? -$value : $value}]]] \t]
  }
  close $out
  puts "read_views: block figures of $mode at $corner in $table"
  exit
}

# Top: the LEF and the Liberty model around an empty top, against the table
set views $::env(VIEWS_CHECK_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $views/epk_top.lef
read_liberty $views/epk_top_${mode}_$corner.lib

# Empty top around the block
set master [[ord::get_db] findMaster epk_top]
if {$master eq "NULL"} { error "epk_top.lef has no macro epk_top" }
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} { set base $name; set bit -1 }
  keep widths $base [expr {$bit + 1}]
  dict set directions $base [string tolower [$mterm getIoType]]
}
set netlist [open $work/top.v w]
puts $netlist "module epk_chip ([join [dict keys $widths] {, }]);"
dict for {base width} $widths {
  puts $netlist "  [dict get $directions $base] [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$base;"
}
puts $netlist "  epk_top u_block ([join [lmap base [dict keys $widths] { string cat .$base ($base) }] {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $work/top.v
link_design epk_chip

set misses 0
proc miss {text} {
  incr ::misses
  puts "read_views: MISS $text"
}

# Block figures
set pins {}
set block {}
set source [open $table]
foreach line [split [string trim [read $source]] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "pin"} {
    dict lappend pins [lindex $fields 1] [lrange $fields 2 end]
  } elseif {[lindex $fields 0] eq "load"} {
    set load [lindex $fields 1]
  } else {
    dict set block [lrange $fields 0 2] [lindex $fields 3]
  }
}
close $source
if {![dict size $pins] || ![dict size $block]} { error "$table holds no pins or no timing" }

# Pins: the LEF against the routed database
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $micron}]
set height [expr {double([$master getHeight]) / $micron}]
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set box [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] { expr {double($value) / $micron} }]
      dict lappend lef_pins [$mterm getName] [list [[$shape getTechLayer] getName] [side $box $width $height] {*}$box]
    }
  }
}
set sides {}
dict for {name shapes} $pins {
  if {![dict exists $lef_pins $name]} { miss "pin $name is not in the LEF"; continue }
  set expected [lsort [lmap shape $shapes { lmap value $shape { expr {[string is double $value] ? [format %.3f $value] : $value} } }]]
  set found [lsort [lmap shape [dict get $lef_pins $name] { lmap value $shape { expr {[string is double $value] ? [format %.3f $value] : $value} } }]]
  if {$expected ne $found} { miss "pin $name: LEF $found, layout $expected" }
  foreach shape $shapes { dict incr sides "[lindex $shape 1] [lindex $shape 0]" }
}
dict for {name shapes} $lef_pins {
  if {![dict exists $pins $name]} { miss "LEF pin $name is not in the layout" }
}
puts "read_views: [dict size $pins] pins, by side and layer: $sides"

# Timing of the model at the top: clocks propagated, so that the clock tree
# latency in the model counts, ports at 0 ns, the SDC's load
create_clock -name clk_core -period 100 [get_ports clk_core]
create_clock -name clk_spi -period 100 [get_ports clk_spi]
set_input_delay 0 -clock clk_core [get_ports $checked_inputs]
set_input_delay 0 -clock clk_spi -add_delay [get_ports $checked_inputs]
set_output_delay 0 -clock clk_core [get_ports [concat $checked_outputs $forwarded_clocks]]
set_output_delay 0 -clock clk_spi -add_delay [get_ports [concat $checked_outputs $forwarded_clocks]]
set_load $load [all_outputs]
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set model {}
foreach port [get_ports $checked_inputs] {
  set name [get_full_name $port]
  foreach side {max min} role {setup hold} {
    foreach end [sta::find_timing_paths -to [get_pins u_block/$name] -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 10] {
      if {![$end is_check]} continue
      set latency [$end target_clk_delay]
      set value [expr {$role eq "setup" ? [$end margin] - $latency : [$end margin] + $latency}]
      keep model [list $role $name [get_name [$end target_clk]]] [expr {$value * 1e9}]
    }
  }
}
set falling 0
foreach port [get_ports $checked_outputs] {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    foreach arrival [arrivals $port $transition max] {
      lassign $arrival clock edge time
      if {$edge ne "rise"} { incr falling; continue }
      keep model [list output $name $clock] $time
    }
  }
}
foreach name $forwarded_clocks {
  foreach transition {rise fall} {
    foreach arrival [arrivals [get_ports $name] $transition max] {
      lassign $arrival clock edge time
      if {$edge ne "rise"} { incr falling; continue }
      keep model [list clock_$transition $name $clock] $time
    }
  }
}

# Comparison, each bit, then the worst of each port and role
set rows {}
dict for {key value} $block {
  lassign $key role name clock
  set group [regsub {\[\d+\]$} $name {}]
  set column [expr {[string match *_ocv $role] ? "ocv" : "block"}]
  set role [regsub {_ocv$} $role {}]
  set sign [expr {$role eq "output_early" ? -1 : 1}]
  keep rows [list $group $role $clock $column] [expr {$sign * $value}]
  if {$column eq "ocv" || $role eq "output_early"} continue
  set key [list $role $name $clock]
  if {![dict exists $model $key]} { miss "no $role arc of $name against $clock in the model"; continue }
  set found [dict get $model $key]
  keep rows [list $group $role $clock model] $found
  set difference [expr {abs($found - $value)}]
  keep rows [list $group $role $clock difference] $difference
  if {$difference > $tolerance} { miss "$role $name against $clock: model $found, block $value ns" }
}
dict for {key value} $model {
  if {![dict exists $block $key]} { miss "the model has $key ($value ns), the block has no such path" }
}

puts "read_views: $mode at $corner, tolerance [expr {$tolerance * 1e3}] ps, worst of each port in ns"
puts [format "%-11s %-13s %-9s %7s %7s %9s %9s" port role clock block model "|diff| ps" "with OCV"]
foreach key [lsort -unique [lmap {key value} $rows { lrange $key 0 2 }]] {
  set sign [expr {[lindex $key 1] eq "output_early" ? -1 : 1}]
  set line {}
  foreach column {block model difference ocv} scale [list $sign 1 1000 $sign] digits {3 3 1 3} {
    set value ""
    if {[dict exists $rows [list {*}$key $column]]} {
      set value [format %.${digits}f [expr {$scale * [dict get $rows [list {*}$key $column]]}]]
    }
    lappend line $value
  }
  puts [format "%-11s %-13s %-9s %7s %7s %9s %9s" {*}$key {*}$line]
}
if {$falling} { puts "read_views: $falling arrivals from a falling clk_core edge at the top, not compared" }
if {$misses} {
  puts "read_views: FAIL, $misses misses"
  exit 1
}
puts "read_views: PASS"
