include = ["signoff/epk.limits.toml", "signoff/epk.power.toml"]
design = "design.json"
# About 70,000 instances and nine SRAMs: the tools get three times their usual time
patience = 3

# The signed-off layout is the routed block (base) until the timing ECO routes
# clean; -D variant=eco judges the ECO result
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/epk/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/epk/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/epk/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# DRC with the kit's main rules, as at a release: at over 5 mm2 the extra rules
# had not finished after 90 minutes
[decks]
extra_rules = false

# Queue and output FIFO memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the flow after global placement; scan_out is tied low in the RTL and gated low by test_mode in the layout"

# Scan ports in functional mode, at the scan shift budget's share of the clk_core period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "spi_rst_n"]
modes = ["func"]
reason = "asserted at once and released through the two-flop reset synchronizers in epk_clock_gen, one on clk_core and one on clk_spi"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.spi_req"]
reason = "request level of the register handshake, taken into clk_core by a two-flop synchronizer in epk_regs"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack"]
gated_by = ["u_clock_gen.u_core_reset.held_n"]
reason = "acknowledge level of the register handshake, taken into clk_spi by a two-flop synchronizer in epk_reg_port; the released core reset clears that synchronizer with core_ack, so an acknowledge in flight when rst_n falls is dropped"

[[crossing]]
scheme = "reset"
from = ["u_clock_gen.u_core_reset.held_n"]
to = ["u_reg_port.u_ack_sync.*"]
reason = "released core reset; in clk_spi it reaches only the acknowledge synchronizer, which leaves reset while core_ack is still low because clk_core answers no request for three cycles after the release"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.spi_write", "u_reg_port.spi_addr", "u_reg_port.spi_wdata"]
reason = "held stable from before spi_req rises until core_ack is seen low, and read in clk_core only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "loaded in the clk_core cycle that raises core_ack and held while it is high; taken into reg_rdata only while the synchronized acknowledge is high, which the core reset clears together with core_ack and core_rdata"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, added by the flow's scan stitching"

# Hand-off views, committed as make views HANDOFF=views writes them
[[rebuilt]]
committed = "views/epk_top.lef"
built = "build/views/epk_top.lef"

[[rebuilt]]
committed = "views/epk_top_*.lib"
built = "build/views/epk_top_*.lib"
