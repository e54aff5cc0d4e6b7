# Layout after placement (laypnr running the OpenROAD stage scripts in flow/,
# KLayout for the GDS merge)
#
# The stages use the checksum stamps of pnr.mk: a stage is redone only when its
# script, the settings, the constraints, the library lists, the previous
# database or the command line change.

PYTHON_EXE ?= python3
FINAL_DEF := $(PNR_DIR)/final.def
FINAL_GDS := $(PNR_DIR)/final.gds
ROUTE_COMMON := flow/corners.tcl $(LIBSET)/ff.lib.list

.PHONY: cts groute route gds ir pnr-final

cts: $(PNR_DIR)/6_cts.odb
groute: $(PNR_DIR)/7_groute.odb
route: $(PNR_DIR)/final.odb
gds: $(FINAL_GDS)
ir: $(PNR_DIR)/reports/ir.rpt
pnr-final: gds

$(eval $(call pnr_stage,6_cts,flow/cts.tcl,$(ROUTE_COMMON) $(PNR_DIR)/5_place.odb))
$(eval $(call pnr_stage,final,flow/route.tcl,$(ROUTE_COMMON) $(PNR_DIR)/6_cts.odb))

$(FINAL_DEF): $(PNR_DIR)/final.odb

# Steps that write no database: NAME, COMMAND, INPUTS, OUTPUT
define route_step
$(PNR_DIR)/$(1).sum: $(3) pnr-force
	@mkdir -p $(PNR_DIR)/logs
	@new=$$@.$$$$$$$$.new; { echo '$(2)'; sha256sum $(3); } > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(4): $(PNR_DIR)/$(1).sum
	@echo "layout step $(1)"
	@start=$$$$(date +%s.%N); \
	$(2) > $(PNR_DIR)/logs/$(1).log 2>&1 \
	  || { tail -30 $(PNR_DIR)/logs/$(1).log; exit 1; }; \
	echo "layout step $(1): $$$$(echo "$$$$(date +%s.%N) - $$$$start" | bc) s" | tee -a $(PNR_DIR)/logs/runtime.txt
	@touch $$@
endef

# Global route alone, to judge settings before the detailed route
$(eval $(call route_step,7_groute,PNR_GLOBAL_ONLY=1 $(PNR_RUN) flow/route.tcl,\
  flow/route.tcl $(ROUTE_COMMON) $(PNR_COMMON) $(PNR_DIR)/6_cts.odb,$(PNR_DIR)/7_groute.odb))

$(eval $(call route_step,gds,$(PNR_ENV) $(PYTHON_EXE) flow/gds.py,\
  flow/gds.py $(FINAL_DEF) $(LIBSET)/gds.list $(LIBSET)/lef.list $(LIBSET)/macros.lef.list,$(FINAL_GDS)))

$(eval $(call route_step,ir,$(PNR_RUN) flow/ir.tcl,\
  flow/ir.tcl $(PNR_COMMON) $(LIBSET)/tt.lib.list $(PNR_DIR)/final.odb,$(PNR_DIR)/reports/ir.rpt))
