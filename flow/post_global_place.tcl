set flow_dir [file dirname [info script]]
source $flow_dir/sram_registers.tcl
source $flow_dir/scan_stitch.tcl
