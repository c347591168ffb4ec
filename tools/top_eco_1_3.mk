# Release 1.3 with gatesyn: synthesis of the 1.3 top on the 1.2 matcher's
# views, the netlist that the patched database is proved against. See
# tools/README.rst.
ifndef TOOLS_TOP_ECO_1_3_MK
TOOLS_TOP_ECO_1_3_MK := 1

include flow/metal_eco.mk
include flow/spares.mk
include tools/synth.mk

.PHONY: synth-eco-1-3

ECO13_SOURCES := $(addprefix $(ECO13_SRC)/,$(TOP_SOURCES))
$(ECO13_SOURCES) $(ECO13_SRC)/model/tme_ref_model.sv $(ECO13_SRC)/tb/tme_top_tb.sv: $(ECO13_SRC)/applied.txt ;

ECO13_BLOCK_LIB := $(SPARES_MATCHER_DIR)/views/tme_matcher_SS.lib
ECO13_BLOCK_LEF := $(SPARES_MATCHER_DIR)/views/tme_matcher.lef

$(eval $(call hash,synth_eco13,$(ECO13_SOURCES) constraints/tme_top.func.sdc tools/synth.tcl $(BUILD)/hash/lib.sha \
	$(ECO13_BLOCK_LIB) $(ECO13_BLOCK_LEF)))

$(ECO13_SYNTH): $(BUILD)/hash/synth_eco13.sha $(LIB_ALLOWED)
	@mkdir -p $(@D)
	rm -f $@ $(@D)/1_synth.sdc
	rm -rf $(@D)/stages
	gatesyn --run-record $(@D)/synth_run.json tools/synth.tcl \
	  top tme_top out $(@D) lib_dir $(LIB_BUILD) sdc constraints/tme_top.func.sdc \
	  threads $(SYNTH_THREADS) resets "rst_n ring_rst_n" block_lib $(ECO13_BLOCK_LIB) block_lef $(ECO13_BLOCK_LEF) \
	  files $(ECO13_SOURCES) 2>&1 | tee $(@D)/synth.log
	cp constraints/tme_top.func.sdc $(@D)/1_synth.sdc

synth-eco-1-3: $(ECO13_SYNTH)

# The ECO stage on the routed 1.2 top: the spares rewired on its database,
# the patch's nets routed in a scratch session with the rest held, then
# spliced (flow/metal_eco.mk), read back for the database, netlist and SPEF
.PHONY: final-eco-1-3
ECO13_START := $(SPARES_TOP_DIR)/6_final
ECO13_PATCH_FILE := $(TOP_FLOW)/patch_1_3.tcl
$(eval $(call hash,eco13_patched,$(LAYOUT_COMMON) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/metal_eco.tcl $(TOP_FLOW)/metal_eco_timing.tcl \
	$(ECO13_PATCH_FILE) $(ECO13_START).odb $(ECO13_START).spef $(TOP_SDC) $(SPARES_MATCHER_VIEWS)))
$(ECO13_DIR)/6_1_patched.odb: export ECO_START_DB = $(ECO13_START).odb
$(ECO13_DIR)/6_1_patched.odb: export ECO_START_SPEF = $(ECO13_START).spef
$(ECO13_DIR)/6_1_patched.odb: export ECO_PATCH = $(ECO13_PATCH_FILE)
$(ECO13_DIR)/6_1_patched.odb: export ECO_RELEASE = 1_3
$(ECO13_DIR)/6_1_patched.odb: export ECO_START_LABEL = 1.2
$(ECO13_DIR)/6_1_patched.odb: $(BUILD)/hash/eco13_patched.sha
	$(call layout_run,$(TOP_FLOW)/metal_eco.tcl,$(ECO_SYNTH),$(TOP_SDC),$(SPARES_TOP_BLOCKS))
$(ECO13_DIR)/6_1_patched.def $(ECO13_DIR)/reports/patch_nets.txt: $(ECO13_DIR)/6_1_patched.odb ;

$(eval $(call hash,eco13_route,$(LAYOUT_COMMON) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/metal_eco_route.tcl $(ECO13_PATCH_FILE) \
	$(ECO13_DIR)/6_1_patched.def $(ECO13_DIR)/reports/patch_nets.txt $(SPARES_MATCHER_VIEWS)))
$(ECO13_DIR)/6_2_patch_routed.def: private LAYOUT_THREADS = 8
$(ECO13_DIR)/6_2_patch_routed.def: export ECO_PATCH = $(ECO13_PATCH_FILE)
$(ECO13_DIR)/6_2_patch_routed.def: export ECO_RELEASE = 1_3
$(ECO13_DIR)/6_2_patch_routed.def: $(BUILD)/hash/eco13_route.sha
	$(call layout_run,$(TOP_FLOW)/metal_eco_route.tcl,$(ECO_SYNTH),$(TOP_SDC),$(SPARES_TOP_BLOCKS))

$(eval $(call hash,eco13_final,$(LAYOUT_COMMON) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/metal_eco_final.tcl $(TOP_FLOW)/metal_eco_timing.tcl \
	$(ECO13_PATCH_FILE) $(ECO13_DIR)/6_final.def $(TOP_SDC) $(SPARES_MATCHER_VIEWS)))
$(ECO13_DIR)/6_final.odb: export ECO_PATCH = $(ECO13_PATCH_FILE)
$(ECO13_DIR)/6_final.odb: export ECO_RELEASE = 1_3
$(ECO13_DIR)/6_final.odb: export ECO_LABEL = 1.3
$(ECO13_DIR)/6_final.odb: private LAYOUT_THREADS = 8
$(ECO13_DIR)/6_final.odb: $(BUILD)/hash/eco13_final.sha
	mkdir -p $(@D)/logs && rm -f $@ && \
	LAYOUT_BUILD_DIR=$(ECO13_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) LAYOUT_LIB_DIR=$(LAYOUT_LIB_DIR) LAYOUT_CORNER=SS \
	LAYOUT_NETLIST=$(ECO_SYNTH) LAYOUT_SDC=$(TOP_SDC) LAYOUT_BLOCKS="$(SPARES_TOP_BLOCKS)" \
	$(LAYPNR) -threads 8 -no_splash -exit -log $(@D)/logs/6_final.log $(TOP_FLOW)/metal_eco_final.tcl
$(ECO13_DIR)/6_final.v $(ECO13_DIR)/6_final.spef $(ECO13_DIR)/reports/spare_map.csv: $(ECO13_DIR)/6_final.odb ;

final-eco-1-3: $(ECO13_DIR)/6_final.odb $(ECO13_DIR)/6_final.def

# The patch's endpoints on sign-off's parasitics: the 1.2 top's, from a
# parasitics run of its own, and the 1.3 top's, from its whole run, which
# must have ended first
.PHONY: eco-1-3-signoff-timing
ECO13_SIGNOFF_OUT      := $(BUILD)/signoff/tme_top-1_3
ECO13_BEFORE_SIGNOFF   := $(BUILD)/signoff/tme_top-1_2-parasitics
eco13_signoff_timing = ECO_PATCH=$(ECO13_PATCH_FILE) ECO_RELEASE=1_3 ECO_SIGNOFF_PARASITICS=$(1) ECO_TIMING_DB=$(2) \
	ECO_TIMING_TAG=$(3) ECO_TIMING_LABEL="$(4)" \
	LAYOUT_BUILD_DIR=$(ECO13_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) LAYOUT_LIB_DIR=$(LAYOUT_LIB_DIR) LAYOUT_CORNER=SS \
	LAYOUT_NETLIST=$(ECO_SYNTH) LAYOUT_SDC=$(TOP_SDC) LAYOUT_BLOCKS="$(SPARES_TOP_BLOCKS)" \
	$(LAYPNR) -threads 4 -no_splash -exit -log $(ECO13_DIR)/logs/6_timing_$(3).log $(TOP_FLOW)/metal_eco_signoff_timing.tcl

eco-1-3-signoff-timing: $(ECO13_DIR)/6_final.odb $(SPARES_TOP_DIR)/6_final.odb
	signoff run signoff/tme_top_1_2.toml --only parasitics --out $(ECO13_BEFORE_SIGNOFF) -j 4 | tee $(ECO13_BEFORE_SIGNOFF).log
	tail -n 1 $(ECO13_BEFORE_SIGNOFF).log | grep -q '^SIGNOFF PARTIAL'
	$(call eco13_signoff_timing,$(ECO13_BEFORE_SIGNOFF)/parasitics,$(SPARES_TOP_DIR)/6_final.odb,signoff_before,1.2 on sign-off's parasitics)
	$(call eco13_signoff_timing,$(ECO13_SIGNOFF_OUT)/parasitics,$(ECO13_DIR)/6_final.odb,signoff_after,1.3 on sign-off's parasitics)
	cat $(ECO13_DIR)/reports/eco_1_3_timing_signoff_before.txt $(ECO13_DIR)/reports/eco_1_3_timing_signoff_after.txt

endif
