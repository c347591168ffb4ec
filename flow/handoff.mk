# Hand-off views of each level: GDS, LEF, Liberty at SS, TT and FF, the
# scan-inserted netlist, its SPEF, the constraints of every mode resolved on
# the final database, the cell-list audit and the scan chains
ifndef HANDOFF_MK
HANDOFF_MK := 1

include flow/lib.mk

.PHONY: views

HANDOFF         := $(BUILD)/handoff
HANDOFF_SDC_DIR := $(BUILD)/handoff_sdc
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF

# Files of a level's folder, manifest aside
handoff_files = $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).v $(1).spef \
	$(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc) $(1).audit.txt $(1).scan_chains.txt $(1).scan_chains.plusargs

# The top's audit leaves the matchers to their own, and its chain trace takes
# the matcher's chains from the matcher's folder
HANDOFF_AUDIT_tme_matcher  := -top tme_matcher
HANDOFF_AUDIT_tme_top      := -top tme_top -block tme_matcher
HANDOFF_CHAINS_tme_matcher := 2
HANDOFF_CHAINS_tme_top     := 20
HANDOFF_BLOCK_tme_matcher  :=
HANDOFF_BLOCK_tme_top      := $(HANDOFF)/tme_matcher/tme_matcher.scan_chains.plusargs
HANDOFF_VIEWS_tme_matcher  :=
HANDOFF_VIEWS_tme_top      := $(BUILD)/tme_matcher/views/tme_matcher.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/tme_matcher/views/tme_matcher_$(corner).lib)

# Resolved constraints of a level and mode, written in a session of their own
define handoff_sdc_rule
$(eval $(call hash,handoff_sdc_$(1)_$(2),flow/handoff_sdc.tcl flow/$(1)/setup.tcl $(sort $(wildcard flow/common/*.tcl)) \
	constraints/$(1).$(2).sdc /opt/signoff/sdc.tcl \
	$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(HANDOFF_VIEWS_$(1)) $(LIB_ALLOWED)))
$(HANDOFF_SDC_DIR)/$(1).$(2).sdc: $(BUILD)/hash/handoff_sdc_$(1)_$(2).sha
	$$(call handoff_sdc_session,$(1),$(2),$$@)
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

# The audit and the chain trace must pass, or the folder gets no manifest
define handoff_rule
$(HANDOFF)/$(1)/manifest.txt: $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/views/$(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/$(1).$(mode).sdc) \
    $(LIB_ALLOWED) checks/cell_audit.tcl checks/scan_chains.tcl $(if $(HANDOFF_BLOCK_$(1)),$(HANDOFF)/tme_matcher/manifest.txt)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(BUILD)/$(1)/6_final.gds $$(@D)/$(1).gds
	cp $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) $$(@D)/
	cp $(BUILD)/$(1)/6_final.v $$(@D)/$(1).v
	cp $(BUILD)/$(1)/6_final.spef $$(@D)/$(1).spef
	cp $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/$(1).$(mode).sdc) $$(@D)/
	tclsh checks/cell_audit.tcl $(HANDOFF_AUDIT_$(1)) $(BUILD)/$(1)/6_final.v $(LIB_ALLOWED) > $$(@D)/$(1).audit.txt 2>&1 || \
	  { cat $$(@D)/$(1).audit.txt; exit 1; }
	tclsh checks/scan_chains.tcl $(BUILD)/$(1)/6_final.v $(HANDOFF_CHAINS_$(1)) $$(@D)/$(1).scan_chains.plusargs $(HANDOFF_BLOCK_$(1)) \
	  > $$(@D)/$(1).scan_chains.txt 2>&1 || { cat $$(@D)/$(1).scan_chains.txt; exit 1; }
	cd $$(@D) && sha256sum $(call handoff_files,$(1)) > manifest.txt.new && mv manifest.txt.new manifest.txt
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level))))

views: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/manifest.txt)

endif
