# Own checks of release 1.3.1 with Poppy and laypnr, as those of 1.3: the
# 1.3.1 top with the 1.2 matcher. See tools/README.rst.
ifndef TOOLS_ECO_1_3_1_CHECKS_MK
TOOLS_ECO_1_3_1_CHECKS_MK := 1

include flow/metal_eco_1_3_1.mk
include tools/top_eco_1_3_checks.mk

.PHONY: check-fourstate-1-3-1 check-checkers-1-3-1 check-scan-1-3-1 flat-timing-1-3-1 views-eco-1-3-1 \
	check-handoff-sdc-1-3-1 check-views-readback-1-3-1

# The top on the 1.3.1 function; the matcher is 1.2's and checked in its own run
FOURSTATE_1_3_1_DIR := $(BUILD)/fourstate_1_3_1
check-fourstate-1-3-1: $(ECO131_SRC)/applied.txt
	@mkdir -p $(FOURSTATE_1_3_1_DIR)
	@failed=""; \
	$(call fourstate_level,tme_top,$(ECO131_SRC)/rtl,$(FOURSTATE_1_3_1_DIR)/tme_top.log,$(ECO131_SRC)/tb); \
	if [ -n "$$failed" ]; then echo "four-state check of $(ECO131_LEVEL) failed"; exit 1; fi; \
	echo "four-state check of $(ECO131_LEVEL) passed"

CHECKERS_1_3_1_DIR := $(BUILD)/checkers_1_3_1
check-checkers-1-3-1: $(ECO131_SRC)/applied.txt
	@mkdir -p $(CHECKERS_1_3_1_DIR)
	@failed=""; \
	$(call checkers_level,tme_top,$(ECO131_LEVEL),$(ECO131_SRC)/rtl,$(CHECKERS_1_3_1_DIR),$(ECO131_SRC)/model,$(ECO131_SRC)/tb); \
	if [ -n "$$failed" ]; then echo "checker runs of $(ECO131_LEVEL) failed:$$failed"; exit 1; fi; \
	echo "checker runs passed: $(ECO131_LEVEL)"

# Scan shift: the 1.2 matcher's chains, then the 1.3.1 top's
SCAN_1_3_1_DIR := $(BUILD)/scan_1_3_1
SCAN_1_3_1_TOP := $(ECO131_DIR)/$(SCAN_STAGE).v

check-scan-1-3-1: $(SCAN_CELLS) $(SCAN_1_2_MATCHER) $(SCAN_1_3_1_TOP)
	@mkdir -p $(SCAN_1_3_1_DIR)
	@failed=""; \
	$(call scan_level,tme_matcher,$(SCAN_1_2_MATCHER),$(SCAN_1_2_MATCHER),2,,$(SCAN_1_3_1_DIR)); \
	if [ -n "$$failed" ]; then echo "scan shift check of release 1.3.1 failed:$$failed"; exit 1; fi; \
	$(call scan_level,tme_top,$(SCAN_1_2_MATCHER) $(SCAN_1_3_1_TOP),$(SCAN_1_3_1_TOP),20,$(SCAN_1_3_1_DIR)/tme_matcher.plusargs,$(SCAN_1_3_1_DIR)); \
	if [ -n "$$failed" ]; then echo "scan shift check of release 1.3.1 failed:$$failed"; exit 1; fi; \
	echo "scan shift check of release 1.3.1 passed at both levels"

# Flat timing of the 1.3.1 top with eight 1.2 matchers, and the top again on
# the 1.2 matcher's timing models
FLAT_1_3_1_DIR       := $(BUILD)/flat_timing_1_3_1
FLAT_1_3_1_MODEL_DIR := $(FLAT_1_3_1_DIR)/model
FLAT_1_3_1_INPUTS    := $(ECO131_DIR)/6_final.v $(ECO131_DIR)/6_final.spef $(SPARES_MATCHER_DIR)/6_final.v \
	$(SPARES_MATCHER_DIR)/6_final.spef checks/flat_timing.tcl flow/common/libraries.tcl flow/common/constraints.tcl \
	tools/flat_timing.mk $(wildcard constraints/tme_top.*.sdc constraints/tme_matcher.*.sdc) $(FLAT_LIB_DIR)/allowed_cells.txt

$(eval $(call hash,flat_timing_1_3_1,$(FLAT_1_3_1_INPUTS)))
$(FLAT_1_3_1_DIR)/%/result.txt: $(BUILD)/hash/flat_timing_1_3_1.sha
	$(call flat_session,$*,$(FLAT_1_3_1_DIR),$(SPARES_MATCHER_DIR)/6_final.spef,$(ECO131_DIR)/6_final.v,$(ECO131_DIR)/6_final.spef,$(SPARES_MATCHER_DIR)/6_final.v) || \
	  { grep -v 'STA-1212' $(FLAT_1_3_1_DIR)/$*.log | tail -n 20; exit 1; }
$(FLAT_1_3_1_DIR)/func_FF/result.txt: | $(FLAT_1_3_1_DIR)/func_SS/result.txt
$(FLAT_1_3_1_DIR)/shift_SS/result.txt: | $(FLAT_1_3_1_DIR)/func_FF/result.txt
$(FLAT_1_3_1_DIR)/shift_FF/result.txt: | $(FLAT_1_3_1_DIR)/shift_SS/result.txt

$(eval $(call hash,flat_timing_1_3_1_model,$(ECO131_DIR)/6_final.v $(ECO131_DIR)/6_final.spef \
	$(foreach corner,SS FF,$(subst CORNER,$(corner),$(FLAT_1_2_LIB))) checks/flat_timing.tcl flow/common/libraries.tcl \
	flow/common/constraints.tcl tools/flat_timing.mk constraints/tme_top.func.sdc constraints/tme_matcher.func.sdc $(FLAT_LIB_DIR)/allowed_cells.txt))
$(FLAT_1_3_1_MODEL_DIR)/%/result.txt: $(BUILD)/hash/flat_timing_1_3_1_model.sha | $(FLAT_1_3_1_DIR)/shift_FF/result.txt
	$(call model_session,$*,$(FLAT_1_3_1_MODEL_DIR),$(ECO131_DIR)/6_final.v,$(ECO131_DIR)/6_final.spef,$(FLAT_1_2_LIB)) || \
	  { grep -v 'STA-1212' $(FLAT_1_3_1_MODEL_DIR)/$*.log | tail -n 20; exit 1; }
$(FLAT_1_3_1_MODEL_DIR)/func_FF/result.txt: | $(FLAT_1_3_1_MODEL_DIR)/func_SS/result.txt

flat-timing-1-3-1: $(foreach session,$(FLAT_SESSIONS),$(FLAT_1_3_1_DIR)/$(session)/result.txt) \
    $(foreach session,$(FLAT_MODEL_SESSIONS),$(FLAT_1_3_1_MODEL_DIR)/$(session)/result.txt)
	FLAT_ROLE=summary FLAT_OUT=$(FLAT_1_3_1_DIR) tclsh checks/flat_timing.tcl
	$(call flat_compare,$(FLAT_1_3_1_MODEL_DIR),$(FLAT_1_3_1_DIR)/model_against_flat.txt,$(FLAT_1_3_1_DIR))

# Views of the 1.3.1 top for chip integration, one session a corner
ECO131_VIEWS := $(ECO131_DIR)/views/tme_top.lef $(foreach corner,SS TT FF,$(ECO131_DIR)/views/tme_top_$(corner).lib)
$(eval $(call hash,eco131_views,$(LAYOUT_COMMON) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/views.tcl $(ECO131_DIR)/6_final.odb \
	$(ECO131_DIR)/6_final.spef $(TOP_VIEWS_SDC) $(TOP_SDC) $(SPARES_MATCHER_VIEWS)))
$(ECO131_DIR)/views/tme_top_%.lib: private LAYOUT_DIR = $(ECO131_DIR)
$(ECO131_DIR)/views/tme_top_%.lib: private LAYOUT_CORNER = $*
$(ECO131_DIR)/views/tme_top_%.lib: $(BUILD)/hash/eco131_views.sha
	$(call layout_run,$(TOP_FLOW)/views.tcl,$(ECO_SYNTH),$(TOP_VIEWS_SDC),$(SPARES_TOP_BLOCKS))
$(ECO131_DIR)/views/tme_top.lef: $(ECO131_DIR)/views/tme_top_SS.lib ;
$(ECO131_DIR)/views/tme_top_TT.lib: | $(ECO131_DIR)/views/tme_top_SS.lib
$(ECO131_DIR)/views/tme_top_FF.lib: | $(ECO131_DIR)/views/tme_top_TT.lib

views-eco-1-3-1: $(ECO131_VIEWS)

# Hand-off constraints and read-back of the 1.3.1 folder on its own final
# database, with the 1.2 matcher's views
HANDOFF_CHECK_1_3_1 := $(BUILD)/handoff_check_1_3_1

check-handoff-sdc-1-3-1 check-views-readback-1-3-1: private HANDOFF_BLOCK_VIEWS = $(SPARES_MATCHER_DIR)/views
check-handoff-sdc-1-3-1 check-views-readback-1-3-1: private READBACK_BLOCK_FOLDER = tme_matcher_1_2

check-handoff-sdc-1-3-1: $(HANDOFF)/$(ECO131_LEVEL)/manifest.txt
	@mkdir -p $(HANDOFF_CHECK_1_3_1)
	@failed=""; \
	for mode in $(HANDOFF_MODES); do \
	  start=$$SECONDS; \
	  if $(call handoff_sdc_check,tme_top,$${mode},$(HANDOFF)/$(ECO131_LEVEL)/tme_top.$${mode}.sdc,$(HANDOFF_CHECK_1_3_1),$(ECO131_DIR)); then \
	    cat $(HANDOFF_CHECK_1_3_1)/tme_top.$$mode.compare.txt; \
	  else \
	    [ ! -f $(HANDOFF_CHECK_1_3_1)/tme_top.$$mode.compare.txt ] || cat $(HANDOFF_CHECK_1_3_1)/tme_top.$$mode.compare.txt; \
	    failed="$$failed $(ECO131_LEVEL)/$$mode"; \
	  fi; \
	  echo "$(ECO131_LEVEL) $$mode: $$((SECONDS - start)) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off SDC check of release 1.3.1 failed:$$failed"; exit 1; fi; \
	echo "hand-off SDC check of release 1.3.1 passed in every mode"

check-views-readback-1-3-1: $(HANDOFF)/$(ECO131_LEVEL)/manifest.txt
	@mkdir -p $(HANDOFF_CHECK_1_3_1)/readback
	@failed=""; \
	for part in views netlist; do \
	  log=$(HANDOFF_CHECK_1_3_1)/readback/$(ECO131_LEVEL).$$part.log; \
	  start=$$SECONDS; \
	  if $(call views_readback,$(HANDOFF),tme_top,$${part},$${log},$(ECO131_LEVEL),$(ECO131_DIR)); then \
	    grep '^readback:' $$log; echo "$(ECO131_LEVEL) $$part: passed in $$((SECONDS - start)) s"; \
	  else \
	    echo "$(ECO131_LEVEL) $$part: FAILED in $$((SECONDS - start)) s (log $$log)"; failed="$$failed $$part"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "read-back of release 1.3.1 failed:$$failed"; exit 1; fi; \
	echo "read-back passed for every view of release 1.3.1"

endif
