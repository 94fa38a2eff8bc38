# Physical flow of the block epk through ORFS, from the repository root:
#   make -f flow/Makefile place

SHELL := /bin/bash
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
OPENROAD_EXE ?= $(shell command -v openroad)
YOSYS_EXE ?= $(shell command -v yosys)
FLOW_VARIANT ?= base
WORK_HOME ?= $(PROJECT_DIR)/build/flow

export FLOW_HOME PYTHON_EXE

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=8 \
	OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(YOSYS_EXE)

RESULTS = $(WORK_HOME)/results/ihp-sg13g2/epk/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/epk/$(FLOW_VARIANT)
LOGS = $(WORK_HOME)/logs/ihp-sg13g2/epk/$(FLOW_VARIANT)

OPENROAD = $(OPENROAD_EXE) -no_init -threads 8 -exit

.PHONY: synth floorplan place units congestion timing check picture clean

synth floorplan place:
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

# Layout picture of the placed design for the README
picture: place
	cd $(PROJECT_DIR) && RESULTS_DIR=$(RESULTS) QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -gui -no_init -exit flow/picture.tcl

clean:
	$(ORFS) clean_all

# Any other ORFS target, for example do-2_1_floorplan to rerun one step
$(lastword $(MAKEFILE_LIST)): ;
%:
	$(ORFS) $@
