# Figures for the integration notes: pin order, clock insertion per corner and
# the phase window between the two clock pins (laypnr running the OpenROAD
# scripts in flow/ on the routed database and its extracted wires)

BUILD ?= build
PNR_DIR ?= $(BUILD)/pnr
LIBSET ?= $(BUILD)/libset
PYTHON_EXE ?= python3
INTEGRATION_DIR ?= $(BUILD)/integration
INTEGRATION_CPUS ?= 0-7
INTEGRATION_THREADS ?= 4

LAYOUT_DIR ?= $(PNR_DIR)
INTEGRATION_DEF ?= $(LAYOUT_DIR)/final.def
INTEGRATION_LAYOUT ?= $(LAYOUT_DIR)/final.odb
INTEGRATION_SPEF ?= $(LAYOUT_DIR)/final.spef
INTEGRATION_CLOCK_CORNERS ?= ss tt ff
INTEGRATION_PHASE_CORNERS ?= ss ff

# One session per corner, never two at once on the same cores
INTEGRATION_RUN = PNR_LIBSET=$(LIBSET) INTEGRATION_LAYOUT=$(INTEGRATION_LAYOUT) INTEGRATION_SPEF=$(INTEGRATION_SPEF) \
  taskset -c $(INTEGRATION_CPUS) laypnr -exit -no_splash -threads $(INTEGRATION_THREADS)
INTEGRATION_INPUTS := flow/settings.tcl flow/load.tcl constraints/func.sdc $(INTEGRATION_LAYOUT) $(INTEGRATION_SPEF)

.PHONY: integration pin-orders pin-orders-fails clock-corners clock-corners-fails phase-window phase-window-fails

integration: pin-orders clock-corners phase-window

# Pin order tables
pin-orders: $(INTEGRATION_DIR)/pins.rst

$(INTEGRATION_DIR)/pins.rst: $(INTEGRATION_DEF) scripts/pin_orders.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/pin_orders.py $(INTEGRATION_DEF) $@ --require west east north

# A signal pin moved to the middle of the die must stop the tables. The copy
# keeps the header and the pins and drops the rest of the layout.
pin-orders-fails: $(INTEGRATION_DEF) scripts/pin_orders.py
	@mkdir -p $(INTEGRATION_DIR)/faults
	@planted=$(INTEGRATION_DIR)/faults/pin_inside.def; log=$(INTEGRATION_DIR)/faults/pin_inside.log; \
	  awk '/^DIEAREA/ { cx = int(($$3 + $$7) / 2); cy = int(($$4 + $$8) / 2) } \
	    /^COMPONENTS / { skip = 1 } \
	    /^PINS / { pins = 1 } \
	    !skip && pins && !moved && /^ *- / && /USE SIGNAL/ { name = $$2; signal = 1 } \
	    signal && /\+ (FIXED|PLACED) \(/ { sub(/\( *-?[0-9]+ +-?[0-9]+ *\)/, "( " cx " " cy " )"); signal = 0; moved = 1; \
	      print "planted: " name " moved to ( " cx " " cy " )" > "/dev/stderr" } \
	    !skip { print } \
	    /^END COMPONENTS/ { skip = 0 } \
	    /^END PINS/ { print "END DESIGN"; exit }' $(INTEGRATION_DEF) > $$planted 2> $$log; \
	  grep -q '^planted:' $$log || { echo "pin-orders-fails: no signal pin found to move"; exit 1; }; \
	  $(PYTHON_EXE) scripts/pin_orders.py $$planted $(INTEGRATION_DIR)/faults/pins.rst >> $$log 2>&1; status=$$?; \
	  rm -f $$planted $(INTEGRATION_DIR)/faults/pins.rst; cat $$log; \
	  if [ $$status -ne 0 ] && grep -q 'touches no die edge' $$log; then \
	    echo "pin-orders-fails: the pin inside the die was refused"; \
	  else \
	    echo "pin-orders-fails: the tables were written, or refused for another reason (exit $$status)"; exit 1; \
	  fi

# Insertion from each clock port to register and macro clock pins
clock-corners: flow/report_clock_corners.tcl $(INTEGRATION_INPUTS)
	@mkdir -p $(INTEGRATION_DIR); failed=0; \
	  for corner in $(INTEGRATION_CLOCK_CORNERS); do \
	    log=$(INTEGRATION_DIR)/clock_$$corner.log; \
	    INTEGRATION_CORNER=$$corner $(INTEGRATION_RUN) flow/report_clock_corners.tcl > $$log 2>&1; status=$$?; \
	    grep -E '^(corner|FAIL|report_clock_corners)|^'$$corner' ' $$log; \
	    [ $$status -eq 0 ] && grep -q "^report_clock_corners: $$corner done" $$log || { echo "clock-corners: $$corner failed (exit $$status)"; failed=1; }; \
	  done; \
	  exit $$failed

# A corner without a library list must fail, not report
clock-corners-fails: flow/report_clock_corners.tcl
	@mkdir -p $(INTEGRATION_DIR)/faults
	@log=$(INTEGRATION_DIR)/faults/clock_no_corner.log; \
	  INTEGRATION_CORNER=planted $(INTEGRATION_RUN) flow/report_clock_corners.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^(FAIL|report_clock_corners)' $$log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL  cannot read .*planted.lib.list' $$log; then \
	    echo "clock-corners-fails: the missing corner was refused"; \
	  else \
	    echo "clock-corners-fails: not refused for the missing corner (exit $$status)"; exit 1; \
	  fi

# Largest phase error of s_axi_aclk against clk that the timed crossings allow
phase-window: flow/report_phase_window.tcl $(INTEGRATION_INPUTS)
	@mkdir -p $(INTEGRATION_DIR); failed=0; \
	  for corner in $(INTEGRATION_PHASE_CORNERS); do \
	    log=$(INTEGRATION_DIR)/phase_$$corner.log; \
	    INTEGRATION_CORNER=$$corner $(INTEGRATION_RUN) flow/report_phase_window.tcl > $$log 2>&1; status=$$?; \
	    grep -E '^(corner|ok|FAIL|window|report_phase_window)|^'$$corner' ' $$log; \
	    [ $$status -eq 0 ] && grep -q "^report_phase_window: $$corner done" $$log || { echo "phase-window: $$corner failed (exit $$status)"; failed=1; }; \
	  done; \
	  exit $$failed

# A window widened by 5 ps must fail at its edges and nowhere else
phase-window-fails: flow/report_phase_window.tcl $(INTEGRATION_INPUTS)
	@mkdir -p $(INTEGRATION_DIR)/faults
	@log=$(INTEGRATION_DIR)/faults/phase_widened.log; \
	  INTEGRATION_CORNER=ss INTEGRATION_PLANT_WIDEN=5 $(INTEGRATION_RUN) flow/report_phase_window.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^(FAIL|report_phase_window)' $$log; \
	  caught=$$(grep -cE '^FAIL  (all|registers)_(late|early)_edge ' $$log); \
	  others=$$(grep -E '^FAIL ' $$log | grep -cvE '^FAIL  (all|registers)_(late|early)_edge '); \
	  if [ $$status -ne 0 ] && [ $$caught -eq 4 ] && [ $$others -eq 0 ]; then \
	    echo "phase-window-fails: all four widened edges were caught"; \
	  else \
	    echo "phase-window-fails: $$caught of 4 edges caught, $$others other failures (exit $$status)"; exit 1; \
	  fi
