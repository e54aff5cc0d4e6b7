# Luing-SPR build: simulation, synthesis, layout and sign-off of spr_recon

SHELL := /bin/bash
TOP := spr_recon
BUILD := build
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 8

.PHONY: all ci coverage-toggle coverage-toggle-fails check-fails-parallel signoff signoff-run signoff-function signoff-early check-floorplan help

all: place

help:
	@echo "make sim | synth | floorplan | place | cts | route | gds | check-floorplan | signoff-function | signoff-early | ci | signoff"

include tools/synth.mk
include tools/sim.mk
include tools/pnr.mk
include tools/route.mk
include tools/gatesim.mk
include checks.mk

# Sign-off groups that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

# Constraints and taps on the placed design
signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# Own checks of the routed level, and the runs that must see each of them fail
ROUTED_CHECKS := equiv-final gatesim-scan gatesim-reset gatesim-reset-core check-routed check-clocks-listed
FAIL_CHECKS := coverage-toggle-fails check-floorplan-fails equiv-final-fails gatesim-scan-fails gatesim-reset-fails check-fails-parallel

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

# What CI runs on every landing, in order, with a tally at the end
CI_STEPS ?= signoff-function coverage-toggle place signoff-early check-floorplan gds $(ROUTED_CHECKS) $(FAIL_CHECKS)

ci:
	bash scripts/run_steps.sh $(CI_STEPS)

# The whole sign-off, from a clean checkout to GDS, then the own checks. A
# whole run needs more memory than the function group, so it takes fewer jobs.
SIGNOFF_FULL_JOBS ?= 3

signoff-run: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_JOBS)

signoff: gds
	bash scripts/run_steps.sh --keep-going signoff-run check-floorplan coverage-toggle $(ROUTED_CHECKS)
