# Layout of the top with laypnr, on the matcher's abstract and timing
# models. See tools/README.rst.

.PHONY: place-top check-floorplan-top

# Top, on the placed matcher's abstract and timing models
TOP_DIR     := $(BUILD)/tme_top
TOP_NETLIST ?= $(TOP_DIR)/1_synth.v
TOP_SDC     ?= constraints/tme_top.func.sdc
TOP_FLOW    := flow/tme_top
TOP_BLOCKS  := $(MATCHER_DIR)/views

$(eval $(call hash,top_floorplan,$(LAYOUT_COMMON) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_NETLIST) $(TOP_SDC) $(LAYOUT_LIB_DIR)/allowed_cells.txt $(LAYOUT_LIB_DIR)/dont_use.txt $(MATCHER_VIEWS)))
$(TOP_DIR)/2_1_floorplan.odb: $(BUILD)/hash/top_floorplan.sha
	$(call layout_run,$(TOP_FLOW)/floorplan.tcl,$(TOP_NETLIST),$(TOP_SDC),$(TOP_BLOCKS))

$(eval $(call hash,top_pdn,$(LAYOUT_COMMON) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/pdn.tcl $(TOP_DIR)/2_1_floorplan.odb))
$(TOP_DIR)/2_2_pdn.odb: $(BUILD)/hash/top_pdn.sha
	$(call layout_run,$(TOP_FLOW)/pdn.tcl,$(TOP_NETLIST),$(TOP_SDC),$(TOP_BLOCKS))

$(eval $(call hash,top_place,$(LAYOUT_COMMON) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/place.tcl $(TOP_DIR)/2_2_pdn.odb $(TOP_SDC)))
$(TOP_DIR)/3_place.odb: $(BUILD)/hash/top_place.sha
	$(call layout_run,$(TOP_FLOW)/place.tcl,$(TOP_NETLIST),$(TOP_SDC),$(TOP_BLOCKS))
$(TOP_DIR)/3_place.def $(TOP_DIR)/3_place.v: $(TOP_DIR)/3_place.odb ;

place-top: $(TOP_DIR)/3_place.def $(TOP_DIR)/3_place.v

check-floorplan-top: $(TOP_DIR)/3_place.def $(MATCHER_DIR)/views/tme_matcher.lef
	CHECK_LEVEL=tme_top CHECK_DEF=$< CHECK_BLOCKS=$(MATCHER_DIR)/views/tme_matcher.lef \
	  $(OPENROAD) -no_init -no_splash -exit checks/floorplan_targets.tcl

runs/tme_top_place.png: $(TOP_DIR)/3_place.def $(MATCHER_DIR)/views/tme_matcher.lef flow/common/picture.tcl
	$(call picture_run,$<,$(MATCHER_DIR)/views/tme_matcher.lef,4800,M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8)

