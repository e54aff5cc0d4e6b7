# Planted out-of-range reads, which the bounds checks must catch

BOUNDS_DIR := $(BUILD)/bounds
BOUNDS_DEFINE := $(BOUNDS_DIR)/plant.vh
BOUNDS_BENCH := $(BOUNDS_DEFINE) $(filter-out tb/spr_bounds.sv,$(SIM_BENCH)) tb/spr_bounds.sv
BOUNDS_BINARY := $(BOUNDS_DIR)/obj/Vspr_tb
BOUNDS_RUN ?= review

.PHONY: bench-bounds-fails

# The simulator reads every file as one unit, so a define in a file placed
# ahead of the bench turns the plants on without a new simulator option.
$(BOUNDS_DEFINE): tb/bounds.mk
	@mkdir -p $(@D)
	echo '`define SPR_BOUNDS_PLANT' > $@

# One planted run: PLANT. Leaves its log in the shell variable log.
define bounds_run
log=$(BOUNDS_DIR)/$(1).log; \
  $(BOUNDS_BINARY) $(call sim_args,$(BOUNDS_RUN)) +period_ns=$(SIM_PERIOD_NS) +bounds_plant=$(1) > $$log 2>&1; \
  grep -E '^BOUNDS PLANT|BOUNDS spr_tb' $$log | head -3 | sed 's/^/$(1): /'
endef

# history and literal must be caught in their own module. idle puts the
# selects of unused lanes past the end, which must pass unnoticed. The
# planted build is the simulation build with SIM_DIR moved, and no rule here
# names its binary, or the inner make would take that rule and call itself.
bench-bounds-fails: $(BOUNDS_DEFINE) tb/spr_bounds.sv
	@$(MAKE) --no-print-directory SIM_DIR=$(BOUNDS_DIR) SIM_BENCH="$(BOUNDS_BENCH)" sim-build
	@failed=0; \
	$(call bounds_run,history); \
	if grep -q '^BOUNDS PLANT history' $$log && grep -q 'BOUNDS spr_tb\.dut\.u_luma\.u_merge\.u_bounds\.lane\[[0-9]*\]: history lane' $$log; then \
	  echo "bench-bounds-fails: history selects past the end were caught in the luma merge"; \
	else echo "bench-bounds-fails: history selects past the end were not caught"; failed=1; fi; \
	$(call bounds_run,idle); \
	if grep -q '^BOUNDS PLANT idle' $$log && ! grep -q 'BOUNDS spr_tb' $$log && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then \
	  echo "bench-bounds-fails: selects past the end on idle lanes passed, as they must"; \
	else echo "bench-bounds-fails: selects past the end on idle lanes did not pass cleanly"; failed=1; fi; \
	$(call bounds_run,literal); \
	if grep -q '^BOUNDS PLANT literal' $$log && grep -q 'BOUNDS spr_tb\.dut\.u_luma\.u_addrgen\.u_litwin\.u_bounds\.word\[0\]: literal word 0' $$log; then \
	  echo "bench-bounds-fails: a ring read past the end in a cycle without a take was caught"; \
	else echo "bench-bounds-fails: a ring read past the end was not caught"; failed=1; fi; \
	exit $$failed
