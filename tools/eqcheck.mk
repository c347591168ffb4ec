# Equivalence of the matcher's netlist with its RTL (eqcheck)
include tools/synth.mk

.PHONY: eqcheck-matcher

# The last netlist of the layout flow through global placement, else synthesis'
EQ_MATCHER_NETLIST ?= $(firstword $(wildcard $(BUILD)/tme_matcher/3_place.v) $(MATCHER_SYNTH))
EQ_BUDGET_S        ?= 1800
EQ_THREADS         ?= 4
EQ_MATCHER_PASS    := $(BUILD)/tme_matcher/eqcheck.pass

# eqcheck refuses paths through a link, so the jobs run under the real build folder
EQ_BUILD_REAL       = $(realpath $(BUILD))
EQ_MATCHER_DIR      = $(EQ_BUILD_REAL)/tme_matcher/eqcheck
EQ_KIT_SRAMS       := $(ASAP7_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(ASAP7_PLATFORM)/lib/NLDM/fakeram_256x128.lib
EQ_LAYOUT_STEP     := $(if $(filter $(MATCHER_SYNTH),$(EQ_MATCHER_NETLIST)),,yes)

$(eval $(call hash,eqcheck_matcher,$(sort $(EQ_MATCHER_NETLIST) $(MATCHER_SYNTH)) $(MATCHER_RTL) tools/eqcheck.tcl $(BUILD)/hash/lib.sha))

# Two proofs in a chain: the RTL against the synthesized netlist, guided by
# the synthesis stages, then that netlist against the layout's, register by
# register.
$(EQ_MATCHER_PASS): $(BUILD)/hash/eqcheck_matcher.sha $(EQ_MATCHER_NETLIST) $(MATCHER_SYNTH) $(LIB_ALLOWED)
	@test -n "$(EQ_BUILD_REAL)" || { echo "eqcheck: $(BUILD) does not resolve to a folder"; exit 1; }
	rm -f $@
	rm -rf $(EQ_MATCHER_DIR)
	mkdir -p $(EQ_MATCHER_DIR)/rtl/in
	libraries="$$(ls $(EQ_BUILD_REAL)/lib/SS/*.lib) $(EQ_KIT_SRAMS)"; \
	gatesyn ref --top tme_matcher $$(for library in $$libraries; do echo --lib $$library; done) \
	  --remove-port scan_out --findings $(EQ_MATCHER_DIR)/rtl/in/ref.findings \
	  -o $(EQ_MATCHER_DIR)/rtl/in/ref.v $(MATCHER_RTL) 2>&1 | tee $(EQ_MATCHER_DIR)/rtl/ref.log; \
	tclsh tools/eqcheck.tcl job_dir $(EQ_MATCHER_DIR)/rtl top tme_matcher netlist $(MATCHER_SYNTH) \
	  remove scan_out libraries "$$libraries" golden_x free budget_s $(EQ_BUDGET_S) threads $(EQ_THREADS); \
	$(if $(EQ_LAYOUT_STEP),tclsh tools/eqcheck.tcl job_dir $(EQ_MATCHER_DIR)/layout top tme_matcher \
	  netlist $(EQ_MATCHER_NETLIST) golden $(MATCHER_SYNTH) \
	  remove scan_out libraries "$$libraries" budget_s $(EQ_BUDGET_S) threads $(EQ_THREADS),true)
	cp -r $(BUILD)/tme_matcher/stages $(EQ_MATCHER_DIR)/rtl/in/stages
	cd $(EQ_MATCHER_DIR)/rtl && eqcheck --config job.yaml 2>&1 | tee run.log
	$(if $(EQ_LAYOUT_STEP),cd $(EQ_MATCHER_DIR)/layout && eqcheck --config job.yaml 2>&1 | tee run.log)
	@echo "RTL = $(MATCHER_SYNTH)$(if $(EQ_LAYOUT_STEP), = $(EQ_MATCHER_NETLIST))" | tee $@

eqcheck-matcher: $(EQ_MATCHER_PASS)

# Tool-neutral name for the equivalence step
.PHONY: equivalence-matcher
equivalence-matcher: eqcheck-matcher
