# Flat timing of the top with every matcher, in laypnr. See tools/README.rst.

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
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(filter-out none,$(FLAT_TOP_SPEF)) $(FLAT_MATCHER_NETLIST) $(FLAT_MATCHER_SPEF) \
	checks/flat_timing.tcl flow/common/libraries.tcl flow/common/constraints.tcl tools/flat_timing.mk \
	$(wildcard constraints/tme_top.*.sdc constraints/tme_matcher.*.sdc) $(FLAT_LIB_DIR)/allowed_cells.txt

.PHONY: flat-timing flat-timing-selftest

# One session a mode and corner, each with the whole hierarchy. The script
# writes its messages to the log, which laypnr keeps.
# $(call flat_session,MODE_CORNER,DIR,MATCHER_SPEF)
flat_session = mkdir -p $(2)/$(1) && \
	FLAT_MODE=$(word 1,$(subst _, ,$(1))) FLAT_CORNER=$(word 2,$(subst _, ,$(1))) FLAT_OUT=$(2)/$(1) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_MATCHER_NETLIST=$(FLAT_MATCHER_NETLIST) FLAT_MATCHER_SPEF=$(3) \
	FLAT_MATCHERS=$(FLAT_MATCHERS) LAYOUT_LIB_DIR=$(FLAT_LIB_DIR) \
	$(LAYPNR) -threads $(FLAT_THREADS) -no_splash -exit -log $(2)/$(1).log checks/flat_timing.tcl > /dev/null

$(eval $(call hash,flat_timing,$(FLAT_INPUTS)))

# One session at a time, so that the run keeps to its threads
$(FLAT_DIR)/%/result.txt: $(BUILD)/hash/flat_timing.sha
	$(call flat_session,$*,$(FLAT_DIR),$(FLAT_MATCHER_SPEF)) || { grep -v 'STA-1212' $(FLAT_DIR)/$*.log | tail -n 20; exit 1; }
$(FLAT_DIR)/func_FF/result.txt: | $(FLAT_DIR)/func_SS/result.txt
$(FLAT_DIR)/shift_SS/result.txt: | $(FLAT_DIR)/func_FF/result.txt
$(FLAT_DIR)/shift_FF/result.txt: | $(FLAT_DIR)/shift_SS/result.txt

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/result.txt)
	FLAT_ROLE=summary FLAT_OUT=$(FLAT_DIR) tclsh checks/flat_timing.tcl

# The check must stop on a missing matcher SPEF and on one that lacks an
# inner net, and write no result either time
FLAT_SELFTEST := $(FLAT_DIR)/selftest
flat-timing-selftest: $(FLAT_MATCHER_SPEF)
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
