# Release 1.3 with gatesyn: synthesis of the 1.3 top on the 1.2 matcher's
# views, the netlist that the patched database is proved against. See
# tools/README.rst.
ifndef TOOLS_TOP_ECO_1_3_MK
TOOLS_TOP_ECO_1_3_MK := 1

include flow/eco_1_3.mk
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

endif
