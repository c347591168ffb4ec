# Flat timing of the top with every matcher, in laypnr. See tools/README.rst.

include flow/eco.mk

LAYPNR               ?= laypnr
FLAT_THREADS         := 4
FLAT_DIR             ?= $(BUILD)/flat_timing
FLAT_TOP_NETLIST     ?= $(BUILD)/tme_top/6_final.v
FLAT_TOP_SPEF        ?= $(BUILD)/tme_top/6_final.spef
FLAT_MATCHER_NETLIST ?= $(BUILD)/tme_matcher/6_final.v
FLAT_MATCHER_SPEF    ?= $(BUILD)/tme_matcher/6_final.spef
FLAT_MATCHERS        ?= 8
FLAT_LIB_DIR         ?= $(BUILD)/lib
FLAT_SESSIONS        := func_SS func_FF shift_SS shift_FF

# FLAT_TOP_SPEF=none times an unrouted top with ideal wires; every result
# then reads PARTIAL and the target fails
# $(call flat_inputs,TOP_NETLIST,TOP_SPEF)
flat_inputs = $(1) $(filter-out none,$(2)) $(FLAT_MATCHER_NETLIST) $(FLAT_MATCHER_SPEF) \
	checks/flat_timing.tcl flow/common/libraries.tcl flow/common/constraints.tcl tools/flat_timing.mk \
	$(wildcard constraints/tme_top.*.sdc constraints/tme_matcher.*.sdc) $(FLAT_LIB_DIR)/allowed_cells.txt
FLAT_INPUTS := $(call flat_inputs,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF))

# The top again with each matcher as its timing model, on the same top
# SPEF, and the slack at every matcher pin compared with the flat view's.
# FLAT_MODEL_BOUND is the specification's limit on how far the model may
# read above flat timing, in ps.
FLAT_MATCHER_LIB     ?= $(BUILD)/tme_matcher/views/tme_matcher_CORNER.lib
FLAT_MODEL_DIR       ?= $(FLAT_DIR)/model
FLAT_MODEL_SESSIONS  := func_SS func_FF
FLAT_MODEL_BOUND     ?= 8
# $(call flat_model_inputs,TOP_NETLIST,TOP_SPEF)
flat_model_inputs = $(1) $(filter-out none,$(2)) $(foreach corner,SS FF,$(subst CORNER,$(corner),$(FLAT_MATCHER_LIB))) \
	checks/flat_timing.tcl flow/common/libraries.tcl flow/common/constraints.tcl tools/flat_timing.mk \
	constraints/tme_top.func.sdc constraints/tme_matcher.func.sdc $(FLAT_LIB_DIR)/allowed_cells.txt
FLAT_MODEL_INPUTS := $(call flat_model_inputs,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF))

.PHONY: flat-timing flat-timing-selftest flat-timing-eco

# One session a mode and corner, each with the whole hierarchy. The script
# writes its messages to the log, which laypnr keeps. The top's netlist and
# SPEF are FLAT_TOP_NETLIST and FLAT_TOP_SPEF unless the call names others.
# $(call flat_session,MODE_CORNER,DIR,MATCHER_SPEF,TOP_NETLIST,TOP_SPEF,MATCHER_NETLIST)
flat_session = mkdir -p $(2)/$(1) && \
	FLAT_MODE=$(word 1,$(subst _, ,$(1))) FLAT_CORNER=$(word 2,$(subst _, ,$(1))) FLAT_OUT=$(2)/$(1) \
	FLAT_TOP_NETLIST=$(or $(4),$(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(or $(5),$(FLAT_TOP_SPEF)) \
	FLAT_MATCHER_NETLIST=$(or $(6),$(FLAT_MATCHER_NETLIST)) FLAT_MATCHER_SPEF=$(3) \
	FLAT_MATCHERS=$(FLAT_MATCHERS) LAYOUT_LIB_DIR=$(FLAT_LIB_DIR) \
	$(LAYPNR) -threads $(FLAT_THREADS) -no_splash -exit -log $(2)/$(1).log checks/flat_timing.tcl > /dev/null

$(eval $(call hash,flat_timing,$(FLAT_INPUTS)))

# One session at a time, so that the run keeps to its threads
$(FLAT_DIR)/%/result.txt: $(BUILD)/hash/flat_timing.sha
	$(call flat_session,$*,$(FLAT_DIR),$(FLAT_MATCHER_SPEF)) || { grep -v 'STA-1212' $(FLAT_DIR)/$*.log | tail -n 20; exit 1; }
$(FLAT_DIR)/func_FF/result.txt: | $(FLAT_DIR)/func_SS/result.txt
$(FLAT_DIR)/shift_SS/result.txt: | $(FLAT_DIR)/func_FF/result.txt
$(FLAT_DIR)/shift_FF/result.txt: | $(FLAT_DIR)/shift_SS/result.txt

# $(call model_session,MODE_CORNER,DIR,TOP_NETLIST,TOP_SPEF,MATCHER_LIB)
model_session = mkdir -p $(2)/$(1) && \
	FLAT_VIEW=model FLAT_MODE=$(word 1,$(subst _, ,$(1))) FLAT_CORNER=$(word 2,$(subst _, ,$(1))) FLAT_OUT=$(2)/$(1) \
	FLAT_TOP_NETLIST=$(or $(3),$(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(or $(4),$(FLAT_TOP_SPEF)) FLAT_MATCHER_LIB=$(or $(5),$(FLAT_MATCHER_LIB)) \
	FLAT_MATCHERS=$(FLAT_MATCHERS) LAYOUT_LIB_DIR=$(FLAT_LIB_DIR) \
	$(LAYPNR) -threads $(FLAT_THREADS) -no_splash -exit -log $(2)/$(1).log checks/flat_timing.tcl > /dev/null

$(eval $(call hash,flat_timing_model,$(FLAT_MODEL_INPUTS)))

$(FLAT_MODEL_DIR)/%/result.txt: $(BUILD)/hash/flat_timing_model.sha | $(FLAT_DIR)/shift_FF/result.txt
	$(call model_session,$*,$(FLAT_MODEL_DIR)) || { grep -v 'STA-1212' $(FLAT_MODEL_DIR)/$*.log | tail -n 20; exit 1; }
$(FLAT_MODEL_DIR)/func_FF/result.txt: | $(FLAT_MODEL_DIR)/func_SS/result.txt

# $(call flat_compare,MODEL_DIR,REPORT,FLAT_DIR), FLAT_DIR by default
flat_compare = FLAT_ROLE=compare FLAT_OUT=$(or $(3),$(FLAT_DIR)) FLAT_MODEL_OUT=$(1) FLAT_COMPARE_REPORT=$(2) \
	FLAT_MODEL_BOUND=$(FLAT_MODEL_BOUND) tclsh checks/flat_timing.tcl

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/result.txt) \
    $(foreach session,$(FLAT_MODEL_SESSIONS),$(FLAT_MODEL_DIR)/$(session)/result.txt)
	FLAT_ROLE=summary FLAT_OUT=$(FLAT_DIR) tclsh checks/flat_timing.tcl
	$(call flat_compare,$(FLAT_MODEL_DIR),$(FLAT_DIR)/model_against_flat.txt)

# Release 1.1: the same sessions, summary and comparison on the top's netlist
# and SPEF of the ECO, with the same matcher netlist, SPEF and model
FLAT_ECO_DIR       := $(BUILD)/flat_timing_eco
FLAT_ECO_MODEL_DIR := $(FLAT_ECO_DIR)/model
FLAT_ECO_NETLIST   := $(ECO_DIR)/6_final.v
FLAT_ECO_SPEF      := $(ECO_DIR)/6_final.spef

$(eval $(call hash,flat_timing_eco,$(call flat_inputs,$(FLAT_ECO_NETLIST),$(FLAT_ECO_SPEF))))

$(FLAT_ECO_DIR)/%/result.txt: $(BUILD)/hash/flat_timing_eco.sha
	$(call flat_session,$*,$(FLAT_ECO_DIR),$(FLAT_MATCHER_SPEF),$(FLAT_ECO_NETLIST),$(FLAT_ECO_SPEF)) || \
	  { grep -v 'STA-1212' $(FLAT_ECO_DIR)/$*.log | tail -n 20; exit 1; }
$(FLAT_ECO_DIR)/func_FF/result.txt: | $(FLAT_ECO_DIR)/func_SS/result.txt
$(FLAT_ECO_DIR)/shift_SS/result.txt: | $(FLAT_ECO_DIR)/func_FF/result.txt
$(FLAT_ECO_DIR)/shift_FF/result.txt: | $(FLAT_ECO_DIR)/shift_SS/result.txt

$(eval $(call hash,flat_timing_eco_model,$(call flat_model_inputs,$(FLAT_ECO_NETLIST),$(FLAT_ECO_SPEF))))

$(FLAT_ECO_MODEL_DIR)/%/result.txt: $(BUILD)/hash/flat_timing_eco_model.sha | $(FLAT_ECO_DIR)/shift_FF/result.txt
	$(call model_session,$*,$(FLAT_ECO_MODEL_DIR),$(FLAT_ECO_NETLIST),$(FLAT_ECO_SPEF)) || \
	  { grep -v 'STA-1212' $(FLAT_ECO_MODEL_DIR)/$*.log | tail -n 20; exit 1; }
$(FLAT_ECO_MODEL_DIR)/func_FF/result.txt: | $(FLAT_ECO_MODEL_DIR)/func_SS/result.txt

flat-timing-eco: $(foreach session,$(FLAT_SESSIONS),$(FLAT_ECO_DIR)/$(session)/result.txt) \
    $(foreach session,$(FLAT_MODEL_SESSIONS),$(FLAT_ECO_MODEL_DIR)/$(session)/result.txt)
	FLAT_ROLE=summary FLAT_OUT=$(FLAT_ECO_DIR) tclsh checks/flat_timing.tcl
	$(call flat_compare,$(FLAT_ECO_MODEL_DIR),$(FLAT_ECO_DIR)/model_against_flat.txt,$(FLAT_ECO_DIR))

# The check must stop on a missing matcher SPEF and on one that lacks an
# inner net, and write no result either time
FLAT_SELFTEST := $(FLAT_DIR)/selftest
flat-timing-selftest: $(FLAT_MATCHER_SPEF) flat-compare-selftest
	@mkdir -p $(FLAT_SELFTEST)
	@rm -f $(FLAT_SELFTEST)/missing.spef
	@awk '/^\*D_NET/ { net = 1; block = $$0; next } \
	  net { block = block "\n" $$0; if (/^\*END/) { net = 0; if (!done && block !~ /\n\*P /) { done = 1 } else { print block } } next } \
	  { print }' $(FLAT_MATCHER_SPEF) > $(FLAT_SELFTEST)/short.spef
	@! cmp -s $(FLAT_MATCHER_SPEF) $(FLAT_SELFTEST)/short.spef || { echo "no net to take out of $(FLAT_MATCHER_SPEF)"; exit 1; }
	@for case in missing short; do \
	  rm -rf $(FLAT_SELFTEST)/$$case; \
	  if $(call flat_session,func_SS,$(FLAT_SELFTEST)/$$case,$(FLAT_SELFTEST)/$$case.spef); then \
	    echo "flat timing self-test: a $$case matcher SPEF passed"; exit 1; fi; \
	  test ! -e $(FLAT_SELFTEST)/$$case/func_SS/result.txt || { echo "flat timing self-test: a $$case matcher SPEF left a result"; exit 1; }; \
	done
	@grep -q '^flat timing: missing input: matcher parasitics' $(FLAT_SELFTEST)/missing/func_SS.log || \
	  { tail -n 20 $(FLAT_SELFTEST)/missing/func_SS.log; echo "flat timing self-test: the missing SPEF failed for another reason"; exit 1; }
	@grep -q '^flat timing: .* drivers or loads without parasitics' $(FLAT_SELFTEST)/short/func_SS.log || \
	  { tail -n 20 $(FLAT_SELFTEST)/short/func_SS.log; echo "flat timing self-test: the short SPEF failed for another reason"; exit 1; }
	@echo "flat timing self-test: a missing and a short matcher SPEF both stopped the check"

# The comparison must fail on a model table with one pin's setup slack
# raised past the bound, on one with a pin left out, and on a missing one
.PHONY: flat-compare-selftest
flat-compare-selftest: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/result.txt) \
    $(foreach session,$(FLAT_MODEL_SESSIONS),$(FLAT_MODEL_DIR)/$(session)/result.txt)
	@rm -rf $(FLAT_SELFTEST)/compare && mkdir -p $(FLAT_SELFTEST)/compare
	@for case in raised dropped missing; do \
	  mkdir -p $(FLAT_SELFTEST)/compare/$$case/func_SS $(FLAT_SELFTEST)/compare/$$case/func_FF; \
	  cp $(FLAT_MODEL_DIR)/func_FF/boundary.tsv $(FLAT_SELFTEST)/compare/$$case/func_FF/; \
	done
	@awk -F '\t' -v OFS='\t' -v pin=$(FLAT_SELFTEST)/compare/raised.pin \
	  '!done && !/^#/ && $$3 != "none" { $$3 = sprintf("%.1f", $$3 + 1000); print $$1 > pin; done = 1 } { print }' \
	  $(FLAT_MODEL_DIR)/func_SS/boundary.tsv > $(FLAT_SELFTEST)/compare/raised/func_SS/boundary.tsv
	@awk '!done && !/^#/ { done = 1; next } { print }' \
	  $(FLAT_MODEL_DIR)/func_SS/boundary.tsv > $(FLAT_SELFTEST)/compare/dropped/func_SS/boundary.tsv
	@for case in raised dropped; do \
	  ! cmp -s $(FLAT_MODEL_DIR)/func_SS/boundary.tsv $(FLAT_SELFTEST)/compare/$$case/func_SS/boundary.tsv || \
	    { echo "flat timing self-test: nothing planted in the $$case table"; exit 1; }; \
	done
	@for case in raised dropped missing; do \
	  if $(call flat_compare,$(FLAT_SELFTEST)/compare/$$case,$(FLAT_SELFTEST)/compare/$$case.txt) > $(FLAT_SELFTEST)/compare/$$case.log 2>&1; then \
	    cat $(FLAT_SELFTEST)/compare/$$case.log; echo "flat timing self-test: the $$case model table passed"; exit 1; fi; \
	done
	@grep -qxF "over the bound: $$(cat $(FLAT_SELFTEST)/compare/raised.pin)" $(FLAT_SELFTEST)/compare/raised.txt || \
	  { cat $(FLAT_SELFTEST)/compare/raised.log; echo "flat timing self-test: the raised pin was not caught"; exit 1; }
	@grep -q '^flat timing: at SS the views list different pins' $(FLAT_SELFTEST)/compare/dropped.log || \
	  { cat $(FLAT_SELFTEST)/compare/dropped.log; echo "flat timing self-test: the dropped table failed for another reason"; exit 1; }
	@grep -q '^flat timing: missing input: matcher pin table' $(FLAT_SELFTEST)/compare/missing.log || \
	  { cat $(FLAT_SELFTEST)/compare/missing.log; echo "flat timing self-test: the missing table failed for another reason"; exit 1; }
	@echo "flat timing self-test: a raised, a dropped and a missing model table all failed the comparison"
