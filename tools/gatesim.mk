# Gate-level simulation of the routed netlist with Poppy: scan shift and each reset alone

BUILD ?= build
PNR_DIR ?= $(BUILD)/pnr
PYTHON_EXE ?= python3
GATESIM_DIR ?= $(BUILD)/gatesim
LAYOUT_DIR ?= $(PNR_DIR)
GATESIM_NETLIST := $(LAYOUT_DIR)/final.v
GATESIM_SEED ?= 1
GATESIM_CPUS ?= 0-7

# The kit has RVT models only; the LVT ones are copies under the other suffix,
# made in the build folder. Its UDPs are guarded, so the copies skip them.
GATESIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATESIM_RVT := $(sort $(wildcard $(GATESIM_KIT)/asap7sc7p5t_*_RVT_*.v))
GATESIM_LVT := $(patsubst %,$(GATESIM_DIR)/cells/%,$(subst _RVT_,_LVT_,$(notdir $(GATESIM_RVT))))
GATESIM_MACROS := models/fakeram_256x128.v models/fakeregfile_128x64.v models/fakeregfile_64x64.v
GATESIM_CELLS := $(GATESIM_DIR)/cells.f

GATESIM_SIM := taskset -c $(GATESIM_CPUS) poppy sim -nospecify --threads 4 --build-threads 4 \
  --seed $(GATESIM_SEED) +seed=$(GATESIM_SEED) -f $(GATESIM_CELLS)

.PHONY: gatesim gatesim-scan gatesim-reset gatesim-reset-core gatesim-scan-fails gatesim-reset-fails

gatesim: gatesim-scan gatesim-reset

$(GATESIM_DIR)/cells/%: tools/gatesim.mk
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(GATESIM_KIT)/$(subst _LVT_,_RVT_,$*) > $@

$(GATESIM_CELLS): $(GATESIM_LVT) $(GATESIM_MACROS) tools/gatesim.mk
	@[ -n "$(GATESIM_RVT)" ] || { echo "no ASAP7 cell models under $(GATESIM_KIT)"; exit 1; }
	@printf '%s\n' $(GATESIM_RVT) $(GATESIM_LVT) $(abspath $(GATESIM_MACROS)) > $@

# Scan chain lengths and polarities, traced in the netlist
$(GATESIM_DIR)/chains.f: $(GATESIM_NETLIST) scripts/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/scan_chains.py $(GATESIM_NETLIST) --out $@ > $(GATESIM_DIR)/chains.log \
	  || { cat $(GATESIM_DIR)/chains.log; exit 1; }
	@cat $(GATESIM_DIR)/chains.log

# One run: NAME, NETLIST, TESTBENCH, TOP, PLUSARGS. Leaves the log, the exit
# status and the verdict line in the shell variables log, status and verdict.
define gatesim_run
log=$(GATESIM_DIR)/$(1).log; start=$$(date +%s.%N); \
  $(GATESIM_SIM) $(2) $(3) --top $(4) $(5) > $$log 2>&1; status=$$?; \
  verdict=$$(grep -E '^(SCAN|RESET) (PASS|FAIL)' $$log | tail -1); \
  printf '%s: %s, exit %s, %.1f s\n' $(1) "$${verdict:-no verdict}" $$status $$(echo "$$(date +%s.%N) - $$start" | bc)
endef

gatesim-scan: $(GATESIM_DIR)/chains.f $(GATESIM_CELLS) tb/spr_scan_tb.sv
	@$(call gatesim_run,scan,$(GATESIM_NETLIST),tb/spr_scan_tb.sv,spr_scan_tb,-f $(GATESIM_DIR)/chains.f); \
	  grep -E '^SCAN (shifting|chain|macro)' $$log; \
	  [ $$status -eq 0 ] && [ "$$verdict" = "SCAN PASS" ]

gatesim-reset: $(GATESIM_NETLIST) $(GATESIM_CELLS) tb/spr_reset_tb.sv
	@mkdir -p $(GATESIM_DIR); failed=0; \
	for run in power_up axi; do \
	  $(call gatesim_run,reset-$$run,$(GATESIM_NETLIST),tb/spr_reset_tb.sv,spr_reset_tb,+reset=$$run); \
	  grep -E '^RESET ERROR' $$log | head -5; \
	  [ $$status -eq 0 ] && [ "$$verdict" = "RESET PASS $$run" ] || failed=1; \
	done; \
	exit $$failed

# Listed miss: the core reset alone, with a slave that was never reset, leaves
# cmd_ready unknown. The run is kept and reported, and passes only while every
# error is on cmd_ready and the miss is listed under the layout's own key.
GATESIM_RESET_CORE_KEY := gatesim-reset-core$(CHECK_KEY_SUFFIX).cmd_ready

gatesim-reset-core: $(GATESIM_NETLIST) $(GATESIM_CELLS) tb/spr_reset_tb.sv
	@mkdir -p $(GATESIM_DIR); \
	$(call gatesim_run,reset-core,$(GATESIM_NETLIST),tb/spr_reset_tb.sv,spr_reset_tb,+reset=core); \
	grep -E '^RESET ERROR' $$log | head -3; \
	others=$$(grep -E '^RESET ERROR' $$log | grep -cv ': cmd_ready is '); \
	if [ "$$verdict" != "RESET FAIL core" ] || [ "$$others" != 0 ]; then \
	  echo "gatesim-reset-core: the verdict changed ($${verdict:-none}, $$others errors off cmd_ready), update the list of misses"; exit 1; \
	elif grep -q '^$(GATESIM_RESET_CORE_KEY) ' signoff/pending; then \
	  echo "gatesim-reset-core: listed miss $(GATESIM_RESET_CORE_KEY)"; \
	else echo "gatesim-reset-core: cmd_ready unknown, and $(GATESIM_RESET_CORE_KEY) is not listed"; exit 1; fi

# Planted faults, each of which must fail its run for its own reason
GATESIM_FAULTS := $(GATESIM_DIR)/faults

# Chains whose tally shows a wrong or unknown bit
gatesim_failed_chains = grep -E '^SCAN chain' $$log | grep -v ' 0 wrong, 0 unknown' | sed -E 's/^SCAN chain +([0-9]+):.*/\1/' | xargs

gatesim-scan-fails: $(GATESIM_DIR)/chains.f $(GATESIM_CELLS) tb/spr_scan_tb.sv scripts/plant_fault.py
	@mkdir -p $(GATESIM_FAULTS); failed=0; \
	perl -pe 's/(\+chain_length_3=)(\d+)/$$1.($$2+1)/e' $(GATESIM_DIR)/chains.f > $(GATESIM_FAULTS)/length.f; \
	$(call gatesim_run,faults/length,$(GATESIM_NETLIST),tb/spr_scan_tb.sv,spr_scan_tb,-f $(GATESIM_FAULTS)/length.f); \
	chains=$$($(gatesim_failed_chains)); \
	if [ "$$verdict" = "SCAN FAIL: 1 checks failed" ] && [ "$$chains" = "3" ]; then \
	  echo "gatesim-scan-fails: chain 3 one flop too long was caught on chain 3 alone"; \
	else echo "gatesim-scan-fails: chain 3 one flop too long gave failing chains '$$chains'"; failed=1; fi; \
	perl -pe 's/(\+chain_inverted_15=)([01])/$$1.(1-$$2)/e' $(GATESIM_DIR)/chains.f > $(GATESIM_FAULTS)/polarity.f; \
	$(call gatesim_run,faults/polarity,$(GATESIM_NETLIST),tb/spr_scan_tb.sv,spr_scan_tb,-f $(GATESIM_FAULTS)/polarity.f); \
	chains=$$($(gatesim_failed_chains)); \
	if [ "$$verdict" = "SCAN FAIL: 1 checks failed" ] && [ "$$chains" = "15" ]; then \
	  echo "gatesim-scan-fails: chain 15 with the wrong polarity was caught on chain 15 alone"; \
	else echo "gatesim-scan-fails: chain 15 with the wrong polarity gave failing chains '$$chains'"; failed=1; fi; \
	$(PYTHON_EXE) scripts/plant_fault.py $(GATESIM_NETLIST) --out $(GATESIM_FAULTS)/enable.v \
	  --macro-enable fakeram_256x128 || exit 1; \
	$(call gatesim_run,faults/enable,$(GATESIM_FAULTS)/enable.v,tb/spr_scan_tb.sv,spr_scan_tb,-f $(GATESIM_DIR)/chains.f); \
	chains=$$($(gatesim_failed_chains)); \
	grep -E '^SCAN macro' $$log; \
	if [ "$$verdict" = "SCAN FAIL: 1 checks failed" ] && [ -z "$$chains" ] \
	  && grep -q 'macro enable 1 during shift' $$log; then \
	  echo "gatesim-scan-fails: a store macro enabled in shift was caught"; \
	else echo "gatesim-scan-fails: a store macro enabled in shift was not caught"; failed=1; fi; \
	rm -f $(GATESIM_FAULTS)/enable.v; \
	exit $$failed

gatesim-reset-fails: $(GATESIM_NETLIST) $(GATESIM_CELLS) tb/spr_reset_tb.sv scripts/plant_fault.py
	@mkdir -p $(GATESIM_FAULTS); failed=0; \
	for fault in "core lit_ready rst_n" "axi s_axi_bvalid s_axi_aresetn"; do \
	  set -- $$fault; \
	  $(PYTHON_EXE) scripts/plant_fault.py $(GATESIM_NETLIST) --out $(GATESIM_FAULTS)/reset-$$2.v \
	    --reset-tie $$2 $$3 || exit 1; \
	  $(call gatesim_run,faults/reset-$$2,$(GATESIM_FAULTS)/reset-$$2.v,tb/spr_reset_tb.sv,spr_reset_tb,+reset=$$1); \
	  if [ "$$verdict" = "RESET FAIL $$1" ] && grep -qE "^RESET ERROR $$1, in reset edge 0: $$2 is [01]*x" $$log; then \
	    echo "gatesim-reset-fails: $$2 without its reset stayed unknown in the $$1 run"; \
	  else echo "gatesim-reset-fails: $$2 without its reset was not caught in the $$1 run"; failed=1; fi; \
	  rm -f $(GATESIM_FAULTS)/reset-$$2.v; \
	done; \
	exit $$failed

# Macro clock pin duty on the workload run of the routed netlist. With the
# low-power RTL every pin must toggle only in the cycles in which its port
# acts; on an ungated layout, macro-duty-counts reports the counts alone.
GATESIM_DUTY := $(GATESIM_DIR)/duty
MACRO_CLOCK_PINS := 18

# NAME, NETLIST, judge options
define macro_duty_run
mkdir -p $(GATESIM_DUTY)/$(1); \
  $(PYTHON_EXE) scripts/macro_duty.py monitor $(2) --out $(GATESIM_DUTY)/$(1)/spr_duty_tb.sv || exit 1; \
  start=$$(date +%s.%N); \
  $(GATESIM_SIM) $(2) tb/spr_model.sv tb/spr_tb.sv $(GATESIM_DUTY)/$(1)/spr_duty_tb.sv --top spr_duty_tb \
    +test=workload +period_ns=$(SIM_PERIOD_NS) > $(GATESIM_DUTY)/$(1)/workload.log 2>&1; status=$$?; \
  printf 'macro-duty %s: workload run exit %s, %.1f s\n' $(1) $$status $$(echo "$$(date +%s.%N) - $$start" | bc); \
  python3 scripts/macro_duty.py judge $(GATESIM_DUTY)/$(1)/workload.log --pins $(MACRO_CLOCK_PINS) $(3) \
    > $(GATESIM_DUTY)/$(1)/duty.txt; judged=$$?
endef

.PHONY: macro-duty macro-duty-counts macro-duty-fails

macro-duty: $(GATESIM_NETLIST) $(GATESIM_CELLS) scripts/macro_duty.py tb/spr_tb.sv tb/spr_model.sv
	@$(call macro_duty_run,layout,$(GATESIM_NETLIST),--gated); cat $(GATESIM_DUTY)/layout/duty.txt; exit $$judged

macro-duty-counts: $(GATESIM_NETLIST) $(GATESIM_CELLS) scripts/macro_duty.py tb/spr_tb.sv tb/spr_model.sv
	@$(call macro_duty_run,counts,$(GATESIM_NETLIST),); cat $(GATESIM_DUTY)/counts/duty.txt; exit $$judged

# The check must refuse the layout with one macro clock gate held open
macro-duty-fails: $(GATESIM_NETLIST) $(GATESIM_CELLS) scripts/macro_duty.py scripts/plant_fault.py
	@mkdir -p $(GATESIM_DUTY)/open; \
	$(PYTHON_EXE) scripts/plant_fault.py $(GATESIM_NETLIST) --out $(GATESIM_DUTY)/open/final.v \
	  --gate-open 'u_sram/u_clock_gate/u_icg$$' > $(GATESIM_DUTY)/open/plant.log || { cat $(GATESIM_DUTY)/open/plant.log; exit 1; }; \
	cat $(GATESIM_DUTY)/open/plant.log; \
	$(call macro_duty_run,open,$(GATESIM_DUTY)/open/final.v,--gated); \
	rm -f $(GATESIM_DUTY)/open/final.v; \
	grep -E '^FAIL' $(GATESIM_DUTY)/open/duty.txt; \
	if [ $$judged -eq 1 ] && [ "$$(grep -c '^FAIL' $(GATESIM_DUTY)/open/duty.txt)" = 1 ] \
	  && grep -q 'edges in cycles in which its port is idle' $(GATESIM_DUTY)/open/duty.txt; then \
	  echo "macro-duty-fails: the gate held open was caught on its pin alone"; \
	else echo "macro-duty-fails: the gate held open was not caught on its pin alone"; exit 1; fi
