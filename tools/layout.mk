# Layout: floorplan, power grid and placement of both levels with laypnr,
# pictures and floorplan checks with OpenROAD. See tools/README.rst.

LAYPNR          ?= laypnr
OPENROAD        ?= openroad
LAYOUT_THREADS  := 4
LAYOUT_LIB_DIR  ?= $(BUILD)/lib
LAYOUT_HOOKS    := tools/layout_hooks.tcl
LAYOUT_COMMON   := $(LAYOUT_HOOKS) $(filter-out flow/common/picture.tcl,$(sort $(wildcard flow/common/*.tcl)))

# One laypnr session per stage; its log lies beside the stage's database
LAYOUT_DIR    = $(@D)
LAYOUT_CORNER = SS
layout_run = mkdir -p $(@D)/logs && rm -f $(basename $@).odb $(basename $@).def && \
	LAYOUT_BUILD_DIR=$(LAYOUT_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) LAYOUT_LIB_DIR=$(LAYOUT_LIB_DIR) LAYOUT_CORNER=$(LAYOUT_CORNER) \
	LAYOUT_NETLIST=$(2) LAYOUT_SDC=$(3) LAYOUT_BLOCKS="$(4)" \
	$(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(@D)/logs/$(notdir $(basename $@)).log $(1)

# The library rule writes the list of kept-out cells beside the allowed ones
$(LAYOUT_LIB_DIR)/dont_use.txt: $(LAYOUT_LIB_DIR)/allowed_cells.txt ;

.PHONY: place-matcher cts-matcher views-matcher pictures check-floorplan check-floorplan-matcher check-floorplan-selftest

# Matcher
MATCHER_DIR     := $(BUILD)/tme_matcher
MATCHER_NETLIST ?= $(MATCHER_DIR)/1_synth.v
MATCHER_SDC     ?= constraints/tme_matcher.func.sdc
MATCHER_FLOW    := flow/tme_matcher

$(eval $(call hash,matcher_floorplan,$(LAYOUT_COMMON) $(MATCHER_FLOW)/setup.tcl $(MATCHER_FLOW)/floorplan.tcl $(MATCHER_NETLIST) $(MATCHER_SDC) $(LAYOUT_LIB_DIR)/allowed_cells.txt $(LAYOUT_LIB_DIR)/dont_use.txt))
$(MATCHER_DIR)/2_1_floorplan.odb: $(BUILD)/hash/matcher_floorplan.sha
	$(call layout_run,$(MATCHER_FLOW)/floorplan.tcl,$(MATCHER_NETLIST),$(MATCHER_SDC))

$(eval $(call hash,matcher_pdn,$(LAYOUT_COMMON) $(MATCHER_FLOW)/setup.tcl $(MATCHER_FLOW)/pdn.tcl $(MATCHER_DIR)/2_1_floorplan.odb))
$(MATCHER_DIR)/2_2_pdn.odb: $(BUILD)/hash/matcher_pdn.sha
	$(call layout_run,$(MATCHER_FLOW)/pdn.tcl,$(MATCHER_NETLIST),$(MATCHER_SDC))

$(eval $(call hash,matcher_place,$(LAYOUT_COMMON) $(MATCHER_FLOW)/setup.tcl $(MATCHER_FLOW)/place.tcl $(MATCHER_DIR)/2_2_pdn.odb $(MATCHER_SDC)))
$(MATCHER_DIR)/3_place.odb: $(BUILD)/hash/matcher_place.sha
	$(call layout_run,$(MATCHER_FLOW)/place.tcl,$(MATCHER_NETLIST),$(MATCHER_SDC))
$(MATCHER_DIR)/3_place.def $(MATCHER_DIR)/3_place.v: $(MATCHER_DIR)/3_place.odb ;

place-matcher: $(MATCHER_DIR)/3_place.def $(MATCHER_DIR)/3_place.v

# Clock tree of the placed matcher, repaired at SS and FF
$(eval $(call hash,matcher_cts,$(LAYOUT_COMMON) $(MATCHER_FLOW)/setup.tcl $(MATCHER_FLOW)/clock.tcl $(MATCHER_DIR)/3_place.odb $(MATCHER_SDC)))
$(MATCHER_DIR)/4_cts.odb: $(BUILD)/hash/matcher_cts.sha
	$(call layout_run,$(MATCHER_FLOW)/clock.tcl,$(MATCHER_NETLIST),$(MATCHER_SDC))
$(MATCHER_DIR)/4_cts.def $(MATCHER_DIR)/4_cts.v: $(MATCHER_DIR)/4_cts.odb ;

cts-matcher: $(MATCHER_DIR)/4_cts.def $(MATCHER_DIR)/4_cts.v

# Abstract and timing models of the final matcher, one session a corner,
# the corners one after the other
MATCHER_VIEWS_SDC ?= constraints/tme_matcher.views.sdc
$(eval $(call hash,matcher_views,$(LAYOUT_COMMON) $(MATCHER_FLOW)/setup.tcl $(MATCHER_FLOW)/views.tcl $(MATCHER_DIR)/6_final.odb $(MATCHER_DIR)/6_final.spef $(MATCHER_VIEWS_SDC) $(MATCHER_SDC)))
$(MATCHER_DIR)/views/tme_matcher_%.lib: LAYOUT_DIR = $(MATCHER_DIR)
$(MATCHER_DIR)/views/tme_matcher_%.lib: LAYOUT_CORNER = $*
$(MATCHER_DIR)/views/tme_matcher_%.lib: $(BUILD)/hash/matcher_views.sha
	$(call layout_run,$(MATCHER_FLOW)/views.tcl,$(MATCHER_NETLIST),$(MATCHER_VIEWS_SDC))
$(MATCHER_DIR)/views/tme_matcher.lef: $(MATCHER_DIR)/views/tme_matcher_SS.lib ;
$(MATCHER_DIR)/views/tme_matcher_TT.lib: | $(MATCHER_DIR)/views/tme_matcher_SS.lib
$(MATCHER_DIR)/views/tme_matcher_FF.lib: | $(MATCHER_DIR)/views/tme_matcher_TT.lib

MATCHER_VIEWS := $(MATCHER_DIR)/views/tme_matcher.lef $(foreach corner,SS TT FF,$(MATCHER_DIR)/views/tme_matcher_$(corner).lib)
views-matcher: $(MATCHER_VIEWS)

# Floorplan and scan targets, checked by OpenROAD on the placed DEF
check-floorplan: check-floorplan-matcher

check-floorplan-matcher: $(MATCHER_DIR)/3_place.def
	CHECK_LEVEL=tme_matcher CHECK_DEF=$< $(OPENROAD) -no_init -no_splash -exit checks/floorplan_targets.tcl

# The check must fail on a matcher with one SRAM turned to face the die edge
$(MATCHER_DIR)/selftest/turned_sram.def: $(MATCHER_DIR)/3_place.def
	@mkdir -p $(@D)
	awk '!done && /fakeram_256x64 \+ FIXED .* FN ;/ { sub(/ FN ;/, " N ;"); done = 1 } { print }' $< > $@
	@! cmp -s $< $@ || { echo "no mirrored SRAM to turn in $<"; exit 1; }

check-floorplan-selftest: $(MATCHER_DIR)/selftest/turned_sram.def
	@if CHECK_LEVEL=tme_matcher CHECK_DEF=$< $(OPENROAD) -no_init -no_splash -exit checks/floorplan_targets.tcl > $(<D)/turned_sram.log 2>&1; then \
	  cat $(<D)/turned_sram.log; echo "floorplan self-test: a turned SRAM passed"; exit 1; fi
	@grep -q '^MISS SRAM .* faces the die edge' $(<D)/turned_sram.log || \
	  { cat $(<D)/turned_sram.log; echo "floorplan self-test: the check failed for another reason"; exit 1; }
	@echo "floorplan self-test: the turned SRAM was caught"

# Pictures of the placed levels. OpenROAD leaves out cells that are smaller
# than a pixel, so the picture is drawn large and then scaled down.
PICTURE_SIZE := 640
picture_run = mkdir -p $(BUILD)/pictures && \
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_BLOCKS="$(2)" PICTURE_WIDTH=$(3) PICTURE_HIDE="$(4)" \
	PICTURE_FILE=$(BUILD)/pictures/$(notdir $@) \
	$(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl && \
	magick $(BUILD)/pictures/$(notdir $@) -resize $(PICTURE_SIZE)x -colors 64 $@

runs/tme_matcher_place.png: $(MATCHER_DIR)/3_place.def flow/common/picture.tcl
	$(call picture_run,$<,,2400,M1 M2 M3 M4 V1 V2 V3 V4)

# The routed levels, wires on every layer; the top's mesh is left out so
# that its routing shows
runs/tme_matcher_final.png: $(MATCHER_DIR)/6_final.def flow/common/picture.tcl
	$(call picture_run,$<,,2400,)

pictures: runs/tme_matcher_place.png runs/tme_top_place.png runs/tme_matcher_final.png runs/tme_top_final.png

# Routing of the matcher with its clock tree, timed at SS and FF on extracted wires
.PHONY: route-matcher
$(eval $(call hash,matcher_route,$(LAYOUT_COMMON) $(MATCHER_FLOW)/setup.tcl $(MATCHER_FLOW)/route.tcl $(MATCHER_DIR)/4_cts.odb $(MATCHER_SDC)))
$(MATCHER_DIR)/5_route.odb: $(BUILD)/hash/matcher_route.sha
	$(call layout_run,$(MATCHER_FLOW)/route.tcl,$(MATCHER_NETLIST),$(MATCHER_SDC))
$(MATCHER_DIR)/5_route.def $(MATCHER_DIR)/5_route.v: $(MATCHER_DIR)/5_route.odb ;

route-matcher: $(MATCHER_DIR)/5_route.def $(MATCHER_DIR)/5_route.v

# ECO on the routed matcher, which gives the final database
.PHONY: final-matcher
$(eval $(call hash,matcher_final,$(LAYOUT_COMMON) $(MATCHER_FLOW)/setup.tcl $(MATCHER_FLOW)/eco.tcl $(MATCHER_DIR)/5_route.odb $(MATCHER_SDC)))
$(MATCHER_DIR)/6_final.odb: $(BUILD)/hash/matcher_final.sha
	$(call layout_run,$(MATCHER_FLOW)/eco.tcl,$(MATCHER_NETLIST),$(MATCHER_SDC))
$(MATCHER_DIR)/6_final.def $(MATCHER_DIR)/6_final.v $(MATCHER_DIR)/6_final.spef: $(MATCHER_DIR)/6_final.odb ;

final-matcher: $(MATCHER_DIR)/6_final.def $(MATCHER_DIR)/6_final.v
