# Release 1.3: a metal-only ECO on the spares of the routed 1.2 top. Its
# function is release 1.1's patched RTL, model and bench with the 1.3 patch
# on top; the frozen sources and 1.1's copy stay as they are.
ifndef ECO_1_3_MK
ECO_1_3_MK := 1

include flow/eco.mk

ECO13_LEVEL := tme_top_1_3
ECO13_DIR   := $(BUILD)/$(ECO13_LEVEL)
ECO13_SRC   := $(ECO13_DIR)/src
ECO13_PATCH := eco/zero_length_revision.patch
ECO13_SYNTH := $(ECO13_DIR)/1_synth.v

.PHONY: eco-1-3-sources

# 1.1's patched copy, then the 1.3 patch; made again whenever either patch
# or a frozen source changes
$(eval $(call hash,eco13_sources,$(ECO13_PATCH) $(ECO_PATCH) $(ECO_FROZEN)))
$(ECO13_SRC)/applied.txt: $(BUILD)/hash/eco13_sources.sha $(ECO_SRC)/applied.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(@D)/
	patch -p1 --no-backup-if-mismatch -d $(@D) < $(ECO13_PATCH) > $@.new
	mv $@.new $@

eco-1-3-sources: $(ECO13_SRC)/applied.txt

endif
