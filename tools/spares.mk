# Release 1.2 with laypnr: the spare stage on the routed matcher of 1.0 and
# the routed top of 1.1, and the 1.2 matcher's views. See tools/README.rst.
ifndef TOOLS_SPARES_MK
TOOLS_SPARES_MK := 1

include flow/spares.mk

.PHONY: final-spares-matcher final-spares-top views-spares-matcher views-spares-top

# Matcher: the stage reads the 1.0 matcher's final database and SPEF
$(eval $(call hash,spares_matcher_final,$(LAYOUT_COMMON) $(MATCHER_FLOW)/setup.tcl $(MATCHER_FLOW)/spares_1_2.tcl flow/spares/insert.tcl \
	$(MATCHER_DIR)/6_final.odb $(MATCHER_DIR)/6_final.spef $(SPARES_MATCHER_DIR)/spare_plan.tcl $(MATCHER_SDC)))
$(SPARES_MATCHER_DIR)/6_final.odb: export SPARES_START_DB = $(MATCHER_DIR)/6_final.odb
$(SPARES_MATCHER_DIR)/6_final.odb: export SPARES_START_SPEF = $(MATCHER_DIR)/6_final.spef
$(SPARES_MATCHER_DIR)/6_final.odb: export SPARES_PLAN = $(SPARES_MATCHER_DIR)/spare_plan.tcl
$(SPARES_MATCHER_DIR)/6_final.odb: $(BUILD)/hash/spares_matcher_final.sha
	$(call layout_run,$(MATCHER_FLOW)/spares_1_2.tcl,$(MATCHER_NETLIST),$(MATCHER_SDC))
$(SPARES_MATCHER_DIR)/6_final.def $(SPARES_MATCHER_DIR)/6_final.v $(SPARES_MATCHER_DIR)/6_final.spef \
	$(SPARES_MATCHER_DIR)/reports/spare_map.csv: $(SPARES_MATCHER_DIR)/6_final.odb ;

final-spares-matcher: $(SPARES_MATCHER_DIR)/6_final.def $(SPARES_MATCHER_DIR)/6_final.v

# The 1.2 matcher's abstract and timing models, made as 1.0's are: one
# session a corner, the corners one after the other
SPARES_MATCHER_VIEWS := $(SPARES_MATCHER_DIR)/views/tme_matcher.lef \
	$(foreach corner,SS TT FF,$(SPARES_MATCHER_DIR)/views/tme_matcher_$(corner).lib)
$(eval $(call hash,spares_matcher_views,$(LAYOUT_COMMON) $(MATCHER_FLOW)/setup.tcl $(MATCHER_FLOW)/views.tcl \
	$(SPARES_MATCHER_DIR)/6_final.odb $(SPARES_MATCHER_DIR)/6_final.spef $(MATCHER_VIEWS_SDC) $(MATCHER_SDC)))
$(SPARES_MATCHER_DIR)/views/tme_matcher_%.lib: private LAYOUT_DIR = $(SPARES_MATCHER_DIR)
$(SPARES_MATCHER_DIR)/views/tme_matcher_%.lib: private LAYOUT_CORNER = $*
$(SPARES_MATCHER_DIR)/views/tme_matcher_%.lib: $(BUILD)/hash/spares_matcher_views.sha
	$(call layout_run,$(MATCHER_FLOW)/views.tcl,$(MATCHER_NETLIST),$(MATCHER_VIEWS_SDC))
$(SPARES_MATCHER_DIR)/views/tme_matcher.lef: $(SPARES_MATCHER_DIR)/views/tme_matcher_SS.lib ;
$(SPARES_MATCHER_DIR)/views/tme_matcher_TT.lib: | $(SPARES_MATCHER_DIR)/views/tme_matcher_SS.lib
$(SPARES_MATCHER_DIR)/views/tme_matcher_FF.lib: | $(SPARES_MATCHER_DIR)/views/tme_matcher_TT.lib

views-spares-matcher: $(SPARES_MATCHER_VIEWS)

# Top: the stage reads the 1.1 top's final database and SPEF, timed on the
# 1.2 matcher's views
SPARES_TOP_BLOCKS := $(SPARES_MATCHER_DIR)/views
$(eval $(call hash,spares_top_final,$(LAYOUT_COMMON) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/spares_1_2.tcl flow/spares/insert.tcl \
	$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef $(SPARES_TOP_DIR)/spare_plan.tcl $(TOP_SDC) $(SPARES_MATCHER_VIEWS)))
$(SPARES_TOP_DIR)/6_final.odb: export SPARES_START_DB = $(ECO_DIR)/6_final.odb
$(SPARES_TOP_DIR)/6_final.odb: export SPARES_START_SPEF = $(ECO_DIR)/6_final.spef
$(SPARES_TOP_DIR)/6_final.odb: export SPARES_PLAN = $(SPARES_TOP_DIR)/spare_plan.tcl
$(SPARES_TOP_DIR)/6_final.odb: $(BUILD)/hash/spares_top_final.sha
	$(call layout_run,$(TOP_FLOW)/spares_1_2.tcl,$(ECO_SYNTH),$(TOP_SDC),$(SPARES_TOP_BLOCKS))
$(SPARES_TOP_DIR)/6_final.def $(SPARES_TOP_DIR)/6_final.v $(SPARES_TOP_DIR)/6_final.spef \
	$(SPARES_TOP_DIR)/reports/spare_map.csv: $(SPARES_TOP_DIR)/6_final.odb ;

final-spares-top: $(SPARES_TOP_DIR)/6_final.def $(SPARES_TOP_DIR)/6_final.v

# The 1.2 top's views for chip integration
SPARES_TOP_VIEWS := $(SPARES_TOP_DIR)/views/tme_top.lef $(foreach corner,SS TT FF,$(SPARES_TOP_DIR)/views/tme_top_$(corner).lib)
$(eval $(call hash,spares_top_views,$(LAYOUT_COMMON) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/views.tcl $(SPARES_TOP_DIR)/6_final.odb \
	$(SPARES_TOP_DIR)/6_final.spef $(TOP_VIEWS_SDC) $(TOP_SDC) $(SPARES_MATCHER_VIEWS)))
$(SPARES_TOP_DIR)/views/tme_top_%.lib: private LAYOUT_DIR = $(SPARES_TOP_DIR)
$(SPARES_TOP_DIR)/views/tme_top_%.lib: private LAYOUT_CORNER = $*
$(SPARES_TOP_DIR)/views/tme_top_%.lib: $(BUILD)/hash/spares_top_views.sha
	$(call layout_run,$(TOP_FLOW)/views.tcl,$(ECO_SYNTH),$(TOP_VIEWS_SDC),$(SPARES_TOP_BLOCKS))
$(SPARES_TOP_DIR)/views/tme_top.lef: $(SPARES_TOP_DIR)/views/tme_top_SS.lib ;
$(SPARES_TOP_DIR)/views/tme_top_TT.lib: | $(SPARES_TOP_DIR)/views/tme_top_SS.lib
$(SPARES_TOP_DIR)/views/tme_top_FF.lib: | $(SPARES_TOP_DIR)/views/tme_top_TT.lib

views-spares-top: $(SPARES_TOP_VIEWS)

# Trial global route of the 1.0 and the 1.2 matcher from scratch, every
# signal wire taken out, for the congestion that the spares add
.PHONY: trial-route-spares
TRIAL_ROUTE_DIR := $(BUILD)/trial_route
trial-route-spares: $(MATCHER_DIR)/6_final.odb $(SPARES_MATCHER_DIR)/6_final.odb
	@mkdir -p $(TRIAL_ROUTE_DIR)
	for level in tme_matcher tme_matcher_1_2; do \
	  LAYOUT_BUILD_DIR=$(TRIAL_ROUTE_DIR) LAYOUT_LIB_DIR=$(LAYOUT_LIB_DIR) LAYOUT_NETLIST=$(MATCHER_NETLIST) LAYOUT_SDC=$(MATCHER_SDC) \
	  TRIAL_DB=$(BUILD)/$$level/6_final.odb TRIAL_REPORT=$(TRIAL_ROUTE_DIR)/$$level.rpt \
	  $(LAYPNR) -threads 2 -no_splash -exit -log $(TRIAL_ROUTE_DIR)/$$level.log flow/spares/trial_route.tcl > /dev/null || exit 1; \
	  grep '^trial:' $(TRIAL_ROUTE_DIR)/$$level.log | sed "s/^/$$level: /"; \
	done

endif
