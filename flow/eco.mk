# Release 1.1: a functional ECO on the routed top of release 1.0. The frozen
# RTL, model and bench stay as they are; the patch is applied to a copy.
ifndef ECO_MK
ECO_MK := 1

ECO_LEVEL   := tme_top_1_1
ECO_DIR     := $(BUILD)/$(ECO_LEVEL)
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCH   := eco/rendezvous_threshold.patch
ECO_FROZEN  := $(sort $(wildcard rtl/*.sv) model/tme_ref_model.sv $(wildcard tb/*.sv))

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

endif
