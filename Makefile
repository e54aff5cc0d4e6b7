# Luing-SPR build: simulation, synthesis, layout and sign-off of spr_recon

SHELL := /bin/bash
TOP := spr_recon
BUILD := build

# Variants
# Release 1.2 is the low-power RTL (VARIANT=lp, the default), laid out from
# its own netlist into build/lp. VARIANT= gives the RTL without the define,
# which builds for simulation and synthesis only. Releases 1.0 and 1.1, and
# the compact derivative (VARIANT=compact), were laid out from that RTL before
# it took the mends of release 1.2; their layouts, ECOs and checksum checks
# build at commit 58e55cf.
VARIANT ?= lp
# PNR_VARIANT is exported with the variant, so that a value left in the shell
# cannot give a layout another variant's settings.
export PNR_VARIANT := $(VARIANT)
# The released RTL, netlist and simulation unless a variant sets its own
RTL_DEFINES :=
SYNTH_DIR := $(BUILD)/synth
SIM_DIR := $(BUILD)/sim
ifeq ($(VARIANT),)
LAYOUT_BUILD := $(BUILD)
SIGNOFF_NAME := $(TOP)
CHECK_KEY_SUFFIX :=
else ifeq ($(VARIANT),compact)
LAYOUT_BUILD := $(BUILD)/$(VARIANT)
SIGNOFF_NAME := $(TOP)-$(VARIANT)
VARIANT_SETTINGS := flow/$(VARIANT).tcl
# The own checks' listed misses carry the variant in their keys
CHECK_KEY_SUFFIX := -$(VARIANT)
# Its layout stages and ECO sessions run on cores 7 to 14, so that CI's
# lanes of both layouts overlap on one core only
PNR_CPUS ?= 7-14
ECO_CPUS ?= 7-14
else ifeq ($(VARIANT),lp)
# Release 1.2, the low-power RTL: the released sources with one define, which
# gates the macro clock pins and two register groups of the store. It has its
# own netlist, simulation and layout, in release 1.0's floorplan.
LAYOUT_BUILD := $(BUILD)/$(VARIANT)
SIGNOFF_NAME := $(TOP)-$(VARIANT)
VARIANT_SETTINGS := flow/$(VARIANT).tcl
CHECK_KEY_SUFFIX := -$(VARIANT)
RTL_DEFINES := SPR_LOW_POWER
SYNTH_DIR := $(LAYOUT_BUILD)/synth
SIM_DIR := $(LAYOUT_BUILD)/sim
else
$(error unknown VARIANT '$(VARIANT)': give lp, compact or leave it empty)
endif

# Goals of the RTL without the define, and of the compact derivative, at
# this commit
ifneq ($(VARIANT),lp)
HEAD_GOALS := help libset sim sim-build sim-% synth signoff-function coverage-toggle coverage-toggle-fails
ifneq ($(filter-out $(HEAD_GOALS),$(or $(MAKECMDGOALS),all)),)
$(error $(filter-out $(HEAD_GOALS),$(or $(MAKECMDGOALS),all)) for VARIANT=$(VARIANT): only $(HEAD_GOALS) build here; the layouts of releases 1.0 and 1.1 and of the compact derivative build at commit 58e55cf)
endif
endif
PNR_DIR := $(LAYOUT_BUILD)/pnr
CHECK_DIR := $(LAYOUT_BUILD)/checks
GATE_DIR := $(LAYOUT_BUILD)/gate
GATESIM_DIR := $(LAYOUT_BUILD)/gatesim
EQUIV_FINAL_DIR := $(LAYOUT_BUILD)/equiv-final
HANDOFF_DIR := $(LAYOUT_BUILD)/handoff
INTEGRATION_DIR := $(LAYOUT_BUILD)/integration
SIGNOFF_OUT := $(LAYOUT_BUILD)/signoff
COVERAGE_DIR := $(LAYOUT_BUILD)/coverage
export LOG_DIR := $(LAYOUT_BUILD)/logs

# The routed layout that the checks, views and sign-off judge. Release 1.1 is
# the hold ECO on release 1.0's routed layout (eco.mk), in its own folder;
# LAYOUT_DIR=build/pnr runs the own checks on release 1.0's layout. The
# compact derivative closes hold by the same ECO stage on its own layout.
ECO_DIR := $(LAYOUT_BUILD)/eco
LAYOUT_DIR ?= $(ECO_DIR)
SIGNOFF_CONFIG ?= signoff/$(SIGNOFF_NAME).toml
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

# Sign-off groups that need only the sources. The mutants check sets CI's
# time, and the layout lane beside it runs mostly on one thread, so this
# group takes more jobs.
SIGNOFF_FUNCTION_JOBS ?= 12

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FUNCTION_JOBS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed design
signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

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
# The compact derivative's floorplan check must refuse the released block's
# floorplan; the low-power release keeps that floorplan
ifeq ($(VARIANT),compact)
FAIL_CHECKS += check-floorplan-variant-fails
endif
# The low-power RTL's macro clock pins toggle only in cycles in which their
# ports act, on the workload run of the routed netlist
ifeq ($(VARIANT),lp)
ROUTED_CHECKS += macro-duty
FAIL_CHECKS += macro-duty-fails
endif

# The GDS of the layout under judgement
layout-gds: $(LAYOUT_DIR)/final.gds

# Picture of the routed layout under judgement, for the README
ROUTED_IMAGE := $(if $(VARIANT),doc/layout_$(VARIANT).png,doc/layout_routed.png)

.PHONY: layout-image-routed
layout-image-routed: $(LAYOUT_DIR)/final.def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(LAYOUT_DIR) PNR_LIBSET=$(LIBSET) PNR_IMAGE_DEF=$(LAYOUT_DIR)/final.def \
	  PNR_IMAGE=$(ROUTED_IMAGE) openroad -exit -no_splash flow/layout_image.tcl > $(LAYOUT_DIR)/layout_image.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/layout_image.log; exit 1; }

# The hand-off views' checks must each fail on a planted fault
handoff-fails: handoff-model-fails handoff-abstract-fails pin-orders-fails clock-corners-fails phase-window-fails

# Toggle coverage of the RTL over every testbench run. The simulator of the
# other targets builds no coverage counts, so Verilator builds this one.
COVERAGE_BINARY := $(COVERAGE_DIR)/obj/Vspr_tb

$(COVERAGE_BINARY): rtl/files.f $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(COVERAGE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --coverage-toggle --build-jobs 4 --top-module spr_tb -Mdir $(COVERAGE_DIR)/obj -o Vspr_tb $(addprefix +define+,$(RTL_DEFINES)) \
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

# What CI runs on every landing: release 1.2's sign-off groups that need only
# the sources, and every testbench run of the RTL without the define, side by
# side with release 1.2's layout through detailed routing, early sign-off,
# the routed gate and the proof of the routed netlist against the RTL. Each
# lane stops at its first failure.
CI_PLAIN_STEPS ?= plain-sim
CI_FUNCTION_STEPS ?= lp-signoff-function
CI_LAYOUT_STEPS ?= lp-place lp-signoff-early lp-check-floorplan lp-route lp-route-gate-flow lp-equiv-final-flow

# The library set and the netlist come first, ahead of the lanes.
ci:
	@[ "$(VARIANT)" = lp ] || { echo "ci: runs release 1.2 and the RTL without the define itself, without VARIANT"; exit 1; }
	$(MAKE) --no-print-directory libset
	$(MAKE) --no-print-directory synth
	bash scripts/run_steps.sh --lanes "$(CI_PLAIN_STEPS)" "$(CI_FUNCTION_STEPS)" "$(CI_LAYOUT_STEPS)"

# The RTL without the define
.PHONY: plain-sim
plain-sim:
	@$(MAKE) --no-print-directory VARIANT= sim

# Release 1.0's netlist, from which releases 1.0 and 1.1 and the compact
# derivative are laid out (sha256 of build/synth/spr_recon.v, as released).
# The RTL without the define no longer gives it, so these checks pass at
# commit 58e55cf and are in no build or CI run here.
RELEASED_NETLIST_SHA256 := 0d68e631566d85de33fea4d69f48ff1fc1c8c9404e3dfe97875f646494d46429
LP_NETLIST := $(BUILD)/lp/synth/spr_recon.v

.PHONY: synth-released synth-released-fails

# NETLIST: is it release 1.0's?
released_netlist = sum=$$(sha256sum < $(1) | cut -d' ' -f1); \
  if [ "$$sum" = "$(RELEASED_NETLIST_SHA256)" ]; then echo "synth-released: $(1) is release 1.0's netlist"; \
  else echo "synth-released: $(1) has sha256 $$sum, not release 1.0's"; false; fi

synth-released: $(SYNTH_NETLIST)
	@[ -z "$(VARIANT)" ] || { echo "synth-released: for the released RTL only, with VARIANT="; exit 1; }
	@$(call released_netlist,$(SYNTH_NETLIST))

# The same comparison must refuse the low-power netlist
synth-released-fails:
	@[ -z "$(VARIANT)" ] || { echo "synth-released-fails: with VARIANT="; exit 1; }
	@$(MAKE) --no-print-directory VARIANT=lp synth > /dev/null
	@if $(call released_netlist,$(LP_NETLIST)); then \
	  echo "synth-released-fails: the low-power netlist passed as release 1.0's"; exit 1; \
	else echo "synth-released-fails: the low-power netlist was refused"; fi

# Targets of one variant from any command line. CI's layout lane takes the
# low-power flow through detailed routing and judges the routed layout before
# the hold ECO.
compact-%:
	@$(MAKE) --no-print-directory VARIANT=compact $*

lp-%:
	@$(MAKE) --no-print-directory VARIANT=lp $*

compact-route-gate-flow:
	@$(MAKE) --no-print-directory VARIANT=compact LAYOUT_DIR=$(BUILD)/compact/pnr route-gate

lp-route-gate-flow:
	@$(MAKE) --no-print-directory VARIANT=lp LAYOUT_DIR=$(BUILD)/lp/pnr route-gate

# The routed netlist before the hold ECO, the last of CI's layout lane
lp-equiv-final-flow:
	@$(MAKE) --no-print-directory VARIANT=lp LAYOUT_DIR=$(BUILD)/lp/pnr EQUIV_FINAL_DIR=$(BUILD)/lp/equiv-final-flow equiv-final

# Targets that serve releases 1.0 and 1.1 only, at commit 58e55cf
ifneq ($(VARIANT),)
layout-image eco-map handoff-1.0 views-compare views-compare-fails eco-agreement: release-only

.PHONY: release-only
release-only:
	@echo "$(MAKECMDGOALS): for releases 1.0 and 1.1, which build at commit 58e55cf"; exit 1
endif

# Release 1.2's views against release 1.1's, which make handoff builds into
# build/handoff at commit 58e55cf
.PHONY: views-compare-1.1
views-compare-1.1: scripts/compare_views.py
	python3 scripts/compare_views.py $(BUILD)/handoff $(HANDOFF_DIR) --rst $(LAYOUT_BUILD)/views_compare_1.1.rst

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
