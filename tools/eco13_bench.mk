# Release 1.3 zero-length and REVISION tests with Poppy: build/eco13_bench/
ifndef ECO13_BENCH_MK
ECO13_BENCH_MK := 1

include flow/metal_eco.mk

.PHONY: check-eco13-bench check-eco13-bench-selftest

ECO13_BENCH_DIR      := $(BUILD)/eco13_bench
ECO13_BENCH_SELFTEST := $(ECO13_BENCH_DIR)/selftest
ECO13_BENCH_TESTS    := zero_length revision threshold_edge
ECO13_BENCH_THREADS  ?= 4
ECO13_BENCH_TIMEOUT  ?= 300

# $(call eco13_bench_sim,RTL_DIR,SOURCE_DIR,PLUSARGS,LOG) runs the bench and
# model of SOURCE_DIR on the RTL of RTL_DIR, package first
eco13_bench_sim = timeout $(ECO13_BENCH_TIMEOUT) poppy sim \
	--threads $(ECO13_BENCH_THREADS) --build-threads $(ECO13_BENCH_THREADS) --timescale 1ns/1ps --seed 1 \
	$(1)/tme_pkg.sv $$(find $(1) -maxdepth 1 -name '*.sv' ! -name tme_pkg.sv | sort) \
	$$(ls tb/models/*.sv) $(2)/model/tme_ref_model.sv $(2)/tb/tme_top_tb.sv \
	--top tme_top_tb $(3) > $(4) 2>&1

# Summary lines of each test, whole lines as extended regular expressions
# separated by @
ECO13_COUNTS          := [1-9][0-9]* and [1-9][0-9]*
ECO13_LOWERED         := zero length: threshold 00001000 to 00000000 in mid-traffic, $(ECO13_COUNTS) sends of length 0 and 1 before the acknowledge, $(ECO13_COUNTS) after landing
ECO13_RAISED          := zero length: threshold 00000000 to 00010000 in mid-traffic, $(ECO13_COUNTS) sends of length 0 and 1 before the acknowledge, $(ECO13_COUNTS) after landing
ECO13_FIXED           := zero length: 6 sends at thresholds 00001000, 00000000, 00000001 and ffffffff, and 2 writes in mid-traffic checked
ECO13_READS           := revision: REVISION read 0103 and 0103 after its write, ID 544d and 544d, 06 0000 and 0000, 07 0000 and 0000
ECO13_PROBES          := revision: a SNAPSHOT write right after a write was refused after SNAPSHOT, taken after REVISION and taken after ID
ECO13_EDGE            := threshold edge: [1-9][0-9]* sends before the acknowledge, [1-9][0-9]* after landing

ECO13_SUMMARY_zero_length    := $(ECO13_LOWERED)@$(ECO13_RAISED)@$(ECO13_FIXED)
ECO13_SUMMARY_revision       := $(ECO13_READS)@$(ECO13_PROBES)
ECO13_SUMMARY_threshold_edge := $(ECO13_EDGE)

# $(call eco13_bench_passed,TEST,LOG,STATUS) holds when the run exited 0 and
# its log has the bench's pass line last, the test's run line and every
# summary line of the test
eco13_bench_passed = ( \
	{ [ $(3) -eq 0 ] && [ "$$(tail -n 1 $(2))" = "BENCH PASS" ] && grep -q '^run $(1), seed' $(2); } || exit 1; \
	IFS=@ read -r -a lines <<< "$(ECO13_SUMMARY_$(1))"; \
	for line in "$${lines[@]}"; do grep -Exq -- "$$line" $(2) || exit 1; done )

# The tests pass on the 1.3 RTL
check-eco13-bench: $(ECO13_SRC)/applied.txt
	@mkdir -p $(ECO13_BENCH_DIR)
	@failed=""; \
	$(foreach test,$(ECO13_BENCH_TESTS), \
	log=$(ECO13_BENCH_DIR)/$(test).log; \
	start=$$SECONDS; \
	status=0; \
	$(call eco13_bench_sim,$(ECO13_SRC)/rtl,$(ECO13_SRC),+test=$(test),$$log) || status=$$?; \
	if $(call eco13_bench_passed,$(test),$$log,$$status); then \
	  echo "$(test): passed on the 1.3 RTL in $$((SECONDS - start)) s"; \
	  IFS=@ read -r -a lines <<< "$(ECO13_SUMMARY_$(test))"; \
	  for line in "$${lines[@]}"; do grep -Ex -- "$$line" $$log | sed 's/^/  /'; done; \
	else \
	  echo "$(test): FAILED on the 1.3 RTL, exit $$status (log $$log)"; \
	  grep -E '^ERROR|BENCH (PASS|FAIL)' $$log | head -n 10 || true; \
	  failed="$$failed $(test)"; \
	fi; \
	) \
	if [ -n "$$failed" ]; then echo "release 1.3 bench tests failed:$$failed"; exit 1; fi; \
	echo "release 1.3 bench tests passed: $(ECO13_BENCH_TESTS)"

# Error messages that a bad run must give, as extended regular expressions
# over the message with every time written as T ns. A run must give each
# one, and every error must match one of them; a leading ? marks a message
# that the run may give.
eco13_fixed   = zero length: send of length $(1) at threshold $(2) classified $(3), expected $(4)
eco13_early   = zero length: send of length $(1) accepted at T ns at threshold $(2), before the write of $(3) was acknowledged at T ns, classified $(4), expected $(5)
eco13_late    = zero length: send of length $(1) accepted at T ns, after threshold $(2) landed at T ns, classified $(3), expected $(4)
eco13_landing = ?zero length: send of length $(1) accepted at T ns, while threshold (00000000 was landing after 00001000|00010000 was landing after 00000000), classified $(2), expected $(3)
eco13_read    = revision: $(1) reads $(2)$(3), expected $(4)
eco13_refused = revision: a SNAPSHOT write right after a write of $(1) was refused, so that write started a core-bound message

# Release 1.2's RTL is the planted fault of the classes at threshold 0 and
# of REVISION. Zero-length sends at the other thresholds and one-byte sends
# are classed alike by both rules.
ECO13_OLD_zero_length    := $(call eco13_fixed,00000000,00000000,rendezvous,eager)@$\
	$(call eco13_late,00000000,00000000,rendezvous,eager)@$\
	$(call eco13_early,00000000,00000000,00010000,rendezvous,eager)@$\
	$(call eco13_landing,00000000,rendezvous,eager)
ECO13_OLD_revision       := $(call eco13_read,REVISION at 05,0000,,0103)@$(call eco13_read,REVISION at 05,0000, after its write,0103)
ECO13_OLD_threshold_edge := threshold edge: send of length 00000000 at threshold 00000000 classified rendezvous, expected eager

# Faults planted in copies of the 1.3 RTL or bench, for the cases that 1.2's
# RTL passes. A fault is the copy (rtl or tb), the file, a sed expression
# that must change exactly one line, the test and its messages, separated
# by @.
ECO13_FAULT_zero_rendezvous  := rtl@tme_send_engine.sv@s/& \(classify_length != 32'd0\)/| (classify_length == 32'd0)/@zero_length@$\
	$(call eco13_fixed,00000000,00001000,rendezvous,eager)@$(call eco13_fixed,00000000,00000000,rendezvous,eager)@$\
	$(call eco13_fixed,00000000,00000001,rendezvous,eager)@$(call eco13_fixed,00000000,ffffffff,rendezvous,eager)@$\
	$(call eco13_early,00000000,00001000,00000000,rendezvous,eager)@$(call eco13_late,00000000,00000000,rendezvous,eager)@$\
	$(call eco13_early,00000000,00000000,00010000,rendezvous,eager)@$(call eco13_late,00000000,00010000,rendezvous,eager)@$\
	$(call eco13_landing,00000000,rendezvous,eager)
ECO13_FAULT_one_eager        := rtl@tme_send_engine.sv@s/\(classify_length != 32'd0\);/(classify_length > 32'd1);/@zero_length@$\
	$(call eco13_fixed,00000001,00000000,eager,rendezvous)@$(call eco13_fixed,00000001,00000001,eager,rendezvous)@$\
	$(call eco13_late,00000001,00000000,eager,rendezvous)@$(call eco13_early,00000001,00000000,00010000,eager,rendezvous)
ECO13_FAULT_header           := rtl@tme_send_engine.sv@s/3'b000, head_entry\[124\]/3'b001, head_entry[124]/@zero_length@$\
	send header mismatch: got [0-9a-f]{32}, expected [0-9a-f]{32} \(threshold [0-9a-f]{8}, length 0000000[01]\)
ECO13_FAULT_revision_06      := rtl@tme_ring_node.sv@s/(ADDRESS_REVISION += )8'h05/\18'h06/@revision@$\
	$(call eco13_read,REVISION at 05,0000,,0103)@$(call eco13_read,REVISION at 05,0000, after its write,0103)@$\
	$(call eco13_read,unmapped 06,0103,,0000)@$(call eco13_read,unmapped 06,0103, after the writes,0000)
ECO13_FAULT_revision_07      := rtl@tme_ring_node.sv@s/(ADDRESS_REVISION += )8'h05/\18'h07/@revision@$\
	$(call eco13_read,REVISION at 05,0000,,0103)@$(call eco13_read,REVISION at 05,0000, after its write,0103)@$\
	$(call eco13_read,unmapped 07,0103,,0000)@$(call eco13_read,unmapped 07,0103, after the writes,0000)
ECO13_FAULT_id_value         := rtl@tme_ring_node.sv@s/(ADDRESS_ID: +read_value = )RING_ID_VALUE/\1REVISION_VALUE/@revision@$\
	$(call eco13_read,ID at 00,0103,,544d)@$(call eco13_read,ID at 00,0103, after its write,544d)
ECO13_FAULT_revision_message := rtl@tme_ring_node.sv@s/(\(header_address == ADDRESS_SNAPSHOT\));/\1 | (header_address == ADDRESS_REVISION);/@revision@$\
	$(call eco13_refused,REVISION)
ECO13_FAULT_id_message       := rtl@tme_ring_node.sv@s/= \(header_address == ADDRESS_THRESH_LO\) \|/= (header_address == ADDRESS_ID) | (header_address == ADDRESS_THRESH_LO) |/@revision@$\
	$(call eco13_refused,ID)
ECO13_FAULT_probe_control    := tb@tme_top_tb.sv@s/revision_probe\(REG_SNAPSHOT,/revision_probe(REG_ID,/@revision@$\
	revision: a SNAPSHOT write right after a write of SNAPSHOT was taken, so a busy channel is not seen
ECO13_FAULT_probe_return     := tb@tme_top_tb.sv@s/^(    taken = returned && back_header\[14\];)/    returned = 0; \1/@revision@$\
	revision: the SNAPSHOT write right after a write of SNAPSHOT did not come back@$\
	revision: the SNAPSHOT write right after a write of REVISION did not come back@$\
	revision: the SNAPSHOT write right after a write of ID did not come back
ECO13_FAULT_landing_count    := tb@tme_top_tb.sv@s/32'\(random_below\(2\)\)\)/32'(random_below(1)))/@zero_length@$\
	zero length: the write of 00000000 in mid-traffic met [0-9]+ and 0 sends of length 0 and 1 before its acknowledge and [0-9]+ and 0 after it landed@$\
	zero length: the write of 00010000 in mid-traffic met [0-9]+ and 0 sends of length 0 and 1 before its acknowledge and [0-9]+ and 0 after it landed
ECO13_FAULT_landing_length   := tb@tme_top_tb.sv@s/32'\(random_below\(2\)\)\)/32'(random_below(3)))/@zero_length@$\
	zero length: send of length 00000002 in mid-traffic, only 00000000 and 00000001 are sent
ECO13_FAULT_landing_order    := tb@tme_top_tb.sv@s/^(    early = '\{0, 0\};)/\1 landing_accepted.reverse(); landing_observed.reverse();/@zero_length@$\
	zero length: send of length 00000001 accepted at T ns classified eager by threshold 00001000, after a send accepted at T ns had used 00000000@$\
	zero length: send of length 00000001 accepted at T ns classified rendezvous by threshold 00000000, after a send accepted at T ns had used 00010000

ECO13_FAULTS := zero_rendezvous one_eager header revision_06 revision_07 id_value revision_message id_message \
	probe_control probe_return landing_count landing_length landing_order

# $(call eco13_bench_caught,CASE,LOG,STATUS,MESSAGES) adds CASE to $$failed
# unless the run ended on the bench's error count with every message of
# MESSAGES and no other error
eco13_bench_caught = \
	verdict="$$(tail -n 1 $(2))"; \
	sed -nE 's/^ERROR at [0-9.]+ ns, clk cycle [0-9]+, run [a-z_]+: //p' $(2) | sed -E 's/[0-9]+\.[0-9]+ ns/T ns/g' > $(2).errors; \
	missing=""; \
	others="$$(cat $(2).errors)"; \
	IFS=@ read -r -a messages <<< "$(4)"; \
	for message in "$${messages[@]}"; do \
	  if [[ "$$message" == "?"* ]]; then \
	    message="$${message:1}"; \
	  elif ! grep -Exq -- "$$message" $(2).errors; then \
	    missing="$$missing"$$'\n'"  not seen: $$message"; \
	  fi; \
	  others="$$(grep -Evx -- "$$message" <<< "$$others" || true)"; \
	done; \
	if [ $(3) -ne 0 ] || ! [[ "$$verdict" =~ ^BENCH\ FAIL\ [0-9]+\ errors$$ ]]; then \
	  echo "$(1): the run did not end on the bench's error count, exit $(3), last line: $$verdict (log $(2))"; \
	  failed="$$failed $(1)"; \
	elif [ -n "$$missing$$others" ]; then \
	  echo "$(1): not every case failed for its own reason (log $(2))$$missing"; \
	  [ -z "$$others" ] || sort <<< "$$others" | uniq -c | sort -rn | head -n 5 | sed 's/^/  other error: /'; \
	  failed="$$failed $(1)"; \
	else \
	  echo "$(1): caught in $$((SECONDS - start)) s"; \
	  sed -E 's/[0-9a-f]{32}/X/g' $(2).errors | sort | uniq -c | sed 's/^/  /'; \
	fi

# Release 1.2's RTL has the 1.1 function, so it must differ from the 1.3
# copy in exactly the RTL files of the patch, and the bench runs on with
# every error reported. The planted faults follow, and then the pass check
# of check-eco13-bench is shown to refuse a good 1.3 log with its exit
# status, its pass line, its run line or any summary line taken away.
check-eco13-bench-selftest: $(ECO13_SRC)/applied.txt
	@rm -rf $(ECO13_BENCH_SELFTEST)
	@mkdir -p $(ECO13_BENCH_SELFTEST)
	@changed=$$(diff -rq $(ECO_SRC)/rtl $(ECO13_SRC)/rtl | sort | tr "\n" " " || true); \
	patched=$$(sed -nE 's|^\+\+\+ b/rtl/([^[:space:]]+).*|Files $(ECO_SRC)/rtl/\1 and $(ECO13_SRC)/rtl/\1 differ|p' $(ECO13_PATCH) | sort | tr "\n" " "); \
	if [ -z "$$patched" ] || [ "$$changed" != "$$patched" ]; then \
	  echo "release 1.3 bench self-test: release 1.2's RTL and the 1.3 copy differ in: $$changed"; \
	  echo "  the patch changes: $$patched"; \
	  exit 1; \
	fi; \
	failed=""; \
	begin=$$SECONDS; \
	$(foreach test,$(ECO13_BENCH_TESTS), \
	case=$(ECO13_BENCH_SELFTEST)/release_1_2.$(test); \
	mkdir -p $$case; \
	start=$$SECONDS; \
	status=0; \
	$(call eco13_bench_sim,$(ECO_SRC)/rtl,$(ECO13_SRC),+test=$(test) +max_errors=1000000,$$case/run.log) || status=$$?; \
	$(call eco13_bench_caught,$(test) on release 1.2's RTL,$$case/run.log,$$status,$(ECO13_OLD_$(test))); \
	) \
	$(foreach fault,$(ECO13_FAULTS), \
	IFS=@ read -r part file expression test messages <<< "$(ECO13_FAULT_$(fault))"; \
	case=$(ECO13_BENCH_SELFTEST)/$(fault); \
	mkdir -p $$case; \
	cp -r $(ECO13_SRC)/rtl $(ECO13_SRC)/model $(ECO13_SRC)/tb $$case/; \
	sed -i -E "$$expression" $$case/$$part/$$file; \
	changed=$$(diff $(ECO13_SRC)/$$part/$$file $$case/$$part/$$file | grep -c '^<' || true); \
	start=$$SECONDS; \
	status=0; \
	if [ "$$changed" -ne 1 ]; then \
	  echo "$(fault): the fault changed $$changed lines of $$part/$$file, expected one"; failed="$$failed $(fault)"; \
	else \
	  $(call eco13_bench_sim,$$case/rtl,$$case,+test=$$test +max_errors=1000000,$$case/run.log) || status=$$?; \
	  $(call eco13_bench_caught,$(fault) ($$part/$$file; $$test),$$case/run.log,$$status,$$messages); \
	fi; \
	) \
	$(foreach test,$(ECO13_BENCH_TESTS), \
	case=$(ECO13_BENCH_SELFTEST)/release_1_3.$(test); \
	mkdir -p $$case; \
	status=0; \
	$(call eco13_bench_sim,$(ECO13_SRC)/rtl,$(ECO13_SRC),+test=$(test),$$case/run.log) || status=$$?; \
	if ! $(call eco13_bench_passed,$(test),$$case/run.log,$$status); then \
	  echo "pass check of $(test): a run on the 1.3 RTL was refused, exit $$status (log $$case/run.log)"; \
	  failed="$$failed pass/$(test)"; \
	else \
	  through=""; \
	  $(call eco13_bench_passed,$(test),$$case/run.log,1) && through="$$through exit"; \
	  sed '$$s/^BENCH PASS$$/BENCH FAIL 1 errors/' $$case/run.log > $$case/verdict.log; \
	  $(call eco13_bench_passed,$(test),$$case/verdict.log,0) && through="$$through verdict"; \
	  grep -v '^run $(test), seed' $$case/run.log > $$case/named.log || true; \
	  $(call eco13_bench_passed,$(test),$$case/named.log,0) && through="$$through run"; \
	  IFS=@ read -r -a lines <<< "$(ECO13_SUMMARY_$(test))"; \
	  for line in "$${lines[@]}"; do \
	    grep -Evx -- "$$line" $$case/run.log > $$case/summary.log || true; \
	    $(call eco13_bench_passed,$(test),$$case/summary.log,0) && through="$$through summary"; \
	  done; \
	  if [ -n "$$through" ]; then \
	    echo "pass check of $(test): let through a log without its:$$through"; failed="$$failed pass/$(test)"; \
	  else \
	    echo "pass check of $(test): refuses a log without its exit 0, pass line, run line or any of its $${#lines[@]} summary lines"; \
	  fi; \
	fi; \
	) \
	if [ -n "$$failed" ]; then echo "release 1.3 bench self-test FAILED:$$failed"; exit 1; fi; \
	echo "release 1.3 bench self-test passed in $$((SECONDS - begin)) s: release 1.2's RTL and $(words $(ECO13_FAULTS)) planted faults each failed for their own reasons"

endif
