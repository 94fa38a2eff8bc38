# Cell area of epk by kind in one database (AREA_MODE count), or the delay
# cells of one database by the clocks of the hold paths through them
# (AREA_MODE delay). Run by scripts/area_breakdown, one session a database.
#
# Kinds, by master and instance name: SRAM macros, physical cells (fill,
# decap, tap, antenna diode), flops and latches, clock gates, delay cells
# (sg13g2_dlygate*), buffers and inverters on clock nets (the trees), other
# buffers and inverters (repair), and logic. The area is the masters' width
# times height.

proc fail {message} {
  puts "area_breakdown: FAIL: $message"
  exit 2
}

foreach name {AREA_MODE AREA_FINAL AREA_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set root [file normalize [file join [file dirname [info script]] ..]]
set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
foreach file [list $stdcell_lib $sram_lib $::env(AREA_FINAL) $root/constraints/func.sdc] {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}

set kinds {sram physical sequential clock_gate delay clock_buffer buffer logic}

proc kind_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return sram }
  if {[string match *fill* $name] || [string match *decap* $name] || [string match *tap* $name] || [string match *antenna* $name]} {
    return physical
  }
  if {[string match *lgcp* $name]} { return clock_gate }
  if {[string match *dlygate* $name]} { return delay }
  if {[$master isSequential]} { return sequential }
  if {[string match sg13g2_buf* $name] || [string match sg13g2_inv* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return clock_buffer }
      }
    }
    return buffer
  }
  return logic
}

proc count_block {block} {
  foreach kind $::kinds {
    set count($kind) 0
    set area($kind) 0.0
  }
  foreach inst [$block getInsts] {
    set kind [kind_of $inst]
    set master [$inst getMaster]
    incr count($kind)
    set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
  return [list [array get count] [array get area]]
}

# One database a session: the stage's counts, or the final's delay cells
set out [open $::env(AREA_OUT) w]
if {$::env(AREA_MODE) eq "count"} {
  read_db $::env(AREA_FINAL)
  set figures [count_block [ord::get_db_block]]
  array set stage_count [lindex $figures 0]
  array set stage_area [lindex $figures 1]
  foreach kind $kinds {
    puts $out [format "%s %d %.1f" $kind $stage_count($kind) $stage_area($kind)]
  }
  close $out
  exit 0
}

# Delay cells of the final database by the clocks of the worst hold path
# through each, at the slow corner without parasitics, func constraints
if {$::env(AREA_MODE) ne "delay"} {
  fail "unknown AREA_MODE $::env(AREA_MODE)"
}
read_liberty $stdcell_lib
read_liberty $sram_lib
read_db $::env(AREA_FINAL)
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]

set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *dlygate* [[$inst getMaster] getName]]} { continue }
  incr cells
  set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1.0e6}]
  set pin [get_pins -quiet "[$inst getName]/A"]
  set pair "no path"
  if {[llength $pin] == 1} {
    set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1]
    if {[llength $paths] == 1} {
      set path [lindex $paths 0]
      set from [get_property $path startpoint_clock]
      set to [get_property $path endpoint_clock]
      set from [expr {$from eq "" ? "none" : [get_name $from]}]
      set to [expr {$to eq "" ? "none" : [get_name $to]}]
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set from_port [expr {[get_property -quiet $start is_port] == 1 || [string first / [get_full_name $start]] < 0}]
      set to_port [expr {[string first / [get_full_name $end]] < 0}]
      set pair "$from -> $to"
      if {$from_port} { set pair "$pair, from a port" }
      if {$to_port} { set pair "$pair, to a port" }
    }
  }
  if {![info exists by_pair($pair)]} {
    set by_pair($pair) 0
    set by_area($pair) 0.0
  }
  incr by_pair($pair)
  set by_area($pair) [expr {$by_area($pair) + $area}]
}
foreach pair [lsort [array names by_pair]] {
  puts $out [format "%d\t%.1f\t%s" $by_pair($pair) $by_area($pair) $pair]
}
close $out
puts "area_breakdown: wrote $::env(AREA_OUT)"
