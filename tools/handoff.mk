# Hand-off constraints, their check and the read-back of the views, in
# laypnr. See tools/README.rst.
ifndef TOOLS_HANDOFF_MK
TOOLS_HANDOFF_MK := 1

.PHONY: check-handoff-sdc check-handoff-sdc-selftest check-views-readback check-views-readback-selftest
.PHONY: check-handoff-sdc-eco check-views-readback-eco

LAYPNR          ?= laypnr
HANDOFF_THREADS := 2
HANDOFF_CHECK   := $(BUILD)/handoff_check
# The matcher views that a top's sessions read, and the matcher's hand-off
# folder for the read-back; release 1.2 sets its own
HANDOFF_BLOCK_VIEWS   ?= $(MATCHER_DIR)/views
READBACK_BLOCK_FOLDER ?= tme_matcher

# The checks of release 1.0 need its own folders only
HANDOFF_LEVELS  := $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/manifest.txt)

# In a mount namespace of its own, an empty read-only file system covers
# /opt/signoff, so the session cannot see the sign-off installation
without_signoff = unshare --user --map-root-user --mount sh -c 'mount -t tmpfs -o ro,size=4k none /opt/signoff && exec "$$@"' sh

# $(call handoff_laypnr,LEVEL,SCRIPT,LOG,SETTINGS,WRAPPER,BUILD_DIR) runs one
# session on the level's final database, with its messages in the log that
# laypnr keeps. BUILD_DIR defaults to the level's own build folder.
handoff_laypnr = (mkdir -p $$(dirname $(3)) && \
	LAYOUT_BUILD_DIR=$(or $(6),$(BUILD)/$(1)) LAYOUT_LIB_DIR=$(LAYOUT_LIB_DIR) LAYOUT_NETLIST=$(or $(6),$(BUILD)/$(1))/6_final.v \
	LAYOUT_SDC=constraints/$(1).func.sdc LAYOUT_BLOCKS=$(HANDOFF_BLOCK_VIEWS) HANDOFF_LEVEL=$(1) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	$(4) $(5) $(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit -log $(3) $(2) > /dev/null || \
	{ grep -v 'STA-1122' $(3) | tail -n 20; false; })

# $(call handoff_sdc_session,LEVEL,MODE,SDC,BUILD_DIR) writes the resolved constraints
handoff_sdc_session = $(call handoff_laypnr,$(1),flow/handoff_sdc.tcl,$(basename $(3)).log,\
	LAYOUT_SDC=constraints/$(1).$(2).sdc HANDOFF_MODE=$(2) HANDOFF_SDC=$(3),,$(4))

# $(call handoff_sdc_check,LEVEL,MODE,SDC,DIR,BUILD_DIR) times the final
# database with the flow's constraints, then with SDC in a session without
# the sign-off installation, and compares every endpoint's slack
handoff_sdc_check = \
	$(call handoff_laypnr,$(1),checks/handoff_sdc_check.tcl,$(4)/$(1).$(2).reference.log,\
	  HANDOFF_MODE=$(2) HANDOFF_ROLE=reference HANDOFF_CONSTRAINTS=constraints/$(1).$(2).sdc HANDOFF_TABLE=$(4)/$(1).$(2).reference.txt,,$(5)) && \
	$(call handoff_laypnr,$(1),checks/handoff_sdc_check.tcl,$(4)/$(1).$(2).handoff.log,\
	  HANDOFF_MODE=$(2) HANDOFF_ROLE=handoff HANDOFF_CONSTRAINTS=$(3) HANDOFF_TABLE=$(4)/$(1).$(2).handoff.txt,$(without_signoff),$(5)) && \
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_ROLE=compare HANDOFF_TABLE=$(4)/$(1).$(2).handoff.txt \
	  HANDOFF_REFERENCE=$(4)/$(1).$(2).reference.txt tclsh checks/handoff_sdc_check.tcl > $(4)/$(1).$(2).compare.txt

check-handoff-sdc: $(HANDOFF_LEVELS)
	@mkdir -p $(HANDOFF_CHECK)
	@failed=""; \
	for level in $(LEVELS); do \
	  for mode in $(HANDOFF_MODES); do \
	    start=$$SECONDS; \
	    if $(call handoff_sdc_check,$${level},$${mode},$(HANDOFF)/$${level}/$${level}.$${mode}.sdc,$(HANDOFF_CHECK)); then \
	      cat $(HANDOFF_CHECK)/$$level.$$mode.compare.txt; \
	    else \
	      [ ! -f $(HANDOFF_CHECK)/$$level.$$mode.compare.txt ] || cat $(HANDOFF_CHECK)/$$level.$$mode.compare.txt; \
	      failed="$$failed $$level/$$mode"; \
	    fi; \
	    echo "$$level $$mode: $$((SECONDS - start)) s"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off SDC check failed:$$failed"; exit 1; fi; \
	echo "hand-off SDC check passed for every level and mode"

# The check must fail on a copy of the top's functional SDC with one output
# delay 20 ps longer, and name that port. A hand-off session that can see
# the sign-off installation must stop.
HANDOFF_SDC_SELFTEST := $(HANDOFF_CHECK)/selftest
check-handoff-sdc-selftest: $(HANDOFF)/tme_matcher/manifest.txt $(HANDOFF)/tme_top/manifest.txt
	@rm -rf $(HANDOFF_SDC_SELFTEST)
	@mkdir -p $(HANDOFF_SDC_SELFTEST)
	awk '!done && /^set_output_delay / && / -max / { $$2 = sprintf("%.4f", $$2 + 20); done = 1 } { print }' \
	  $(HANDOFF)/tme_top/tme_top.func.sdc > $(HANDOFF_SDC_SELFTEST)/tme_top.func.sdc
	@port=$$( (diff $(HANDOFF)/tme_top/tme_top.func.sdc $(HANDOFF_SDC_SELFTEST)/tme_top.func.sdc || true) | sed -n 's/^> .*\[get_ports {\([^}]*\)}\]$$/\1/p'); \
	[ -n "$$port" ] || { echo "hand-off SDC self-test: no output delay was changed"; exit 1; }; \
	echo "hand-off SDC self-test: output delay of $$port 20 ps longer"; \
	if $(call handoff_sdc_check,tme_top,func,$(HANDOFF_SDC_SELFTEST)/tme_top.func.sdc,$(HANDOFF_SDC_SELFTEST)); then \
	  cat $(HANDOFF_SDC_SELFTEST)/tme_top.func.compare.txt; echo "hand-off SDC self-test: the damaged SDC passed"; exit 1; fi; \
	if ! grep -qF " $$port: slack " $(HANDOFF_SDC_SELFTEST)/tme_top.func.compare.txt; then \
	  [ ! -f $(HANDOFF_SDC_SELFTEST)/tme_top.func.compare.txt ] || cat $(HANDOFF_SDC_SELFTEST)/tme_top.func.compare.txt; \
	  echo "hand-off SDC self-test: the check failed for another reason"; exit 1; fi; \
	cat $(HANDOFF_SDC_SELFTEST)/tme_top.func.compare.txt; \
	echo "hand-off SDC self-test: the damaged SDC failed at $$port"
	@if $(call handoff_laypnr,tme_matcher,checks/handoff_sdc_check.tcl,$(HANDOFF_SDC_SELFTEST)/visible.log,\
	  HANDOFF_MODE=func HANDOFF_ROLE=handoff HANDOFF_CONSTRAINTS=$(HANDOFF)/tme_matcher/tme_matcher.func.sdc \
	  HANDOFF_TABLE=$(HANDOFF_SDC_SELFTEST)/visible.txt) > /dev/null; then \
	  echo "hand-off SDC self-test: a session that sees the sign-off installation passed"; exit 1; fi
	@grep -q '^handoff sdc: the sign-off installation is visible' $(HANDOFF_SDC_SELFTEST)/visible.log || \
	  { tail -n 5 $(HANDOFF_SDC_SELFTEST)/visible.log; echo "hand-off SDC self-test: the visible installation failed for another reason"; exit 1; }
	@echo "hand-off SDC self-test: a session that sees the sign-off installation stopped"

# $(call views_readback,DIR,LEVEL,PART,LOG,FOLDER,BUILD_DIR) reads back one
# level's views (part views) or links its netlist (part netlist), without the
# sign-off installation, after checking the folder against its manifest.
# FOLDER defaults to the level. A manifest line of another folder (../NAME)
# is checked by its hash and left out of the list of the folder's files.
views_readback = (cd $(1)/$(or $(5),$(2)) && sha256sum --check --strict --quiet manifest.txt) && \
	diff <(ls $(1)/$(or $(5),$(2)) | grep -vx manifest.txt | sort) \
	  <(awk '$$2 !~ /\// { print $$2 }' $(1)/$(or $(5),$(2))/manifest.txt | sort) && \
	$(call handoff_laypnr,$(2),checks/views_readback.tcl,$(4),\
	  READBACK_LEVEL=$(2) READBACK_FOLDER=$(or $(5),$(2)) READBACK_BLOCK_FOLDER=$(READBACK_BLOCK_FOLDER) READBACK_PART=$(3) READBACK_DIR=$(1) READBACK_WORK=$$(dirname $(4)) \
	  READBACK_THREADS=$(HANDOFF_THREADS) READBACK_WRAPPER=tests/cases/tme_top_wrapper.v,$(without_signoff),$(6))

READBACK_CASES := tme_matcher:views tme_matcher:netlist tme_top:views tme_top:netlist

check-views-readback: $(HANDOFF_LEVELS)
	@failed=""; \
	for case in $(READBACK_CASES); do \
	  IFS=: read -r level part <<< "$$case"; \
	  log=$(HANDOFF_CHECK)/readback/$$level.$$part.log; \
	  start=$$SECONDS; \
	  if $(call views_readback,$(HANDOFF),$${level},$${part},$${log}); then \
	    grep '^readback:' $$log; echo "$$level $$part: passed in $$((SECONDS - start)) s"; \
	  else \
	    echo "$$level $$part: FAILED in $$((SECONDS - start)) s (log $$log)"; failed="$$failed $$level/$$part"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "read-back failed:$$failed"; exit 1; fi; \
	echo "read-back passed for every view of both levels"

# Each damaged copy of the hand-off, with its manifest written again, must
# fail the read-back for its own reason: level:part:case:message
READBACK_SELFTEST := $(HANDOFF_CHECK)/readback_selftest
READBACK_FAULTS   := tme_matcher:views:liberty:holds.no.cell.tme_matcher \
                     tme_top:netlist:liberty:cells.in.no.Liberty.view:.tme_matcher \
                     tme_top:views:lef:lef.does.not.load

check-views-readback-selftest: $(HANDOFF_LEVELS)
	@rm -rf $(READBACK_SELFTEST)
	@mkdir -p $(READBACK_SELFTEST)
	@cp -al $(HANDOFF) $(READBACK_SELFTEST)/liberty
	@cp -al $(HANDOFF) $(READBACK_SELFTEST)/lef
	rm $(READBACK_SELFTEST)/liberty/tme_matcher/tme_matcher_SS.lib
	sed 's/^  cell ("tme_matcher") {$$/  cell ("tme_matcher_renamed") {/' $(HANDOFF)/tme_matcher/tme_matcher_SS.lib \
	  > $(READBACK_SELFTEST)/liberty/tme_matcher/tme_matcher_SS.lib
	rm $(READBACK_SELFTEST)/lef/tme_top/tme_top.lef
	head -n $$(( $$(wc -l < $(HANDOFF)/tme_top/tme_top.lef) / 2 )) $(HANDOFF)/tme_top/tme_top.lef > $(READBACK_SELFTEST)/lef/tme_top/tme_top.lef
	@[ "$$( (diff $(HANDOFF)/tme_matcher/tme_matcher_SS.lib $(READBACK_SELFTEST)/liberty/tme_matcher/tme_matcher_SS.lib || true) | grep -c '^>')" -eq 1 ] || \
	  { echo "read-back self-test: expected one renamed cell"; exit 1; }
	@for copy in liberty lef; do \
	  for level in $(LEVELS); do \
	    (cd $(READBACK_SELFTEST)/$$copy/$$level && rm manifest.txt && sha256sum $$(ls) > manifest.txt); \
	  done; \
	done
	@failed=""; \
	for fault in $(READBACK_FAULTS); do \
	  IFS=: read -r level part copy message <<< "$$fault"; \
	  message="$${message//./ }"; \
	  log=$(READBACK_SELFTEST)/$$copy.$$level.$$part.log; \
	  if $(call views_readback,$(READBACK_SELFTEST)/$${copy},$${level},$${part},$${log}); then \
	    echo "$$level $$part: the damaged $$copy view passed"; failed="$$failed $$level/$$part/$$copy"; \
	  elif ! grep -q "^readback: .*$$message" $$log; then \
	    echo "$$level $$part: the damaged $$copy view failed for another reason (log $$log)"; \
	    grep '^readback:' $$log | tail -n 5; failed="$$failed $$level/$$part/$$copy"; \
	  else \
	    echo "$$level $$part: the damaged $$copy view was caught: $$(grep -m 1 '^readback: .*'"$$message" $$log)"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "read-back self-test failed:$$failed"; exit 1; fi; \
	echo "read-back self-test: every damaged view failed the read-back"

# Release 1.1: the top's folder of the ECO build, on its own final database,
# judged as the 1.0 top is
HANDOFF_CHECK_ECO := $(BUILD)/handoff_check_eco

check-handoff-sdc-eco: $(HANDOFF)/$(ECO_LEVEL)/manifest.txt
	@mkdir -p $(HANDOFF_CHECK_ECO)
	@failed=""; \
	for mode in $(HANDOFF_MODES); do \
	  start=$$SECONDS; \
	  if $(call handoff_sdc_check,tme_top,$${mode},$(HANDOFF)/$(ECO_LEVEL)/tme_top.$${mode}.sdc,$(HANDOFF_CHECK_ECO),$(ECO_DIR)); then \
	    cat $(HANDOFF_CHECK_ECO)/tme_top.$$mode.compare.txt; \
	  else \
	    [ ! -f $(HANDOFF_CHECK_ECO)/tme_top.$$mode.compare.txt ] || cat $(HANDOFF_CHECK_ECO)/tme_top.$$mode.compare.txt; \
	    failed="$$failed $$mode"; \
	  fi; \
	  echo "$(ECO_LEVEL) $$mode: $$((SECONDS - start)) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off SDC check of $(ECO_LEVEL) failed:$$failed"; exit 1; fi; \
	echo "hand-off SDC check of $(ECO_LEVEL) passed in every mode"

check-views-readback-eco: $(HANDOFF)/$(ECO_LEVEL)/manifest.txt
	@failed=""; \
	for part in views netlist; do \
	  log=$(HANDOFF_CHECK_ECO)/readback/$(ECO_LEVEL).$$part.log; \
	  start=$$SECONDS; \
	  if $(call views_readback,$(HANDOFF),tme_top,$${part},$${log},$(ECO_LEVEL),$(ECO_DIR)); then \
	    grep '^readback:' $$log; echo "$(ECO_LEVEL) $$part: passed in $$((SECONDS - start)) s"; \
	  else \
	    echo "$(ECO_LEVEL) $$part: FAILED in $$((SECONDS - start)) s (log $$log)"; failed="$$failed $$part"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "read-back of $(ECO_LEVEL) failed:$$failed"; exit 1; fi; \
	echo "read-back passed for every view of $(ECO_LEVEL)"

endif
