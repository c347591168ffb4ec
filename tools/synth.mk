# Synthesis with gatesyn: build/LEVEL/1_synth.v and the SDC it used
ifndef SYNTH_MK
SYNTH_MK := 1

include flow/lib.mk

.PHONY: synth synth-matcher synth-top

SYNTH_THREADS ?= 4

# RTL files of a level: the package, then every module that the top reaches
# through the instances in rtl/, stopping at hardened blocks. An instance is
# a line that starts with a tme_ module name and then an instance name or
# parameters.
rtl_children = $(if $(wildcard rtl/$(1).sv),$(sort $(shell sed -n -E 's/^[[:space:]]*(tme_[a-z0-9_]+)[[:space:]]+(#|[a-z_]).*/\1/p' rtl/$(1).sv)))
rtl_tree     = $(1) $(if $(filter $(1),$(2)),,$(foreach child,$(filter-out $(1),$(call rtl_children,$(1))),$(call rtl_tree,$(child),$(2))))
rtl_files    = rtl/tme_pkg.sv $(filter-out rtl/tme_pkg.sv,$(wildcard $(addprefix rtl/,$(addsuffix .sv,$(sort $(call rtl_tree,$(1),$(2)))))))

MATCHER_RTL := $(call rtl_files,tme_matcher)
TOP_RTL     := $(call rtl_files,tme_top,tme_matcher)

synth: synth-matcher synth-top

# Matcher
MATCHER_SYNTH := $(BUILD)/tme_matcher/1_synth.v

$(eval $(call hash,synth_matcher,$(MATCHER_RTL) constraints/tme_matcher.func.sdc tools/synth.tcl $(BUILD)/hash/lib.sha))

$(MATCHER_SYNTH): $(BUILD)/hash/synth_matcher.sha $(LIB_ALLOWED)
	@mkdir -p $(@D)
	rm -f $@ $(@D)/1_synth.sdc
	rm -rf $(@D)/stages
	gatesyn --run-record $(@D)/synth_run.json tools/synth.tcl \
	  top tme_matcher out $(@D) lib_dir $(LIB_BUILD) sdc constraints/tme_matcher.func.sdc \
	  threads $(SYNTH_THREADS) resets rst files $(MATCHER_RTL) 2>&1 | tee $(@D)/synth.log
	cp constraints/tme_matcher.func.sdc $(@D)/1_synth.sdc

synth-matcher: $(MATCHER_SYNTH)

# Top, with the matcher as a hardened block timed by its placed-and-routed
# view at SS. The view and the abstract are prerequisites, so a build from
# a clean checkout makes the matcher's views first and gives the same top
# netlist as any later build.
TOP_SYNTH        := $(BUILD)/tme_top/1_synth.v
MATCHER_VIEW_LIB := $(BUILD)/tme_matcher/views/tme_matcher_SS.lib
MATCHER_VIEW_LEF := $(BUILD)/tme_matcher/views/tme_matcher.lef
TOP_BLOCK_WORDS  := block_lib $(MATCHER_VIEW_LIB) block_lef $(MATCHER_VIEW_LEF)
TOP_SOURCES      := $(filter-out rtl/tme_matcher.sv,$(TOP_RTL))

$(eval $(call hash,synth_top,$(TOP_SOURCES) constraints/tme_top.func.sdc tools/synth.tcl $(BUILD)/hash/lib.sha $(MATCHER_VIEW_LIB) $(MATCHER_VIEW_LEF)))

$(TOP_SYNTH): $(BUILD)/hash/synth_top.sha $(LIB_ALLOWED)
	@mkdir -p $(@D)
	rm -f $@ $(@D)/1_synth.sdc
	rm -rf $(@D)/stages
	gatesyn --run-record $(@D)/synth_run.json tools/synth.tcl \
	  top tme_top out $(@D) lib_dir $(LIB_BUILD) sdc constraints/tme_top.func.sdc \
	  threads $(SYNTH_THREADS) resets "rst_n ring_rst_n" $(TOP_BLOCK_WORDS) files $(TOP_SOURCES) 2>&1 | tee $(@D)/synth.log
	cp constraints/tme_top.func.sdc $(@D)/1_synth.sdc

synth-top: $(TOP_SYNTH)

endif
