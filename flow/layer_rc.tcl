# Wire parasitics per corner
# Sign-off extracts with the kit's rules and takes their capacitance times
# 1.12 at the slow corner and 0.88 at the fast one. The flow's estimates scale
# the platform's layer values the same way, so that repair sees the loads that
# sign-off times.
set platform_rc $::env(PLATFORM_DIR)/setRC.tcl
source $platform_rc

set file [open $platform_rc]
set text [read $file]
close $file
set layer_rc [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text]
set wire_rc [regexp -all -inline -line {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $text]
if {[llength $layer_rc] != 20 || [llength $wire_rc] != 8} {
  error "layer_rc.tcl: expected five layers and two wire kinds in $platform_rc"
}

foreach scene [sta::scenes] {
  set scale [expr {[string match "*slow*" $scene] ? 1.12 : [string match "*fast*" $scene] ? 0.88 : 1.0}]
  foreach {line layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $scene -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach {line kind resistance capacitance} $wire_rc {
    set_wire_rc -corner $scene -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}
