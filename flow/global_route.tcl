# Antennas
# The repair works to 30% below the limit, so that nets the detailed router
# makes longer stay under it.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

source [file dirname [info script]]/timing_summary.tcl
