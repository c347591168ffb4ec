# Own checks of release 1.3 with Poppy and laypnr: four-state and checker
# runs of its function, scan shift, flat timing, the views, the hand-off
# constraints and the read-back of the 1.3 top with the 1.2 matcher. See
# tools/README.rst.
ifndef TOOLS_ECO_1_3_CHECKS_MK
TOOLS_ECO_1_3_CHECKS_MK := 1

include flow/metal_eco.mk
include flow/spares.mk
include tools/sim.mk
include tools/checkers.mk
include tools/spares_checks.mk

.PHONY: check-fourstate-1-3 check-checkers-1-3 check-scan-1-3 flat-timing-1-3 views-eco-1-3 \
	check-handoff-sdc-1-3 check-views-readback-1-3

# The top on the 1.3 function; the matcher is 1.2's and checked in its own run
FOURSTATE_1_3_DIR := $(BUILD)/fourstate_1_3
check-fourstate-1-3: $(ECO13_SRC)/applied.txt
	@mkdir -p $(FOURSTATE_1_3_DIR)
	@failed=""; \
	$(call fourstate_level,tme_top,$(ECO13_SRC)/rtl,$(FOURSTATE_1_3_DIR)/tme_top.log,$(ECO13_SRC)/tb); \
	if [ -n "$$failed" ]; then echo "four-state check of $(ECO13_LEVEL) failed"; exit 1; fi; \
	echo "four-state check of $(ECO13_LEVEL) passed"

CHECKERS_1_3_DIR := $(BUILD)/checkers_1_3
check-checkers-1-3: $(ECO13_SRC)/applied.txt
	@mkdir -p $(CHECKERS_1_3_DIR)
	@failed=""; \
	$(call checkers_level,tme_top,$(ECO13_LEVEL),$(ECO13_SRC)/rtl,$(CHECKERS_1_3_DIR),$(ECO13_SRC)/model,$(ECO13_SRC)/tb); \
	if [ -n "$$failed" ]; then echo "checker runs of $(ECO13_LEVEL) failed:$$failed"; exit 1; fi; \
	echo "checker runs passed: $(ECO13_LEVEL)"

# Scan shift: the 1.2 matcher's chains, then the 1.3 top's
SCAN_1_3_DIR := $(BUILD)/scan_1_3
SCAN_1_3_TOP := $(ECO13_DIR)/$(SCAN_STAGE).v

check-scan-1-3: $(SCAN_CELLS) $(SCAN_1_2_MATCHER) $(SCAN_1_3_TOP)
	@mkdir -p $(SCAN_1_3_DIR)
	@failed=""; \
	$(call scan_level,tme_matcher,$(SCAN_1_2_MATCHER),$(SCAN_1_2_MATCHER),2,,$(SCAN_1_3_DIR)); \
	if [ -n "$$failed" ]; then echo "scan shift check of release 1.3 failed:$$failed"; exit 1; fi; \
	$(call scan_level,tme_top,$(SCAN_1_2_MATCHER) $(SCAN_1_3_TOP),$(SCAN_1_3_TOP),20,$(SCAN_1_3_DIR)/tme_matcher.plusargs,$(SCAN_1_3_DIR)); \
	if [ -n "$$failed" ]; then echo "scan shift check of release 1.3 failed:$$failed"; exit 1; fi; \
	echo "scan shift check of release 1.3 passed at both levels"

# Flat timing of the 1.3 top with eight 1.2 matchers, and the top again on
# the 1.2 matcher's timing models
FLAT_1_3_DIR       := $(BUILD)/flat_timing_1_3
FLAT_1_3_MODEL_DIR := $(FLAT_1_3_DIR)/model
FLAT_1_3_INPUTS    := $(ECO13_DIR)/6_final.v $(ECO13_DIR)/6_final.spef $(SPARES_MATCHER_DIR)/6_final.v \
	$(SPARES_MATCHER_DIR)/6_final.spef checks/flat_timing.tcl flow/common/libraries.tcl flow/common/constraints.tcl \
	tools/flat_timing.mk $(wildcard constraints/tme_top.*.sdc constraints/tme_matcher.*.sdc) $(FLAT_LIB_DIR)/allowed_cells.txt

$(eval $(call hash,flat_timing_1_3,$(FLAT_1_3_INPUTS)))
$(FLAT_1_3_DIR)/%/result.txt: $(BUILD)/hash/flat_timing_1_3.sha
	$(call flat_session,$*,$(FLAT_1_3_DIR),$(SPARES_MATCHER_DIR)/6_final.spef,$(ECO13_DIR)/6_final.v,$(ECO13_DIR)/6_final.spef,$(SPARES_MATCHER_DIR)/6_final.v) || \
	  { grep -v 'STA-1212' $(FLAT_1_3_DIR)/$*.log | tail -n 20; exit 1; }
$(FLAT_1_3_DIR)/func_FF/result.txt: | $(FLAT_1_3_DIR)/func_SS/result.txt
$(FLAT_1_3_DIR)/shift_SS/result.txt: | $(FLAT_1_3_DIR)/func_FF/result.txt
$(FLAT_1_3_DIR)/shift_FF/result.txt: | $(FLAT_1_3_DIR)/shift_SS/result.txt

$(eval $(call hash,flat_timing_1_3_model,$(ECO13_DIR)/6_final.v $(ECO13_DIR)/6_final.spef \
	$(foreach corner,SS FF,$(subst CORNER,$(corner),$(FLAT_1_2_LIB))) checks/flat_timing.tcl flow/common/libraries.tcl \
	flow/common/constraints.tcl tools/flat_timing.mk constraints/tme_top.func.sdc constraints/tme_matcher.func.sdc $(FLAT_LIB_DIR)/allowed_cells.txt))
$(FLAT_1_3_MODEL_DIR)/%/result.txt: $(BUILD)/hash/flat_timing_1_3_model.sha | $(FLAT_1_3_DIR)/shift_FF/result.txt
	$(call model_session,$*,$(FLAT_1_3_MODEL_DIR),$(ECO13_DIR)/6_final.v,$(ECO13_DIR)/6_final.spef,$(FLAT_1_2_LIB)) || \
	  { grep -v 'STA-1212' $(FLAT_1_3_MODEL_DIR)/$*.log | tail -n 20; exit 1; }
$(FLAT_1_3_MODEL_DIR)/func_FF/result.txt: | $(FLAT_1_3_MODEL_DIR)/func_SS/result.txt

flat-timing-1-3: $(foreach session,$(FLAT_SESSIONS),$(FLAT_1_3_DIR)/$(session)/result.txt) \
    $(foreach session,$(FLAT_MODEL_SESSIONS),$(FLAT_1_3_MODEL_DIR)/$(session)/result.txt)
	FLAT_ROLE=summary FLAT_OUT=$(FLAT_1_3_DIR) tclsh checks/flat_timing.tcl
	$(call flat_compare,$(FLAT_1_3_MODEL_DIR),$(FLAT_1_3_DIR)/model_against_flat.txt,$(FLAT_1_3_DIR))

# Views of the 1.3 top for chip integration, one session a corner
ECO13_VIEWS := $(ECO13_DIR)/views/tme_top.lef $(foreach corner,SS TT FF,$(ECO13_DIR)/views/tme_top_$(corner).lib)
$(eval $(call hash,eco13_views,$(LAYOUT_COMMON) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/views.tcl $(ECO13_DIR)/6_final.odb \
	$(ECO13_DIR)/6_final.spef $(TOP_VIEWS_SDC) $(TOP_SDC) $(SPARES_MATCHER_VIEWS)))
$(ECO13_DIR)/views/tme_top_%.lib: private LAYOUT_DIR = $(ECO13_DIR)
$(ECO13_DIR)/views/tme_top_%.lib: private LAYOUT_CORNER = $*
$(ECO13_DIR)/views/tme_top_%.lib: $(BUILD)/hash/eco13_views.sha
	$(call layout_run,$(TOP_FLOW)/views.tcl,$(ECO_SYNTH),$(TOP_VIEWS_SDC),$(SPARES_TOP_BLOCKS))
$(ECO13_DIR)/views/tme_top.lef: $(ECO13_DIR)/views/tme_top_SS.lib ;
$(ECO13_DIR)/views/tme_top_TT.lib: | $(ECO13_DIR)/views/tme_top_SS.lib
$(ECO13_DIR)/views/tme_top_FF.lib: | $(ECO13_DIR)/views/tme_top_TT.lib

views-eco-1-3: $(ECO13_VIEWS)

# Hand-off constraints and read-back of the 1.3 folder on its own final
# database, with the 1.2 matcher's views
HANDOFF_CHECK_1_3 := $(BUILD)/handoff_check_1_3

check-handoff-sdc-1-3 check-views-readback-1-3: private HANDOFF_BLOCK_VIEWS = $(SPARES_MATCHER_DIR)/views
check-handoff-sdc-1-3 check-views-readback-1-3: private READBACK_BLOCK_FOLDER = tme_matcher_1_2

check-handoff-sdc-1-3: $(HANDOFF)/tme_top_1_3/manifest.txt
	@mkdir -p $(HANDOFF_CHECK_1_3)
	@failed=""; \
	for mode in $(HANDOFF_MODES); do \
	  start=$$SECONDS; \
	  if $(call handoff_sdc_check,tme_top,$${mode},$(HANDOFF)/tme_top_1_3/tme_top.$${mode}.sdc,$(HANDOFF_CHECK_1_3),$(ECO13_DIR)); then \
	    cat $(HANDOFF_CHECK_1_3)/tme_top.$$mode.compare.txt; \
	  else \
	    [ ! -f $(HANDOFF_CHECK_1_3)/tme_top.$$mode.compare.txt ] || cat $(HANDOFF_CHECK_1_3)/tme_top.$$mode.compare.txt; \
	    failed="$$failed tme_top_1_3/$$mode"; \
	  fi; \
	  echo "tme_top_1_3 $$mode: $$((SECONDS - start)) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off SDC check of release 1.3 failed:$$failed"; exit 1; fi; \
	echo "hand-off SDC check of release 1.3 passed in every mode"

check-views-readback-1-3: $(HANDOFF)/tme_top_1_3/manifest.txt
	@mkdir -p $(HANDOFF_CHECK_1_3)/readback
	@failed=""; \
	for part in views netlist; do \
	  log=$(HANDOFF_CHECK_1_3)/readback/tme_top_1_3.$$part.log; \
	  start=$$SECONDS; \
	  if $(call views_readback,$(HANDOFF),tme_top,$${part},$${log},tme_top_1_3,$(ECO13_DIR)); then \
	    grep '^readback:' $$log; echo "tme_top_1_3 $$part: passed in $$((SECONDS - start)) s"; \
	  else \
	    echo "tme_top_1_3 $$part: FAILED in $$((SECONDS - start)) s (log $$log)"; failed="$$failed $$part"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "read-back of release 1.3 failed:$$failed"; exit 1; fi; \
	echo "read-back passed for every view of release 1.3"

endif
