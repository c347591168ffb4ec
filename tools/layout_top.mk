# Layout of the top with laypnr, on the matcher's abstract and timing
# models. See tools/README.rst.

.PHONY: place-top cts-top route-top check-floorplan-top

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

# Clock tree of the placed top, balanced against the matchers' insertion
# delay from their models, and repaired at SS and FF
$(eval $(call hash,top_cts,$(LAYOUT_COMMON) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/clock.tcl $(TOP_DIR)/3_place.odb $(TOP_SDC) $(MATCHER_VIEWS)))
$(TOP_DIR)/4_cts.odb: $(BUILD)/hash/top_cts.sha
	$(call layout_run,$(TOP_FLOW)/clock.tcl,$(TOP_NETLIST),$(TOP_SDC),$(TOP_BLOCKS))
$(TOP_DIR)/4_cts.def $(TOP_DIR)/4_cts.v: $(TOP_DIR)/4_cts.odb ;

cts-top: $(TOP_DIR)/4_cts.def $(TOP_DIR)/4_cts.v

# Routing and fill of the top, timed at SS and FF on extracted wires
$(eval $(call hash,top_route,$(LAYOUT_COMMON) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/route.tcl $(TOP_DIR)/4_cts.odb $(TOP_SDC) $(MATCHER_VIEWS)))
$(TOP_DIR)/5_route.odb: $(BUILD)/hash/top_route.sha
	$(call layout_run,$(TOP_FLOW)/route.tcl,$(TOP_NETLIST),$(TOP_SDC),$(TOP_BLOCKS))
$(TOP_DIR)/5_route.def $(TOP_DIR)/5_route.v $(TOP_DIR)/5_route.spef: $(TOP_DIR)/5_route.odb ;

route-top: $(TOP_DIR)/5_route.def $(TOP_DIR)/5_route.v

check-floorplan-top: $(TOP_DIR)/3_place.def $(MATCHER_DIR)/views/tme_matcher.lef
	CHECK_LEVEL=tme_top CHECK_DEF=$< CHECK_BLOCKS=$(MATCHER_DIR)/views/tme_matcher.lef \
	  $(OPENROAD) -no_init -no_splash -exit checks/floorplan_targets.tcl

# Release 1.1 has no placed DEF of its own, so its final DEF is checked. The
# script serves it unchanged: fillers count as spacers, and the chain trace
# passes the ECO's port buffers. The final DEF of 1.0 met every target.
.PHONY: check-floorplan-eco
FLOORPLAN_ECO_DIR := $(BUILD)/floorplan_eco
check-floorplan-eco: $(ECO_DIR)/6_final.def $(MATCHER_DIR)/views/tme_matcher.lef
	@mkdir -p $(FLOORPLAN_ECO_DIR)
	CHECK_LEVEL=tme_top CHECK_DEF=$< CHECK_BLOCKS=$(MATCHER_DIR)/views/tme_matcher.lef \
	  $(OPENROAD) -no_init -no_splash -exit checks/floorplan_targets.tcl | tee $(FLOORPLAN_ECO_DIR)/tme_top.log

runs/tme_top_place.png: $(TOP_DIR)/3_place.def $(MATCHER_DIR)/views/tme_matcher.lef flow/common/picture.tcl
	$(call picture_run,$<,$(MATCHER_DIR)/views/tme_matcher.lef,4800,M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8)


# ECO on the routed top, which gives the final database
.PHONY: final-top views-top
$(eval $(call hash,top_final,$(LAYOUT_COMMON) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/eco.tcl $(TOP_DIR)/5_route.odb $(TOP_SDC) $(MATCHER_VIEWS)))
$(TOP_DIR)/6_final.odb: $(BUILD)/hash/top_final.sha
	$(call layout_run,$(TOP_FLOW)/eco.tcl,$(TOP_NETLIST),$(TOP_SDC),$(TOP_BLOCKS))
$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef: $(TOP_DIR)/6_final.odb ;

final-top: $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v

# Abstract and timing models of the final top for chip integration, one
# session a corner, the corners one after the other
TOP_VIEWS_SDC ?= constraints/tme_top.views.sdc
$(eval $(call hash,top_views,$(LAYOUT_COMMON) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/views.tcl $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TOP_VIEWS_SDC) $(TOP_SDC) $(MATCHER_VIEWS)))
$(TOP_DIR)/views/tme_top_%.lib: LAYOUT_DIR = $(TOP_DIR)
$(TOP_DIR)/views/tme_top_%.lib: LAYOUT_CORNER = $*
$(TOP_DIR)/views/tme_top_%.lib: $(BUILD)/hash/top_views.sha
	$(call layout_run,$(TOP_FLOW)/views.tcl,$(TOP_NETLIST),$(TOP_VIEWS_SDC),$(TOP_BLOCKS))
$(TOP_DIR)/views/tme_top.lef: $(TOP_DIR)/views/tme_top_SS.lib ;
$(TOP_DIR)/views/tme_top_TT.lib: | $(TOP_DIR)/views/tme_top_SS.lib
$(TOP_DIR)/views/tme_top_FF.lib: | $(TOP_DIR)/views/tme_top_TT.lib

views-top: $(TOP_DIR)/views/tme_top.lef $(foreach corner,SS TT FF,$(TOP_DIR)/views/tme_top_$(corner).lib)

runs/tme_top_final.png: $(TOP_DIR)/6_final.def $(MATCHER_DIR)/views/tme_matcher.lef flow/common/picture.tcl
	$(call picture_run,$<,$(MATCHER_DIR)/views/tme_matcher.lef,4800,M8 M9 V7 V8)

# Repeaters of the placed and the final top by net class and region
.PHONY: report-repeaters
$(TOP_DIR)/reports/repeaters_%.txt: $(TOP_DIR)/%.odb flow/tme_top/repeaters.tcl
	mkdir -p $(@D)
	LAYOUT_BUILD_DIR=$(TOP_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) LAYOUT_LIB_DIR=$(LAYOUT_LIB_DIR) LAYOUT_CORNER=SS \
	LAYOUT_NETLIST=$(TOP_NETLIST) LAYOUT_SDC=$(TOP_SDC) LAYOUT_BLOCKS="$(TOP_BLOCKS)" REPORT_STAGE=$* \
	$(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit flow/tme_top/repeaters.tcl > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }
	sed -n '/^repeaters of /,$$p' $@.log > $@
	grep -q '^request buses' $@ || { echo "no repeater table in $@.log"; exit 1; }

report-repeaters: $(TOP_DIR)/reports/repeaters_3_place.txt $(TOP_DIR)/reports/repeaters_6_final.txt
