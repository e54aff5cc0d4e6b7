# Luing-SPR build: simulation, synthesis, layout and sign-off of spr_recon

SHELL := /bin/bash
TOP := spr_recon
BUILD := build
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 8

.PHONY: all ci check-fails-parallel signoff signoff-run signoff-function signoff-early check-floorplan help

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
FAIL_CHECKS := check-floorplan-fails equiv-final-fails gatesim-scan-fails gatesim-reset-fails check-fails-parallel

# The planted layout faults, three at a time
check-fails-parallel:
	$(MAKE) --no-print-directory -j 3 check-fails

# What CI runs on every landing, in order, with a tally at the end
CI_STEPS ?= signoff-function place signoff-early check-floorplan gds $(ROUTED_CHECKS) $(FAIL_CHECKS)

ci:
	bash scripts/run_steps.sh $(CI_STEPS)

# The whole sign-off, from a clean checkout to GDS, then the own checks. A
# whole run needs more memory than the function group, so it takes fewer jobs.
SIGNOFF_FULL_JOBS ?= 3

signoff-run: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_JOBS)

signoff: gds
	bash scripts/run_steps.sh --keep-going signoff-run check-floorplan $(ROUTED_CHECKS)
