# Gate of the routed stage (laypnr running flow/check_route_gate.tcl), and the
# planted faults that it must catch

BUILD ?= build
PNR_DIR ?= $(BUILD)/pnr
# The routed layout under judgement: release 1.1's ECO layout by default
LAYOUT_DIR ?= $(PNR_DIR)
GATE_DIR ?= $(BUILD)/gate
GATE_CPUS ?= 0-7
GATE_THREADS ?= 4
LIBSET ?= $(BUILD)/libset
PYTHON_EXE ?= python3
GATE_PENDING ?= signoff/pending
GATE_FAULTS := $(GATE_DIR)/faults

GATE_RUN := PNR_DIR=$(LAYOUT_DIR) PNR_LIBSET=$(LIBSET) PNR_GATE_PENDING=$(GATE_PENDING) \
  taskset -c $(GATE_CPUS) laypnr -exit -no_splash -threads $(GATE_THREADS) flow/check_route_gate.tcl
GATE_LINES := grep -E '^(ok|FAIL|listed|route_gate)|^\[ERROR|^Error'

.PHONY: route-gate route-gate-fails

# A run passes only with exit 0 and its own summary of no failure, so that a
# crash or a script stopped half way fails too.
route-gate: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef flow/check_route_gate.tcl
	@mkdir -p $(GATE_DIR)
	@log=$(GATE_DIR)/route_gate.log; \
	  $(GATE_RUN) > $$log 2>&1; status=$$?; \
	  $(GATE_LINES) $$log; \
	  if [ $$status -ne 0 ] || [ "$$(grep '^route_gate: [0-9]* failed$$' $$log | tail -1)" != "route_gate: 0 failed" ]; then \
	    echo "route-gate: failed (exit $$status), log in $$log"; exit 1; \
	  fi

# Fail test NAME, FAULT, SOURCE, variable that points the gate at the copy,
# pattern of the items that must fail. The gate must exit non-zero, finish
# with its summary, fail the planted item and no other.
define gate_fail
route-gate-fail-$(1): $(3) $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef scripts/plant_route_fault.py flow/check_route_gate.tcl
	@mkdir -p $(GATE_FAULTS)/$(1)
	@log=$(GATE_FAULTS)/$(1)/gate.log; copy=$(GATE_FAULTS)/$(1)/$(notdir $(3)); \
	  $(PYTHON_EXE) scripts/plant_route_fault.py $(2) $(3) $$$$copy \
	    --lef $$$$(cat $(LIBSET)/lef.list $(LIBSET)/macros.lef.list) > $$$$log 2>&1 || { cat $$$$log; exit 1; }; \
	  $(4)=$$$$copy $(GATE_RUN) >> $$$$log 2>&1; status=$$$$?; \
	  case $$$$copy in *.def) rm -f $$$$copy;; esac; \
	  caught=$$$$(grep -E '^FAIL  ($(5)) ' $$$$log); \
	  others=$$$$(grep -E '^FAIL ' $$$$log | grep -v -E '^FAIL  ($(5)) '); \
	  finished=$$$$(grep -c '^route_gate: [0-9]* failed$$$$' $$$$log); \
	  echo "route-gate-fail-$(1): $$$$(grep '^planted:' $$$$log | head -1)"; \
	  if [ $$$$status -ne 0 ] && [ -n "$$$$caught" ] && [ -z "$$$$others" ] && [ $$$$finished -eq 1 ]; then \
	    echo "$$$$caught" | sed 's/^/  caught: /'; \
	  else \
	    echo "  not caught for its reason (exit $$$$status)"; \
	    grep -E '^(FAIL|Error|\[ERROR)' $$$$log | head -5 | sed 's/^/  /'; \
	    exit 1; \
	  fi
endef

$(eval $(call gate_fail,period,period,constraints/func.sdc,PNR_GATE_FUNC_SDC,func_(ss|ff)_setup))
$(eval $(call gate_fail,unrouted,unrouted,$(LAYOUT_DIR)/final.def,PNR_GATE_DEF,routed_nets))
$(eval $(call gate_fail,supply,supply,$(LAYOUT_DIR)/final.def,PNR_GATE_DEF,supply_pins))
$(eval $(call gate_fail,overlap,overlap,$(LAYOUT_DIR)/final.def,PNR_GATE_DEF,placement))
$(eval $(call gate_fail,unconstrained,unconstrained,constraints/func.sdc,PNR_GATE_FUNC_SDC,func_unconstrained))
$(eval $(call gate_fail,sdc-port,sdc_port,constraints/func.sdc,PNR_GATE_FUNC_SDC,func_sdc))
$(eval $(call gate_fail,drc,drc_report,$(LAYOUT_DIR)/reports,PNR_GATE_REPORTS,router_drc))

GATE_FAIL_TESTS := period unrouted supply overlap unconstrained sdc-port drc
.PHONY: $(addprefix route-gate-fail-,$(GATE_FAIL_TESTS))

# Every planted fault, each caught for its own reason; -j runs them side by side
route-gate-fails: $(addprefix route-gate-fail-,$(GATE_FAIL_TESTS))
	@echo "route-gate-fails: $(words $(GATE_FAIL_TESTS)) planted faults caught"
