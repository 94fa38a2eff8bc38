# Antennas
# The router's own repair leaves long nets over the ratio by a little, so the
# repair works to 30% below the limit.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

source [file dirname [info script]]/timing_summary.tcl
