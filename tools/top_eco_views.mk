# Views of the release 1.1 top with laypnr, made as the 1.0 top's are, from
# the final database of the ECO stage. See tools/README.rst.
ifndef TOOLS_ECO_VIEWS_MK
TOOLS_ECO_VIEWS_MK := 1

include flow/eco.mk

.PHONY: views-eco

# The inputs of the 1.0 top's views, with the final database and SPEF of
# the ECO stage in place of 1.0's
ECO_VIEWS_DIR    := $(ECO_DIR)/views
ECO_VIEWS_INPUTS := $(LAYOUT_COMMON) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/views.tcl $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef \
	$(TOP_VIEWS_SDC) $(TOP_SDC) $(MATCHER_VIEWS)

# One session a corner, the corners one after the other. The settings are
# private, because a prerequisite that inherited LAYOUT_DIR would write its
# stage into the ECO's folder.
$(eval $(call hash,eco_views,$(ECO_VIEWS_INPUTS)))
$(ECO_VIEWS_DIR)/tme_top_%.lib: private LAYOUT_DIR = $(ECO_DIR)
$(ECO_VIEWS_DIR)/tme_top_%.lib: private LAYOUT_CORNER = $*
$(ECO_VIEWS_DIR)/tme_top_%.lib: $(BUILD)/hash/eco_views.sha
	$(call layout_run,$(TOP_FLOW)/views.tcl,$(ECO_SYNTH),$(TOP_VIEWS_SDC),$(TOP_BLOCKS))
$(ECO_VIEWS_DIR)/tme_top.lef: $(ECO_VIEWS_DIR)/tme_top_SS.lib ;
$(ECO_VIEWS_DIR)/tme_top_TT.lib: | $(ECO_VIEWS_DIR)/tme_top_SS.lib
$(ECO_VIEWS_DIR)/tme_top_FF.lib: | $(ECO_VIEWS_DIR)/tme_top_TT.lib

views-eco: $(ECO_VIEWS_DIR)/tme_top.lef $(foreach corner,SS TT FF,$(ECO_VIEWS_DIR)/tme_top_$(corner).lib)

endif
