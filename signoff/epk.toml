include = "signoff/epk.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/epk/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/epk/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/epk/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Queue and output FIFO memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the flow after global placement, and scan_out is tied low in the RTL"
