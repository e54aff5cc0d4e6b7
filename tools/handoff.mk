# Hand-off views of the routed spr_recon (laypnr running flow/handoff.tcl and
# the view checks, one corner a session)

BUILD ?= build
PNR_DIR ?= $(BUILD)/pnr
LIBSET ?= $(BUILD)/libset
PYTHON_EXE ?= python3
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)-work
HANDOFF_SOURCE ?= final
HANDOFF_CPUS ?= 0-7
HANDOFF_THREADS ?= 4

# Model port slacks may differ from the flat ones by a few ps, since the model
# lumps each port's wire into one pin load and interpolates its tables. On the
# first routed layout the most was 3.2 ps (SS). A lost or wrong arc leaves a
# port timed on one side only, or moves it by tens of ps.
HANDOFF_TOLERANCE ?= 5

HANDOFF_CORNERS := ss tt ff
HANDOFF_CHECK_CORNERS := ss tt ff
HANDOFF_MODES := func shift
LAYOUT_DIR ?= $(PNR_DIR)
HANDOFF_ODB := $(LAYOUT_DIR)/$(HANDOFF_SOURCE).odb
HANDOFF_SPEF := $(LAYOUT_DIR)/$(HANDOFF_SOURCE).spef
HANDOFF_DEF := $(LAYOUT_DIR)/$(HANDOFF_SOURCE).def
# The routed layout under judgement (LAYOUT_DIR): each layout has its own final.gds.
HANDOFF_GDS := $(LAYOUT_DIR)/$(HANDOFF_SOURCE).gds
HANDOFF_LOGS := $(HANDOFF_WORK)/logs

HANDOFF_ENV := PNR_DIR=$(LAYOUT_DIR) PNR_LIBSET=$(LIBSET) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
  HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_SPEF=$(HANDOFF_SPEF)
HANDOFF_RUN := taskset -c $(HANDOFF_CPUS) laypnr -exit -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_COMMON := flow/handoff.tcl flow/settings.tcl flow/load.tcl $(HANDOFF_ODB) $(LIBSET)/macros.lib.list
HANDOFF_SDC := $(PYTHON_EXE) scripts/handoff_sdc.py

HANDOFF_VIEWS := spr_recon.gds spr_recon.v spr_recon.pg.v spr_recon.lef \
  $(foreach corner,$(HANDOFF_CORNERS),spr_recon_$(corner).lib spr_recon_$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),spr_recon_$(mode)_$(corner).sdc))
HANDOFF_CHECKS := $(HANDOFF_WORK)/abstract.ok $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_WORK)/model_$(corner).ok)

.PHONY: handoff handoff-views handoff-model-fails handoff-abstract-fails

handoff: $(HANDOFF_DIR)/MANIFEST $(HANDOFF_CHECKS)
	@cat $(HANDOFF_WORK)/check_abstract.log $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_WORK)/check_model_$(corner).log) \
	  | grep -E '^(ok|FAIL|note|check_)'
	@echo "handoff: $$(($$(wc -l < $(HANDOFF_DIR)/MANIFEST) - 2)) files in $(HANDOFF_DIR)"

handoff-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

# A session of the layout tool: NAME, environment, log
define handoff_session
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff $(1)"
	@$(HANDOFF_ENV) $(2) $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	  || { tail -30 $(HANDOFF_LOGS)/$(1).log; exit 1; }
endef

# Layout views, once
$(HANDOFF_DIR)/spr_recon.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/spr_recon.v $(HANDOFF_DIR)/spr_recon.pg.v $(HANDOFF_DIR)/spr_recon.lef &: $(HANDOFF_COMMON)
	$(call handoff_session,layout,HANDOFF_CORNER=ss HANDOFF_STEP=layout)

# Views of one corner: CORNER
define handoff_corner
$(HANDOFF_WORK)/arrival_func_$(1).txt $(HANDOFF_WORK)/ports_signoff_$(1).txt &: \
  $(HANDOFF_COMMON) $(HANDOFF_SPEF) constraints/func.sdc $(LIBSET)/$(1).lib.list
	$$(call handoff_session,arrival_func_$(1),HANDOFF_CORNER=$(1) HANDOFF_STEP=arrival HANDOFF_MODE=func)

$(HANDOFF_WORK)/arrival_shift_$(1).txt: $(HANDOFF_COMMON) $(HANDOFF_SPEF) constraints/shift.sdc $(LIBSET)/$(1).lib.list
	$$(call handoff_session,arrival_shift_$(1),HANDOFF_CORNER=$(1) HANDOFF_STEP=arrival HANDOFF_MODE=shift)

$(HANDOFF_WORK)/arrivals_$(1).txt: $(HANDOFF_WORK)/arrival_func_$(1).txt $(HANDOFF_WORK)/arrival_shift_$(1).txt
	cat $$^ > $$@

$(HANDOFF_DIR)/spr_recon_func_$(1).sdc: constraints/func.sdc $(HANDOFF_WORK)/arrivals_$(1).txt scripts/handoff_sdc.py
	$(HANDOFF_SDC) $$< --mode func --corner $(1) --arrivals $(HANDOFF_WORK)/arrivals_$(1).txt --out $$@

$(HANDOFF_DIR)/spr_recon_shift_$(1).sdc: constraints/shift.sdc $(HANDOFF_WORK)/arrivals_$(1).txt scripts/handoff_sdc.py
	$(HANDOFF_SDC) $$< --mode shift --corner $(1) --arrivals $(HANDOFF_WORK)/arrivals_$(1).txt --out $$@

$(HANDOFF_WORK)/model_func_$(1).sdc: constraints/func.sdc $(HANDOFF_WORK)/arrivals_$(1).txt scripts/handoff_sdc.py
	$(HANDOFF_SDC) $$< --mode func --corner $(1) --arrivals $(HANDOFF_WORK)/arrivals_$(1).txt --out $$@ --model

$(HANDOFF_WORK)/wrapper_func_$(1).sdc: constraints/func.sdc $(HANDOFF_WORK)/arrivals_$(1).txt scripts/handoff_sdc.py
	$(HANDOFF_SDC) $$< --mode func --corner $(1) --arrivals $(HANDOFF_WORK)/arrivals_$(1).txt --out $$@ --wrapper

$(HANDOFF_DIR)/spr_recon_$(1).lib: $(HANDOFF_COMMON) $(HANDOFF_SPEF) $(HANDOFF_WORK)/model_func_$(1).sdc $(LIBSET)/$(1).lib.list
	$$(call handoff_session,model_$(1),HANDOFF_CORNER=$(1) HANDOFF_STEP=model)

# One extraction deck serves every corner, so each corner's file is the same.
$(HANDOFF_DIR)/spr_recon_$(1).spef: $(HANDOFF_SPEF)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_WORK)/ports_flat_$(1).txt: $(HANDOFF_COMMON) $(HANDOFF_SPEF) $(HANDOFF_DIR)/spr_recon_func_$(1).sdc $(LIBSET)/$(1).lib.list
	$$(call handoff_session,flat_$(1),HANDOFF_CORNER=$(1) HANDOFF_STEP=flat)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# Model check: CORNER, model file, folder, log; the log must end in the
# summary line.
define handoff_model_check
	@MODEL_CORNER=$(1) MODEL_LIB=$(2) MODEL_SDC=$(HANDOFF_WORK)/wrapper_func_$(1).sdc \
	  MODEL_NETLIST=$(HANDOFF_DIR)/spr_recon.v MODEL_FLAT=$(HANDOFF_WORK)/ports_flat_$(1).txt \
	  MODEL_SIGNOFF=$(HANDOFF_WORK)/ports_signoff_$(1).txt MODEL_WORK=$(3) \
	  MODEL_TOLERANCE=$(HANDOFF_TOLERANCE) PNR_LIBSET=$(LIBSET) \
	  $(HANDOFF_RUN) flow/check_model.tcl > $(4) 2>&1; echo "exit $$?" >> $(4)
	@grep -E '^(ok|FAIL|note|check_model)' $(4)
	@grep -q '^check_model: $(1), ' $(4) || { tail -20 $(4); echo "check_model did not finish at $(1)"; exit 1; }
endef

$(HANDOFF_WORK)/model_%.ok: $(HANDOFF_DIR)/spr_recon_%.lib $(HANDOFF_WORK)/wrapper_func_%.sdc \
  $(HANDOFF_WORK)/ports_flat_%.txt $(HANDOFF_WORK)/ports_signoff_%.txt $(HANDOFF_DIR)/spr_recon.v flow/check_model.tcl
	@rm -f $@
	$(call handoff_model_check,$*,$<,$(HANDOFF_WORK)/model,$(HANDOFF_WORK)/check_model_$*.log)
	@grep -q '^check_model: $*, .* 0 failed$$' $(HANDOFF_WORK)/check_model_$*.log \
	  && grep -q '^exit 0$$' $(HANDOFF_WORK)/check_model_$*.log
	@touch $@

# The check must find the setup arc of cmd_valid missing from a model copy.
handoff-model-fails: $(HANDOFF_DIR)/spr_recon_ss.lib $(HANDOFF_WORK)/wrapper_func_ss.sdc \
  $(HANDOFF_WORK)/ports_flat_ss.txt $(HANDOFF_WORK)/ports_signoff_ss.txt $(HANDOFF_DIR)/spr_recon.v flow/check_model.tcl
	@awk '$$0 == "    pin(\"cmd_valid\") {" { pin = 1 } \
	  pin && $$0 == "    }" { pin = 0 } \
	  pin && $$0 == "      timing() {" { group = $$0 "\n"; open = 1; next } \
	  open { group = group $$0 "\n"; if ($$0 == "      }") { open = 0; \
	    if (!dropped && group ~ /timing_type : setup_rising;/) dropped = 1; else printf "%s", group }; next } \
	  { print } \
	  END { exit !dropped }' $< > $(HANDOFF_WORK)/spr_recon_ss.no_arc.lib \
	  || { echo "handoff-model-fails: no setup arc of cmd_valid to remove"; exit 1; }
	$(call handoff_model_check,ss,$(HANDOFF_WORK)/spr_recon_ss.no_arc.lib,$(HANDOFF_WORK)/model_no_arc,$(HANDOFF_WORK)/check_model_no_arc.log)
	@log=$(HANDOFF_WORK)/check_model_no_arc.log; \
	  if grep -q '^exit 1$$' $$log && grep -q '^FAIL  setup_paths .*cmd_valid (flat [0-9.-]*, model INF)' $$log \
	    && [ $$(grep -c '^FAIL' $$log) -eq 1 ]; then \
	    echo "handoff-model-fails: the missing arc of cmd_valid was caught"; \
	  else \
	    echo "handoff-model-fails: the check did not fail on the missing arc alone"; exit 1; \
	  fi

# Abstract check: LEF, log
define handoff_abstract_check
	@ABSTRACT_LEF=$(1) ABSTRACT_DEF=$(HANDOFF_DEF) PNR_LIBSET=$(LIBSET) \
	  $(HANDOFF_RUN) flow/check_abstract.tcl > $(2) 2>&1; echo "exit $$?" >> $(2)
	@grep -E '^(ok|FAIL|check_abstract)' $(2)
endef

$(HANDOFF_WORK)/abstract.ok: $(HANDOFF_DIR)/spr_recon.lef $(HANDOFF_DEF) flow/check_abstract.tcl
	@rm -f $@
	$(call handoff_abstract_check,$<,$(HANDOFF_WORK)/check_abstract.log)
	@grep -q '^check_abstract: .* 0 failed$$' $(HANDOFF_WORK)/check_abstract.log \
	  && grep -q '^exit 0$$' $(HANDOFF_WORK)/check_abstract.log
	@touch $@

# The check must find cmd_valid one M4 track (48 nm) north of where the DEF has it.
handoff-abstract-fails: $(HANDOFF_DIR)/spr_recon.lef $(HANDOFF_DEF) flow/check_abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	@awk '$$0 == "  PIN cmd_valid" { pin = 1 } \
	  pin && $$1 == "RECT" { printf "        RECT  %s %.3f %s %.3f ;\n", $$2, $$3 + 0.048, $$4, $$5 + 0.048; pin = 0; moved = 1; next } \
	  { print } \
	  END { exit !moved }' $< > $(HANDOFF_WORK)/spr_recon.moved.lef \
	  || { echo "handoff-abstract-fails: no pin cmd_valid to move"; exit 1; }
	$(call handoff_abstract_check,$(HANDOFF_WORK)/spr_recon.moved.lef,$(HANDOFF_WORK)/check_abstract_moved.log)
	@log=$(HANDOFF_WORK)/check_abstract_moved.log; \
	  if grep -q '^exit 1$$' $$log && grep -q '^FAIL  signal_pins .*1 differ: cmd_valid ' $$log \
	    && [ $$(grep -c '^FAIL' $$log) -eq 1 ]; then \
	    echo "handoff-abstract-fails: the moved pin cmd_valid was caught"; \
	  else \
	    echo "handoff-abstract-fails: the check did not fail on the moved pin alone"; exit 1; \
	  fi

$(HANDOFF_DIR)/MANIFEST: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) scripts/manifest.py
	$(PYTHON_EXE) scripts/manifest.py $(HANDOFF_DIR) --name MANIFEST --expect $(HANDOFF_VIEWS)
