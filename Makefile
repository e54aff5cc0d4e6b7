# Luing-SPR build: simulation, synthesis, layout and sign-off of spr_recon

SHELL := /bin/bash
TOP := spr_recon
BUILD := build

# The routed layout that the checks, views and sign-off judge. Release 1.1 is
# the hold ECO on release 1.0's routed layout (eco.mk), in its own folder;
# LAYOUT_DIR=build/pnr runs the own checks on release 1.0's layout.
ECO_DIR := $(BUILD)/eco
LAYOUT_DIR ?= $(ECO_DIR)
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_JOBS ?= 8

.PHONY: all ci layout-gds handoff-fails coverage-toggle coverage-toggle-fails check-fails-parallel signoff signoff-run signoff-function signoff-early check-floorplan help

all: place

help:
	@echo "make sim | synth | floorplan | place | cts | route | gds | eco | eco-gds | eco-targets | check-floorplan | signoff-function | signoff-early | ci | signoff | handoff | integration"

include tools/synth.mk
include tools/sim.mk
include tools/pnr.mk
include tools/route.mk
include eco.mk
include tools/eco.mk
include tools/gatesim.mk
include tools/gate.mk
include tools/handoff.mk
include tools/integration.mk
include checks.mk
include tb/bounds.mk

# Sign-off groups that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

# Constraints and taps on the placed design
signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# Own checks of the routed level, and the runs that must see each of them fail
ROUTED_CHECKS := equiv-final route-gate gatesim-scan gatesim-reset gatesim-reset-core check-routed check-clocks-listed \
  phase-window
FAIL_CHECKS := coverage-toggle-fails check-floorplan-fails equiv-final-fails gatesim-scan-fails gatesim-reset-fails \
  bench-bounds-fails route-gate-fails check-fails phase-window-fails
# The ECO layout is also judged against release 1.1's timing targets
ifeq ($(LAYOUT_DIR),$(ECO_DIR))
ROUTED_CHECKS += eco-targets
FAIL_CHECKS += eco-targets-fails
endif

# The GDS of the layout under judgement
layout-gds: $(LAYOUT_DIR)/final.gds

# The hand-off views' checks must each fail on a planted fault
handoff-fails: handoff-model-fails handoff-abstract-fails pin-orders-fails clock-corners-fails phase-window-fails

# Toggle coverage of the RTL over every testbench run. The simulator of the
# other targets builds no coverage counts, so Verilator builds this one.
COVERAGE_DIR := $(BUILD)/coverage
COVERAGE_BINARY := $(COVERAGE_DIR)/obj/Vspr_tb

$(COVERAGE_BINARY): rtl/files.f $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(COVERAGE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --coverage-toggle --build-jobs 4 --top-module spr_tb -Mdir $(COVERAGE_DIR)/obj -o Vspr_tb \
	  $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(COVERAGE_DIR)/build.log 2>&1 \
	  || { tail -30 $(COVERAGE_DIR)/build.log; exit 1; }

coverage-toggle: $(COVERAGE_BINARY) scripts/toggle_coverage.py
	@rm -f $(COVERAGE_DIR)/*.dat; failed=0; \
	  $(foreach run,$(SIM_RUNS),$(COVERAGE_BINARY) $(call sim_args,$(run)) \
	    +verilator+coverage+file+$(COVERAGE_DIR)/$(run).dat > $(COVERAGE_DIR)/$(run).log 2>&1; \
	    grep -q '^BENCH PASS' $(COVERAGE_DIR)/$(run).log || { echo "$(run): no BENCH PASS"; failed=1; };) \
	  [ $$failed -eq 0 ] && python3 scripts/toggle_coverage.py $(COVERAGE_DIR)/*.dat

# The coverage script must refuse a coverage file without toggle points
coverage-toggle-fails: scripts/toggle_coverage.py
	@mkdir -p $(COVERAGE_DIR)
	@echo '# SystemC::Coverage-3' > $(COVERAGE_DIR)/empty.cov
	@if python3 scripts/toggle_coverage.py $(COVERAGE_DIR)/empty.cov; then \
	  echo "coverage-toggle-fails: a file without points passed"; exit 1; \
	else echo "coverage-toggle-fails: a file without points was refused"; fi

# The planted layout faults, three at a time
check-fails-parallel:
	$(MAKE) --no-print-directory -j 3 check-fails

# What CI runs on every landing: the sign-off groups that need only the
# sources, side by side with the layout through detailed routing, release
# 1.1's hold ECO on it, and the checks on the ECO layout. Each lane stops at
# its first failure.
CI_FUNCTION_STEPS ?= signoff-function
CI_LAYOUT_STEPS ?= place signoff-early check-floorplan route eco eco-targets route-gate equiv-final

ci:
	bash scripts/run_steps.sh --lanes "$(CI_FUNCTION_STEPS)" "$(CI_LAYOUT_STEPS)"

# The whole sign-off, from a clean checkout to GDS, then the command beside
# the own checks and the planted faults that each of them must catch, one at
# a time. A whole run needs more memory than the function group, so it takes
# fewer jobs. SIGNOFF_RECORD=1 has the run write its figures to
# runs/signoff.csv; it checks the same.
SIGNOFF_FULL_JOBS ?= 3
SIGNOFF_RECORD ?=

signoff-run: $(SYNTH_NETLIST) $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_JOBS) $(if $(SIGNOFF_RECORD),--record)

signoff: layout-gds
	bash scripts/run_steps.sh --keep-going --lanes signoff-run \
	  "check-floorplan coverage-toggle $(ROUTED_CHECKS) $(FAIL_CHECKS)"
