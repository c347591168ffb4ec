# Own checks of release 1.2 with Poppy and laypnr: scan shift, flat timing,
# the hand-off constraints and the read-back, on the 1.2 netlists and
# folders of both levels. See tools/README.rst.
ifndef TOOLS_SPARES_CHECKS_MK
TOOLS_SPARES_CHECKS_MK := 1

include flow/spares.mk

.PHONY: check-scan-1-2 flat-timing-1-2 check-handoff-sdc-1-2 check-views-readback-1-2

# Scan shift: the matcher's chains first, whose lengths the top's trace reads
SCAN_1_2_DIR     := $(BUILD)/scan_1_2
SCAN_1_2_MATCHER := $(SPARES_MATCHER_DIR)/$(SCAN_STAGE).v
SCAN_1_2_TOP     := $(SPARES_TOP_DIR)/$(SCAN_STAGE).v

check-scan-1-2: $(SCAN_CELLS) $(SCAN_1_2_MATCHER) $(SCAN_1_2_TOP)
	@mkdir -p $(SCAN_1_2_DIR)
	@failed=""; \
	$(call scan_level,tme_matcher,$(SCAN_1_2_MATCHER),$(SCAN_1_2_MATCHER),2,,$(SCAN_1_2_DIR)); \
	if [ -n "$$failed" ]; then echo "scan shift check of release 1.2 failed:$$failed"; exit 1; fi; \
	$(call scan_level,tme_top,$(SCAN_1_2_MATCHER) $(SCAN_1_2_TOP),$(SCAN_1_2_TOP),20,$(SCAN_1_2_DIR)/tme_matcher.plusargs,$(SCAN_1_2_DIR)); \
	if [ -n "$$failed" ]; then echo "scan shift check of release 1.2 failed:$$failed"; exit 1; fi; \
	echo "scan shift check of release 1.2 passed at both levels"

# Flat timing of the 1.2 top with eight 1.2 matchers, and the top again on
# the 1.2 matcher's timing models
FLAT_1_2_DIR       := $(BUILD)/flat_timing_1_2
FLAT_1_2_MODEL_DIR := $(FLAT_1_2_DIR)/model
FLAT_1_2_INPUTS    := $(SPARES_TOP_DIR)/6_final.v $(SPARES_TOP_DIR)/6_final.spef $(SPARES_MATCHER_DIR)/6_final.v \
	$(SPARES_MATCHER_DIR)/6_final.spef checks/flat_timing.tcl flow/common/libraries.tcl flow/common/constraints.tcl \
	tools/flat_timing.mk $(wildcard constraints/tme_top.*.sdc constraints/tme_matcher.*.sdc) $(FLAT_LIB_DIR)/allowed_cells.txt
FLAT_1_2_LIB       := $(SPARES_MATCHER_DIR)/views/tme_matcher_CORNER.lib

$(eval $(call hash,flat_timing_1_2,$(FLAT_1_2_INPUTS)))
$(FLAT_1_2_DIR)/%/result.txt: $(BUILD)/hash/flat_timing_1_2.sha
	$(call flat_session,$*,$(FLAT_1_2_DIR),$(SPARES_MATCHER_DIR)/6_final.spef,$(SPARES_TOP_DIR)/6_final.v,$(SPARES_TOP_DIR)/6_final.spef,$(SPARES_MATCHER_DIR)/6_final.v) || \
	  { grep -v 'STA-1212' $(FLAT_1_2_DIR)/$*.log | tail -n 20; exit 1; }
$(FLAT_1_2_DIR)/func_FF/result.txt: | $(FLAT_1_2_DIR)/func_SS/result.txt
$(FLAT_1_2_DIR)/shift_SS/result.txt: | $(FLAT_1_2_DIR)/func_FF/result.txt
$(FLAT_1_2_DIR)/shift_FF/result.txt: | $(FLAT_1_2_DIR)/shift_SS/result.txt

$(eval $(call hash,flat_timing_1_2_model,$(SPARES_TOP_DIR)/6_final.v $(SPARES_TOP_DIR)/6_final.spef \
	$(foreach corner,SS FF,$(subst CORNER,$(corner),$(FLAT_1_2_LIB))) checks/flat_timing.tcl flow/common/libraries.tcl \
	flow/common/constraints.tcl tools/flat_timing.mk constraints/tme_top.func.sdc constraints/tme_matcher.func.sdc $(FLAT_LIB_DIR)/allowed_cells.txt))
$(FLAT_1_2_MODEL_DIR)/%/result.txt: $(BUILD)/hash/flat_timing_1_2_model.sha | $(FLAT_1_2_DIR)/shift_FF/result.txt
	$(call model_session,$*,$(FLAT_1_2_MODEL_DIR),$(SPARES_TOP_DIR)/6_final.v,$(SPARES_TOP_DIR)/6_final.spef,$(FLAT_1_2_LIB)) || \
	  { grep -v 'STA-1212' $(FLAT_1_2_MODEL_DIR)/$*.log | tail -n 20; exit 1; }
$(FLAT_1_2_MODEL_DIR)/func_FF/result.txt: | $(FLAT_1_2_MODEL_DIR)/func_SS/result.txt

flat-timing-1-2: $(foreach session,$(FLAT_SESSIONS),$(FLAT_1_2_DIR)/$(session)/result.txt) \
    $(foreach session,$(FLAT_MODEL_SESSIONS),$(FLAT_1_2_MODEL_DIR)/$(session)/result.txt)
	FLAT_ROLE=summary FLAT_OUT=$(FLAT_1_2_DIR) tclsh checks/flat_timing.tcl
	$(call flat_compare,$(FLAT_1_2_MODEL_DIR),$(FLAT_1_2_DIR)/model_against_flat.txt,$(FLAT_1_2_DIR))

# The spare flops are unclocked by design and counted apart. A copy of the
# top whose one spare flop is renamed, in its netlist and SPEF alike, must
# fail the check as an unclocked register.
.PHONY: flat-timing-1-2-selftest
FLAT_1_2_SELFTEST := $(FLAT_1_2_DIR)/selftest
flat-timing-1-2-selftest: $(SPARES_TOP_DIR)/6_final.v $(SPARES_TOP_DIR)/6_final.spef $(SPARES_MATCHER_DIR)/6_final.v $(SPARES_MATCHER_DIR)/6_final.spef
	@rm -rf $(FLAT_1_2_SELFTEST)
	@mkdir -p $(FLAT_1_2_SELFTEST)
	sed 's/\bspare_c00_sdfhx1_r0\b/renamed_c00_flop/g' $(SPARES_TOP_DIR)/6_final.v > $(FLAT_1_2_SELFTEST)/tme_top.v
	sed 's/\bspare_c00_sdfhx1_r0\b/renamed_c00_flop/g' $(SPARES_TOP_DIR)/6_final.spef > $(FLAT_1_2_SELFTEST)/tme_top.spef
	@grep -q renamed_c00_flop $(FLAT_1_2_SELFTEST)/tme_top.v || { echo "flat timing self-test: no spare flop to rename"; exit 1; }
	$(call flat_session,func_SS,$(FLAT_1_2_SELFTEST),$(SPARES_MATCHER_DIR)/6_final.spef,$(FLAT_1_2_SELFTEST)/tme_top.v,$(FLAT_1_2_SELFTEST)/tme_top.spef,$(SPARES_MATCHER_DIR)/6_final.v) || true
	@grep -q ' unclocked=1 spare_unclocked=851 .*status=FAIL$$' $(FLAT_1_2_SELFTEST)/func_SS/result.txt || \
	  { cat $(FLAT_1_2_SELFTEST)/func_SS/result.txt 2>/dev/null; tail -n 5 $(FLAT_1_2_SELFTEST)/func_SS.log; \
	    echo "flat timing self-test: the renamed spare flop did not fail the check as unclocked"; exit 1; }
	@echo "flat timing self-test: the renamed spare flop failed the check as one unclocked register"

# Hand-off constraints and read-back of both 1.2 folders, each on its own
# final database; the top's sessions read the 1.2 matcher's views
HANDOFF_CHECK_1_2 := $(BUILD)/handoff_check_1_2
HANDOFF_1_2_CASES := tme_matcher:tme_matcher_1_2:$(SPARES_MATCHER_DIR) tme_top:tme_top_1_2:$(SPARES_TOP_DIR)

check-handoff-sdc-1-2 check-views-readback-1-2: private HANDOFF_BLOCK_VIEWS = $(SPARES_MATCHER_DIR)/views
check-handoff-sdc-1-2 check-views-readback-1-2: private READBACK_BLOCK_FOLDER = tme_matcher_1_2

check-handoff-sdc-1-2: $(HANDOFF)/tme_matcher_1_2/manifest.txt $(HANDOFF)/tme_top_1_2/manifest.txt
	@mkdir -p $(HANDOFF_CHECK_1_2)
	@failed=""; \
	for case in $(HANDOFF_1_2_CASES); do \
	  IFS=: read -r level folder source <<< "$$case"; \
	  for mode in $(HANDOFF_MODES); do \
	    start=$$SECONDS; \
	    if $(call handoff_sdc_check,$${level},$${mode},$(HANDOFF)/$${folder}/$${level}.$${mode}.sdc,$(HANDOFF_CHECK_1_2),$${source}); then \
	      cat $(HANDOFF_CHECK_1_2)/$$level.$$mode.compare.txt; \
	    else \
	      [ ! -f $(HANDOFF_CHECK_1_2)/$$level.$$mode.compare.txt ] || cat $(HANDOFF_CHECK_1_2)/$$level.$$mode.compare.txt; \
	      failed="$$failed $$folder/$$mode"; \
	    fi; \
	    echo "$$folder $$mode: $$((SECONDS - start)) s"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off SDC check of release 1.2 failed:$$failed"; exit 1; fi; \
	echo "hand-off SDC check of release 1.2 passed for both levels in every mode"

check-views-readback-1-2: $(HANDOFF)/tme_matcher_1_2/manifest.txt $(HANDOFF)/tme_top_1_2/manifest.txt
	@failed=""; \
	for case in $(HANDOFF_1_2_CASES); do \
	  IFS=: read -r level folder source <<< "$$case"; \
	  for part in views netlist; do \
	    log=$(HANDOFF_CHECK_1_2)/readback/$$folder.$$part.log; \
	    start=$$SECONDS; \
	    if $(call views_readback,$(HANDOFF),$${level},$${part},$${log},$${folder},$${source}); then \
	      grep '^readback:' $$log; echo "$$folder $$part: passed in $$((SECONDS - start)) s"; \
	    else \
	      echo "$$folder $$part: FAILED in $$((SECONDS - start)) s (log $$log)"; failed="$$failed $$folder/$$part"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "read-back of release 1.2 failed:$$failed"; exit 1; fi; \
	echo "read-back passed for every view of release 1.2"

endif
