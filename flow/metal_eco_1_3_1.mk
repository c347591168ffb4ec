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

# The patch's routed nets spliced into the patched DEF, every other line
# held to the 1.3 top's
$(eval $(call hash,eco131_splice,$(ECO13_SPLICE) $(ECO131_DIR)/6_1_patched.def $(ECO131_DIR)/6_2_patch_routed.def \
	$(ECO131_DIR)/reports/patch_nets.txt $(ECO13_DIR)/6_final.def))
$(ECO131_DIR)/6_final.def: $(BUILD)/hash/eco131_splice.sha
	python3 $(ECO13_SPLICE) --start $(ECO13_DIR)/6_final.def --patched $(ECO131_DIR)/6_1_patched.def \
	  --routed $(ECO131_DIR)/6_2_patch_routed.def --nets $(ECO131_DIR)/reports/patch_nets.txt --out $@.new \
	  | tee $(ECO131_DIR)/reports/splice.txt
	mv $@.new $@

# GDS of the 1.3.1 top, with the 1.2 matcher's
.PHONY: gds-eco-1-3-1
$(eval $(call hash,eco131_gds,flow/common/stream.py $(ECO131_DIR)/6_final.def $(GDS_CELL_GDS) \
	$(BUILD)/tme_matcher_1_2/6_final.gds $(BUILD)/tme_matcher_1_2/views/tme_matcher.lef))
$(ECO131_DIR)/6_final.gds: $(BUILD)/hash/eco131_gds.sha
	$(call stream_gds,$(ECO131_DIR)/6_final.def,$(GDS_CELL_LEFS) $(BUILD)/tme_matcher_1_2/views/tme_matcher.lef,\
	  $(GDS_CELL_GDS) $(BUILD)/tme_matcher_1_2/6_final.gds)

gds-eco-1-3-1: $(ECO131_DIR)/6_final.gds

# Audit of the 1.3.1 netlist, SLVT share included, and the floorplan targets
# on its final DEF
.PHONY: check-audit-1-3-1 check-floorplan-1-3-1
AUDIT_1_3_1_DIR     := $(BUILD)/audit_1_3_1
FLOORPLAN_1_3_1_DIR := $(BUILD)/floorplan_1_3_1

check-audit-1-3-1: $(LIB_ALLOWED) $(ECO131_DIR)/6_final.v
	@mkdir -p $(AUDIT_1_3_1_DIR)
	tclsh checks/cell_audit.tcl -top tme_top -block tme_matcher $(ECO131_DIR)/6_final.v $(LIB_ALLOWED) | tee $(AUDIT_1_3_1_DIR)/tme_top.txt

check-floorplan-1-3-1: $(ECO131_DIR)/6_final.def $(BUILD)/tme_matcher_1_2/views/tme_matcher.lef
	@mkdir -p $(FLOORPLAN_1_3_1_DIR)
	CHECK_LEVEL=tme_top CHECK_DEF=$(ECO131_DIR)/6_final.def CHECK_BLOCKS=$(BUILD)/tme_matcher_1_2/views/tme_matcher.lef \
	  openroad -no_init -no_splash -exit checks/floorplan_targets.tcl | tee $(FLOORPLAN_1_3_1_DIR)/tme_top.log

# DRC windows of the 1.3.1 top's sign-off run that hold its patch's wiring;
# the whole run must have ended first
.PHONY: patch-windows-1-3-1
PATCH_WINDOWS_1_3_1_DRC := $(BUILD)/signoff/tme_top-1_3_1/drc
patch-windows-1-3-1: $(ECO131_DIR)/6_final.def $(ECO131_DIR)/reports/patch_nets.txt
	$(PYTHON_EXE) checks/patch_drc_windows.py --def $(ECO131_DIR)/6_final.def --nets $(ECO131_DIR)/reports/patch_nets.txt \
	  --drc $(PATCH_WINDOWS_1_3_1_DRC) --out $(ECO131_DIR)/reports/patch_drc_windows.txt
	grep -c ',no$$' $(ECO131_DIR)/reports/patch_drc_windows.txt || true

endif
