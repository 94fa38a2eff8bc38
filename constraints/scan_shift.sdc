# epk scan shift

# clk_scan
create_clock -name clk_scan -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# seg_clk and out_clk
# Both ports carry the scan clock in this mode. Declared as forwarded clocks, they are not timed
# as data against their own source.
create_generated_clock -name seg_clk -source [get_ports clk_core] -master_clock clk_scan -divide_by 1 [get_ports seg_clk]
create_generated_clock -name out_clk -source [get_ports clk_core] -master_clock clk_scan -divide_by 1 [get_ports out_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {seg_clk out_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {seg_clk out_clk}]

# Mode pins
# test_mode at 1 puts every flop on clk_core through the clock muxes and holds the reset
# synchronizer outputs inactive.
set_case_analysis 1 [get_ports test_mode]
# scan_en at 1 selects the SCD input of every scan flop and opens every clock gate through its
# test enable.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

source /opt/signoff/sdc.tcl

# Every port against clk_scan
set outside [at_mean_arrival clk_scan]
set inputs [get_ports {rst_n spi_rst_n scan_in[*] seg_word[*] seg_valid[*] out_ready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set outputs [get_ports {seg_credit[*] out_data[*] out_valid reg_ack reg_rdata[*] scan_out[*]}]
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 16.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
