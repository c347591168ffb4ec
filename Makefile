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
# The scratch file is named after the shell, so that makes running side by
# side never share one.
define hash
$(BUILD)/hash/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.$$$$$$$$; if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi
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

# Hand-off views of each level, their constraints resolved on the final
# database, the audit and the scan chains
include flow/handoff.mk

# Whole sign-off of the 1.2 matcher and the 1.3.1 top and the project's own
# checks of every release but 1.3, outside CI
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
