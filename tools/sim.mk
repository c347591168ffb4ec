# Four-state reset check with Poppy: build/fourstate/
ifndef SIM_MK
SIM_MK := 1

.PHONY: check-fourstate check-fourstate-selftest check-fourstate-eco

include flow/eco.mk

FOURSTATE_DIR     := $(BUILD)/fourstate
FOURSTATE_LEVELS  := tme_matcher tme_top
FOURSTATE_THREADS ?= 2
FOURSTATE_TIMEOUT ?= 300

# $(call fourstate_sim,LEVEL,RTL_DIR,LOG,BENCH_DIR) runs the level's bench
# (from tb/ unless BENCH_DIR names another folder) on the RTL of RTL_DIR,
# package first. Every flop and memory starts at x, since poppy sim runs in
# four states and nothing initializes them.
fourstate_sim = timeout $(FOURSTATE_TIMEOUT) poppy sim \
	--threads $(FOURSTATE_THREADS) --build-threads $(FOURSTATE_THREADS) --timescale 1ns/1ps --seed 1 \
	$(2)/tme_pkg.sv $$(find $(2) -maxdepth 1 -name '*.sv' ! -name tme_pkg.sv | sort) \
	$$(ls tb/models/*.sv tb/checkers/*.sv) $(or $(4),tb)/$(1)_xcheck.sv --top $(1)_xcheck > $(3) 2>&1

# A level passes when poppy exits 0 and the bench's last line is its pass line
# $(call fourstate_level,LEVEL,RTL_DIR,LOG,BENCH_DIR) adds a failed level to $$failed
fourstate_level = start=$$SECONDS; \
	status=0; \
	$(call fourstate_sim,$(1),$(2),$(3),$(4)) || status=$$?; \
	verdict="$$(tail -n 1 $(3))"; \
	if [ $$status -eq 0 ] && [[ "$$verdict" == "FOURSTATE PASS $(1):"* ]]; then \
	  echo "$(1): passed in $$((SECONDS - start)) s: $$verdict"; \
	else \
	  echo "$(1): FAILED in $$((SECONDS - start)) s, exit $$status (log $(3))"; \
	  grep -E '^(ERROR|FATAL):' $(3) | sed -E 's/ = .*//' | sort | uniq -c | sort -rn | head -n 20 || true; \
	  times=$$(grep -E '^ +Time: [0-9]+' $(3) | awk '{print $$2}' | sort -n | uniq); \
	  [ -z "$$times" ] || echo "   errors from $$(head -n 1 <<< "$$times") ps to $$(tail -n 1 <<< "$$times") ps"; \
	  echo "   bench: $$(grep -o 'FOURSTATE \(PASS\|FAIL\).*' $(3) | tail -n 1)"; \
	  failed="$$failed $(1)"; \
	fi

check-fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@failed=""; \
	for level in $(FOURSTATE_LEVELS); do \
	  log=$(FOURSTATE_DIR)/$$level.log; \
	  $(call fourstate_level,$${level},rtl,$$log); \
	done; \
	if [ -n "$$failed" ]; then echo "four-state check failed:$$failed"; exit 1; fi; \
	echo "four-state check passed at both levels"

# Release 1.1: the top on the patched copy of the RTL and bench. The matcher
# is unchanged and is checked in its own run.
FOURSTATE_ECO_DIR := $(BUILD)/fourstate_eco

check-fourstate-eco: $(ECO_SRC)/applied.txt
	@mkdir -p $(FOURSTATE_ECO_DIR)
	@failed=""; \
	$(call fourstate_level,tme_top,$(ECO_SRC)/rtl,$(FOURSTATE_ECO_DIR)/tme_top.log,$(ECO_SRC)/tb); \
	if [ -n "$$failed" ]; then echo "four-state check of $(ECO_LEVEL) failed"; exit 1; fi; \
	echo "four-state check of $(ECO_LEVEL) passed"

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

# Scan shift check with Poppy on the placed netlists: build/scan/
ifndef SCAN_SIM_MK
SCAN_SIM_MK := 1

.PHONY: check-scan check-scan-selftest check-scan-eco

ASAP7_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
SCAN_DIR       := $(BUILD)/scan
SCAN_STAGE     ?= 6_final
SCAN_THREADS   ?= 4
SCAN_TIMEOUT   ?= 900
SCAN_MATCHER   := $(BUILD)/tme_matcher/$(SCAN_STAGE).v
SCAN_TOP       := $(BUILD)/tme_top/$(SCAN_STAGE).v
SCAN_KIT_CELLS := $(ASAP7_PLATFORM)/verilog/stdcell
SCAN_CELLS     := $(SCAN_DIR)/cells/cells.f

# The kit's cell models name the RVT cells only. The LVT and SLVT cells
# behave alike, so they get renamed copies. dff.v is left out because it
# redefines the kit's flops without scan.
$(SCAN_CELLS): $(wildcard $(SCAN_KIT_CELLS)/*.v)
	rm -rf $(@D)
	mkdir -p $(@D)
	for file in $(SCAN_KIT_CELLS)/asap7sc7p5t_*.v $(SCAN_KIT_CELLS)/empty.v; do \
	  name=$$(basename $$file .v); \
	  cp $$file $(@D)/$$name.v; \
	  for vt in L SL; do sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(@D)/$${name}_$$vt.v; done; \
	done
	ls $(@D)/*.v > $@.new
	[ $$(wc -l < $@.new) -eq 18 ] || { echo "scan: expected 18 cell model files in $(@D)"; exit 1; }
	mv $@.new $@

# $(call scan_trace,NETLIST,CHAINS,PLUSARGS,BLOCK_PLUSARGS,LOG)
scan_trace = tclsh checks/scan_chains.tcl $(1) $(2) $(3) $(4) > $(5) 2>&1

# $(call scan_sim,LEVEL,NETLISTS,PLUSARGS,LOG) runs the level's shift bench
# from x on the given netlists, with the matcher's netlist for the top
scan_sim = timeout $(SCAN_TIMEOUT) poppy sim \
	--threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --timescale 1ns/1ps -nospecify --seed 1 \
	-f $(SCAN_CELLS) tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv $(2) \
	tb/tme_matcher_scan.sv $$([ $(1) = tme_top ] && echo tb/tme_top_scan.sv) \
	--top $(1)_scan $$(cat $(3)) > $(4) 2>&1

# A level passes when its chains trace, cover every scan flop, and the bench
# shifts both patterns through every chain without a wrong or unknown bit
# $(call scan_level,LEVEL,NETLISTS,TRACED,CHAINS,BLOCK_PLUSARGS,DIR) traces
# the chains of the netlist TRACED and runs the bench on NETLISTS, and adds a
# failed level to $$failed
scan_level = start=$$SECONDS; \
	rm -f $(6)/$(1).plusargs; \
	if ! $(call scan_trace,$(3),$(4),$(6)/$(1).plusargs,$(5),$(6)/$(1).trace); then \
	  echo "$(1): chain trace FAILED (log $(6)/$(1).trace)"; \
	  grep '^scan:' $(6)/$(1).trace | head -n 20; \
	  failed="$$failed $(1)"; \
	else \
	  grep '^scan:' $(6)/$(1).trace; \
	  status=0; \
	  $(call scan_sim,$(1),$(2),$(6)/$(1).plusargs,$(6)/$(1).log) || status=$$?; \
	  verdict="$$(tail -n 1 $(6)/$(1).log)"; \
	  grep '^SCAN chain' $(6)/$(1).log | sort -k3,3n || true; \
	  if [ $$status -eq 0 ] && [[ "$$verdict" == "SCAN PASS $(1):"* ]]; then \
	    echo "$(1): passed in $$((SECONDS - start)) s: $$verdict"; \
	  else \
	    echo "$(1): FAILED in $$((SECONDS - start)) s, exit $$status (log $(6)/$(1).log)"; \
	    grep -E 'SCAN FAIL|^(ERROR|FATAL)' $(6)/$(1).log | head -n 20 || true; \
	    failed="$$failed $(1)"; \
	  fi; \
	fi

check-scan: $(SCAN_CELLS) $(SCAN_MATCHER) $(SCAN_TOP)
	@mkdir -p $(SCAN_DIR)
	@failed=""; \
	for level in tme_matcher tme_top; do \
	  if [ $$level = tme_top ]; then \
	    netlists="$(SCAN_MATCHER) $(SCAN_TOP)"; chains=20; block=$(SCAN_DIR)/tme_matcher.plusargs; \
	  else \
	    netlists="$(SCAN_MATCHER)"; chains=2; block=""; \
	  fi; \
	  $(call scan_level,$${level},$$netlists,$${netlists##* },$$chains,$$block,$(SCAN_DIR)); \
	done; \
	if [ -n "$$failed" ]; then echo "scan shift check failed:$$failed"; exit 1; fi; \
	echo "scan shift check passed at both levels"

# Release 1.1: the top's netlist of the ECO with the matcher's, whose own
# chains are traced first for their lengths. The matcher's netlist is
# unchanged and shifts in its own run.
SCAN_ECO_DIR := $(BUILD)/scan_eco
SCAN_ECO_TOP := $(ECO_DIR)/$(SCAN_STAGE).v

check-scan-eco: $(SCAN_CELLS) $(SCAN_MATCHER) $(SCAN_ECO_TOP)
	@mkdir -p $(SCAN_ECO_DIR)
	@rm -f $(SCAN_ECO_DIR)/tme_matcher.plusargs
	@$(call scan_trace,$(SCAN_MATCHER),2,$(SCAN_ECO_DIR)/tme_matcher.plusargs,,$(SCAN_ECO_DIR)/tme_matcher.trace) || \
	  { grep '^scan:' $(SCAN_ECO_DIR)/tme_matcher.trace | head -n 20; echo "tme_matcher: chain trace FAILED (log $(SCAN_ECO_DIR)/tme_matcher.trace)"; exit 1; }
	@failed=""; \
	$(call scan_level,tme_top,$(SCAN_MATCHER) $(SCAN_ECO_TOP),$(SCAN_ECO_TOP),20,$(SCAN_ECO_DIR)/tme_matcher.plusargs,$(SCAN_ECO_DIR)); \
	if [ -n "$$failed" ]; then echo "scan shift check of $(ECO_LEVEL) failed"; exit 1; fi; \
	echo "scan shift check of $(ECO_LEVEL) passed"

# Each planted fault must fail both the trace and the bench, the bench for
# the fault's own reason: level, kind, scan flop index, bench message
SCAN_SELFTEST := $(SCAN_DIR)/selftest
SCAN_FAULTS   := tme_matcher:constant:2000:SCAN.FAIL.chain.[0-9]*:.marker.never.arrived \
                 tme_matcher:skip:3000:SCAN.FAIL.chain.[0-9]*:.length.[0-9]*,.the.netlist.gives \
                 tme_top:open:5000:SCAN.FAIL.chain.[0-9]*:.scan_out.unknown

check-scan-selftest: $(SCAN_CELLS) $(SCAN_MATCHER) $(SCAN_TOP)
	@rm -rf $(SCAN_SELFTEST)
	@mkdir -p $(SCAN_SELFTEST)
	@$(call scan_trace,$(SCAN_MATCHER),2,$(SCAN_SELFTEST)/tme_matcher.plusargs,,$(SCAN_SELFTEST)/tme_matcher.trace) || \
	  { echo "scan self-test: the matcher's own netlist does not trace"; exit 1; }
	@$(call scan_trace,$(SCAN_TOP),20,$(SCAN_SELFTEST)/tme_top.plusargs,$(SCAN_SELFTEST)/tme_matcher.plusargs,$(SCAN_SELFTEST)/tme_top.trace) || \
	  { echo "scan self-test: the top's own netlist does not trace"; exit 1; }
	@failed=""; \
	for fault in $(SCAN_FAULTS); do \
	  IFS=: read -r level kind index message <<< "$$fault"; \
	  message="$${message//./ }"; \
	  case=$(SCAN_SELFTEST)/$${level}_$$kind; \
	  start=$$SECONDS; \
	  if [ $$level = tme_top ]; then \
	    original=$(SCAN_TOP); netlists="$(SCAN_MATCHER) $$case.v"; chains=20; block=$(SCAN_SELFTEST)/tme_matcher.plusargs; \
	  else \
	    original=$(SCAN_MATCHER); netlists="$$case.v"; chains=2; block=""; \
	  fi; \
	  if ! tclsh checks/scan_fault.tcl $$original $$case.v $$kind $$index > $$case.fault 2>&1; then \
	    echo "$$level $$kind: fault not planted: $$(cat $$case.fault)"; failed="$$failed $$level/$$kind"; continue; \
	  fi; \
	  if $(call scan_trace,$$case.v,$$chains,$$case.plusargs,$$block,$$case.trace); then \
	    echo "$$level $$kind: the trace passed the planted fault (log $$case.trace)"; failed="$$failed $$level/$$kind"; \
	  fi; \
	  status=0; \
	  $(call scan_sim,$${level},$$netlists,$(SCAN_SELFTEST)/$$level.plusargs,$$case.log) || status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "$$level $$kind: the bench passed the planted fault (log $$case.log)"; failed="$$failed $$level/$$kind"; \
	  elif ! grep -Eq "^$$message" $$case.log; then \
	    echo "$$level $$kind: the bench failed for another reason, exit $$status (log $$case.log)"; \
	    grep -E 'SCAN FAIL|^(ERROR|FATAL)' $$case.log | head -n 10 || true; \
	    failed="$$failed $$level/$$kind"; \
	  else \
	    echo "$$level $$kind: caught in $$((SECONDS - start)) s: $$(cat $$case.fault)"; \
	    echo "   trace: $$(grep -m 1 -E 'chain [0-9]+ (net|ends|reaches|passes|is)|on no chain' $$case.trace)"; \
	    echo "   bench: $$(grep -m 1 -E "^$$message" $$case.log)"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "scan self-test failed:$$failed"; exit 1; fi; \
	echo "scan self-test: every planted fault failed the check"

endif
