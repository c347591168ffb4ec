# Four-state reset check with Poppy: build/fourstate/
ifndef SIM_MK
SIM_MK := 1

.PHONY: check-fourstate check-fourstate-selftest

FOURSTATE_DIR     := $(BUILD)/fourstate
FOURSTATE_LEVELS  := tme_matcher tme_top
FOURSTATE_THREADS ?= 2
FOURSTATE_TIMEOUT ?= 300

# $(call fourstate_sim,LEVEL,RTL_DIR,LOG) runs the level's bench on the RTL of
# RTL_DIR, package first. Every flop and memory starts at x, since poppy sim
# runs in four states and nothing initializes them.
fourstate_sim = timeout $(FOURSTATE_TIMEOUT) poppy sim \
	--threads $(FOURSTATE_THREADS) --build-threads $(FOURSTATE_THREADS) --timescale 1ns/1ps --seed 1 \
	$(2)/tme_pkg.sv $$(find $(2) -maxdepth 1 -name '*.sv' ! -name tme_pkg.sv | sort) \
	$$(ls tb/models/*.sv) tb/$(1)_xcheck.sv --top $(1)_xcheck > $(3) 2>&1

# A level passes when poppy exits 0 and the bench's last line is its pass line
check-fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@failed=""; \
	for level in $(FOURSTATE_LEVELS); do \
	  log=$(FOURSTATE_DIR)/$$level.log; \
	  start=$$SECONDS; \
	  status=0; \
	  $(call fourstate_sim,$${level},rtl,$$log) || status=$$?; \
	  verdict="$$(tail -n 1 $$log)"; \
	  if [ $$status -eq 0 ] && [[ "$$verdict" == "FOURSTATE PASS $$level:"* ]]; then \
	    echo "$$level: passed in $$((SECONDS - start)) s: $$verdict"; \
	  else \
	    echo "$$level: FAILED in $$((SECONDS - start)) s, exit $$status (log $$log)"; \
	    grep -E '^(ERROR|FATAL):' $$log | sed -E 's/ = .*//' | sort | uniq -c | sort -rn | head -n 20 || true; \
	    times=$$(grep -E '^ +Time: [0-9]+' $$log | awk '{print $$2}' | sort -n | uniq); \
	    [ -z "$$times" ] || echo "   errors from $$(head -n 1 <<< "$$times") ps to $$(tail -n 1 <<< "$$times") ps"; \
	    echo "   bench: $$(grep -o 'FOURSTATE \(PASS\|FAIL\).*' $$log | tail -n 1)"; \
	    failed="$$failed $$level"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "four-state check failed:$$failed"; exit 1; fi; \
	echo "four-state check passed at both levels"

# The check must fail on a copy of the RTL in which the matcher's completion
# queue count has lost its reset, at both levels, and for that reason.
FOURSTATE_SELFTEST := $(FOURSTATE_DIR)/selftest
FOURSTATE_FAULT    := tme_matcher_completion.sv

check-fourstate-selftest:
	@rm -rf $(FOURSTATE_SELFTEST)
	@mkdir -p $(FOURSTATE_SELFTEST)
	cp -r rtl $(FOURSTATE_SELFTEST)/rtl
	sed -i -E "/^[[:space:]]*count[[:space:]]*<=[[:space:]]*'0;/d" $(FOURSTATE_SELFTEST)/rtl/$(FOURSTATE_FAULT)
	@removed=$$(diff rtl/$(FOURSTATE_FAULT) $(FOURSTATE_SELFTEST)/rtl/$(FOURSTATE_FAULT) | grep -c '^<' || true); \
	[ "$$removed" -eq 1 ] || { echo "four-state self-test: expected one reset line of count removed, got $$removed"; exit 1; }
	@failed=""; \
	for level in $(FOURSTATE_LEVELS); do \
	  log=$(FOURSTATE_SELFTEST)/$$level.log; \
	  start=$$SECONDS; \
	  status=0; \
	  $(call fourstate_sim,$${level},$(FOURSTATE_SELFTEST)/rtl,$$log) || status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "$$level: the planted fault passed (log $$log)"; failed="$$failed $$level"; \
	  elif ! grep -q "^FATAL: .*FOURSTATE FAIL $$level: [0-9]* unknown samples" $$log || \
	       ! grep -q '^ERROR: .* unknown cpl_valid ' $$log; then \
	    echo "$$level: failed for another reason than an unknown cpl_valid, exit $$status (log $$log)"; \
	    grep -E '^(ERROR|FATAL):' $$log | sed -E 's/ = .*//' | sort | uniq -c | sort -rn | head -n 10 || true; \
	    failed="$$failed $$level"; \
	  else \
	    echo "$$level: the planted fault was caught in $$((SECONDS - start)) s: $$(grep -m 1 -o 'FOURSTATE FAIL.*' $$log)"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "four-state self-test failed:$$failed"; exit 1; fi; \
	echo "four-state self-test: the planted fault failed the check at both levels"

endif
