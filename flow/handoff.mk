# Hand-off views of each level: GDS, LEF, Liberty at SS, TT and FF, the
# scan-inserted netlist, its SPEF, the constraints of every mode resolved on
# the final database, the cell-list audit and the scan chains
ifndef HANDOFF_MK
HANDOFF_MK := 1

include flow/lib.mk
include flow/eco.mk
include flow/spares.mk
include flow/metal_eco.mk
include flow/metal_eco_1_3_1.mk

.PHONY: views check-handoff-eco-selftest

HANDOFF         := $(BUILD)/handoff
HANDOFF_SDC_DIR := $(BUILD)/handoff_sdc
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF

# Files of a level's folder, manifest aside; a folder of release 1.2 or later
# adds its spare map, and those of 1.3 and 1.3.1 their mask lists against the
# releases they start from
handoff_files = $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).v $(1).spef \
	$(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc) $(1).audit.txt $(1).scan_chains.txt $(1).scan_chains.plusargs \
	$(if $(HANDOFF_SPARE_MAP_$(2)),$(1).spare_map.csv) $(if $(HANDOFF_MASK_LIST_$(2)),$(1).mask_list.txt)

# Each folder holds one design, taken from one build folder. Releases 1.1
# to 1.3.1 keep the design's names tme_matcher and tme_top.
HANDOFF_FOLDERS := $(LEVELS) $(ECO_LEVEL) tme_matcher_1_2 tme_top_1_2 $(ECO13_LEVEL) $(ECO131_LEVEL)

HANDOFF_DESIGN_tme_matcher    := tme_matcher
HANDOFF_DESIGN_tme_top        := tme_top
HANDOFF_DESIGN_$(ECO_LEVEL)   := tme_top
HANDOFF_SOURCE_tme_matcher    := $(BUILD)/tme_matcher
HANDOFF_SOURCE_tme_top        := $(BUILD)/tme_top
HANDOFF_SOURCE_$(ECO_LEVEL)   := $(ECO_DIR)
HANDOFF_SDC_OUT_tme_matcher   := $(HANDOFF_SDC_DIR)
HANDOFF_SDC_OUT_tme_top       := $(HANDOFF_SDC_DIR)
HANDOFF_SDC_OUT_$(ECO_LEVEL)  := $(HANDOFF_SDC_DIR)/$(ECO_LEVEL)
HANDOFF_DESIGN_tme_matcher_1_2  := tme_matcher
HANDOFF_DESIGN_tme_top_1_2      := tme_top
HANDOFF_SOURCE_tme_matcher_1_2  := $(SPARES_MATCHER_DIR)
HANDOFF_SOURCE_tme_top_1_2      := $(SPARES_TOP_DIR)
HANDOFF_SDC_OUT_tme_matcher_1_2 := $(HANDOFF_SDC_DIR)/tme_matcher_1_2
HANDOFF_SDC_OUT_tme_top_1_2     := $(HANDOFF_SDC_DIR)/tme_top_1_2
HANDOFF_SPARE_MAP_tme_matcher_1_2 := $(SPARES_MATCHER_DIR)/reports/spare_map.csv
HANDOFF_SPARE_MAP_tme_top_1_2     := $(SPARES_TOP_DIR)/reports/spare_map.csv
HANDOFF_DESIGN_$(ECO13_LEVEL)     := tme_top
HANDOFF_SOURCE_$(ECO13_LEVEL)     := $(ECO13_DIR)
HANDOFF_SDC_OUT_$(ECO13_LEVEL)    := $(HANDOFF_SDC_DIR)/$(ECO13_LEVEL)
HANDOFF_SPARE_MAP_$(ECO13_LEVEL)  := $(ECO13_DIR)/reports/spare_map_1_3.csv
HANDOFF_MASK_LIST_$(ECO13_LEVEL)  := $(BUILD)/mask_list/mask_list.txt
HANDOFF_DESIGN_$(ECO131_LEVEL)    := tme_top
HANDOFF_SOURCE_$(ECO131_LEVEL)    := $(ECO131_DIR)
HANDOFF_SDC_OUT_$(ECO131_LEVEL)   := $(HANDOFF_SDC_DIR)/$(ECO131_LEVEL)
HANDOFF_SPARE_MAP_$(ECO131_LEVEL) := $(ECO131_DIR)/reports/spare_map_1_3_1.csv
HANDOFF_MASK_LIST_$(ECO131_LEVEL) := $(BUILD)/mask_list_1_3_1/mask_list.txt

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
HANDOFF_BLOCK_FOLDER_tme_top := tme_matcher
HANDOFF_BLOCK_DIR_tme_top    := $(BUILD)/tme_matcher

HANDOFF_AUDIT_$(ECO_LEVEL)  := $(HANDOFF_AUDIT_tme_top)
HANDOFF_CHAINS_$(ECO_LEVEL) := $(HANDOFF_CHAINS_tme_top)
HANDOFF_BLOCK_$(ECO_LEVEL)  := $(HANDOFF_BLOCK_tme_top)
HANDOFF_VIEWS_$(ECO_LEVEL)  := $(HANDOFF_VIEWS_tme_top)
HANDOFF_BLOCK_FOLDER_$(ECO_LEVEL) := tme_matcher
HANDOFF_BLOCK_DIR_$(ECO_LEVEL)    := $(BUILD)/tme_matcher

HANDOFF_AUDIT_tme_matcher_1_2  := $(HANDOFF_AUDIT_tme_matcher)
HANDOFF_CHAINS_tme_matcher_1_2 := $(HANDOFF_CHAINS_tme_matcher)
HANDOFF_BLOCK_tme_matcher_1_2  :=
HANDOFF_VIEWS_tme_matcher_1_2  :=
HANDOFF_AUDIT_tme_top_1_2      := $(HANDOFF_AUDIT_tme_top)
HANDOFF_CHAINS_tme_top_1_2     := $(HANDOFF_CHAINS_tme_top)
HANDOFF_BLOCK_tme_top_1_2      := $(HANDOFF)/tme_matcher_1_2/tme_matcher.scan_chains.plusargs
HANDOFF_VIEWS_tme_top_1_2      := $(SPARES_MATCHER_DIR)/views/tme_matcher.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(SPARES_MATCHER_DIR)/views/tme_matcher_$(corner).lib)
HANDOFF_BLOCK_FOLDER_tme_top_1_2 := tme_matcher_1_2
HANDOFF_BLOCK_DIR_tme_top_1_2    := $(SPARES_MATCHER_DIR)
HANDOFF_AUDIT_$(ECO13_LEVEL)        := $(HANDOFF_AUDIT_tme_top)
HANDOFF_CHAINS_$(ECO13_LEVEL)       := $(HANDOFF_CHAINS_tme_top)
HANDOFF_BLOCK_$(ECO13_LEVEL)        := $(HANDOFF_BLOCK_tme_top_1_2)
HANDOFF_VIEWS_$(ECO13_LEVEL)        := $(HANDOFF_VIEWS_tme_top_1_2)
HANDOFF_BLOCK_FOLDER_$(ECO13_LEVEL) := tme_matcher_1_2
HANDOFF_BLOCK_DIR_$(ECO13_LEVEL)    := $(SPARES_MATCHER_DIR)
HANDOFF_AUDIT_$(ECO131_LEVEL)        := $(HANDOFF_AUDIT_tme_top)
HANDOFF_CHAINS_$(ECO131_LEVEL)       := $(HANDOFF_CHAINS_tme_top)
HANDOFF_BLOCK_$(ECO131_LEVEL)        := $(HANDOFF_BLOCK_tme_top_1_2)
HANDOFF_VIEWS_$(ECO131_LEVEL)        := $(HANDOFF_VIEWS_tme_top_1_2)
HANDOFF_BLOCK_FOLDER_$(ECO131_LEVEL) := tme_matcher_1_2
HANDOFF_BLOCK_DIR_$(ECO131_LEVEL)    := $(SPARES_MATCHER_DIR)

# The matcher files that a top release builds on, each as its name in the
# matcher's folder and the file that the top's build read. Each must still
# have the hash of the matcher's manifest, and the top's manifest lists them
# as ../FOLDER/NAME, so that a check of the folder covers them too.
# $(call handoff_matcher_basis,MATCHER_BUILD_DIR,MATCHER_FOLDER)
handoff_matcher_basis = tme_matcher.gds:$(1)/6_final.gds \
	tme_matcher.lef:$(1)/views/tme_matcher.lef \
	$(foreach corner,$(HANDOFF_CORNERS),tme_matcher_$(corner).lib:$(1)/views/tme_matcher_$(corner).lib) \
	tme_matcher.v:$(1)/6_final.v tme_matcher.spef:$(1)/6_final.spef \
	tme_matcher.scan_chains.plusargs:$(HANDOFF)/$(2)/tme_matcher.scan_chains.plusargs
HANDOFF_BASIS_$(ECO_LEVEL) := $(call handoff_matcher_basis,$(BUILD)/tme_matcher,tme_matcher)
HANDOFF_BASIS_tme_top_1_2  := $(call handoff_matcher_basis,$(SPARES_MATCHER_DIR),tme_matcher_1_2)
HANDOFF_BASIS_$(ECO13_LEVEL) := $(HANDOFF_BASIS_tme_top_1_2)
HANDOFF_BASIS_$(ECO131_LEVEL) := $(HANDOFF_BASIS_tme_top_1_2)

# $(call handoff_basis,NAME:FILE ...,MATCHER_MANIFEST,MANIFEST,MATCHER_FOLDER)
# appends each matcher file to MANIFEST after comparing it with the
# matcher's manifest. It sets the shell variables pair, name, file, listed
# and hash.
handoff_basis = for pair in $(1); do \
	  name=$${pair%%:*}; file=$${pair\#*:}; \
	  listed=$$(awk -v name="$$name" '$$2 == name { print $$1 }' $(2)); \
	  [ -n "$$listed" ] || { echo "hand-off: $$name is not listed in $(2)"; exit 1; }; \
	  [ -f "$$file" ] || { echo "hand-off: missing $$file"; exit 1; }; \
	  read -r hash rest < <(sha256sum "$$file"); \
	  [ "$$hash" = "$$listed" ] || { echo "hand-off: $$file differs from $$name of $(2)"; exit 1; }; \
	  echo "$$listed  ../$(or $(4),tme_matcher)/$$name" >> $(3); \
	done

# Resolved constraints of a folder and mode, written in a session of their own
# $(call handoff_sdc_rule,FOLDER,MODE,DESIGN,SOURCE,SDC_DIR)
define handoff_sdc_rule
$(eval $(call hash,handoff_sdc_$(1)_$(2),flow/handoff_sdc.tcl flow/$(3)/setup.tcl $(sort $(wildcard flow/common/*.tcl)) \
	constraints/$(3).$(2).sdc /opt/signoff/sdc.tcl \
	$(4)/6_final.odb $(4)/6_final.spef $(HANDOFF_VIEWS_$(1)) $(LIB_ALLOWED)))
$(5)/$(3).$(2).sdc: private HANDOFF_BLOCK_VIEWS = $(or $(HANDOFF_BLOCK_DIR_$(1)),$(MATCHER_DIR))/views
$(5)/$(3).$(2).sdc: $(BUILD)/hash/handoff_sdc_$(1)_$(2).sha
	$$(call handoff_sdc_session,$(3),$(2),$$@,$(4))
endef
handoff_sdc_rules = $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(1),$(mode),$(HANDOFF_DESIGN_$(1)),$(HANDOFF_SOURCE_$(1)),$(HANDOFF_SDC_OUT_$(1)))))
$(foreach folder,$(HANDOFF_FOLDERS),$(call handoff_sdc_rules,$(folder)))

# The audit and the chain trace must pass, or the folder gets no manifest
# $(call handoff_rule,FOLDER,DESIGN,SOURCE,SDC_DIR)
define handoff_rule
$(HANDOFF)/$(1)/manifest.txt: $(3)/6_final.gds $(3)/views/$(2).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(3)/views/$(2)_$(corner).lib) $(3)/6_final.v $(3)/6_final.spef \
    $(foreach mode,$(HANDOFF_MODES),$(4)/$(2).$(mode).sdc) \
    $(LIB_ALLOWED) checks/cell_audit.tcl checks/scan_chains.tcl $(if $(HANDOFF_BLOCK_$(1)),$(HANDOFF)/$(HANDOFF_BLOCK_FOLDER_$(1))/manifest.txt) \
    $(filter-out $(HANDOFF)/%,$(foreach pair,$(HANDOFF_BASIS_$(1)),$(lastword $(subst :, ,$(pair))))) $(HANDOFF_SPARE_MAP_$(1)) \
    $(HANDOFF_MASK_LIST_$(1))
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(3)/6_final.gds $$(@D)/$(2).gds
	cp $(3)/views/$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(3)/views/$(2)_$(corner).lib) $$(@D)/
	cp $(3)/6_final.v $$(@D)/$(2).v
	cp $(3)/6_final.spef $$(@D)/$(2).spef
	cp $(foreach mode,$(HANDOFF_MODES),$(4)/$(2).$(mode).sdc) $$(@D)/
	$(if $(HANDOFF_SPARE_MAP_$(1)),cp $(HANDOFF_SPARE_MAP_$(1)) $$(@D)/$(2).spare_map.csv)
	$(if $(HANDOFF_MASK_LIST_$(1)),cp $(HANDOFF_MASK_LIST_$(1)) $$(@D)/$(2).mask_list.txt)
	tclsh checks/cell_audit.tcl $(HANDOFF_AUDIT_$(1)) $(3)/6_final.v $(LIB_ALLOWED) > $$(@D)/$(2).audit.txt 2>&1 || \
	  { cat $$(@D)/$(2).audit.txt; exit 1; }
	tclsh checks/scan_chains.tcl $(3)/6_final.v $(HANDOFF_CHAINS_$(1)) $$(@D)/$(2).scan_chains.plusargs $(HANDOFF_BLOCK_$(1)) \
	  > $$(@D)/$(2).scan_chains.txt 2>&1 || { cat $$(@D)/$(2).scan_chains.txt; exit 1; }
	cd $$(@D) && sha256sum $(call handoff_files,$(2),$(1)) > manifest.txt.new
	$(if $(HANDOFF_BASIS_$(1)),$$(call handoff_basis,$(HANDOFF_BASIS_$(1)),$(HANDOFF)/$(HANDOFF_BLOCK_FOLDER_$(1))/manifest.txt,$$(@D)/manifest.txt.new,$(HANDOFF_BLOCK_FOLDER_$(1))))
	mv $$(@D)/manifest.txt.new $$(@D)/manifest.txt
endef
$(foreach folder,$(HANDOFF_FOLDERS),$(eval $(call handoff_rule,$(folder),$(HANDOFF_DESIGN_$(folder)),$(HANDOFF_SOURCE_$(folder)),$(HANDOFF_SDC_OUT_$(folder)))))

views: $(foreach folder,$(HANDOFF_FOLDERS),$(HANDOFF)/$(folder)/manifest.txt)

# The comparison must fail on a copy of the matcher's manifest with the
# LEF's hash changed, and on one without the SPEF, naming that file
HANDOFF_ECO_SELFTEST := $(BUILD)/handoff_check_eco/selftest
check-handoff-eco-selftest: $(HANDOFF)/tme_matcher/manifest.txt
	@rm -rf $(HANDOFF_ECO_SELFTEST)
	@mkdir -p $(HANDOFF_ECO_SELFTEST)
	awk '$$2 == "tme_matcher.lef" { $$1 = substr($$1, 2) substr($$1, 1, 1) } { print $$1 "  " $$2 }' \
	  $(HANDOFF)/tme_matcher/manifest.txt > $(HANDOFF_ECO_SELFTEST)/changed.txt
	grep -v ' tme_matcher\.spef$$' $(HANDOFF)/tme_matcher/manifest.txt > $(HANDOFF_ECO_SELFTEST)/short.txt
	@for case in changed short; do \
	  [ "$$(diff $(HANDOFF)/tme_matcher/manifest.txt $(HANDOFF_ECO_SELFTEST)/$$case.txt | grep -c '^<')" -eq 1 ] || \
	    { echo "hand-off self-test: expected one line of the $$case manifest to differ"; exit 1; }; \
	done
	@($(call handoff_basis,$(HANDOFF_BASIS_$(ECO_LEVEL)),$(HANDOFF)/tme_matcher/manifest.txt,$(HANDOFF_ECO_SELFTEST)/own.out)) || \
	  { echo "hand-off self-test: the matcher's own manifest fails"; exit 1; }
	@for case in changed:tme_matcher.lef.differs.from.tme_matcher.lef short:tme_matcher.spef.is.not.listed; do \
	  IFS=: read -r copy message <<< "$$case"; \
	  if ($(call handoff_basis,$(HANDOFF_BASIS_$(ECO_LEVEL)),$(HANDOFF_ECO_SELFTEST)/$$copy.txt,$(HANDOFF_ECO_SELFTEST)/$$copy.out)) \
	      > $(HANDOFF_ECO_SELFTEST)/$$copy.log 2>&1; then \
	    echo "hand-off self-test: the $$copy manifest passed"; exit 1; fi; \
	  grep -q "$$message" $(HANDOFF_ECO_SELFTEST)/$$copy.log || \
	    { cat $(HANDOFF_ECO_SELFTEST)/$$copy.log; echo "hand-off self-test: the $$copy manifest failed for another reason"; exit 1; }; \
	  echo "hand-off self-test: $$(cat $(HANDOFF_ECO_SELFTEST)/$$copy.log)"; \
	done
	@echo "hand-off self-test: a changed and a short matcher manifest both failed the 1.1 folder"

endif
