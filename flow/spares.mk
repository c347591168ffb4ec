# Release 1.2: spare clusters in the routed matcher of 1.0 and the routed
# top of 1.1, planned from their final DEFs
ifndef SPARES_MK
SPARES_MK := 1

include flow/eco.mk

SPARES_MATCHER_DIR := $(BUILD)/tme_matcher_1_2
SPARES_TOP_DIR     := $(BUILD)/tme_top_1_2
SPARES_MIX         := flow/spares/mix.txt
SPARES_PLANNER     := flow/spares/plan.py

# Plan settings of each level (specification, release 1.2): the area share
# aimed at, the reach in um, the bin of the cover in um, and the units that
# get the clusters left over once every cell is within reach. In the matcher
# the spares keep 2 um from the soft blockages beside the SRAMs, which keep
# the list channels' wiring room; the top's blockages are its repeater
# channels, whose cells need clusters inside them.
SPARES_MATCHER_PLAN := --share 1.75 --reach 30 --bin 2 --avoid-blockages 2 \
	--weight 'u_umq.*' 'u_prq.*' 'compare_*' 'resolve_*' 'u_completion.*'
SPARES_TOP_PLAN     := --share 2.0 --reach 60 --bin 4 \
	--weight 'u_send_engine.*' 'u_dispatcher.*' 'u_collector.*'

.PHONY: spare-plans

$(eval $(call hash,spares_matcher_plan,$(SPARES_PLANNER) $(SPARES_MIX) $(BUILD)/tme_matcher/6_final.def))
$(SPARES_MATCHER_DIR)/spare_plan.tcl: $(BUILD)/hash/spares_matcher_plan.sha
	@mkdir -p $(@D)
	python3 $(SPARES_PLANNER) --def $(BUILD)/tme_matcher/6_final.def --lef $(ECO_LEFS) --mix $(SPARES_MIX) \
	  $(SPARES_MATCHER_PLAN) --out $@.new | tee $(@D)/spare_plan.log
	mv $@.new $@

$(eval $(call hash,spares_top_plan,$(SPARES_PLANNER) $(SPARES_MIX) $(ECO_DIR)/6_final.def $(BUILD)/tme_matcher/views/tme_matcher.lef))
$(SPARES_TOP_DIR)/spare_plan.tcl: $(BUILD)/hash/spares_top_plan.sha
	@mkdir -p $(@D)
	python3 $(SPARES_PLANNER) --def $(ECO_DIR)/6_final.def --lef $(ECO_LEFS) $(BUILD)/tme_matcher/views/tme_matcher.lef \
	  --mix $(SPARES_MIX) $(SPARES_TOP_PLAN) --out $@.new | tee $(@D)/spare_plan.log
	mv $@.new $@

spare-plans: $(SPARES_MATCHER_DIR)/spare_plan.tcl $(SPARES_TOP_DIR)/spare_plan.tcl

# GDS of both 1.2 levels; the top takes its matchers from the 1.2 matcher's
.PHONY: gds-spares
$(eval $(call hash,spares_matcher_gds,flow/common/stream.py $(SPARES_MATCHER_DIR)/6_final.def $(GDS_CELL_GDS)))
$(SPARES_MATCHER_DIR)/6_final.gds: $(BUILD)/hash/spares_matcher_gds.sha
	$(call stream_gds,$(SPARES_MATCHER_DIR)/6_final.def,$(GDS_CELL_LEFS),$(GDS_CELL_GDS))

$(eval $(call hash,spares_top_gds,flow/common/stream.py $(SPARES_TOP_DIR)/6_final.def $(GDS_CELL_GDS) \
	$(SPARES_MATCHER_DIR)/6_final.gds $(SPARES_MATCHER_DIR)/views/tme_matcher.lef))
$(SPARES_TOP_DIR)/6_final.gds: $(BUILD)/hash/spares_top_gds.sha
	$(call stream_gds,$(SPARES_TOP_DIR)/6_final.def,$(GDS_CELL_LEFS) $(SPARES_MATCHER_DIR)/views/tme_matcher.lef,\
	  $(GDS_CELL_GDS) $(SPARES_MATCHER_DIR)/6_final.gds)

gds-spares: $(SPARES_MATCHER_DIR)/6_final.gds $(SPARES_TOP_DIR)/6_final.gds

# Audit of both 1.2 netlists, spares included, and the floorplan targets on
# both final DEFs
.PHONY: check-audit-1-2 check-floorplan-1-2
AUDIT_1_2_DIR     := $(BUILD)/audit_1_2
FLOORPLAN_1_2_DIR := $(BUILD)/floorplan_1_2

check-audit-1-2: $(LIB_ALLOWED) $(SPARES_MATCHER_DIR)/6_final.v $(SPARES_TOP_DIR)/6_final.v
	@mkdir -p $(AUDIT_1_2_DIR)
	tclsh checks/cell_audit.tcl -top tme_matcher $(SPARES_MATCHER_DIR)/6_final.v $(LIB_ALLOWED) | tee $(AUDIT_1_2_DIR)/tme_matcher.txt
	tclsh checks/cell_audit.tcl -top tme_top -block tme_matcher $(SPARES_TOP_DIR)/6_final.v $(LIB_ALLOWED) | tee $(AUDIT_1_2_DIR)/tme_top.txt

check-floorplan-1-2: $(SPARES_MATCHER_DIR)/6_final.def $(SPARES_TOP_DIR)/6_final.def $(SPARES_MATCHER_DIR)/views/tme_matcher.lef
	@mkdir -p $(FLOORPLAN_1_2_DIR)
	CHECK_LEVEL=tme_matcher CHECK_DEF=$(SPARES_MATCHER_DIR)/6_final.def \
	  openroad -no_init -no_splash -exit checks/floorplan_targets.tcl | tee $(FLOORPLAN_1_2_DIR)/tme_matcher.log
	CHECK_LEVEL=tme_top CHECK_DEF=$(SPARES_TOP_DIR)/6_final.def CHECK_BLOCKS=$(SPARES_MATCHER_DIR)/views/tme_matcher.lef \
	  openroad -no_init -no_splash -exit checks/floorplan_targets.tcl | tee $(FLOORPLAN_1_2_DIR)/tme_top.log

endif
