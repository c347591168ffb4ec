# Release 1.1: a functional ECO on the routed top of release 1.0. The frozen
# RTL, model and bench stay as they are; the patch is applied to a copy.
ifndef ECO_MK
ECO_MK := 1

ECO_LEVEL   := tme_top_1_1
ECO_DIR     := $(BUILD)/$(ECO_LEVEL)
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCH   := eco/rendezvous_threshold.patch
ECO_FROZEN  := $(sort $(wildcard rtl/*.sv) model/tme_ref_model.sv $(wildcard tb/*.sv))
ECO_SYNTH   := $(ECO_DIR)/1_synth.v

include flow/lib.mk

.PHONY: eco-sources

# The copy is made again whenever the patch or a frozen source changes
$(eval $(call hash,eco_sources,$(ECO_PATCH) $(ECO_FROZEN)))
$(ECO_SRC)/applied.txt: $(BUILD)/hash/eco_sources.sha
	rm -rf $(@D)
	mkdir -p $(@D)/rtl $(@D)/model $(@D)/tb
	cp rtl/*.sv $(@D)/rtl/
	cp model/tme_ref_model.sv $(@D)/model/
	cp tb/*.sv $(@D)/tb/
	patch -p1 --no-backup-if-mismatch -d $(@D) < $(ECO_PATCH) > $@.new
	mv $@.new $@

eco-sources: $(ECO_SRC)/applied.txt

# The changed cone: the gates of the resynthesized top between the
# threshold and the host port register, and the registers that they feed
ECO_CONE    := $(ECO_DIR)/eco_cone.tcl
ECO_LEFS    := $(foreach vt,R L SL,$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(ASAP7_PLATFORM)/lef/fakeram_256x64.lef $(ASAP7_PLATFORM)/lef/fakeram_256x128.lef
ECO_SOURCES_OF_CONE := u_status.threshold_q* u_host_in.u_buffer.port_data_q*

$(eval $(call hash,eco_cone,flow/tme_top/eco_cone.py $(ECO_SYNTH) $(BUILD)/tme_matcher/views/tme_matcher.lef))
$(ECO_CONE): $(BUILD)/hash/eco_cone.sha
	python3 flow/tme_top/eco_cone.py --netlist $(ECO_SYNTH) --lef $(ECO_LEFS) $(BUILD)/tme_matcher/views/tme_matcher.lef \
	  --source $(foreach source,$(ECO_SOURCES_OF_CONE),'$(source)') --prefix eco_1_1_ --out $@.new > $(ECO_DIR)/eco_cone.log
	cat $(ECO_DIR)/eco_cone.log
	mv $@.new $@

endif
