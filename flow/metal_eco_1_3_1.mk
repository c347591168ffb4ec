# Release 1.3.1: release 1.3's function with the core-bound request of the
# ring node dropped while the core is in reset. Its RTL, model and bench are
# 1.3's patched copy with one more patch on top.
ifndef METAL_ECO_1_3_1_MK
METAL_ECO_1_3_1_MK := 1

include flow/metal_eco.mk

ECO131_LEVEL := tme_top_1_3_1
ECO131_DIR   := $(BUILD)/$(ECO131_LEVEL)
ECO131_SRC   := $(ECO131_DIR)/src
ECO131_PATCH := eco/core_reset_command.patch

.PHONY: eco-1-3-1-sources

$(eval $(call hash,eco131_sources,$(ECO131_PATCH) $(ECO13_PATCH) $(ECO_PATCH) $(ECO_FROZEN)))
$(ECO131_SRC)/applied.txt: $(BUILD)/hash/eco131_sources.sha $(ECO13_SRC)/applied.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO13_SRC)/rtl $(ECO13_SRC)/model $(ECO13_SRC)/tb $(@D)/
	patch -p1 --no-backup-if-mismatch -d $(@D) < $(ECO131_PATCH) > $@.new
	mv $@.new $@

eco-1-3-1-sources: $(ECO131_SRC)/applied.txt

endif
