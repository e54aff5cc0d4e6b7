# The hold ECO on a routed layout: release 1.2's on its own, as release 1.1's
# on release 1.0's and the compact derivative's on its own at commit 58e55cf
#
#   before.spef, before/   the routed layout extracted and timed in every
#                          session of the round (OpenROAD's extractor and timer,
#                          one corner and one mode a session, as sign-off)
#   plan.tsv               the delay buffers that each short pin gets
#   final.odb/.def/.v      the ECO layout (the stage in tools/eco.mk)
#   final.spef, after/     the ECO layout extracted and timed the same way
#   final.gds              its GDS
#
# eco-targets judges the ECO layout's tables against release 1.1's targets,
# which release 1.2 keeps; eco-targets-fails must see a short hold and a
# planted phase-window miss fail them. eco-agreement compares the round's
# timing of a layout with a sign-off run's, end by end.

ECO_CPUS ?= 0-14
ECO_EXTRACT_THREADS ?= 4
ECO_SIGNOFF_TIMING ?= $(BUILD)/signoff/spr_recon/timing
ECO_AGREEMENT_TABLES ?= $(ECO_DIR)/before

ECO_EXTRACT = PNR_LIBSET=$(LIBSET) taskset -c $(ECO_CPUS) openroad -exit -no_splash -threads $(ECO_EXTRACT_THREADS) flow/eco_extract.tcl
ECO_EXTRACT_INPUTS := flow/eco_extract.tcl flow/settings.tcl flow/load.tcl $(LIBSET)/lef.list $(LIBSET)/macros.lef.list
ECO_TIMING = PNR_LIBSET=$(LIBSET) ECO_CPUS=$(ECO_CPUS) bash scripts/eco_timing.sh
ECO_TIMING_INPUTS := scripts/eco_timing.sh flow/eco_timing.tcl flow/settings.tcl flow/load.tcl \
  constraints/func.sdc constraints/shift.sdc $(LIBSET)/ss.lib.list $(LIBSET)/ff.lib.list $(LIBSET)/macros.lib.list \
  $(LIBSET)/lef.list $(LIBSET)/macros.lef.list

.PHONY: eco eco-gds eco-targets eco-targets-fails eco-agreement

eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef
eco-gds: $(ECO_DIR)/final.gds

# The routed layout before the ECO, extracted and timed
$(eval $(call route_step,eco_extract_before,ECO_DEF=$(PNR_DIR)/final.def ECO_SPEF=$(ECO_DIR)/before.spef $(ECO_EXTRACT),\
  $(ECO_EXTRACT_INPUTS) $(PNR_DIR)/final.def,$(ECO_DIR)/before.spef))
$(eval $(call route_step,eco_timing_before,$(ECO_TIMING) $(PNR_DIR)/final.def $(ECO_DIR)/before.spef $(ECO_DIR)/before,\
  $(ECO_TIMING_INPUTS) $(PNR_DIR)/final.def $(ECO_DIR)/before.spef,$(ECO_DIR)/before/sessions.txt))

# The plan
$(eval $(call route_step,eco_plan,python3 scripts/eco_plan.py $(ECO_DIR)/before $(ECO_DIR)/plan.tsv,\
  scripts/eco_plan.py $(ECO_DIR)/before/sessions.txt,$(ECO_DIR)/plan.tsv))

# The ECO layout, extracted and timed
$(eval $(call route_step,eco_extract,ECO_DEF=$(ECO_DIR)/final.def ECO_SPEF=$(ECO_DIR)/final.spef $(ECO_EXTRACT),\
  $(ECO_EXTRACT_INPUTS) $(ECO_DIR)/final.def,$(ECO_DIR)/final.spef))
$(eval $(call route_step,eco_timing_after,$(ECO_TIMING) $(ECO_DIR)/final.def $(ECO_DIR)/final.spef $(ECO_DIR)/after,\
  $(ECO_TIMING_INPUTS) $(ECO_DIR)/final.def $(ECO_DIR)/final.spef,$(ECO_DIR)/after/sessions.txt))

$(eval $(call route_step,eco_gds,PNR_DIR=$(ECO_DIR) PNR_LIBSET=$(LIBSET) $(PYTHON_EXE) flow/gds.py,\
  flow/gds.py $(ECO_DIR)/final.def $(LIBSET)/gds.list $(LIBSET)/lef.list $(LIBSET)/macros.lef.list,$(ECO_DIR)/final.gds))

# Release 1.1's targets on the ECO layout
eco-targets: $(ECO_DIR)/after/sessions.txt scripts/eco_targets.py
	python3 scripts/eco_targets.py $(ECO_DIR)/after

# The same targets must refuse the layout before the ECO for its short hold,
# and a copy of the ECO layout's tables whose crossing hold with s_axi_aclk
# 30 ps late at FF is planted 1 ps negative for the phase window. The window
# is planted because a layout before the ECO can meet it on its own.
ECO_TARGETS_PLANTED := $(ECO_DIR)/targets-planted

eco-targets-fails: $(ECO_DIR)/before/sessions.txt $(ECO_DIR)/after/sessions.txt scripts/eco_targets.py
	@python3 scripts/eco_targets.py $(ECO_DIR)/before > $(ECO_DIR)/targets_before.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|eco_targets)' $(ECO_DIR)/targets_before.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  hold_ff' $(ECO_DIR)/targets_before.log; then \
	    echo "eco-targets-fails: the layout before the ECO was caught for its short hold"; \
	  else \
	    echo "eco-targets-fails: the layout before the ECO was not refused for its hold (exit $$status)"; exit 1; \
	  fi
	@rm -rf $(ECO_TARGETS_PLANTED); mkdir -p $(ECO_TARGETS_PLANTED); \
	  cp $(ECO_DIR)/after/*.tsv $(ECO_TARGETS_PLANTED)/; \
	  sed -i 's/^worst\tmin\t.*/worst\tmin\t-1.0/' $(ECO_TARGETS_PLANTED)/late_ff.tsv; \
	  ! cmp -s $(ECO_DIR)/after/late_ff.tsv $(ECO_TARGETS_PLANTED)/late_ff.tsv || { echo "eco-targets-fails: nothing planted"; exit 1; }; \
	  python3 scripts/eco_targets.py $(ECO_TARGETS_PLANTED) > $(ECO_TARGETS_PLANTED)/targets.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|eco_targets)' $(ECO_TARGETS_PLANTED)/targets.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  window_late_ff' $(ECO_TARGETS_PLANTED)/targets.log \
	    && [ "$$(grep -c '^FAIL' $(ECO_TARGETS_PLANTED)/targets.log)" -eq 1 ]; then \
	    echo "eco-targets-fails: the planted phase-window miss was caught, and nothing else"; \
	  else \
	    echo "eco-targets-fails: the planted phase-window miss was not caught alone (exit $$status)"; exit 1; \
	  fi

# The round's timing against a sign-off run's, on the same layout
eco-agreement: $(ECO_AGREEMENT_TABLES)/sessions.txt scripts/eco_agreement.py
	python3 scripts/eco_agreement.py $(ECO_AGREEMENT_TABLES) $(ECO_SIGNOFF_TIMING)

# Release 1.1's hand-off views against release 1.0's, built from its layout
ECO_VIEWS_BEFORE ?= $(BUILD)/handoff-1.0

.PHONY: handoff-1.0 views-compare views-compare-fails

handoff-1.0:
	$(MAKE) --no-print-directory handoff LAYOUT_DIR=$(PNR_DIR) HANDOFF_DIR=$(ECO_VIEWS_BEFORE) HANDOFF_WORK=$(ECO_VIEWS_BEFORE)-work

views-compare: scripts/compare_views.py
	python3 scripts/compare_views.py $(ECO_VIEWS_BEFORE) $(HANDOFF_DIR) --rst $(ECO_DIR)/views_compare.rst

# A pin renamed in a copy of the new abstract must fail the comparison
views-compare-fails: scripts/compare_views.py
	@planted=$(ECO_DIR)/views-planted; rm -rf $$planted; mkdir -p $$planted; \
	  cp $(HANDOFF_DIR)/spr_recon_*.lib $$planted/; \
	  sed '0,/^\( *PIN \)\([^ ]*\)$$/s//\1\2_planted/' $(HANDOFF_DIR)/spr_recon.lef > $$planted/spr_recon.lef; \
	  ! cmp -s $(HANDOFF_DIR)/spr_recon.lef $$planted/spr_recon.lef || { echo "views-compare-fails: no pin found to rename"; exit 1; }; \
	  python3 scripts/compare_views.py $(HANDOFF_DIR) $$planted > $$planted/compare.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|compare_views)' $$planted/compare.log | head -5; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL .*_planted' $$planted/compare.log; then \
	    echo "views-compare-fails: the renamed pin was caught"; \
	  else \
	    echo "views-compare-fails: the renamed pin was not caught (exit $$status)"; exit 1; \
	  fi

# Picture of the ECO's buffers over the die (doc/layout_eco.png)
.PHONY: eco-map
eco-map: $(ECO_DIR)/final.def scripts/eco_map.py
	$(PYTHON_EXE) scripts/eco_map.py $(ECO_DIR)/final.def doc/layout_eco.png $(LIBSET)/macros.lef.list
