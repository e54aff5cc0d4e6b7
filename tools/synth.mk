# Synthesis (gatesyn) and its equivalence check (eqcheck)

BUILD ?= build
LIBSET := $(BUILD)/libset
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/spr_recon.v
RTL_LIST := rtl/files.f
RTL_SOURCES := $(shell sed -e 's/[#].*//' -e 's://.*::' $(RTL_LIST) 2>/dev/null)
EQUIV_DIR := $(SYNTH_DIR)/equiv

.PHONY: libset synth equiv-synth

libset: $(LIBSET)/ss.lib.list

$(LIBSET)/ss.lib.list: scripts/libset.sh
	bash scripts/libset.sh $(LIBSET)

synth: $(SYNTH_NETLIST)

# Stages of an older run must not mix with the new ones. The equivalence
# folder stays, since a check may still be running on its own copies.
$(SYNTH_NETLIST): tools/synth.tcl $(RTL_LIST) $(RTL_SOURCES) constraints/flow.sdc constraints/func.sdc $(LIBSET)/ss.lib.list
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(RTL_LIST) $(LIBSET) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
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
