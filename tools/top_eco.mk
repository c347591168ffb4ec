# Release 1.1 with gatesyn and laypnr: synthesis of the patched top, the ECO
# stage on the routed 1.0 top, its GDS and views. See tools/README.rst.
ifndef TOOLS_ECO_MK
TOOLS_ECO_MK := 1

include flow/eco.mk
include tools/synth.mk

.PHONY: synth-eco

ECO_SOURCES := $(addprefix $(ECO_SRC)/,$(TOP_SOURCES))
$(ECO_SOURCES) $(ECO_SRC)/model/tme_ref_model.sv $(ECO_SRC)/tb/tme_top_tb.sv: $(ECO_SRC)/applied.txt ;

# The patched top, synthesized as the 1.0 top was, on the same matcher views
ECO_SYNTH := $(ECO_DIR)/1_synth.v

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

endif
