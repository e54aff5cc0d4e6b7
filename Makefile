# Luing-SPR build: simulation, synthesis, layout and sign-off of spr_recon

SHELL := /bin/bash
TOP := spr_recon
BUILD := build
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 8

.PHONY: all ci signoff signoff-function signoff-early check-floorplan help

all: place

help:
	@echo "make sim | synth | floorplan | place | cts | route | gds | check-floorplan | signoff-function | signoff-early | ci | signoff"

include tools/synth.mk
include tools/sim.mk
include tools/pnr.mk
include tools/route.mk
include tools/gatesim.mk

# Sign-off groups that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

# Constraints and taps on the placed design
signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# What CI runs on every landing, in order, with a tally at the end
CI_STEPS ?= signoff-function place signoff-early check-floorplan check-floorplan-fails

ci:
	bash scripts/run_steps.sh $(CI_STEPS)

# The whole sign-off, from a clean checkout
signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
