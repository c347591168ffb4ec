# GDS of each level, streamed from its final DEF by KLayout

include flow/lib.mk

KLAYOUT        ?= klayout
GDS_TECH       := $(ASAP7_PLATFORM)/KLayout/asap7.lyt
GDS_CELL_LEFS  := $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(ASAP7_PLATFORM)/lef/fakeram_256x64.lef $(ASAP7_PLATFORM)/lef/fakeram_256x128.lef
GDS_CELL_GDS   := $(foreach vt,R L SL,$(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit's SRAMs have no layout, and stay empty cells like the stock flow's
GDS_EMPTY      := fakeram_.*

# $(call stream_gds,DEF,LEFS,GDS)
stream_gds = mkdir -p $(@D)/logs && rm -f $@ && \
	$(KLAYOUT) -zz -r flow/common/stream.py -rd tech=$(GDS_TECH) -rd layout_def=$(abspath $(1)) -rd out=$(abspath $@) \
	  -rd lefs="$(abspath $(2))" -rd gds="$(abspath $(3))" -rd empty='$(GDS_EMPTY)' > $(@D)/logs/$(notdir $(basename $@)).gds.log 2>&1 || \
	  { tail -n 5 $(@D)/logs/$(notdir $(basename $@)).gds.log; exit 1; }

.PHONY: gds-matcher gds-top

$(eval $(call hash,matcher_gds,flow/common/stream.py $(BUILD)/tme_matcher/6_final.def $(GDS_CELL_GDS)))
$(BUILD)/tme_matcher/6_final.gds: $(BUILD)/hash/matcher_gds.sha
	$(call stream_gds,$(BUILD)/tme_matcher/6_final.def,$(GDS_CELL_LEFS),$(GDS_CELL_GDS))

gds-matcher: $(BUILD)/tme_matcher/6_final.gds

# The top takes each matcher's layout from the matcher's own GDS, after the
# kit's cells, so that the cells inside it keep the kit's layout
$(eval $(call hash,top_gds,flow/common/stream.py $(BUILD)/tme_top/6_final.def $(GDS_CELL_GDS) $(BUILD)/tme_matcher/6_final.gds $(BUILD)/tme_matcher/views/tme_matcher.lef))
$(BUILD)/tme_top/6_final.gds: $(BUILD)/hash/top_gds.sha
	$(call stream_gds,$(BUILD)/tme_top/6_final.def,$(GDS_CELL_LEFS) $(BUILD)/tme_matcher/views/tme_matcher.lef,$(GDS_CELL_GDS) $(BUILD)/tme_matcher/6_final.gds)

gds-top: $(BUILD)/tme_top/6_final.gds

# GDS of the patched top, streamed as the 1.0 top's
$(eval $(call hash,eco_gds,flow/common/stream.py $(BUILD)/tme_top_1_1/6_final.def $(GDS_CELL_GDS) $(BUILD)/tme_matcher/6_final.gds $(BUILD)/tme_matcher/views/tme_matcher.lef))
$(BUILD)/tme_top_1_1/6_final.gds: $(BUILD)/hash/eco_gds.sha
	$(call stream_gds,$(BUILD)/tme_top_1_1/6_final.def,$(GDS_CELL_LEFS) $(BUILD)/tme_matcher/views/tme_matcher.lef,$(GDS_CELL_GDS) $(BUILD)/tme_matcher/6_final.gds)

.PHONY: gds-eco
gds-eco: $(BUILD)/tme_top_1_1/6_final.gds
