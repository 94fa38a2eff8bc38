# ORFS design settings for the block epk, read through flow/Makefile

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = epk_top
export DESIGN_NICKNAME = epk

export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# SRAM macro
SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# Timing corners
# The flow times sign-off's three corners, with the wire capacitance scaled as
# sign-off's extraction scales it (flow/layer_rc.tcl). From the clock tree on,
# scan_en is held at 0 in the functional constraints, as at sign-off; the
# scan_shift mode is repaired for hold in passes of its own.
# Up to the resizing after global placement, scan_en is left free, so that
# repair_design buffers the scan enable net (on a net held constant it sees
# no slew). Global placement itself holds it (flow/pre_global_place.tcl).
# Up to signoff-6 placement left it free too: with it held, the placer took
# the merge's paths as the worst and spread the merge (-4.65 ns and 2,315 ns
# of TNS at placement on route-6's floorplan, against -0.40 ns and 61 ns
# free). That was while synthesis joined the merge's and the banks' enable
# registers into flops that served both; with them apart
# (flow/local_registers.tcl) holding it gave the better placement
# (signoff-7).
export SCAN_EN_FREE = 1
export CORNERS = slow typ fast
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export SKIP_REPORT_METRICS = 1

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/keep_clock_cells.tcl
# The queue banks' enable registers are kept apart from the merge's
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/local_registers.tcl

# Floorplan
# The outline is an L: bounding box 1.2:1, north-east corner cut out by 35% of
# the width and 40% of the height. The L core is sized for 52% utilization by
# the cells (scan flops included) and the nine SRAMs at the floorplan. The core
# sits 9.60 um (x) and 11.34 um (y) inside the die on every edge, notch edges
# included, so that it starts on the site and track grid.
export DIE_AREA = 0 0 2476.80 0 2476.80 1239.84 1609.92 1239.84 1609.92 2063.88 0 2063.88
export CORE_AREA = 9.60 11.34 2467.20 11.34 2467.20 1228.50 1600.32 1228.50 1600.32 2052.54 9.60 2052.54
export PLACE_SITE = CoreSite
export REMOVE_ABC_BUFFERS = 1

export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# Queue SRAM row above the front-end band, and the channel inside each pair
export QUEUE_ROW_Y = 320
export BANK_CHANNEL = 140
export MACRO_PLACE_HALO = 15 15
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl

export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# improve_placement misplaces cells into the rows under the SRAMs here
# (DPL-0200, then hundreds of overlaps), while detailed_placement alone is
# legal. It is left out.
export ENABLE_DPO = 0

# Clock tree
# The hooks put the dividers, their muxes and a matched clk_core delay at the
# centre of the clk_core registers, run each branch on repeaters to its own
# tree, balance the branches there and hang the SRAMs on their read-data
# leaves. Timing is repaired in the post hook, after the functional SDC is
# read again on the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 300

# Global route
# Repair after global routing. On route-5 the flow's estimate at this stage,
# with sign-off's capacitance scaling, still read the worst merge endpoints
# 0.34 to 0.47 ns better than sign-off's extraction of the routed nets, and
# SRAM input hold 0.05 to 0.12 ns better: the crowded merge nets came out
# with up to twice the estimated capacitance. The margins cover that gap.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.15
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Detailed route and fill
# Decap cells break M1.b beside some cells, so the rows are filled with plain
# filler cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
# Static IR drop is left to sign-off, which feeds the grid at its real
# sources.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
