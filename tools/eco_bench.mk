# Release 1.1 threshold edge test with Poppy: build/eco_bench/
ifndef ECO_BENCH_MK
ECO_BENCH_MK := 1

include flow/eco.mk

.PHONY: check-eco-bench check-eco-bench-selftest

ECO_BENCH_DIR     := $(BUILD)/eco_bench
ECO_BENCH_TEST    := +test=threshold_edge
ECO_BENCH_THREADS ?= 4
ECO_BENCH_TIMEOUT ?= 300

# $(call eco_bench_sim,RTL_DIR,PLUSARGS,LOG) runs the patched bench and model
# on the RTL of RTL_DIR, package first
eco_bench_sim = timeout $(ECO_BENCH_TIMEOUT) poppy sim \
	--threads $(ECO_BENCH_THREADS) --build-threads $(ECO_BENCH_THREADS) --timescale 1ns/1ps --seed 1 \
	$(1)/tme_pkg.sv $$(find $(1) -maxdepth 1 -name '*.sv' ! -name tme_pkg.sv | sort) \
	$$(ls tb/models/*.sv) $(ECO_SRC)/model/tme_ref_model.sv $(ECO_SRC)/tb/tme_top_tb.sv \
	--top tme_top_tb $(ECO_BENCH_TEST) $(2) > $(3) 2>&1

# The patched RTL passes the edge test
check-eco-bench: $(ECO_SRC)/applied.txt
	@mkdir -p $(ECO_BENCH_DIR)
	@log=$(ECO_BENCH_DIR)/patched.log; \
	start=$$SECONDS; \
	status=0; \
	$(call eco_bench_sim,$(ECO_SRC)/rtl,,$$log) || status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^run threshold_edge, seed' $$log && \
	   grep -q '^threshold edge: [0-9]* sends before the acknowledge, [0-9]* after landing' $$log && \
	   [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	  echo "threshold edge test passed on the patched RTL in $$((SECONDS - start)) s: $$(grep -m 1 '^threshold edge: [0-9]* sends' $$log)"; \
	else \
	  echo "threshold edge test FAILED on the patched RTL, exit $$status (log $$log)"; \
	  grep -E '^ERROR|BENCH (PASS|FAIL)' $$log | head -n 10 || true; \
	  exit 1; \
	fi

# Release 1.0's RTL is the planted fault. The frozen rtl/ must differ from
# the patched copy in the send engine alone, and the bench runs on with every
# error reported, so that each edge case is seen to fail on its own. A wrong
# class in the other direction, or any other error of the edge test, fails
# the self-test.
ECO_BENCH_EQUAL := 00001000 00000000 00000001 00010000 80000000 00002a5c ffffffff
ECO_BENCH_WRONG := classified eager, expected rendezvous

check-eco-bench-selftest: $(ECO_SRC)/applied.txt
	@mkdir -p $(ECO_BENCH_DIR)
	@log=$(ECO_BENCH_DIR)/frozen.log; \
	changed=$$(diff -rq rtl $(ECO_SRC)/rtl | tr "\n" " " || true); \
	if [ "$$changed" != "Files rtl/tme_send_engine.sv and $(ECO_SRC)/rtl/tme_send_engine.sv differ " ]; then \
	  echo "threshold edge self-test: the frozen RTL and the patched copy differ in: $$changed"; exit 1; \
	fi; \
	start=$$SECONDS; \
	status=0; \
	$(call eco_bench_sim,rtl,+max_errors=1000000,$$log) || status=$$?; \
	failed=""; \
	verdict="$$(tail -n 1 $$log)"; \
	if [ $$status -ne 0 ] || ! [[ "$$verdict" =~ ^BENCH\ FAIL\ [0-9]+\ errors$$ ]]; then \
	  echo "the run did not end on the bench's error count, exit $$status, last line: $$verdict"; failed=1; \
	fi; \
	for threshold in $(ECO_BENCH_EQUAL); do \
	  if ! grep -q "^ERROR at .*: threshold edge: send of length $$threshold at threshold $$threshold $(ECO_BENCH_WRONG)$$" $$log; then \
	    echo "length equal to threshold $$threshold: not caught"; failed=1; \
	  fi; \
	done; \
	if ! grep -q "^ERROR at .*: threshold edge: send of length 00000800 accepted at .*, after threshold 00000800 landed at .*, $(ECO_BENCH_WRONG)$$" $$log; then \
	  echo "threshold written in mid-traffic: not caught"; failed=1; \
	fi; \
	others=$$(grep '^ERROR at .*: threshold edge: ' $$log | grep -vc "$(ECO_BENCH_WRONG)$$" || true); \
	if [ "$$others" -ne 0 ]; then \
	  echo "$$others other errors of the edge test:"; \
	  grep '^ERROR at .*: threshold edge: ' $$log | grep -v "$(ECO_BENCH_WRONG)$$" | head -n 5; failed=1; \
	fi; \
	if [ -n "$$failed" ]; then \
	  echo "threshold edge self-test FAILED (log $$log)"; exit 1; \
	fi; \
	echo "threshold edge self-test: release 1.0's RTL failed every edge case in $$((SECONDS - start)) s:"; \
	grep '^ERROR at .*: threshold edge: ' $$log | sed -E 's/^.*threshold edge: //; s/ at [0-9.]+ ns//g' | sort | uniq -c

endif
