# Joist-TME build: restricted library, synthesis, layout, views and sign-off
# The tool-specific rules live in tools/*.mk; see tools/README.rst.

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       ?= build
THREADS     ?= 4
# RECORD=1: make signoff writes each whole run's figures to runs/signoff.csv
RECORD      ?= 0
LEVELS      := tme_matcher tme_top

.PHONY: all test model signoff views clean FORCE
all: views

# Content hashes of stage inputs
# $(call hash,NAME,FILES) gives a file that changes only when the content of
# FILES changes, so a stage is redone on new content and never on a new date.
define hash
$(BUILD)/hash/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

include $(sort $(wildcard flow/*.mk))
include $(sort $(wildcard tools/*.mk))

# Early constraint checks, on the placed matcher and the synthesized top
.PHONY: early-matcher early-top
early-matcher: $(BUILD)/tme_matcher/3_place.def
	mkdir -p $(BUILD)/ci
	signoff run signoff/tme_matcher.toml --early $< --out $(BUILD)/signoff/tme_matcher.early -j $(THREADS) | tee $(BUILD)/ci/matcher_early.log
	tail -n 1 $(BUILD)/ci/matcher_early.log | grep -q '^SIGNOFF PARTIAL'

early-top: $(BUILD)/tme_top/1_synth.v
	mkdir -p $(BUILD)/ci
	signoff run signoff/tme_top.toml --early $< --out $(BUILD)/signoff/tme_top.early -j $(THREADS) | tee $(BUILD)/ci/top_early.log
	tail -n 1 $(BUILD)/ci/top_early.log | grep -q '^SIGNOFF PARTIAL'

# Hand-off views of each level: GDS, LEF, Liberty at SS, TT and FF, the
# scan-inserted netlist, its SPEF and the constraints of every mode
HANDOFF := $(BUILD)/handoff

define handoff_rule
$(HANDOFF)/$(1)/manifest.txt: $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/views/$(1).lef \
    $(foreach corner,SS TT FF,$(BUILD)/$(1)/views/$(1)_$(corner).lib) $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef \
    constraints/$(1).func.sdc constraints/$(1).shift.sdc
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(BUILD)/$(1)/6_final.gds $$(@D)/$(1).gds
	cp $(BUILD)/$(1)/views/$(1).lef $(foreach corner,SS TT FF,$(BUILD)/$(1)/views/$(1)_$(corner).lib) $$(@D)/
	cp $(BUILD)/$(1)/6_final.v $$(@D)/$(1).v
	cp $(BUILD)/$(1)/6_final.spef $$(@D)/$(1).spef
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $$(@D)/
	cd $$(@D) && sha256sum $$$$(ls | grep -v manifest.txt) > manifest.txt
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level))))

views: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/manifest.txt)

# Whole sign-off of both levels and the project's own checks, outside CI
signoff:
	THREADS=$(THREADS) RECORD=$(RECORD) bash checks/signoff.sh

# Protocol models, outside CI
model:
	model/murphi/run.sh

# CI's test command
test:
	THREADS=$(THREADS) bash checks/ci.sh

clean:
	rm -rf $(BUILD)/*
