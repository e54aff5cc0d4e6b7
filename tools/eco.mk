# The hold ECO of release 1.1 on the routed release 1.0 layout (laypnr running
# flow/eco.tcl). The plan, extraction, timing and GDS around it are in eco.mk.
#
# The stage uses the checksum stamps of pnr.mk: it is redone only when its
# script, the settings, the constraints, the library lists, the plan, the
# start database or the command line change.

ECO_RUN := PNR_DIR=$(PNR_DIR) PNR_LIBSET=$(LIBSET) ECO_DIR=$(ECO_DIR) ECO_PLAN=$(ECO_DIR)/plan.tsv \
  taskset -c $(PNR_CPUS) laypnr -exit -no_splash -threads $(PNR_THREADS)
ECO_STAGE_INPUTS := flow/eco.tcl flow/corners.tcl $(PNR_COMMON) $(LIBSET)/ff.lib.list \
  $(ECO_DIR)/plan.tsv $(PNR_DIR)/final.odb

$(eval $(call route_step,eco_stage,$(ECO_RUN) flow/eco.tcl,$(ECO_STAGE_INPUTS),$(ECO_DIR)/final.odb))

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb
