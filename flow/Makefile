# Physical flow of the block epk through ORFS, from the repository root:
#   make -f flow/Makefile place|cts|route|finish|views

SHELL := /bin/bash
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
OPENROAD_EXE ?= $(shell command -v openroad)
YOSYS_EXE ?= $(shell command -v yosys)
FLOW_VARIANT ?= base
WORK_HOME ?= $(PROJECT_DIR)/build/flow

export FLOW_HOME PYTHON_EXE

# Threads of every flow step, pinned, since a step repeats exactly only at
# the same count (12 of the development machine's 15 cores)
FLOW_THREADS ?= 12
ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) \
	OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(YOSYS_EXE)

RESULTS = $(WORK_HOME)/results/ihp-sg13g2/epk/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/epk/$(FLOW_VARIANT)
LOGS = $(WORK_HOME)/logs/ihp-sg13g2/epk/$(FLOW_VARIANT)

OPENROAD = $(OPENROAD_EXE) -no_init -threads $(FLOW_THREADS) -exit

.PHONY: synth floorplan place cts grt route finish eco eco-scan-shift views units congestion timing check picture picture-routed clean

synth floorplan place:
	$(ORFS) $@

# Hold in each mode at the slow and the fast corner, after the tree and after
# global routing, one corner to a session as at sign-off: with several corners
# loaded, the forwarded clocks' latency and the port budgets' reference
# arrivals mix them (on route-5, reg_rdata output hold in scan_shift read 0.08
# to 0.15 ns better than sign-off's). A stage's database is repaired once: the
# stamp holds its checksum afterwards. In func the passes take only the ports
# (see flow/hold_pass.tcl). A GRT-0183 stop of the incremental route is caught
# by the pass, which routes every net again; any other error stops the flow.
HOLD_PASSES = \
	if [ -f $(RESULTS)/$(1).hold ] && sha1sum < $(RESULTS)/$(1).odb | cmp -s - $(RESULTS)/$(1).hold; then \
	  echo "$(1): hold already repaired one corner at a time"; \
	else \
	  set -e; for mode in func scan_shift; do for corner in slow fast; do \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/hold_pass.tcl RUN_LOG_NAME_STEM=$(1)_hold_$${mode}_$$corner \
	      CORNERS=$$corner HOLD_STAGE=$(1) HOLD_SDC=$(PROJECT_DIR)/constraints/$$mode.sdc HOLD_PASS_MARGIN=$(2) \
	      HOLD_PORTS_ONLY=$$([ $$mode = func ] && echo 1 || echo 0); \
	    if grep -E '^(\[ERROR|Error|Signal)' $(LOGS)/$(1)_hold_$${mode}_$$corner.log | grep -v '^\[ERROR GRT-0183\]'; then exit 1; fi; \
	  done; done; \
	  sha1sum < $(RESULTS)/$(1).odb > $(RESULTS)/$(1).hold; \
	fi

cts:
	$(ORFS) cts
	$(call HOLD_PASSES,4_cts,0.1)

grt: cts
	$(ORFS) grt
	$(call HOLD_PASSES,5_1_grt,0.15)

route finish: grt
	$(ORFS) $@

# Cell count per unit: the same synthesis with the module hierarchy kept
units:
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 synth

# Pin access of the macros and a global route for congestion, after placement
congestion: place
	cd $(PROJECT_DIR) && set -o pipefail && RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -gui -no_init -threads 8 -exit flow/congestion.tcl 2>&1 | tee $(LOGS)/3_9_congestion.log
	grep -q '#macroNoAp *= 0$$' $(LOGS)/3_9_congestion.log
	! grep 'DRT-0418' $(LOGS)/3_9_congestion.log

check: place
	cd $(PROJECT_DIR) && $(OPENROAD) -python scripts/check_floorplan.py $(RESULTS)/3_place.odb

# Setup slack per clock at the slow corner after placement
timing: place
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_9_timing

# Layout pictures for the README, cells coloured by unit, of the stage's
# database or of the one that PICTURE_DB names
picture: place
	cd $(PROJECT_DIR) && RESULTS_DIR=$(RESULTS) QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -gui -no_init -threads 2 -exit flow/picture.tcl
	convert $(PROJECT_DIR)/runs/epk_placed.png +dither -colors 256 PNG8:$(PROJECT_DIR)/runs/epk_placed.png

picture-routed:
	test -f $(or $(PICTURE_DB),$(RESULTS)/6_final.odb)
	cd $(PROJECT_DIR) && PICTURE_STAGE=routed RESULTS_DIR=$(RESULTS) QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -gui -no_init -threads 2 -exit flow/picture.tcl
	convert $(PROJECT_DIR)/runs/epk_routed.png +dither -colors 256 PNG8:$(PROJECT_DIR)/runs/epk_routed.png

# Timing ECO on the routed block, written as the variant ECO_VARIANT of the
# base result, in three routed rounds on 6_final.odb: func at every corner
# (setup and electrical) twice, then scan_shift hold. The second func round
# starts from sign-off's extraction of the first one's result: on
# signoff-11a the single func round read +0.101 ns of setup on its own
# figures, and sign-off's extraction of its result -0.063 ns on the merge's
# prefetch paths, where the round had timed its new nets by their placement.
# Sign-off extracts each round's input first, unless ECO_PARASITICS names its
# parasitics of the base layout. A round that would run past ECO_MINUTES stops.
ECO_VARIANT ?= eco
ECO_THREADS ?= $(FLOW_THREADS)
ECO_MINUTES ?= 120
ECO_PARASITICS ?=
ECO_DIR = $(WORK_HOME)/results/ihp-sg13g2/epk
ECO_SPEF = $(PROJECT_DIR)/build/signoff/$(ECO_VARIANT)_input
ECO_ROUND = \
	spef=$(or $(5),$(ECO_SPEF)_$(1)/parasitics); \
	if [ -z "$(5)" ]; then \
	  cd $(PROJECT_DIR) && signoff run signoff/epk.toml -D variant=$(1) --only parasitics -j $(ECO_THREADS) --out $(ECO_SPEF)_$(1); \
	fi; \
	ls $$spef/slow_*.spef $$spef/typ_*.spef $$spef/fast_*.spef; \
	mkdir -p $(ECO_DIR)/$(3); \
	rm -f $(ECO_DIR)/$(3)/$(4); \
	$(ORFS) FLOW_VARIANT=$(3) NUM_CORES=$(ECO_THREADS) ECO_INPUT=$(ECO_DIR)/$(1)/6_final.odb ECO_MODE=$(2) \
	  ECO_SPEF_DIR=$$spef ECO_OUTPUT=$(ECO_DIR)/$(3)/$(4) ECO_MINUTES=$(ECO_MINUTES) \
	  run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_$(2); \
	test -s $(ECO_DIR)/$(3)/$(4)

ECO_SCAN_SHIFT = \
	set -e; $(call ECO_ROUND,$(ECO_VARIANT)_func,scan_shift,$(ECO_VARIANT),6_1_fill.odb,); \
	cp $(RESULTS)/6_final.sdc $(ECO_DIR)/$(ECO_VARIANT)/6_1_fill.sdc; \
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) do-6_report do-gds

eco:
	test -f $(RESULTS)/6_final.odb
	set -e; $(call ECO_ROUND,$(FLOW_VARIANT),func,$(ECO_VARIANT)_func1,6_final.odb,$(ECO_PARASITICS))
	set -e; $(call ECO_ROUND,$(ECO_VARIANT)_func1,func,$(ECO_VARIANT)_func,6_final.odb,)
	$(ECO_SCAN_SHIFT)

# The scan_shift round and the final stage alone, on the func round's result,
# for a change that only the scan_shift round reads
eco-scan-shift:
	test -f $(ECO_DIR)/$(ECO_VARIANT)_func/6_final.odb
	$(ECO_SCAN_SHIFT)

# Hand-off views: GDS, LEF abstract, netlist, and per mode and corner the
# Liberty model, SPEF and SDC, each mode and corner in a session of its own,
# the four side by side (FLOW_VARIANT=eco for the views of the ECO result). The SPEF is sign-off's
# own extraction of the layout: VIEWS_PARASITICS names the parasitics folder
# of a sign-off run on this same layout, or else one is run here (about six
# minutes, since it also loads every mode and corner). HANDOFF names a folder
# that gets the LEF and Liberty files as well (views, for the committed
# copies).
VIEWS ?= $(PROJECT_DIR)/build/views
VIEWS_SCRATCH = $(VIEWS)/scratch
VIEWS_THREADS ?= 3
VIEWS_PARASITICS ?=
HANDOFF ?=
views:
	test -f $(RESULTS)/6_final.odb -a -f $(RESULTS)/6_final.gds
	rm -rf $(VIEWS_SCRATCH) $(VIEWS)/epk_top.lef $(VIEWS)/epk_top_*.lib
	mkdir -p $(VIEWS) $(VIEWS_SCRATCH)
	if [ -z "$(VIEWS_PARASITICS)" ]; then \
	  cd $(PROJECT_DIR) && signoff run signoff/epk.toml -D variant=$(FLOW_VARIANT) --only parasitics \
	    -j $(VIEWS_THREADS) --out $(VIEWS_SCRATCH)/signoff; \
	fi
	cp $(or $(VIEWS_PARASITICS),$(VIEWS_SCRATCH)/signoff/parasitics)/slow_*.spef $(VIEWS)/epk_top_slow.spef
	cp $(or $(VIEWS_PARASITICS),$(VIEWS_SCRATCH)/signoff/parasitics)/fast_*.spef $(VIEWS)/epk_top_fast.spef
	cp $(RESULTS)/6_final.gds $(VIEWS)/epk_top.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/epk_top.v
	pids=; for corner in slow fast; do for mode in func scan_shift; do \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$${mode}_$${corner} \
	    NUM_CORES=$(VIEWS_THREADS) LOG_DIR=$(VIEWS)/logs VIEWS_DIR=$(VIEWS) VIEWS_SCRATCH=$(VIEWS_SCRATCH) \
	    VIEWS_MODE=$$mode VIEWS_CORNER=$$corner PROJECT_DIR=$(PROJECT_DIR) > /dev/null & \
	  pids="$$pids $$!"; \
	done; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow fast; do for mode in func scan_shift; do \
	  if grep -E '^(\[ERROR|Error)' $(VIEWS)/logs/7_views_$${mode}_$${corner}.log; then status=1; fi; \
	  test -s $(VIEWS)/epk_top_$${mode}_$${corner}.lib || { echo "views: no $${mode} $${corner} Liberty"; status=1; }; \
	done; done; \
	exit $$status
	test -s $(VIEWS)/epk_top.lef
	if [ -n "$(HANDOFF)" ]; then mkdir -p $(HANDOFF) && cp $(VIEWS)/epk_top.lef $(VIEWS)/epk_top_*.lib $(HANDOFF)/; fi
	rm -rf $(VIEWS_SCRATCH)

clean:
	$(ORFS) clean_all

# Any other ORFS target, for example do-2_1_floorplan to rerun one step
$(lastword $(MAKEFILE_LIST)): ;
%:
	$(ORFS) $@
