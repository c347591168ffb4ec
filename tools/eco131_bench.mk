# Release 1.3.1 core-reset tests with Poppy: build/eco131_bench/
ifndef ECO131_BENCH_MK
ECO131_BENCH_MK := 1

include flow/metal_eco_1_3_1.mk
include tools/eco13_bench.mk

.PHONY: check-eco131-bench check-eco131-bench-selftest

ECO131_BENCH_DIR      := $(BUILD)/eco131_bench
ECO131_BENCH_SELFTEST := $(ECO131_BENCH_DIR)/selftest
ECO131_BENCH_TESTS    := reset_core reset_inject

# Summary lines of each test, whole lines as extended regular expressions
# separated by @
ECO131_OFFSETS := ( -?[0-9]\.[0-9])+
ECO131_SNAPSHOT := snapshot in reset: 14 core resets around a SNAPSHOT write, STAT kept the last snapshot [0-9]+ times, the one asked for [0-9]+ times and the emptied core's 0 times
ECO131_SWEEP    := INJECT around reset: INJECT 000[123] taken with rst_n at$(ECO131_OFFSETS) and refused at$(ECO131_OFFSETS) ring cycles after the header
ECO131_AROUND   := INJECT around reset: 45 core resets, [1-9][0-9]* writes taken, [1-9][0-9]* refused, 0 with an injection after the reset
ECO131_LANDING  := INJECT landing in reset: 18 core resets in clk steps from 16\.0 ns after the header, 18 writes taken, 0 with an injection after the reset

ECO131_SUMMARY_reset_core   := $(ECO131_SNAPSHOT)
ECO131_SUMMARY_reset_inject := $(ECO131_SWEEP)@$(ECO131_AROUND)@$(ECO131_LANDING)

# $(call eco131_bench_passed,TEST,LOG,STATUS) holds when the run exited 0,
# its last line is the bench's pass line, it names the test and it has
# every summary line of the test; the sweep line must come once for each
# of the three INJECT values
eco131_bench_passed = ( \
	{ [ $(3) -eq 0 ] && [ "$$(tail -n 1 $(2))" = "BENCH PASS" ] && grep -q '^run $(1), seed' $(2); } || exit 1; \
	IFS=@ read -r -a lines <<< "$(ECO131_SUMMARY_$(1))"; \
	for line in "$${lines[@]}"; do grep -Exq -- "$$line" $(2) || exit 1; done; \
	[ "$(1)" != reset_inject ] || [ "$$(grep -Exc -- "$(ECO131_SWEEP)" $(2))" -eq 3 ] )

# The tests pass on the 1.3.1 RTL
check-eco131-bench: $(ECO131_SRC)/applied.txt
	@mkdir -p $(ECO131_BENCH_DIR)
	@failed=""; \
	$(foreach test,$(ECO131_BENCH_TESTS), \
	log=$(ECO131_BENCH_DIR)/$(test).log; \
	start=$$SECONDS; \
	status=0; \
	$(call eco13_bench_sim,$(ECO131_SRC)/rtl,$(ECO131_SRC),+test=$(test),$$log) || status=$$?; \
	if $(call eco131_bench_passed,$(test),$$log,$$status); then \
	  echo "$(test): passed on the 1.3.1 RTL in $$((SECONDS - start)) s"; \
	  IFS=@ read -r -a lines <<< "$(ECO131_SUMMARY_$(test))"; \
	  for line in "$${lines[@]}"; do grep -Ex -- "$$line" $$log | sed 's/^/  /'; done; \
	else \
	  echo "$(test): FAILED on the 1.3.1 RTL, exit $$status (log $$log)"; \
	  grep -E '^ERROR|BENCH (PASS|FAIL)' $$log | head -n 10 || true; \
	  failed="$$failed $(test)"; \
	fi; \
	) \
	if [ -n "$$failed" ]; then echo "release 1.3.1 bench tests failed:$$failed"; exit 1; fi; \
	echo "release 1.3.1 bench tests passed: $(ECO131_BENCH_TESTS)"

# Error messages that a run on release 1.3's RTL must give, as extended
# regular expressions over the message with every time written as T ns
# (eco13_bench_caught). A run must give each one, and every error must
# match one of them.
ECO131_WORDS    := [0-9a-f]{4} [0-9a-f]{4} [0-9a-f]{4} [0-9a-f]{4}
eco131_parity   = $(1): INJECT $(2) with rst_n $(3) after the header, taken: $(4) PRQ and $(5) UMQ entries stored after the reset came back as parity errors, expected none
ECO131_OLD_reset_core   := STAT registers $(ECO131_WORDS) after a core reset -?[0-9]\.[0-9] ring cycles after the header of a SNAPSHOT write are the emptied core's snapshot, not the last snapshot $(ECO131_WORDS) or the one asked for $(ECO131_WORDS)
ECO131_OLD_reset_inject := $(call eco131_parity,INJECT around reset,0003,-?[0-9]\.[0-9] ring cycles,8,8)@$\
	$(call eco131_parity,INJECT around reset,0001,-?[0-9]\.[0-9] ring cycles,8,0)@$\
	$(call eco131_parity,INJECT around reset,0002,-?[0-9]\.[0-9] ring cycles,0,8)@$\
	$(call eco131_parity,INJECT landing in reset,0003,[0-9]+ clk cycles from T ns,8,8)

# Release 1.3's RTL is the bad input: it must differ from the 1.3.1 copy
# in exactly the RTL file of the patch, and every test must fail on it for
# its own reasons. Then the pass check is shown to refuse a good 1.3.1 log
# with its exit status, its pass line, its run line or any summary line
# taken away.
check-eco131-bench-selftest: $(ECO131_SRC)/applied.txt
	@rm -rf $(ECO131_BENCH_SELFTEST)
	@mkdir -p $(ECO131_BENCH_SELFTEST)
	@changed=$$(diff -rq $(ECO13_SRC)/rtl $(ECO131_SRC)/rtl | sort | tr "\n" " " || true); \
	patched=$$(sed -nE 's|^\+\+\+ b/rtl/([^[:space:]]+).*|Files $(ECO13_SRC)/rtl/\1 and $(ECO131_SRC)/rtl/\1 differ|p' $(ECO131_PATCH) | sort | tr "\n" " "); \
	if [ -z "$$patched" ] || [ "$$changed" != "$$patched" ]; then \
	  echo "release 1.3.1 bench self-test: release 1.3's RTL and the 1.3.1 copy differ in: $$changed"; \
	  echo "  the patch changes: $$patched"; \
	  exit 1; \
	fi; \
	failed=""; \
	begin=$$SECONDS; \
	$(foreach test,$(ECO131_BENCH_TESTS), \
	case=$(ECO131_BENCH_SELFTEST)/release_1_3.$(test); \
	mkdir -p $$case; \
	start=$$SECONDS; \
	status=0; \
	$(call eco13_bench_sim,$(ECO13_SRC)/rtl,$(ECO131_SRC),+test=$(test) +max_errors=1000000,$$case/run.log) || status=$$?; \
	$(call eco13_bench_caught,$(test) on release 1.3's RTL,$$case/run.log,$$status,$(ECO131_OLD_$(test))); \
	) \
	$(foreach test,$(ECO131_BENCH_TESTS), \
	case=$(ECO131_BENCH_SELFTEST)/release_1_3_1.$(test); \
	mkdir -p $$case; \
	status=0; \
	$(call eco13_bench_sim,$(ECO131_SRC)/rtl,$(ECO131_SRC),+test=$(test),$$case/run.log) || status=$$?; \
	if ! $(call eco131_bench_passed,$(test),$$case/run.log,$$status); then \
	  echo "pass check of $(test): a run on the 1.3.1 RTL was refused, exit $$status (log $$case/run.log)"; \
	  failed="$$failed pass/$(test)"; \
	else \
	  through=""; \
	  $(call eco131_bench_passed,$(test),$$case/run.log,1) && through="$$through exit"; \
	  sed '$$s/^BENCH PASS$$/BENCH FAIL 1 errors/' $$case/run.log > $$case/verdict.log; \
	  $(call eco131_bench_passed,$(test),$$case/verdict.log,0) && through="$$through verdict"; \
	  grep -v '^run $(test), seed' $$case/run.log > $$case/named.log || true; \
	  $(call eco131_bench_passed,$(test),$$case/named.log,0) && through="$$through run"; \
	  IFS=@ read -r -a lines <<< "$(ECO131_SUMMARY_$(test))"; \
	  for line in "$${lines[@]}"; do \
	    grep -Evx -- "$$line" $$case/run.log > $$case/summary.log || true; \
	    $(call eco131_bench_passed,$(test),$$case/summary.log,0) && through="$$through summary"; \
	  done; \
	  if [ -n "$$through" ]; then \
	    echo "pass check of $(test): let through a log without its:$$through"; failed="$$failed pass/$(test)"; \
	  else \
	    echo "pass check of $(test): refuses a log without its exit 0, pass line, run line or any of its $${#lines[@]} summary lines"; \
	  fi; \
	fi; \
	) \
	if [ -n "$$failed" ]; then echo "release 1.3.1 bench self-test FAILED:$$failed"; exit 1; fi; \
	echo "release 1.3.1 bench self-test passed in $$((SECONDS - begin)) s: every test failed on release 1.3's RTL for its own reasons"

endif
