# epk functional mode

# Flow and sign-off
# The flow leaves scan_en free up to the resizing after global placement (SCAN_EN_FREE=1), so that
# the scan enable net is buffered, and holds it at 0 in global placement and from the clock tree
# on, as sign-off always does. After clock tree synthesis the flow sets ::clock_tree_built to
# 1 and reads this file again, which moves the port delays onto the built tree.
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE) eq "1" && ![info exists ::env(SIGNOFF_MODE)]}]

# clk_core
create_clock -name clk_core -period 8.51 [get_ports clk_core]
set_clock_uncertainty -setup 0.256 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Mode pins
# test_mode is static in this mode. At 0 every clock mux selects its divider or clk_spi,
# so each mux output carries one clock.
set_case_analysis 0 [get_ports test_mode]
if {!$scan_en_free} {
  # scan_en is 0 in this mode, so scan flops take D and the clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
}

# clk_div2 and clk_div4
set div2_mux [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2*" *u_clock_gen*u_div2_mux*]
set div4_mux [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2*" *u_clock_gen*u_div4_mux*]
set div2_root [get_pins -of_objects $div2_mux -filter "direction == output"]
set div4_root [get_pins -of_objects $div4_mux -filter "direction == output"]
# Created on the clock mux outputs rather than the divider flops, so the tree builder sees one
# clock per mux and the dividers stay clk_core registers.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core -divide_by 2 $div2_root
# Same for clk_div4, which rises with clk_div2 on the same clk_core edge.
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core -divide_by 4 $div4_root
set_clock_uncertainty -setup 0.511 [get_clocks clk_div2]
set_clock_uncertainty -hold 0.05 [get_clocks clk_div2]
set_clock_uncertainty -setup 1.022 [get_clocks clk_div4]
set_clock_uncertainty -hold 0.05 [get_clocks clk_div4]

# seg_clk and out_clk
create_generated_clock -name seg_clk -source $div4_root -master_clock clk_div4 -divide_by 1 [get_ports seg_clk]
create_generated_clock -name out_clk -source $div2_root -master_clock clk_div2 -divide_by 1 [get_ports out_clk]
set_clock_uncertainty -setup 1.022 [get_clocks seg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks seg_clk]
set_clock_uncertainty -setup 0.511 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# clk_spi
create_clock -name clk_spi -period 100.0 [get_ports clk_spi]
set_clock_uncertainty -setup 3.0 [get_clocks clk_spi]
set_clock_uncertainty -hold 0.05 [get_clocks clk_spi]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

source /opt/signoff/sdc.tcl

# Segment port, at the seg_clk pin
set seg_inputs [get_ports {seg_word[*] seg_valid[*]}]
set_input_delay -clock seg_clk -max 14.0 $seg_inputs
set_input_delay -clock seg_clk -min 0.0 $seg_inputs
set_output_delay -clock seg_clk -max 14.0 [get_ports {seg_credit[*]}]
set_output_delay -clock seg_clk -min 0.0 [get_ports {seg_credit[*]}]

# Output port
set outside [at_mean_arrival clk_div2]
set out_outputs [get_ports {out_data[*] out_valid}]
set_output_delay {*}$outside -max 7.5 $out_outputs
set_output_delay {*}$outside -min 0.0 $out_outputs
set_input_delay {*}$outside -max 8.5 [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]

# Register port
set outside [at_mean_arrival clk_spi]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 40.0 $reg_inputs
set_input_delay {*}$outside -min 0.0 $reg_inputs
set_output_delay {*}$outside -max 40.0 $reg_outputs
set_output_delay {*}$outside -min 0.0 $reg_outputs

# Register handshake
# spi_req and core_ack cross through two-flop synchronizers. spi_write, spi_addr and spi_wdata
# hold while spi_req is high, and core_rdata while core_ack is high, so the far side reads them
# at least a synchronizer delay after they settle. One clk_core period bounds every path between
# the two clocks, which keeps the held words ahead of the level that qualifies them.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
# spi_req enters a synchronizer. spi_write, spi_addr and spi_wdata change only while the
# synchronized request in clk_core is low, and are read only while it is high.
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]
# core_ack enters a synchronizer. core_rdata changes only while the synchronized acknowledge in
# clk_spi is low, or under the core reset, which clears that synchronizer at once, and it is read
# only while the acknowledge is high. The synchronizer leaves the core reset with core_ack still
# low, so its removal needs no margin.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]

# Resets
# rst_n and spi_rst_n assert asynchronously and reach only their reset synchronizers, which
# retime the release. They get a bound of one clk_core period in place of a port budget.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_n spi_rst_n}]
# Removal is covered by the same synchronizers.
set_false_path -hold -from [get_ports {rst_n spi_rst_n}]

# Test port
# 40% of the period, the share that the scan shift budget has of the scan clock.
set outside [at_mean_arrival clk_core]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 3.4 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 3.4 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
