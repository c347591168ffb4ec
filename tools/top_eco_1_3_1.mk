# Release 1.3.1 with gatesyn and laypnr: synthesis of the 1.3.1 top on the
# 1.2 matcher's views, and the metal-only ECO on the routed 1.3 top. See
# tools/README.rst.
ifndef TOOLS_TOP_ECO_1_3_1_MK
TOOLS_TOP_ECO_1_3_1_MK := 1

include flow/metal_eco_1_3_1.mk
include tools/top_eco_1_3.mk

.PHONY: synth-eco-1-3-1 final-eco-1-3-1

ECO131_SYNTH   := $(ECO131_DIR)/1_synth.v
ECO131_SOURCES := $(addprefix $(ECO131_SRC)/,$(TOP_SOURCES))
$(ECO131_SOURCES) $(ECO131_SRC)/model/tme_ref_model.sv $(ECO131_SRC)/tb/tme_top_tb.sv: $(ECO131_SRC)/applied.txt ;

$(eval $(call hash,synth_eco131,$(ECO131_SOURCES) constraints/tme_top.func.sdc tools/synth.tcl $(BUILD)/hash/lib.sha \
	$(ECO13_BLOCK_LIB) $(ECO13_BLOCK_LEF)))

$(ECO131_SYNTH): $(BUILD)/hash/synth_eco131.sha $(LIB_ALLOWED)
	@mkdir -p $(@D)
	rm -f $@ $(@D)/1_synth.sdc
	rm -rf $(@D)/stages
	gatesyn --run-record $(@D)/synth_run.json tools/synth.tcl \
	  top tme_top out $(@D) lib_dir $(LIB_BUILD) sdc constraints/tme_top.func.sdc \
	  threads $(SYNTH_THREADS) resets "rst_n ring_rst_n" block_lib $(ECO13_BLOCK_LIB) block_lef $(ECO13_BLOCK_LEF) \
	  files $(ECO131_SOURCES) 2>&1 | tee $(@D)/synth.log
	cp constraints/tme_top.func.sdc $(@D)/1_synth.sdc

synth-eco-1-3-1: $(ECO131_SYNTH)

# The ECO stage on the routed 1.3 top, as release 1.3's
ECO131_START      := $(ECO13_DIR)/6_final
ECO131_PATCH_FILE := $(TOP_FLOW)/patch_1_3_1.tcl
ECO131_STAGE      := $(addprefix $(ECO131_DIR)/,6_1_patched.odb 6_2_patch_routed.def 6_final.odb)

$(ECO131_STAGE): export ECO_PATCH = $(ECO131_PATCH_FILE)
$(ECO131_STAGE): export ECO_RELEASE = 1_3_1
$(ECO131_STAGE): export ECO_START_LABEL = 1.3
$(ECO131_STAGE): export ECO_LABEL = 1.3.1

$(eval $(call hash,eco131_patched,$(LAYOUT_COMMON) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/metal_eco.tcl $(TOP_FLOW)/metal_eco_timing.tcl \
	$(ECO131_PATCH_FILE) $(ECO131_START).odb $(ECO131_START).spef $(TOP_SDC) $(SPARES_MATCHER_VIEWS)))
$(ECO131_DIR)/6_1_patched.odb: export ECO_START_DB = $(ECO131_START).odb
$(ECO131_DIR)/6_1_patched.odb: export ECO_START_SPEF = $(ECO131_START).spef
$(ECO131_DIR)/6_1_patched.odb: $(BUILD)/hash/eco131_patched.sha
	$(call layout_run,$(TOP_FLOW)/metal_eco.tcl,$(ECO_SYNTH),$(TOP_SDC),$(SPARES_TOP_BLOCKS))
$(ECO131_DIR)/6_1_patched.def $(ECO131_DIR)/reports/patch_nets.txt: $(ECO131_DIR)/6_1_patched.odb ;

$(eval $(call hash,eco131_route,$(LAYOUT_COMMON) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/metal_eco_route.tcl $(ECO131_PATCH_FILE) \
	$(ECO131_DIR)/6_1_patched.def $(ECO131_DIR)/reports/patch_nets.txt $(SPARES_MATCHER_VIEWS)))
$(ECO131_DIR)/6_2_patch_routed.def: private LAYOUT_THREADS = 8
$(ECO131_DIR)/6_2_patch_routed.def: $(BUILD)/hash/eco131_route.sha
	$(call layout_run,$(TOP_FLOW)/metal_eco_route.tcl,$(ECO_SYNTH),$(TOP_SDC),$(SPARES_TOP_BLOCKS))

$(eval $(call hash,eco131_final,$(LAYOUT_COMMON) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/metal_eco_final.tcl $(TOP_FLOW)/metal_eco_timing.tcl \
	$(ECO131_PATCH_FILE) $(ECO131_DIR)/6_final.def $(TOP_SDC) $(SPARES_MATCHER_VIEWS)))
$(ECO131_DIR)/6_final.odb: $(BUILD)/hash/eco131_final.sha
	mkdir -p $(@D)/logs && rm -f $@ && \
	LAYOUT_BUILD_DIR=$(ECO131_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) LAYOUT_LIB_DIR=$(LAYOUT_LIB_DIR) LAYOUT_CORNER=SS \
	LAYOUT_NETLIST=$(ECO_SYNTH) LAYOUT_SDC=$(TOP_SDC) LAYOUT_BLOCKS="$(SPARES_TOP_BLOCKS)" \
	$(LAYPNR) -threads 8 -no_splash -exit -log $(@D)/logs/6_final.log $(TOP_FLOW)/metal_eco_final.tcl
$(ECO131_DIR)/6_final.v $(ECO131_DIR)/6_final.spef $(ECO131_DIR)/reports/spare_map.csv: $(ECO131_DIR)/6_final.odb ;

final-eco-1-3-1: $(ECO131_DIR)/6_final.odb $(ECO131_DIR)/6_final.def

# The patch's endpoint on sign-off's parasitics: the 1.3 top's, from a
# parasitics run of its own, and the 1.3.1 top's, from its whole run, which
# must have ended first. The 'before' half can run on its own.
.PHONY: eco-1-3-1-signoff-timing eco-1-3-1-signoff-timing-before
ECO131_SIGNOFF_OUT    := $(BUILD)/signoff/tme_top-1_3_1
ECO131_BEFORE_SIGNOFF := $(BUILD)/signoff/tme_top-1_3-parasitics
ECO131_SIGNOFF_JOBS   ?= 4
ECO131_TIMING_THREADS ?= 4
eco131_signoff_timing = ECO_PATCH=$(ECO131_PATCH_FILE) ECO_RELEASE=1_3_1 ECO_SIGNOFF_PARASITICS=$(1) ECO_TIMING_DB=$(2) \
	ECO_TIMING_TAG=$(3) ECO_TIMING_LABEL="$(4)" \
	LAYOUT_BUILD_DIR=$(ECO131_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) LAYOUT_LIB_DIR=$(LAYOUT_LIB_DIR) LAYOUT_CORNER=SS \
	LAYOUT_NETLIST=$(ECO_SYNTH) LAYOUT_SDC=$(TOP_SDC) LAYOUT_BLOCKS="$(SPARES_TOP_BLOCKS)" \
	$(LAYPNR) -threads $(ECO131_TIMING_THREADS) -no_splash -exit -log $(ECO131_DIR)/logs/6_timing_$(3).log $(TOP_FLOW)/metal_eco_signoff_timing.tcl

eco-1-3-1-signoff-timing-before: $(ECO131_DIR)/6_final.odb $(ECO13_DIR)/6_final.odb
	signoff run signoff/tme_top_1_3.toml --only parasitics --out $(ECO131_BEFORE_SIGNOFF) -j $(ECO131_SIGNOFF_JOBS) \
	  | tee $(ECO131_BEFORE_SIGNOFF).log
	tail -n 1 $(ECO131_BEFORE_SIGNOFF).log | grep -q '^SIGNOFF PARTIAL'
	$(call eco131_signoff_timing,$(ECO131_BEFORE_SIGNOFF)/parasitics,$(ECO13_DIR)/6_final.odb,signoff_before,1.3 on sign-off's parasitics)

eco-1-3-1-signoff-timing: eco-1-3-1-signoff-timing-before
	$(call eco131_signoff_timing,$(ECO131_SIGNOFF_OUT)/parasitics,$(ECO131_DIR)/6_final.odb,signoff_after,1.3.1 on sign-off's parasitics)
	cat $(ECO131_DIR)/reports/eco_1_3_1_timing_signoff_before.txt $(ECO131_DIR)/reports/eco_1_3_1_timing_signoff_after.txt

endif
