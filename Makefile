# Event packer block: top-level targets
SHELL := /bin/bash
CONFIG := signoff/epk.toml
FLOW := $(MAKE) -f flow/Makefile
JOBS ?= 8

.PHONY: all ci power-sources check-grid lint function bench bench-depths mutants mutant-proofs coverage model synth place route gds eco eco-scan-shift views views-check early check-floorplan signoff drc-extra release scan-sim xcheck clock-report port-windows area-breakdown em pin-antenna antenna-strict antenna-strict-selftest clean

all: views

# Function
# Every lint warning fails unless tests/cases/lint_waivers.vlt names it.
LINT_RTL = $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')

lint:
	verilator --lint-only -Wall --top-module epk_top \
	  tests/cases/lint_waivers.vlt tests/cases/lint_cells.v $(LINT_RTL)

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

# Bench, coverage and mutants in one run, as CI takes them
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

# The whole bench at SKID_DEPTH 3, 4 and 8
bench-depths:
	scripts/bench_depth

mutants:
	signoff run $(CONFIG) --only mutants -j $(JOBS) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(JOBS) --out build/signoff/coverage

# Proofs that the two surviving front-end mutants are equal to it at its ports
mutant-proofs:
	scripts/mutant_proofs

# Protocol models, outside CI
model:
	command -v rumur >/dev/null || apt-get install -y rumur
	bash model/run_models.sh

# Physical flow
synth:
	$(FLOW) synth

place:
	$(FLOW) place

route:
	$(FLOW) route

gds:
	$(FLOW) finish

# Timing ECO on the routed block; its result is the one signed off. It runs
# again whenever the content of one of its inputs has changed.
# The layout that sign-off judges, and views and the project's own checks
# read: the routed block (base) until the ECO routes clean, then eco
VARIANT ?= eco
export EPK_VARIANT := $(VARIANT)
SIGNED_LAYOUT := $(if $(filter eco,$(VARIANT)),eco,gds)

ECO_INPUTS := build/flow/results/ihp-sg13g2/epk/base/6_final.odb flow/eco.tcl flow/eco_routing.tcl flow/eco_finish.tcl flow/eco_reroute.tcl flow/antenna_near.py flow/timing_summary.tcl flow/rebuffer_chains.tcl flow/Makefile \
	constraints/func.sdc constraints/scan_shift.sdc
ECO_STAMP := build/flow/results/ihp-sg13g2/epk/eco/inputs.sha1

eco: gds
	@if [ -f build/flow/results/ihp-sg13g2/epk/eco/6_final.gds ] && [ -f $(ECO_STAMP) ] && \
	    sha1sum $(ECO_INPUTS) | cmp -s - $(ECO_STAMP); then \
	  echo "eco: up to date with its inputs"; \
	else \
	  rm -f $(ECO_STAMP) && $(FLOW) eco && sha1sum $(ECO_INPUTS) > $(ECO_STAMP); \
	fi

# The ECO again from its func round's result, for a change that only its
# scan_shift round reads (the func round's own code and inputs unchanged);
# its stamp is then that of the whole ECO.
eco-scan-shift:
	rm -f $(ECO_STAMP) && $(FLOW) eco-scan-shift && sha1sum $(ECO_INPUTS) > $(ECO_STAMP)

check-floorplan: place
	$(FLOW) check

PLACED := build/flow/results/ihp-sg13g2/epk/base/3_place.odb

check-grid: place
	PLACED_ODB=$(PLACED) openroad -no_init -no_splash -exit flow/check_grid.tcl

early: place
	signoff run $(CONFIG) --early $(PLACED) -j $(JOBS) --out build/signoff/early

# Hand-off views: GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC
views: $(SIGNED_LAYOUT)
	$(FLOW) views FLOW_VARIANT=$(VARIANT)

# Read-back of the committed LEF and Liberty against the routed block, timed
# with sign-off's extraction, one session for each mode and corner. The
# block's own figures are kept while they are newer than their inputs.
VIEWS_DIR ?= views
VIEWS_SPEF ?= build/signoff/epk/parasitics
VIEWS_WORK ?= build/views_check

views-check:
	test -f $(FINAL)
	mkdir -p $(VIEWS_WORK)
	status=0; for corner in slow fast; do for mode in func scan_shift; do \
	  spef=$$(ls $(VIEWS_SPEF)/$${corner}_*.spef) || { status=1; continue; }; \
	  figures=$(VIEWS_WORK)/block_$${mode}_$${corner}.tsv; \
	  for role in block top; do \
	    if [ $$role = block ] && [ -s $$figures ] && [ -z "$$(find $(FINAL) $$spef constraints/$$mode.sdc \
	        scripts/read_views.tcl -newer $$figures)" ]; then continue; fi; \
	    VIEWS_CHECK_ROLE=$$role VIEWS_CHECK_MODE=$$mode VIEWS_CHECK_CORNER=$$corner VIEWS_CHECK_WORK=$(VIEWS_WORK) \
	    VIEWS_CHECK_DIR=$(VIEWS_DIR) VIEWS_CHECK_ODB=$(FINAL) VIEWS_CHECK_SPEF=$$spef \
	    FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} openroad -no_init -no_splash -threads 4 -exit scripts/read_views.tcl \
	      || { status=1; break; }; \
	  done; \
	done; done; exit $$status

# Sign-off: every result rebuilt from the checkout, then the command and the project's own scripts
FINAL := build/flow/results/ihp-sg13g2/epk/$(VARIANT)/6_final.odb

power-sources: $(SIGNED_LAYOUT)
	openroad -no_init -no_splash -exit -python scripts/power_sources.py $(FINAL) signoff/epk.power.toml

# The views come first: sign-off's rebuilt check holds the committed ones to them.
signoff: $(SIGNED_LAYOUT) power-sources views
	signoff run $(CONFIG) -D variant=$(VARIANT) -j $(JOBS) --record --out build/signoff/epk; \
	status=$$?; \
	$(MAKE) -k scan-sim xcheck clock-report em views-check antenna-strict || status=1; \
	exit $$status

# DRC with the kit's extra rules as well, outside the release (about an hour)
drc-extra: $(SIGNED_LAYOUT)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience = 3$$/patience = 8/' $(CONFIG) > build/epk_extra.toml
	grep -q '^extra_rules = true$$' build/epk_extra.toml
	signoff run build/epk_extra.toml --only drc -D variant=$(VARIANT) -j $(JOBS) --out build/signoff/drc_extra

# Release: run in a clean clone with an empty build folder. Every result is
# rebuilt and signed off as above (the committed views are not refreshed, so
# sign-off's rebuilt check holds them to the rebuild), then the release bars.
# Both verdicts are printed as they come; the target fails if either does.
release:
	status=0; $(MAKE) signoff VARIANT=eco JOBS=$(JOBS) || status=1; \
	signoff run $(CONFIG) -D variant=eco --release -j $(JOBS) --out build/signoff/release || status=1; \
	exit $$status

# The project's own checks
scan-sim:
	python3 scripts/scan_shift_sim.py

xcheck:
	scripts/xcheck
	scripts/xcheck --netlist

clock-report:
	scripts/clock_report

port-windows:
	scripts/port_windows

# The kit's antenna rule counted as the layers are built, on the whole GDS
# (SRAM metal and gates included), with the markers named from the database
ANTENNA_THREADS ?= 8
antenna-strict:
	set -o pipefail; scripts/antenna_strict --threads $(ANTENNA_THREADS) --odb $(FINAL) \
	  build/flow/results/ihp-sg13g2/epk/$(VARIANT)/6_final.gds epk_top build/antenna_strict \
	  | tee build/antenna_strict.txt

# The strict antenna check on three small layouts of tests/cases, two of
# which it must flag
antenna-strict-selftest:
	scripts/antenna_strict --selftest build/antenna_strict_selftest

# Antenna figures of the ports for the chip's top (the LEF carries none)
pin-antenna:
	set -o pipefail; scripts/pin_antenna | tee build/pin_antenna.txt

# Cell area by kind at each stage, and the delay cells by the clocks they serve
area-breakdown:
	set -o pipefail; scripts/area_breakdown | tee build/area_breakdown.txt

em:
	openroad -no_init -no_splash -exit -python scripts/em_check.py

# Continuous integration
ci: lint function bench-depths mutant-proofs antenna-strict-selftest early check-floorplan check-grid

clean:
	rm -rf build/*
