# Release 1.1 with gatesyn and laypnr: synthesis of the patched top, the ECO
# stage on the routed 1.0 top, its GDS and views. See tools/README.rst.
ifndef TOOLS_TOP_ECO_MK
TOOLS_TOP_ECO_MK := 1

include flow/eco.mk
include tools/synth.mk

.PHONY: synth-eco

ECO_SOURCES := $(addprefix $(ECO_SRC)/,$(TOP_SOURCES))
$(ECO_SOURCES) $(ECO_SRC)/model/tme_ref_model.sv $(ECO_SRC)/tb/tme_top_tb.sv: $(ECO_SRC)/applied.txt ;

# The patched top, synthesized as the 1.0 top was, on the same matcher views

$(eval $(call hash,synth_eco,$(ECO_SOURCES) constraints/tme_top.func.sdc tools/synth.tcl $(BUILD)/hash/lib.sha $(MATCHER_VIEW_LIB) $(MATCHER_VIEW_LEF)))

$(ECO_SYNTH): $(BUILD)/hash/synth_eco.sha $(LIB_ALLOWED)
	@mkdir -p $(@D)
	rm -f $@ $(@D)/1_synth.sdc
	rm -rf $(@D)/stages
	gatesyn --run-record $(@D)/synth_run.json tools/synth.tcl \
	  top tme_top out $(@D) lib_dir $(LIB_BUILD) sdc constraints/tme_top.func.sdc \
	  threads $(SYNTH_THREADS) resets "rst_n ring_rst_n" $(TOP_BLOCK_WORDS) files $(ECO_SOURCES) 2>&1 | tee $(@D)/synth.log
	cp constraints/tme_top.func.sdc $(@D)/1_synth.sdc

synth-eco: $(ECO_SYNTH)

# ECO stage on the top's final 1.0 database: the old cone out, the new one
# in, legalized in free sites, rerouted and filled
.PHONY: final-eco
ECO_START := $(TOP_DIR)/6_final
$(eval $(call hash,eco_final,$(LAYOUT_COMMON) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/eco_1_1.tcl $(ECO_START).odb $(ECO_START).spef $(ECO_CONE) $(TOP_SDC) $(MATCHER_VIEWS)))
$(ECO_DIR)/6_final.odb: export ECO_START_DB = $(ECO_START).odb
$(ECO_DIR)/6_final.odb: export ECO_START_SPEF = $(ECO_START).spef
$(ECO_DIR)/6_final.odb: export ECO_CONE = $(ECO_DIR)/eco_cone.tcl
$(ECO_DIR)/6_final.odb: $(BUILD)/hash/eco_final.sha
	$(call layout_run,$(TOP_FLOW)/eco_1_1.tcl,$(ECO_SYNTH),$(TOP_SDC),$(TOP_BLOCKS))
$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef: $(ECO_DIR)/6_final.odb ;

final-eco: $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v

endif
