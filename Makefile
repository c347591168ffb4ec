# Joist-TME build: restricted library, synthesis, layout, views and sign-off
# The tool-specific rules live in tools/*.mk; see tools/README.rst.

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       ?= build
THREADS     ?= 4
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

include $(wildcard tools/*.mk)

clean:
	rm -rf $(BUILD)/*
