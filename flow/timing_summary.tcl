# Slack per corner
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "Timing %-4s setup WNS %7.3f ns TNS %9.3f ns, hold WNS %7.3f ns TNS %8.3f ns" $corner \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
