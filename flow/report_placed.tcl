# Setup slack per clock after placement, slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# find_timing_paths crashed here with -path_group and -corner together, so
# the paths of all groups are fetched once and sorted by capturing clock.
set worst [dict create]
foreach path [find_timing_paths -corner slow -group_path_count 1] {
  set clock [get_name [get_property $path endpoint_clock]]
  dict set worst $clock [get_property $path slack]
}
set tns [dict map {clock slack} $worst {expr {0.0}}]
set failing [dict map {clock slack} $worst {expr {0}}]
foreach path [find_timing_paths -corner slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set clock [get_name [get_property $path endpoint_clock]]
  dict set tns $clock [expr {[dict get $tns $clock] + [get_property $path slack]}]
  dict incr failing $clock
}

dict for {clock slack} $worst {
  puts [format "%-10s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" $clock $slack \
    [dict get $tns $clock] [dict get $failing $clock]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
