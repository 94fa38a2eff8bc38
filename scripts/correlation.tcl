# Endpoint slack at each corner, for scripts/correlation.py
# grt: the flow's own view of a global-routed database (its corners and wire
# estimates); spef: the routed database with sign-off's extracted parasitics.
set platform_lib $::env(PLATFORM_DIR)/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
set corner_libs [dict create \
  slow [list $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram_lib}_slow_1p08V_125C.lib] \
  typ [list $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib ${sram_lib}_typ_1p20V_25C.lib] \
  fast [list $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram_lib}_fast_1p32V_m55C.lib]]

define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CORR_DB)

set ::clock_tree_built 1
source $::env(CORR_SDC)
set_propagated_clock [all_clocks]
if {$::env(CORR_SOURCE) eq "grt"} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -global_routing
} else {
  foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner [glob $::env(CORR_SPEF_DIR)/${corner}_*.spef]
  }
}

set in [open $::env(CORR_ENDPOINTS)]
set out [open $::env(CORR_OUT) w]
while {[gets $in line] >= 0} {
  lassign [split $line \t] corner side name
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts $out "$corner\t$side\t$name\tmissing"
    continue
  }
  set paths [find_timing_paths -to $pin -path_delay $side -scenes $corner]
  if {[llength $paths] == 0} {
    puts $out "$corner\t$side\t$name\tunconstrained"
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f" $corner $side $name [get_property $path slack] \
    [expr {1e9 * [$path data_arrival_time]}] [expr {1e9 * [$path data_required_time]}]]
}
close $out
puts "correlation: wrote $::env(CORR_OUT)"
