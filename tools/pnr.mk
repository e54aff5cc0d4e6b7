# Layout (laypnr running the OpenROAD stage scripts in flow/)
#
# Each stage reads the database of the one before and writes its own .odb and
# .def. A stage is redone only when the content of its inputs changes: the
# checksums of its script, the settings, the constraints, the library lists
# and the previous database, with the command line, are kept in a .sum file
# that is rewritten only when they differ, and the stage depends on that file.

BUILD ?= build
LIBSET ?= $(BUILD)/libset
SYNTH_NETLIST ?= $(BUILD)/synth/spr_recon.v
PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_THREADS ?= 8
PNR_CPUS ?= 0-7

FLOORPLAN_DEF := $(PNR_DIR)/1_floorplan.def
PLACED_DEF := $(PNR_DIR)/5_place.def

PNR_ENV := PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_LIBSET=$(LIBSET)
PNR_RUN := $(PNR_ENV) taskset -c $(PNR_CPUS) laypnr -exit -no_splash -threads $(PNR_THREADS)
PNR_COMMON := flow/settings.tcl flow/load.tcl constraints/flow.sdc constraints/func.sdc \
  $(LIBSET)/ss.lib.list $(LIBSET)/macros.lib.list $(LIBSET)/lef.list $(LIBSET)/macros.lef.list \
  $(LIBSET)/dont_use.txt $(VARIANT_SETTINGS)
PNR_CHECK := $(PNR_ENV) openroad -exit -no_splash flow/check_floorplan.tcl

.PHONY: floorplan place pnr-place check-floorplan check-floorplan-fails layout-image pnr-force

floorplan: $(PNR_DIR)/3_pdn.odb
place: $(PNR_DIR)/5_place.odb
pnr-place: place check-floorplan

# Stage NAME, SCRIPT, INPUTS
define pnr_stage
$(PNR_DIR)/$(1).sum: $(2) $(3) $(PNR_COMMON) pnr-force
	@mkdir -p $(PNR_DIR)/logs
	@new=$$@.$$$$$$$$.new; { echo '$(PNR_RUN) $(2)'; sha256sum $(2) $(3) $(PNR_COMMON); } > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sum
	@echo "layout stage $(1)"
	@start=$$$$(date +%s.%N); \
	$(PNR_RUN) $(2) > $(PNR_DIR)/logs/$(1).log 2>&1 \
	  || { tail -30 $(PNR_DIR)/logs/$(1).log; exit 1; }; \
	echo "layout stage $(1): $$$$(echo "$$$$(date +%s.%N) - $$$$start" | bc) s" | tee -a $(PNR_DIR)/logs/runtime.txt
	@touch $$@
endef

$(eval $(call pnr_stage,1_floorplan,flow/floorplan.tcl,$(PNR_NETLIST)))
$(eval $(call pnr_stage,2_scan,flow/scan_insert.tcl,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_pdn,flow/pdn.tcl,$(PNR_DIR)/2_scan.odb))
$(eval $(call pnr_stage,4_stitch,flow/scan_stitch.tcl,$(PNR_DIR)/3_pdn.odb))
$(eval $(call pnr_stage,5_place,flow/place.tcl,$(PNR_DIR)/4_stitch.odb))

pnr-force:

$(FLOORPLAN_DEF): $(PNR_DIR)/1_floorplan.odb
$(PLACED_DEF): $(PNR_DIR)/5_place.odb

# Floorplan and scan targets, at the floorplan and after placement
check-floorplan: $(FLOORPLAN_DEF) $(PLACED_DEF)
	@for def in $(FLOORPLAN_DEF) $(PLACED_DEF); do \
	  PNR_CHECK_DEF=$$def $(PNR_CHECK) > $$def.check.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|check_floorplan)|Error' $$def.check.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# The check must catch a slot A macro that is not mirrored
check-floorplan-fails: $(PLACED_DEF)
	@sed -E '0,/(slot\\\[0\\\][^ ]* fakeram_256x128 .*\)) FN ;/s//\1 N ;/' $(PLACED_DEF) > $(PNR_DIR)/flipped.def
	@! cmp -s $(PLACED_DEF) $(PNR_DIR)/flipped.def || { echo "no slot A macro found to flip"; exit 1; }
	@PNR_CHECK_DEF=$(PNR_DIR)/flipped.def $(PNR_CHECK) > $(PNR_DIR)/flipped.check.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|check_floorplan)' $(PNR_DIR)/flipped.check.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL  macro_orientation' $(PNR_DIR)/flipped.check.log; then \
	    echo "check-floorplan-fails: the flipped macro was caught"; \
	  else \
	    echo "check-floorplan-fails: the check passed a flipped macro"; exit 1; \
	  fi

layout-image: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PNR_IMAGE_DEF=$(PLACED_DEF) PNR_IMAGE=doc/layout.png \
	  openroad -exit -no_splash flow/layout_image.tcl > $(PNR_DIR)/logs/layout_image.log 2>&1

# Clock-gating checks of every clock gate at a stage (5_place, 6_cts or later).
# The report runs on four cores of its own, with the stages' command line left
# as it is, so that asking for it never redoes a stage.
GATING_STAGE ?= 6_cts
GATING_CPUS ?= 0-3
GATING_RUN := $(PNR_ENV) taskset -c $(GATING_CPUS) laypnr -exit -no_splash -threads 4

.PHONY: gating-report
gating-report: $(PNR_DIR)/$(GATING_STAGE).odb flow/report_gating.tcl
	@mkdir -p $(PNR_DIR)/reports
	PNR_GATING_STAGE=$(GATING_STAGE) PNR_GATING_REPORT=$(PNR_DIR)/reports/$(GATING_STAGE)_gating.rpt \
	  $(GATING_RUN) flow/report_gating.tcl > $(PNR_DIR)/logs/$(GATING_STAGE)_gating.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/logs/$(GATING_STAGE)_gating.log; exit 1; }
	@head -12 $(PNR_DIR)/reports/$(GATING_STAGE)_gating.rpt
