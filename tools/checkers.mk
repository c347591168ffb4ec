# Bound RTL checkers with Poppy: build/checkers/
ifndef CHECKERS_MK
CHECKERS_MK := 1

.PHONY: check-checkers check-checkers-selftest check-checkers-eco

include flow/eco.mk

CHECKERS_DIR     := $(BUILD)/checkers
CHECKERS_FILES   := $(sort $(wildcard tb/checkers/*.sv))
CHECKERS_LEVELS  := tme_matcher tme_top
CHECKERS_THREADS ?= 2
CHECKERS_TIMEOUT ?= 300

# $(call checkers_sim,LEVEL,RTL_DIR,PLUSARGS,LOG,MODEL_DIR,BENCH_DIR) runs one
# run of the level's bench on the RTL of RTL_DIR with every checker bound.
# The model and bench come from model/ and tb/ unless the last two name
# other folders.
checkers_sim = timeout $(CHECKERS_TIMEOUT) poppy sim \
	--threads $(CHECKERS_THREADS) --build-threads $(CHECKERS_THREADS) --timescale 1ns/1ps --seed 1 \
	$(2)/tme_pkg.sv $$(find $(2) -maxdepth 1 -name '*.sv' ! -name tme_pkg.sv | sort) \
	$$(ls tb/models/*.sv) $(or $(5),model)/tme_ref_model.sv $(or $(6),tb)/$(1)_tb.sv $(CHECKERS_FILES) \
	--top $(1)_tb $(3) +checkers_list > $(4) 2>&1

# Runs of a level, one a line, as sign-off takes them from design.json
checkers_runs = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/$(1).json

# A bind whose target is missing is dropped with a warning at most, so
# every run must list the checkers it holds. Each matcher has two lists and
# one completion queue, and the top holds eight matchers.
CHECKERS_MATCHERS_tme_matcher := 1
CHECKERS_MATCHERS_tme_top     := 8

checkers_bound = awk -v matchers=$(CHECKERS_MATCHERS_$(1)) ' \
	  $$1 == "CHECKER" && $$2 == "bound" { count[$$3]++ } \
	  END { \
	    want["tme_list_checker"] = 2 * matchers; want["tme_list_sram_checker"] = 2 * matchers; \
	    want["tme_matcher_completion_checker"] = matchers; \
	    want["tme_fifo_checker"] = -3 * matchers; want["tme_clock_gate_checker"] = -67 * matchers; \
	    bad = 0; \
	    for (name in want) { \
	      if ((want[name] > 0 && count[name] != want[name]) || (want[name] < 0 && count[name] < -want[name])) { \
	        printf "   %s bound %d times, expected %s%d\n", name, count[name], want[name] < 0 ? "at least " : "", want[name] < 0 ? -want[name] : want[name]; bad = 1 \
	      } \
	    } \
	    exit bad \
	  }' $(2)

# Every run of both benches passes with the checkers bound and silent
# $(call checkers_level,LEVEL,DESIGN,RTL_DIR,DIR,MODEL_DIR,BENCH_DIR) runs
# every run that designs/DESIGN.json lists, and adds each failed run to $$failed
checkers_level = \
	if ! runs=$$($(call checkers_runs,$(2))); then \
	  echo "$(1): no runs read from designs/$(2).json"; failed="$$failed $(1)"; \
	elif [ -z "$$runs" ]; then \
	  echo "$(1): designs/$(2).json lists no runs"; failed="$$failed $(1)"; \
	else \
	  while read -r args; do \
	    name=$$(tr -d '+' <<< "$$args" | tr ' =' ',='); \
	    log=$(4)/$(1).$$name.log; \
	    start=$$SECONDS; \
	    status=0; \
	    $(call checkers_sim,$(1),$(3),$$args,$$log,$(5),$(6)) || status=$$?; \
	    fired=$$(grep -c '^\(ERROR\|FATAL\).*CHECKER [a-z_]*:' $$log || true); \
	    if ! bound=$$($(call checkers_bound,$(1),$$log)); then \
	      echo "$(1) $$args: FAILED, checkers missing (log $$log)"; echo "$$bound"; failed="$$failed $(1)/$$name"; \
	    elif [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] || [ $$fired -ne 0 ]; then \
	      echo "$(1) $$args: FAILED in $$((SECONDS - start)) s, exit $$status, $$fired checker messages (log $$log)"; \
	      grep -E '^(ERROR|FATAL):|BENCH FAIL' $$log | sed -E 's/ at [0-9.]+ ?[a-z]*s / /' | sort | uniq -c | sort -rn | head -n 10 || true; \
	      failed="$$failed $(1)/$$name"; \
	    else \
	      echo "$(1) $$args: passed in $$((SECONDS - start)) s with $$(grep -c '^CHECKER bound' $$log) checkers"; \
	    fi; \
	  done <<< "$$runs"; \
	fi

check-checkers:
	@mkdir -p $(CHECKERS_DIR)
	@failed=""; \
	for level in $(CHECKERS_LEVELS); do \
	  $(call checkers_level,$${level},$${level},rtl,$(CHECKERS_DIR)); \
	done; \
	if [ -n "$$failed" ]; then echo "checker runs failed:$$failed"; exit 1; fi; \
	echo "checker runs passed: $(CHECKERS_LEVELS)"

# Release 1.1: the top's runs from its own design file, on the patched copy
# of the RTL, model and bench. The matcher is unchanged and is checked in
# its own run.
CHECKERS_ECO_DIR := $(BUILD)/checkers_eco

check-checkers-eco: $(ECO_SRC)/applied.txt
	@mkdir -p $(CHECKERS_ECO_DIR)
	@failed=""; \
	$(call checkers_level,tme_top,$(ECO_LEVEL),$(ECO_SRC)/rtl,$(CHECKERS_ECO_DIR),$(ECO_SRC)/model,$(ECO_SRC)/tb); \
	if [ -n "$$failed" ]; then echo "checker runs of $(ECO_LEVEL) failed:$$failed"; exit 1; fi; \
	echo "checker runs passed: $(ECO_LEVEL)"

# Each checker must fire on its own planted fault in a copy of the RTL.
# A fault is level, run, file, sed expression and the checker's message,
# separated by @. The expression must change exactly one line.
CHECKERS_SELFTEST := $(CHECKERS_DIR)/selftest

CHECKERS_FAULT_push_full   := tme_matcher@+test=basic@tme_matcher.sv@s/(\.push +\(header_in_valid) \& ~slot_bypass\)/\1)/@no_push_when_full: push into a full FIFO in .*u_header_fifo
CHECKERS_FAULT_pop_empty   := tme_matcher@+test=basic@tme_matcher.sv@s/(assign slot_from_fifo +=) ~order_empty;/\1 1'b1;/@no_pop_when_empty: pop from an empty FIFO in .*u_order_fifo
CHECKERS_FAULT_find_range  := tme_matcher@+test=basic@tme_list.sv@s/(find_after +<=) find_after_next;/\1 1'b0;/@find_range_current: range
CHECKERS_FAULT_overflow    := tme_matcher@+test=walk@tme_matcher_completion.sv@s/(32'\(incoming\)) \+ 2\)/\1)/@no_overflow: [0-9]+ queued and [0-9]+ pushed into a queue of 4
CHECKERS_FAULT_gate_open   := tme_matcher@+test=basic@tme_clock_gate.sv@s/(\.SE +)\(test_enable\)/\1(1'b1)/@clock_gate_closed: gated clock pulsed .* in .*u_key\.u_clock_gate
CHECKERS_FAULT_key_row     := tme_matcher@+test=basic@tme_sram_256x64.sv@s/(\.addr_in +)\(address\)/\1({address[7:5], ~address[4], address[3:0]})/@sram_row: SRAM [0-3] written at address
CHECKERS_FAULT_row_address := tme_matcher@+test=basic@tme_sram_256x128.sv@s/(\.addr_in +)\(address\)/\1({address[7:3], ~address[2], address[1:0]})/@sram_row: SRAM 4 written at address

# Top mutants 10, 14 and 17 of sign-off's draw, each at its one instance
CHECKERS_FAULT_mutant_10   := tme_top@+test=workload@tme_clock_gate.sv@s/(\.SE +\(test_enable)\)/\1 | (\$$sformatf(\x22%m\x22) == \x22tme_top_tb.dut.u_matcher_3.u_umq.g_key_sram[2].u_key.u_clock_gate\x22))/@clock_gate_closed: .* in tme_top_tb\.dut\.u_matcher_3\.u_umq\.g_key_sram\[2\]\.u_key\.u_clock_gate\.
CHECKERS_MUTANT_14_ROW      := {3'b0, \$$sformatf(\x22%m\x22) == \x22tme_top_tb.dut.u_matcher_0.u_umq.g_key_sram[3].u_key\x22, 4'b0}
CHECKERS_FAULT_mutant_14   := tme_top@+test=drain@tme_sram_256x64.sv@s/(\.addr_in +\(address)\)/\1 ^ $(CHECKERS_MUTANT_14_ROW))/@sram_row: SRAM 3 (written|read) at address [0-9a-f]+ for list row address [0-9a-f]+ in tme_top_tb\.dut\.u_matcher_0\.u_umq\.
CHECKERS_MUTANT_17_ROW      := {5'b0, \$$sformatf(\x22%m\x22) == \x22tme_top_tb.dut.u_matcher_0.u_prq.u_descriptor\x22, 2'b0}
CHECKERS_FAULT_mutant_17   := tme_top@+test=drain@tme_sram_256x128.sv@s/(\.addr_in +\(address)\)/\1 ^ $(CHECKERS_MUTANT_17_ROW))/@sram_row: SRAM 4 (written|read) at address [0-9a-f]+ for list row address [0-9a-f]+ in tme_top_tb\.dut\.u_matcher_0\.u_prq\.

CHECKERS_FAULTS := push_full pop_empty find_range overflow gate_open key_row row_address mutant_10 mutant_14 mutant_17

check-checkers-selftest:
	@rm -rf $(CHECKERS_SELFTEST)
	@mkdir -p $(CHECKERS_SELFTEST)
	@failed=""; \
	$(foreach fault,$(CHECKERS_FAULTS), \
	IFS=@ read -r level args file expression message <<< "$(CHECKERS_FAULT_$(fault))"; \
	case=$(CHECKERS_SELFTEST)/$(fault); \
	mkdir -p $$case; \
	cp -r rtl $$case/rtl; \
	sed -i -E "$$expression" $$case/rtl/$$file; \
	changed=$$(diff rtl/$$file $$case/rtl/$$file | grep -c '^<' || true); \
	start=$$SECONDS; \
	status=0; \
	if [ "$$changed" -ne 1 ]; then \
	  echo "$(fault): the fault changed $$changed lines of $$file, expected one"; failed="$$failed $(fault)"; \
	else \
	  $(call checkers_sim,$${level},$$case/rtl,$$args,$$case/run.log) || status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "$(fault): the planted fault passed (log $$case/run.log)"; failed="$$failed $(fault)"; \
	  elif ! grep -Eq "^(ERROR|FATAL):.*CHECKER $$message" $$case/run.log; then \
	    echo "$(fault): failed, exit $$status, but not by its checker (log $$case/run.log)"; \
	    grep -E '^(ERROR|FATAL):' $$case/run.log | head -n 5 || true; \
	    failed="$$failed $(fault)"; \
	  else \
	    echo "$(fault): caught in $$((SECONDS - start)) s: $$(grep -Em 1 "CHECKER $$message" $$case/run.log | sed -E 's/^[A-Z]+: *//')"; \
	  fi; \
	fi; \
	) \
	case=$(CHECKERS_SELFTEST)/unbound; \
	mkdir -p $$case; \
	status=0; \
	$(call checkers_sim,tme_matcher,rtl,+test=basic,$$case/run.log) || status=$$?; \
	if [ $$status -ne 0 ] || ! $(call checkers_bound,tme_matcher,$$case/run.log) > $$case/bound.txt; then \
	  echo "unbound: the unchanged RTL fails, exit $$status (log $$case/run.log)"; cat $$case/bound.txt; failed="$$failed unbound"; \
	else \
	  sed '0,/^CHECKER bound tme_list_sram_checker/{//d}' $$case/run.log > $$case/dropped.log; \
	  if $(call checkers_bound,tme_matcher,$$case/dropped.log) > $$case/bound.txt; then \
	    echo "unbound: a checker missing from the log went unnoticed"; failed="$$failed unbound"; \
	  else \
	    echo "unbound: caught:$$(cat $$case/bound.txt)"; \
	  fi; \
	fi; \
	if [ -n "$$failed" ]; then echo "checker self-test failed:$$failed"; exit 1; fi; \
	echo "checker self-test: every planted fault fired its checker"

endif
