# Hand-off views of one mode at one corner
# Only this corner's Liberty is loaded, so that the timing model takes no
# delay or latency from the other corner.
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
set results $::env(RESULTS_DIR)

switch $corner {
  slow {
    set libraries [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(ADDITIONAL_SLOW_LIBS)]
    set rc_factor 1.11
  }
  fast {
    set libraries [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(ADDITIONAL_FAST_LIBS)]
    set rc_factor 0.89
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $results/6_final.odb

# Parasitics
# The extraction rules are nominal. The slow corner takes 11% more
# resistance and capacitance, the fast one 11% less.
set spef $views/epk_top_$corner.spef
if {![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor $rc_factor -cc_factor $rc_factor -gndc_factor $rc_factor
  write_spef $spef
}
read_spef $spef

# Constraints
# The timing model is written from a copy of the mode's SDC without
# set_driving_cell, which write_timing_model would count into every arc from
# the clock port. The SDC handed off is that copy as read on the built tree,
# with the driving cells put back.
set source [open $::env(PROJECT_DIR)/constraints/$mode.sdc]
set lines [split [read $source] \n]
close $source
set driving [lsearch -all -inline -regexp $lines {^\s*set_driving_cell}]
set undriven $views/tmp/${mode}_undriven.sdc
file mkdir [file dirname $undriven]
set copy [open $undriven w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $copy

unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $undriven
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $views/tmp/${mode}_written.sdc
set written [open $views/tmp/${mode}_written.sdc]
set text [read $written]
close $written
set handoff [open $views/epk_top_$mode.sdc w]
puts $handoff $text
puts $handoff [join $driving \n]
close $handoff

# Timing model
# The clocks' source latency would otherwise be counted into the model too.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name epk_top_${mode}_$corner $views/epk_top_${mode}_$corner.lib
