# Event packer: the specification's limits for the level epk (flat block)

kind = "block"
kit = "ihp-sg13g2"

# Planned size: estimated at about 31,000 cells, measured at 50,507 logic cells
# at the first synthesis with the smallest accepted skid depth and nothing cut.
# The ceiling stays at 62,000.
cells = 62000

[limits]
# Static IR drop at most 3% on each rail
ir_drop_pct = 3

[routing]
# Signals on Metal1 to Metal5; the block's grid on Metal5 and TopMetal1; TopMetal2 is the chip's
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks. Setup uncertainty 3% of each period, hold uncertainty 50 ps.

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = ["clk_div2", "out_clk"]
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.511]

[[timing.clock]]
name = ["clk_div4", "seg_clk"]
modes = ["func"]
period_ns = 34.04
uncertainty_ns = [0.05, 1.022]

[[timing.clock]]
name = ["clk_spi"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Scan shift at 25 MHz, every flop on one scan clock
[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets

# Segment ports, against clk_div4 at the seg_clk pin
[[timing.port]]
name = ["seg_*"]
modes = ["func"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]
against = "pin"

# Output port, against clk_div2
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 7.5]

# Register port, against clk_spi
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

# Every port in scan shift, against the scan clock
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 25.0

# Throughput: hits granted per 1000 clk_core cycles in the workload run
[[goal]]
figure = "bench_hits_per_kcycle"
min = 995

# The workload's tokens average between 15 and 16 bits (100 x bits per hit)
[[goal]]
figure = "bench_token_bits_x100"
min = 1500
max = 1600

# Outline at RTL freeze: the L that the 52% starting utilization gives, with a
# 2476.80 x 2063.88 um bounding box (the figure counts the bounding box)
[[goal]]
figure = "die_area_um2"
max = 5112000
