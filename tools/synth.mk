# Synthesis (gatesyn) and its equivalence check (eqcheck)

BUILD ?= build
LIBSET := $(BUILD)/libset
# A variant with its own RTL setting gives its folder and defines
SYNTH_DIR ?= $(BUILD)/synth
RTL_DEFINES ?=
SYNTH_NETLIST := $(SYNTH_DIR)/spr_recon.v
RTL_LIST := rtl/files.f
RTL_SOURCES := $(shell sed -e 's/[#].*//' -e 's://.*::' $(RTL_LIST) 2>/dev/null)
EQUIV_DIR := $(SYNTH_DIR)/equiv

.PHONY: libset synth equiv-synth

libset: $(LIBSET)/ss.lib.list

$(LIBSET)/ss.lib.list: scripts/libset.sh
	bash scripts/libset.sh $(LIBSET)

# The script writes every list of the set
$(addprefix $(LIBSET)/,ff.lib.list tt.lib.list macros.lib.list macros.lef.list lef.list gds.list dont_use.txt): $(LIBSET)/ss.lib.list ;

synth: $(SYNTH_NETLIST)

# Stages of an older run must not mix with the new ones. The equivalence
# folder stays, since a check may still be running on its own copies.
$(SYNTH_NETLIST): tools/synth.tcl $(RTL_LIST) $(RTL_SOURCES) constraints/flow.sdc constraints/func.sdc $(LIBSET)/ss.lib.list
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(RTL_LIST) $(LIBSET) $(SYNTH_DIR) "$(RTL_DEFINES)" > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log
	@grep -E '^worst slack' $(SYNTH_DIR)/results.txt
	@cat $(SYNTH_DIR)/cells_by_module.txt

# eqcheck refuses links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. Only exit 0 is a proof.
equiv-synth: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(SYNTH_NETLIST) $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(EQUIV_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ cat tools/equiv_synth.yaml; \
	  echo "liberty_files: [$$(sed "s/.*/'&'/" $(LIBSET)/ss.lib.list $(LIBSET)/macros.lib.list | paste -sd,)]"; } \
	  > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.log run.log | tail -1; echo "eqcheck exit $$status"; exit $$status; }

# The routed netlist against the RTL. Scan is held off by scan_en = 0, and the
# scan outputs, which the RTL ties low, leave both designs.
EQUIV_FINAL_DIR ?= $(BUILD)/equiv-final
LAYOUT_DIR ?= $(BUILD)/pnr
FINAL_NETLIST ?= $(LAYOUT_DIR)/final.v

.PHONY: equiv-final equiv-final-fails

equiv-final: $(FINAL_NETLIST) $(RTL_SOURCES) $(LIBSET)/ss.lib.list tools/equiv_synth.yaml
	rm -rf $(EQUIV_FINAL_DIR)
	mkdir -p $(EQUIV_FINAL_DIR)/in
	gatesyn ref --top spr_recon --remove-port scan_out $(addprefix -D ,$(RTL_DEFINES)) \
	  $(addprefix --lib ,$(shell cat $(LIBSET)/ss.lib.list $(LIBSET)/macros.lib.list)) \
	  -o $(EQUIV_FINAL_DIR)/in/reference.v --findings $(EQUIV_FINAL_DIR)/in/reference.findings \
	  $(RTL_SOURCES) > $(EQUIV_FINAL_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_FINAL_DIR)/ref.log; exit 1; }
	python3 scripts/drop_port.py scan_out $(FINAL_NETLIST) $(EQUIV_FINAL_DIR)/in/spr_recon.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_FINAL_DIR)/in/stages
	{ cat tools/equiv_synth.yaml; \
	  echo "liberty_files: [$$(sed "s/.*/'&'/" $(LIBSET)/ss.lib.list $(LIBSET)/macros.lib.list | paste -sd,)]"; } \
	  > $(EQUIV_FINAL_DIR)/job.yaml
	cd $$(realpath $(EQUIV_FINAL_DIR)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.log run.log | tail -1; echo "eqcheck exit $$status"; exit $$status; }

# The check must refuse a netlist with one AND gate made an OR, with a
# counterexample. Listed miss of the low-power layout: there the first AND
# gate is a resizer's remap cell in u_vector, and the changed netlist ends
# undecided (exit 2), which the check refuses but proves nothing of; the run
# passes only while that is its verdict and the miss is listed under the
# layout's own key.
EQUIV_FINAL_FAILS_KEY := equiv-final-fails$(CHECK_KEY_SUFFIX).undecided

equiv-final-fails: $(FINAL_NETLIST)
	mkdir -p $(EQUIV_FINAL_DIR)-bad
	sed '0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(FINAL_NETLIST) > $(EQUIV_FINAL_DIR)-bad/final.v
	@! cmp -s $(FINAL_NETLIST) $(EQUIV_FINAL_DIR)-bad/final.v || { echo "no AND gate found to change"; exit 1; }
	@if $(MAKE) --no-print-directory equiv-final FINAL_NETLIST=$(EQUIV_FINAL_DIR)-bad/final.v \
	    EQUIV_FINAL_DIR=$(EQUIV_FINAL_DIR)-bad/run > $(EQUIV_FINAL_DIR)-bad/make.log 2>&1; then \
	  echo "equiv-final-fails: the changed gate was proved equal"; exit 1; \
	fi; \
	if grep -q 'eqcheck exit 1$$' $(EQUIV_FINAL_DIR)-bad/make.log; then \
	  grep -h 'Verdict' $(EQUIV_FINAL_DIR)-bad/make.log | tail -1 | cut -c1-160; \
	  echo "equiv-final-fails: the changed gate was caught"; \
	elif grep -q 'eqcheck exit 2$$' $(EQUIV_FINAL_DIR)-bad/make.log \
	    && grep -q '^$(EQUIV_FINAL_FAILS_KEY) ' signoff/pending; then \
	  grep -h 'Verdict' $(EQUIV_FINAL_DIR)-bad/make.log | tail -1 | cut -c1-160; \
	  echo "equiv-final-fails: refused without a counterexample, listed miss $(EQUIV_FINAL_FAILS_KEY)"; \
	else \
	  tail -5 $(EQUIV_FINAL_DIR)-bad/make.log; echo "equiv-final-fails: no counterexample verdict"; exit 1; \
	fi
