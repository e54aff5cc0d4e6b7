# Clock tree and routed layout checks, and the planted faults that each must catch

BUILD ?= build
PNR_DIR ?= $(BUILD)/pnr
PYTHON_EXE ?= python3
LIBSET ?= $(BUILD)/libset
CHECK_DIR ?= $(BUILD)/checks
CHECK_CPUS ?= 0-7
CHECK_FAULTS := $(CHECK_DIR)/faults

CHECK_FLOORPLAN_DEF := $(PNR_DIR)/1_floorplan.def
CHECK_PLACED_DEF := $(PNR_DIR)/5_place.def
# The routed layout under judgement (LAYOUT_DIR in the Makefile)
LAYOUT_DIR ?= $(PNR_DIR)
CHECK_FINAL_DEF := $(LAYOUT_DIR)/final.def
CHECK_FINAL_SPEF := $(LAYOUT_DIR)/final.spef
CHECK_SLVT_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

CHECK_RUN := PNR_LIBSET=$(LIBSET) taskset -c $(CHECK_CPUS) openroad -exit -no_splash
CHECK_LINES := grep -E '^(ok|FAIL|check_)|^Error'

.PHONY: check-clocks check-clocks-listed check-clocks-log check-routed check-fails

# Tree targets on the routed, extracted layout
check-clocks: $(CHECK_FINAL_DEF)
	@mkdir -p $(CHECK_DIR)
	@PNR_CHECK_DEF=$(CHECK_FINAL_DEF) PNR_CHECK_SPEF=$(CHECK_FINAL_SPEF) \
	  $(CHECK_RUN) flow/check_clocks.tcl > $(CHECK_DIR)/clocks.log 2>&1; status=$$?; \
	  $(CHECK_LINES) $(CHECK_DIR)/clocks.log; \
	  exit $$status

# Listed misses of the tree check: the check runs, and this passes while no
# item outside the list fails. A listed target that is met is reported, so
# that the list can shrink.
CHECK_CLOCKS_MISSES := $(shell sed -n 's/^check-clocks$(CHECK_KEY_SUFFIX)\.\([a-z_]*\) .*/\1/p' signoff/pending)

check-clocks-listed: check-clocks-log
	@grep -q '^check_clocks: ' $(CHECK_DIR)/clocks.log || { echo "check-clocks-listed: the check did not finish"; exit 1; }; \
	  failed=$$(grep -E '^FAIL ' $(CHECK_DIR)/clocks.log | awk '{print $$2}' | sort | xargs); \
	  unlisted=$$(for item in $$failed; do case " $(CHECK_CLOCKS_MISSES) " in *" $$item "*) ;; *) echo $$item;; esac; done | xargs); \
	  met=$$(for item in $(CHECK_CLOCKS_MISSES); do case " $$failed " in *" $$item "*) ;; *) echo $$item;; esac; done | xargs); \
	  [ -z "$$met" ] || echo "check-clocks-listed: listed but met now: $$met"; \
	  if [ -n "$$unlisted" ]; then echo "check-clocks-listed: failed and not listed: $$unlisted"; exit 1; fi; \
	  echo "check-clocks-listed: failed only as listed ($${failed:-nothing})"

check-clocks-log: $(CHECK_FINAL_DEF)
	@mkdir -p $(CHECK_DIR)
	@PNR_CHECK_DEF=$(CHECK_FINAL_DEF) PNR_CHECK_SPEF=$(CHECK_FINAL_SPEF) \
	  $(CHECK_RUN) flow/check_clocks.tcl > $(CHECK_DIR)/clocks.log 2>&1; \
	  $(CHECK_LINES) $(CHECK_DIR)/clocks.log; true

# Floorplan, scan, layer and threshold targets on the routed layout
check-routed: $(CHECK_FINAL_DEF)
	@mkdir -p $(CHECK_DIR)
	@PNR_CHECK_DEF=$(CHECK_FINAL_DEF) $(CHECK_RUN) flow/check_floorplan.tcl > $(CHECK_DIR)/routed.log 2>&1; status=$$?; \
	  $(CHECK_LINES) $(CHECK_DIR)/routed.log; \
	  exit $$status

# Fail test NAME, FAULT, DEF, CHECKER, pattern of the FAIL lines it must cause
# The checker must exit non-zero, show a FAIL line of the planted kind and no
# other FAIL line. An empty FAULT runs the checker on the DEF as it is.
define check_fail
check-fail-$(1): $(3) scripts/plant_def_fault.py $(4)
	@mkdir -p $(CHECK_FAULTS)
	@log=$(CHECK_FAULTS)/$(1).log; def=$(CHECK_FAULTS)/$(1).def; \
	  if [ -n "$(2)" ]; then \
	    $(PYTHON_EXE) scripts/plant_def_fault.py $(2) $(3) $$$$def --slvt-lef $(CHECK_SLVT_LEF) > $$$$log 2>&1 \
	      || { cat $$$$log; exit 1; }; \
	  else \
	    def=$(3); echo "planted: none, $(3) as it is" > $$$$log; \
	  fi; \
	  PNR_CHECK_DEF=$$$$def $(CHECK_RUN) $(4) >> $$$$log 2>&1; status=$$$$?; \
	  [ "$$$$def" = "$(3)" ] || rm -f $$$$def; \
	  caught=$$$$(grep -E '^FAIL  ($(5))' $$$$log); \
	  others=$$$$(grep -E '^FAIL ' $$$$log | grep -v -E '^FAIL  ($(5))'); \
	  echo "$(1): $$$$(grep '^planted:' $$$$log | head -1)"; \
	  if [ $$$$status -ne 0 ] && [ -n "$$$$caught" ] && [ -z "$$$$others" ]; then \
	    echo "$$$$caught" | sed 's/^/  caught: /'; \
	  else \
	    echo "  not caught for its reason (exit $$$$status)"; \
	    grep -E '^(FAIL|Error)' $$$$log | head -5 | sed 's/^/  /'; \
	    exit 1; \
	  fi
endef

$(eval $(call check_fail,outline,die_area,$(CHECK_FLOORPLAN_DEF),flow/check_floorplan.tcl,outline\b))
$(eval $(call check_fail,slvt,slvt,$(CHECK_PLACED_DEF),flow/check_floorplan.tcl,no_slvt +1 SLVT cells))
$(eval $(call check_fail,pins,pin_layer,$(CHECK_PLACED_DEF),flow/check_floorplan.tcl,pins +1 misplaced.* on left M3))
$(eval $(call check_fail,scan,scan_cut,$(CHECK_PLACED_DEF),flow/check_floorplan.tcl,scan_chains +chain [0-9]+ ends after))
$(eval $(call check_fail,routing,route_layer,$(CHECK_FINAL_DEF),flow/check_floorplan.tcl,routing_layers .*routed on M8))
$(eval $(call check_fail,clock_tree,,$(CHECK_PLACED_DEF),flow/check_clocks.tcl,(axi_)?clk_(insertion|skew)))

CHECK_FAIL_TESTS := outline slvt pins scan routing clock_tree
.PHONY: $(addprefix check-fail-,$(CHECK_FAIL_TESTS))

# Every planted fault, each caught for its own reason; -j runs them side by side
check-fails: $(addprefix check-fail-,$(CHECK_FAIL_TESTS))
	@echo "check-fails: $(words $(CHECK_FAIL_TESTS)) planted faults caught"

# A derivative's floorplan check run on the released block's floorplan must
# fail on the outline and the starting utilization, and on nothing else. The
# released floorplan is built without this command line's settings.
RELEASED_FLOORPLAN_DEF := $(BUILD)/pnr/1_floorplan.def

.PHONY: check-floorplan-variant-fails
check-floorplan-variant-fails:
	@[ -n "$(PNR_VARIANT)" ] || { echo "check-floorplan-variant-fails: no variant is set"; exit 1; }
	@mkdir -p $(CHECK_FAULTS)
	@env -u PNR_VARIANT -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory $(RELEASED_FLOORPLAN_DEF) \
	  > $(CHECK_FAULTS)/released_floorplan_build.log 2>&1 \
	  || { tail -20 $(CHECK_FAULTS)/released_floorplan_build.log; exit 1; }
	@log=$(CHECK_FAULTS)/released_floorplan.log; \
	  PNR_CHECK_DEF=$(RELEASED_FLOORPLAN_DEF) $(CHECK_RUN) flow/check_floorplan.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^(FAIL|check_floorplan)' $$log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL  outline' $$log && grep -q '^FAIL  utilization' $$log \
	    && grep -q '^check_floorplan: 2 failed$$' $$log; then \
	    echo "check-floorplan-variant-fails: the released floorplan was refused for its outline and utilization"; \
	  else \
	    echo "check-floorplan-variant-fails: the released floorplan was not refused for both (exit $$status)"; exit 1; \
	  fi
