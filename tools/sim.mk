# Simulation of the top-level testbench with Poppy, which takes Verilator's options

BUILD ?= build
SIM_DIR ?= $(BUILD)/sim
RTL_DEFINES ?=
SIM_RTL := $(shell sed -e 's/[#].*//' -e 's://.*::' rtl/files.f 2>/dev/null)
SIM_MODELS := $(wildcard models/*.v)
SIM_BENCH := tb/spr_model.sv tb/spr_tb.sv tb/spr_bounds.sv
SIM_BINARY := $(SIM_DIR)/obj/Vspr_tb
SIM_PERIOD_NS ?= 0.952

# Runs by name; a run's plusargs are +test=NAME unless given here
SIM_RUNS := review random-1 random-2 overlap narrow backpressure reset_core reset_axi errors latency workload registers \
  overlap_store left_rows unready_edge
sim_args_random-1 := +test=random +seed=1
sim_args_random-2 := +test=random +seed=2
sim_args = $(or $(sim_args_$(1)),+test=$(1))

.PHONY: sim sim-build

sim-build: $(SIM_BINARY)

$(SIM_BINARY): rtl/files.f $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) tools/sim.mk
	@mkdir -p $(SIM_DIR)
	poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --build-jobs 4 --top-module spr_tb -Mdir $(SIM_DIR)/obj -o Vspr_tb $(addprefix +define+,$(RTL_DEFINES)) \
	  $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -30 $(SIM_DIR)/build.log; exit 1; }

# One run: its figures, its first errors and its verdict, with the log in build/sim
sim-%: $(SIM_BINARY)
	@start=$$(date +%s.%N); \
	  $(SIM_BINARY) $(call sim_args,$*) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$*.log 2>&1; \
	  end=$$(date +%s.%N); \
	  grep -E '^(FIGURE|ERROR)' $(SIM_DIR)/$*.log | head -12 | sed 's/^/$*: /'; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$*.log | tail -1); \
	  printf '%s: %s in %.2f s\n' $* "$${verdict:-no verdict}" $$(echo "$$end - $$start" | bc); \
	  [ "$$verdict" = "BENCH PASS" ]

# Every run, failing at the end if any failed
sim: $(SIM_BINARY)
	@failed=0; \
	  for run in $(SIM_RUNS); do $(MAKE) --no-print-directory sim-$$run || failed=1; done; \
	  exit $$failed
