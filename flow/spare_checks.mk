# Release 1.2: spare cells of both levels, and the self-tests of the spare
# rules in the scan and floorplan checks
ifndef SPARE_CHECKS_MK
SPARE_CHECKS_MK := 1

include flow/lib.mk

.PHONY: check-spares check-spares-matcher check-spares-top check-spares-selftest \
	check-spare-scan-selftest check-spare-floorplan-selftest

OPENROAD ?= openroad

SPARES_MATCHER_DEF     ?= $(BUILD)/tme_matcher_1_2/6_final.def
SPARES_MATCHER_NETLIST ?= $(BUILD)/tme_matcher_1_2/6_final.v
SPARES_TOP_DEF         ?= $(BUILD)/tme_top_1_2/6_final.def
SPARES_BLOCK_LEF       ?= $(BUILD)/tme_matcher_1_2/views/tme_matcher.lef
SPARES_MIX             ?= flow/spares/mix.txt
SPARES_DIR             := $(BUILD)/spares
SPARES_DONT_USE        := $(LIB_BUILD)/dont_use.txt

# Bounds of each level: area share in percent, reach and cluster extent in um
SPARES_SHARE_tme_matcher := 1.5 2.0
SPARES_SHARE_tme_top     := 1.5 2.5
SPARES_REACH_tme_matcher := 30
SPARES_REACH_tme_top     := 60
SPARES_EXTENT            := 10

# $(call spares_check,LEVEL,DEF,BLOCK_LEF[,MIX]) runs the check. openroad
# passes no arguments to a script, so the check reads them from the environment.
spares_check = SPARES_DEF=$(2) SPARES_BLOCK_LEF=$(3) SPARES_MIX=$(or $(4),$(SPARES_MIX)) \
	SPARES_ALLOWED=$(LIB_ALLOWED) SPARES_DONT_USE=$(SPARES_DONT_USE) \
	SPARES_SHARE_MIN=$(word 1,$(SPARES_SHARE_$(1))) SPARES_SHARE_MAX=$(word 2,$(SPARES_SHARE_$(1))) \
	SPARES_REACH=$(SPARES_REACH_$(1)) SPARES_EXTENT=$(SPARES_EXTENT) \
	$(OPENROAD) -no_init -no_splash -exit checks/spare_cells.tcl

check-spares: check-spares-matcher check-spares-top

check-spares-matcher: $(SPARES_MATCHER_DEF) $(SPARES_MIX) $(LIB_ALLOWED)
	@mkdir -p $(SPARES_DIR)
	$(call spares_check,tme_matcher,$(SPARES_MATCHER_DEF),) | tee $(SPARES_DIR)/tme_matcher.log

check-spares-top: $(SPARES_TOP_DEF) $(SPARES_BLOCK_LEF) $(SPARES_MIX) $(LIB_ALLOWED)
	@mkdir -p $(SPARES_DIR)
	$(call spares_check,tme_top,$(SPARES_TOP_DEF),$(SPARES_BLOCK_LEF)) | tee $(SPARES_DIR)/tme_top.log

# $(call expect_failure,NAME,LOG,PATTERN,COMMAND) runs COMMAND into LOG and
# adds NAME to $$failed unless it exits 1 with a line matching PATTERN
expect_failure = status=0; $(4) > $(2) 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "$(1): passed the planted fault (log $(2))"; failed="$$failed $(1)"; \
	elif [ $$status -ne 1 ] || ! grep -Eq '$(3)' $(2); then \
	  echo "$(1): failed for another reason, exit $$status (log $(2))"; \
	  grep -E 'MISS|FAIL|rror' $(2) | head -n 5 || true; failed="$$failed $(1)"; \
	else \
	  echo "$(1): caught: $$(grep -Em 1 '$(3)' $(2))"; \
	fi

# $(call plant_def,KIND,DEF,COPY) writes COPY with one spare fault
plant_def = FAULT_KIND=$(1) FAULT_DEF=$(2) FAULT_OUT=$(3) \
	$(OPENROAD) -no_init -no_splash -exit tests/cases/spare_def_fault.tcl > $(3).fault 2>&1 && \
	test -s $(3) && grep '^spare fault:' $(3).fault

# $(call planted_case,KIND,COPY,PLANT,LOG,REASON,CHECK) plants a fault with
# PLANT and expects CHECK to fail on it for REASON
planted_case = if ! { $(3); }; then \
	  echo "$(1): fault not planted: $$(tail -n 3 $(2).fault)"; failed="$$failed $(1)"; \
	else \
	  $(call expect_failure,$(1),$(4),$(5),$(6)); \
	fi

# The check must pass the matcher's DEF as it is, and fail on planted copies
# of it, each for its own reason (tests/cases/spare_def_fault.tcl lists the
# faults). A missing DEF, mix or LEF, a cut DEF, a mix line naming no master
# and one that does not parse fail too.
SPARES_SELFTEST     := $(SPARES_DIR)/selftest
SPARES_SELFTEST_DEF ?= $(SPARES_MATCHER_DEF)
SPARES_DEF_FAULTS   := cluster half hole strip untie foreign overload gate far unplaced misnamed slvt
SPARES_REASON_cluster  := ^spares: MISS count: 1 clusters missing from the numbering
SPARES_REASON_half     := ^spares: MISS share: [0-9.]+% outside
SPARES_REASON_hole     := ^spares: MISS reach: .* is [0-9.]+ um from the nearest complete cluster, over 30.0
SPARES_REASON_strip    := ^spares: FAIL no spare_\* cell
SPARES_REASON_untie    := ^spares: MISS tie: input [A-Z0-9]+ of spare_c[0-9]+_[a-z0-9_]+ is not tied: open
SPARES_REASON_foreign  := ^spares: MISS tie: input [A-Z0-9]+ of spare_c[0-9]+_[a-z0-9_]+ is not tied to a tie-low spare of c[0-9]+: net spare_c[0-9]+_tie0,
SPARES_REASON_overload := ^spares: MISS tie: spare_c[0-9]+_tielox1_r[0-9]+ drives [0-9]+ spare inputs, over 16
SPARES_REASON_gate     := ^spares: MISS output: output [A-Z0-9]+ of spare_c[0-9]+_[a-z0-9_]+ drives the net planted_spare_output
SPARES_REASON_far      := ^spares: MISS extent: spare_c[0-9]+_[a-z0-9_]+ stands [0-9.]+ um from the centre of c[0-9]+
SPARES_REASON_unplaced := ^spares: MISS placement: spare_c[0-9]+_[a-z0-9_]+ is (UNPLACED|NONE)
SPARES_REASON_misnamed := ^spares: MISS naming: spare_c[0-9]+_[a-z0-9]+_r9 is a [A-Za-z0-9]+_ASAP7_75t_
SPARES_REASON_slvt     := ^spares: MISS cell list: 1 x SDFHx1_ASAP7_75t_SL: .*SLVT flop, latch or clock gate

check-spares-selftest: $(SPARES_SELFTEST_DEF) $(SPARES_MIX) $(LIB_ALLOWED)
	@rm -rf $(SPARES_SELFTEST)
	@mkdir -p $(SPARES_SELFTEST)
	@$(call spares_check,tme_matcher,$(SPARES_SELFTEST_DEF),) > $(SPARES_SELFTEST)/own.log 2>&1 || \
	  { grep '^spares:' $(SPARES_SELFTEST)/own.log; echo "spares self-test: the unplanted DEF fails"; exit 1; }
	@head -c 20000000 $(SPARES_SELFTEST_DEF) > $(SPARES_SELFTEST)/cut.def
	@sed '0,/^SDFHx1_ASAP7_75t_R /s//SDFHx9_ASAP7_75t_R /' $(SPARES_MIX) > $(SPARES_SELFTEST)/unknown-master.txt
	@sed '0,/^INVx1_ASAP7_75t_R \([0-9]*\)/s//INVx1_ASAP7_75t_R \1 x/' $(SPARES_MIX) > $(SPARES_SELFTEST)/bad-line.txt
	@for copy in unknown-master bad-line; do \
	  [ "$$(diff $(SPARES_MIX) $(SPARES_SELFTEST)/$$copy.txt | grep -c '^<')" -eq 1 ] || \
	    { echo "spares self-test: expected one line of the $$copy mix to differ"; exit 1; }; \
	done
	@failed=""; \
	$(foreach kind,$(SPARES_DEF_FAULTS),$(call planted_case,$(kind),$(SPARES_SELFTEST)/$(kind).def,$(call plant_def,$(kind),$(SPARES_SELFTEST_DEF),$(SPARES_SELFTEST)/$(kind).def),$(SPARES_SELFTEST)/$(kind).log,$(SPARES_REASON_$(kind)),$(call spares_check,tme_matcher,$(SPARES_SELFTEST)/$(kind).def,)); ) \
	$(call expect_failure,no-def,$(SPARES_SELFTEST)/no-def.log,^spares: FAIL cannot read the DEF,$(call spares_check,tme_matcher,$(SPARES_SELFTEST)/missing.def,)); \
	$(call expect_failure,no-mix,$(SPARES_SELFTEST)/no-mix.log,^spares: FAIL cannot read the mix file,$(call spares_check,tme_matcher,$(SPARES_SELFTEST_DEF),,$(SPARES_SELFTEST)/missing.txt)); \
	$(call expect_failure,unknown-master,$(SPARES_SELFTEST)/unknown-master.log,^spares: FAIL .*: no LEF holds SDFHx9_ASAP7_75t_R$$,$(call spares_check,tme_matcher,$(SPARES_SELFTEST_DEF),,$(SPARES_SELFTEST)/unknown-master.txt)); \
	$(call expect_failure,bad-line,$(SPARES_SELFTEST)/bad-line.log,^spares: FAIL .*: not a master and a count: ,$(call spares_check,tme_matcher,$(SPARES_SELFTEST_DEF),,$(SPARES_SELFTEST)/bad-line.txt)); \
	$(call expect_failure,no-lef,$(SPARES_SELFTEST)/no-lef.log,^spares: FAIL cannot read the LEF,$(call spares_check,tme_matcher,$(SPARES_SELFTEST_DEF),$(SPARES_SELFTEST)/missing.lef)); \
	$(call expect_failure,cut-def,$(SPARES_SELFTEST)/cut-def.log,^spares: FAIL cannot read the DEF,$(call spares_check,tme_matcher,$(SPARES_SELFTEST)/cut.def,)); \
	if [ -n "$$failed" ]; then echo "spares self-test failed:$$failed"; exit 1; fi; \
	echo "spares self-test: every planted fault failed the check"

# Spare flops in the scan trace: a renamed spare is an unchained flop of the
# design, and a spare with its scan enable on the tree or its output on a
# net is no spare. The netlist itself must trace.
SPARE_SCAN_SELFTEST := $(SPARES_DIR)/scan_selftest
SPARE_SCAN_FAULTS   := rename enable output
SPARE_SCAN_rename   := ^scan: 1 scan flops on no chain
SPARE_SCAN_enable   := ^\\?spare_c[0-9]+_sdfhx1_r[0-9]+: SE on [^,]+, not tied low
SPARE_SCAN_output   := ^\\?spare_c[0-9]+_sdfhx1_r[0-9]+: QN drives planted_spare_output

check-spare-scan-selftest: $(SPARES_MATCHER_NETLIST)
	@rm -rf $(SPARE_SCAN_SELFTEST)
	@mkdir -p $(SPARE_SCAN_SELFTEST)
	@tclsh checks/scan_chains.tcl $< 2 $(SPARE_SCAN_SELFTEST)/own.plusargs > $(SPARE_SCAN_SELFTEST)/own.trace 2>&1 || \
	  { grep '^scan:' $(SPARE_SCAN_SELFTEST)/own.trace; echo "spare scan self-test: the netlist does not trace"; exit 1; }
	@grep -Eq '^scan: .* [1-9][0-9]* spare flops on no chain, tied low and open$$' $(SPARE_SCAN_SELFTEST)/own.trace || \
	  { grep '^scan:' $(SPARE_SCAN_SELFTEST)/own.trace; echo "spare scan self-test: the netlist has no spare flop"; exit 1; }
	@grep '^scan: .* spare flops' $(SPARE_SCAN_SELFTEST)/own.trace
	@failed=""; \
	$(foreach kind,$(SPARE_SCAN_FAULTS),$(call planted_case,$(kind),$(SPARE_SCAN_SELFTEST)/$(kind).v,tclsh tests/cases/spare_netlist_fault.tcl $< $(SPARE_SCAN_SELFTEST)/$(kind).v $(kind) > $(SPARE_SCAN_SELFTEST)/$(kind).v.fault 2>&1 && cat $(SPARE_SCAN_SELFTEST)/$(kind).v.fault,$(SPARE_SCAN_SELFTEST)/$(kind).trace,$(SPARE_SCAN_$(kind)),tclsh checks/scan_chains.tcl $(SPARE_SCAN_SELFTEST)/$(kind).v 2 $(SPARE_SCAN_SELFTEST)/$(kind).plusargs); ) \
	if [ -n "$$failed" ]; then echo "spare scan self-test failed:$$failed"; exit 1; fi; \
	echo "spare scan self-test: every planted fault failed the trace"

# The same three faults in the floorplan check, on the matcher's DEF, which
# must pass as it is. Fillers are left out of the hold rooms and halos, but
# spares stacked in a hold room and one in a halo must still count.
SPARE_FLOORPLAN_SELFTEST := $(SPARES_DIR)/floorplan_selftest
SPARE_FLOORPLAN_FAULTS   := rename enable output hold halo
SPARE_FLOORPLAN_rename   := ^MISS unused_c[0-9]+_sdfhx1_r[0-9]+ is on no chain
SPARE_FLOORPLAN_enable   := ^MISS spare flop spare_c[0-9]+_sdfhx1_r[0-9]+ on no chain is not tied low and open: SE on
SPARE_FLOORPLAN_output   := ^MISS spare flop spare_c[0-9]+_sdfhx1_r[0-9]+ on no chain is not tied low and open: QN drives planted_spare_output
SPARE_FLOORPLAN_hold     := ^MISS hold room of SRAM .* is [0-9]+% full
SPARE_FLOORPLAN_halo     := ^MISS [0-9]+ cells inside the halo of SRAM
floorplan_check = CHECK_LEVEL=tme_matcher CHECK_DEF=$(1) $(OPENROAD) -no_init -no_splash -exit checks/floorplan_targets.tcl

check-spare-floorplan-selftest: $(SPARES_MATCHER_DEF)
	@rm -rf $(SPARE_FLOORPLAN_SELFTEST)
	@mkdir -p $(SPARE_FLOORPLAN_SELFTEST)
	@$(call floorplan_check,$<) > $(SPARE_FLOORPLAN_SELFTEST)/own.log 2>&1 || \
	  { grep -E '^MISS|^floorplan' $(SPARE_FLOORPLAN_SELFTEST)/own.log; echo "spare floorplan self-test: the unplanted DEF fails"; exit 1; }
	@grep -Eq '^ +[1-9][0-9]* spare flops on no chain, tied low and open:$$' $(SPARE_FLOORPLAN_SELFTEST)/own.log || \
	  { echo "spare floorplan self-test: the DEF has no spare flop"; exit 1; }
	@failed=""; \
	$(foreach kind,$(SPARE_FLOORPLAN_FAULTS),$(call planted_case,$(kind),$(SPARE_FLOORPLAN_SELFTEST)/$(kind).def,$(call plant_def,$(kind),$<,$(SPARE_FLOORPLAN_SELFTEST)/$(kind).def),$(SPARE_FLOORPLAN_SELFTEST)/$(kind).log,$(SPARE_FLOORPLAN_$(kind)),$(call floorplan_check,$(SPARE_FLOORPLAN_SELFTEST)/$(kind).def)); ) \
	if [ -n "$$failed" ]; then echo "spare floorplan self-test failed:$$failed"; exit 1; fi; \
	echo "spare floorplan self-test: every planted fault failed the check"

# Release 1.3: the top after its metal-only patch on the spares. The check
# resolves the patch on the 1.2 top, where every source pin still has its
# first net, and then reads the 1.3 top.
.PHONY: check-spares-1-3 check-spares-1-3-selftest spare-map-1-3

SPARES_1_3_DEF   ?= $(BUILD)/tme_top_1_3/6_final.def
SPARES_1_3_START ?= $(SPARES_TOP_DEF)
SPARES_1_3_PATCH ?= flow/tme_top/patch_1_3.tcl
SPARES_1_3_MAP   := $(BUILD)/tme_top_1_3/reports/spare_map_1_3.csv
SPARES_LIBERTY   := $(LIB_BUILD)/TT

# $(call spares_check_1_3,DEF,PATCH,START) runs the check on a patched top
spares_check_1_3 = SPARES_PATCH=$(2) SPARES_START_DEF=$(3) SPARES_NET_PREFIX=eco_1_3_ \
	$(call spares_check,tme_top,$(1),$(SPARES_BLOCK_LEF))

# $(call spare_map_1_3,DEF,MAP) writes the map of a patched top
spare_map_1_3 = MAP_DEF=$(1) MAP_PATCH=$(SPARES_1_3_PATCH) MAP_BLOCK_LEF=$(SPARES_BLOCK_LEF) MAP_LIBERTY=$(SPARES_LIBERTY) \
	MAP_OUT=$(2) MAP_RELEASE=1.3 $(OPENROAD) -no_init -no_splash -exit flow/spares/patched_map.tcl

check-spares-1-3: $(SPARES_1_3_DEF) $(SPARES_1_3_START) $(SPARES_1_3_PATCH) $(SPARES_BLOCK_LEF) $(SPARES_MIX) $(LIB_ALLOWED)
	@mkdir -p $(SPARES_DIR)
	$(call spares_check_1_3,$(SPARES_1_3_DEF),$(SPARES_1_3_PATCH),$(SPARES_1_3_START)) | tee $(SPARES_DIR)/tme_top_1_3.log

# $(call plant_1_3,KIND,COPY) writes COPY, a 1.3 DEF or patch with one fault
plant_1_3 = FAULT_KIND=$(1) FAULT_DEF=$(SPARES_1_3_DEF) FAULT_BLOCK_LEF=$(SPARES_BLOCK_LEF) FAULT_PATCH=$(SPARES_1_3_PATCH) \
	FAULT_OUT=$(2) $(if $(filter $(1),$(SPARES_1_3_PATCH_FAULTS)),tclsh,$(OPENROAD) -no_init -no_splash -exit) \
	tests/cases/spare_patch_fault.tcl > $(2).fault 2>&1 && test -s $(2) && grep '^spare fault:' $(2).fault

# The unplanted 1.3 top must pass, and each planted copy fail for its own
# reason (tests/cases/spare_patch_fault.tcl lists the faults). A spare moved
# 20 um (the 1.2 case far) must fail as moved from its place in 1.2, and a
# patch that cannot be resolved, or a missing patch or start, must stop it.
# The map must refuse the copies whose spares the patch and the DEF do not
# agree on, and a used spare with an open input.
SPARES_1_3_SELFTEST     := $(SPARES_DIR)/selftest_1_3
SPARES_1_3_DEF_FAULTS   := moved cut wired untied joined
SPARES_1_3_PATCH_FAULTS := dropped-spare dropped-line bad-source no-pin
SPARES_1_3_REASON_moved         := ^spares: MISS patch: input [A-Z0-9]+ of spare_c[0-9]+_[a-z0-9_]+ is on net [^ ]+, not the patch.s
SPARES_1_3_REASON_cut           := ^spares: MISS patch: output [A-Z0-9]+ of spare_c[0-9]+_[a-z0-9_]+ is open, not on the patch.s
SPARES_1_3_REASON_wired         := ^spares: MISS unlisted: spare_c[0-9]+_[a-z0-9_]+ is wired outside the patch: [A-Z0-9]+=planted_spare_output
SPARES_1_3_REASON_untied        := ^spares: MISS tie: input [A-Z0-9]+ of spare_c[0-9]+_[a-z0-9_]+, which the patch leaves unused, is not tied: open
SPARES_1_3_REASON_joined        := ^spares: MISS patch: net eco_1_3_[a-z0-9_]+ holds [^ ]+, which the patch does not connect to it
SPARES_1_3_REASON_far           := ^spares: MISS moved: spare_c[0-9]+_[a-z0-9_]+ is a [A-Za-z0-9_]+ at [0-9.]+ [0-9.]+ um [A-Z0-9]+, in the start a
SPARES_1_3_REASON_dropped-spare := ^spares: MISS unlisted: spare_c[0-9]+_[a-z0-9_]+ is wired into the patch.s nets \(
SPARES_1_3_REASON_dropped-line  := ^spares: MISS patch: input [A-Z0-9]+ of spare_c[0-9]+_[a-z0-9_]+ is on net [^ ]+, which is no tie of c[0-9]+, and the patch names no net for it
SPARES_1_3_REASON_bad-source    := ^spares: FAIL patch: .* has a source that is neither
SPARES_1_3_REASON_no-pin        := ^spares: FAIL patch: .*/Z9 is no pin of the start DEF
SPARES_1_3_MAP_FAULTS       := cut wired untied
SPARES_1_3_MAP_REASON_cut    := ^spare map: FAIL spare_c[0-9]+_[a-z0-9_]+ is in the patch, but its output is open
SPARES_1_3_MAP_REASON_wired  := ^spare map: FAIL spare_c[0-9]+_[a-z0-9_]+ is not in the patch, but is wired
SPARES_1_3_MAP_REASON_untied := ^spare map: FAIL input [A-Z0-9]+ of spare_c[0-9]+_[a-z0-9_]+ is open

check-spares-1-3-selftest: $(SPARES_1_3_DEF) $(SPARES_1_3_START) $(SPARES_1_3_PATCH) $(SPARES_BLOCK_LEF) $(SPARES_MIX) $(LIB_ALLOWED)
	@rm -rf $(SPARES_1_3_SELFTEST)
	@mkdir -p $(SPARES_1_3_SELFTEST)
	@$(call spares_check_1_3,$(SPARES_1_3_DEF),$(SPARES_1_3_PATCH),$(SPARES_1_3_START)) > $(SPARES_1_3_SELFTEST)/own.log 2>&1 || \
	  { grep '^spares:' $(SPARES_1_3_SELFTEST)/own.log; echo "spares 1.3 self-test: the unplanted DEF fails"; exit 1; }
	@grep '^spares: patch uses' $(SPARES_1_3_SELFTEST)/own.log
	@failed=""; \
	$(foreach kind,$(SPARES_1_3_DEF_FAULTS),$(call planted_case,$(kind),$(SPARES_1_3_SELFTEST)/$(kind).def,$(call plant_1_3,$(kind),$(SPARES_1_3_SELFTEST)/$(kind).def),$(SPARES_1_3_SELFTEST)/$(kind).log,$(SPARES_1_3_REASON_$(kind)),$(call spares_check_1_3,$(SPARES_1_3_SELFTEST)/$(kind).def,$(SPARES_1_3_PATCH),$(SPARES_1_3_START))); ) \
	$(call planted_case,far,$(SPARES_1_3_SELFTEST)/far.def,FAULT_BLOCK_LEF=$(SPARES_BLOCK_LEF) $(call plant_def,far,$(SPARES_1_3_DEF),$(SPARES_1_3_SELFTEST)/far.def),$(SPARES_1_3_SELFTEST)/far.log,$(SPARES_1_3_REASON_far),$(call spares_check_1_3,$(SPARES_1_3_SELFTEST)/far.def,$(SPARES_1_3_PATCH),$(SPARES_1_3_START))); \
	$(foreach kind,$(SPARES_1_3_PATCH_FAULTS),$(call planted_case,$(kind),$(SPARES_1_3_SELFTEST)/$(kind).tcl,$(call plant_1_3,$(kind),$(SPARES_1_3_SELFTEST)/$(kind).tcl),$(SPARES_1_3_SELFTEST)/$(kind).log,$(SPARES_1_3_REASON_$(kind)),$(call spares_check_1_3,$(SPARES_1_3_DEF),$(SPARES_1_3_SELFTEST)/$(kind).tcl,$(SPARES_1_3_START))); ) \
	$(foreach kind,$(SPARES_1_3_MAP_FAULTS),if [ -s $(SPARES_1_3_SELFTEST)/$(kind).def ]; then \
	  $(call expect_failure,map-$(kind),$(SPARES_1_3_SELFTEST)/map-$(kind).log,$(SPARES_1_3_MAP_REASON_$(kind)),$(call spare_map_1_3,$(SPARES_1_3_SELFTEST)/$(kind).def,$(SPARES_1_3_SELFTEST)/map-$(kind).csv)); \
	else echo "map-$(kind): no planted DEF"; failed="$$failed map-$(kind)"; fi; ) \
	$(call expect_failure,no-patch,$(SPARES_1_3_SELFTEST)/no-patch.log,^spares: FAIL cannot read the patch,$(call spares_check_1_3,$(SPARES_1_3_DEF),$(SPARES_1_3_SELFTEST)/missing.tcl,$(SPARES_1_3_START))); \
	$(call expect_failure,no-start,$(SPARES_1_3_SELFTEST)/no-start.log,^spares: FAIL cannot read the start DEF,$(call spares_check_1_3,$(SPARES_1_3_DEF),$(SPARES_1_3_PATCH),$(SPARES_1_3_SELFTEST)/missing.def)); \
	$(call expect_failure,no-start-set,$(SPARES_1_3_SELFTEST)/no-start-set.log,^spares: FAIL SPARES_PATCH and SPARES_START_DEF go together,$(call spares_check_1_3,$(SPARES_1_3_DEF),$(SPARES_1_3_PATCH),)); \
	if [ -n "$$failed" ]; then echo "spares 1.3 self-test failed:$$failed"; exit 1; fi; \
	echo "spares 1.3 self-test: every planted fault failed the check"

# Spare map of the 1.3 top: each spare's place, use, function and nets
spare-map-1-3: $(SPARES_1_3_MAP)

$(eval $(call hash,spare_map_1_3,$(SPARES_1_3_DEF) $(SPARES_1_3_PATCH) $(SPARES_BLOCK_LEF) flow/spares/patched_map.tcl $(LIB_ALLOWED)))
$(SPARES_1_3_MAP): $(BUILD)/hash/spare_map_1_3.sha
	@mkdir -p $(@D)
	$(call spare_map_1_3,$(SPARES_1_3_DEF),$@) > $(@D)/spare_map_1_3.log 2>&1 || \
	  { grep -v STA-1212 $(@D)/spare_map_1_3.log | tail -n 5; exit 1; }
	@grep '^spare map:' $(@D)/spare_map_1_3.log

# Release 1.3.1: the top after its second patch, checked as one patch on the
# 1.2 top, the 1.3 patch followed by 1.3.1's. Both name their new nets
# eco_1_3_*, and each source pin of the 1.3.1 patch is on the same net in
# the 1.2 top as in the 1.3 top, so its sources resolve on the 1.2 top too.
.PHONY: check-spares-1-3-1 check-spares-1-3-1-selftest spare-map-1-3-1

SPARES_1_3_1_DEF     ?= $(BUILD)/tme_top_1_3_1/6_final.def
SPARES_1_3_1_PATCH   ?= flow/tme_top/patch_1_3_1.tcl
SPARES_1_3_1_PATCHES := $(BUILD)/tme_top_1_3_1/reports/patches_1_3_and_1_3_1.tcl
SPARES_1_3_1_MAP     := $(BUILD)/tme_top_1_3_1/reports/spare_map_1_3_1.csv

# $(call spare_patches,PATCH,COPY) writes the 1.3 patch and then PATCH to COPY
spare_patches = cat $(SPARES_1_3_PATCH) $(1) > $(2)

$(eval $(call hash,spare_patches_1_3_1,$(SPARES_1_3_PATCH) $(SPARES_1_3_1_PATCH)))
$(SPARES_1_3_1_PATCHES): $(BUILD)/hash/spare_patches_1_3_1.sha
	@mkdir -p $(@D)
	$(call spare_patches,$(SPARES_1_3_1_PATCH),$@)

# $(call spare_map_1_3_1,DEF,MAP) writes the map of the 1.3.1 top
spare_map_1_3_1 = MAP_DEF=$(1) MAP_PATCH=$(SPARES_1_3_1_PATCHES) MAP_BLOCK_LEF=$(SPARES_BLOCK_LEF) MAP_LIBERTY=$(SPARES_LIBERTY) \
	MAP_OUT=$(2) MAP_RELEASE=1.3.1 $(OPENROAD) -no_init -no_splash -exit flow/spares/patched_map.tcl

check-spares-1-3-1: $(SPARES_1_3_1_DEF) $(SPARES_1_3_1_PATCHES) $(SPARES_1_3_START) $(SPARES_BLOCK_LEF) $(SPARES_MIX) $(LIB_ALLOWED)
	@mkdir -p $(SPARES_DIR)
	$(call spares_check_1_3,$(SPARES_1_3_1_DEF),$(SPARES_1_3_1_PATCHES),$(SPARES_1_3_START)) | tee $(SPARES_DIR)/tme_top_1_3_1.log

# $(call plant_1_3_1,KIND,COPY) writes COPY, a 1.3.1 DEF or a 1.3.1 patch
# with one fault. The DEF faults are aimed at the spares of the 1.3.1 patch.
plant_1_3_1 = FAULT_KIND=$(1) FAULT_DEF=$(SPARES_1_3_1_DEF) FAULT_BLOCK_LEF=$(SPARES_BLOCK_LEF) FAULT_PATCH=$(SPARES_1_3_1_PATCH) \
	FAULT_USED_BY=$(SPARES_1_3_1_PATCH) FAULT_OUT=$(2) \
	$(if $(filter $(1),$(SPARES_1_3_1_PATCH_FAULTS)),tclsh,$(OPENROAD) -no_init -no_splash -exit) \
	tests/cases/spare_patch_fault.tcl > $(2).fault 2>&1 && test -s $(2) && grep '^spare fault:' $(2).fault

# The faults of the 1.3 self-test, planted in the 1.3.1 DEF or patch, each
# caught at a spare of the 1.3.1 patch. The untied case and its map case are
# left out, since both spares of the 1.3.1 patch use every input.
SPARES_1_3_1_SELFTEST     := $(SPARES_DIR)/selftest_1_3_1
SPARES_1_3_1_DEF_FAULTS   := moved cut wired joined
SPARES_1_3_1_PATCH_FAULTS := dropped-spare dropped-line bad-source no-pin
SPARES_1_3_1_USED := spare_c47_nand2xp5_(r|sl)0
SPARES_1_3_1_REASON_moved         := ^spares: MISS patch: input [A-Z0-9]+ of $(SPARES_1_3_1_USED) is on net [^ ]+, not the patch.s
SPARES_1_3_1_REASON_cut           := ^spares: MISS patch: output [A-Z0-9]+ of $(SPARES_1_3_1_USED) is open, not on the patch.s eco_1_3_1_
SPARES_1_3_1_REASON_wired         := ^spares: MISS unlisted: spare_c47_[a-z0-9_]+ is wired outside the patch: [A-Z0-9]+=planted_spare_output
SPARES_1_3_1_REASON_joined        := ^spares: MISS patch: net eco_1_3_1_[a-z0-9_]+ holds [^ ]+, which the patch does not connect to it
SPARES_1_3_1_REASON_far           := $(SPARES_1_3_REASON_far)
SPARES_1_3_1_REASON_dropped-spare := ^spares: MISS unlisted: $(SPARES_1_3_1_USED) is wired into the patch.s nets \(
SPARES_1_3_1_REASON_dropped-line  := ^spares: MISS patch: input [A-Z0-9]+ of $(SPARES_1_3_1_USED) is on net [^ ]+, which is no tie of c47, and the patch names no net for it
SPARES_1_3_1_REASON_bad-source    := ^spares: FAIL patch: $(SPARES_1_3_1_USED)/[A-Z0-9]+ has a source that is neither
SPARES_1_3_1_REASON_no-pin        := ^spares: FAIL patch: $(SPARES_1_3_1_USED)/Z9 is no pin of the start DEF
SPARES_1_3_1_MAP_FAULTS      := cut wired
SPARES_1_3_1_MAP_REASON_cut   := ^spare map: FAIL $(SPARES_1_3_1_USED) is in the patch, but its output is open
SPARES_1_3_1_MAP_REASON_wired := ^spare map: FAIL spare_c47_[a-z0-9_]+ is not in the patch, but is wired

check-spares-1-3-1-selftest: $(SPARES_1_3_1_DEF) $(SPARES_1_3_1_PATCHES) $(SPARES_1_3_START) $(SPARES_BLOCK_LEF) $(SPARES_MIX) $(LIB_ALLOWED)
	@rm -rf $(SPARES_1_3_1_SELFTEST)
	@mkdir -p $(SPARES_1_3_1_SELFTEST)
	@$(call spares_check_1_3,$(SPARES_1_3_1_DEF),$(SPARES_1_3_1_PATCHES),$(SPARES_1_3_START)) > $(SPARES_1_3_1_SELFTEST)/own.log 2>&1 || \
	  { grep '^spares:' $(SPARES_1_3_1_SELFTEST)/own.log; echo "spares 1.3.1 self-test: the unplanted DEF fails"; exit 1; }
	@grep '^spares: patch uses' $(SPARES_1_3_1_SELFTEST)/own.log
	@failed=""; \
	$(foreach kind,$(SPARES_1_3_1_DEF_FAULTS),$(call planted_case,$(kind),$(SPARES_1_3_1_SELFTEST)/$(kind).def,$(call plant_1_3_1,$(kind),$(SPARES_1_3_1_SELFTEST)/$(kind).def),$(SPARES_1_3_1_SELFTEST)/$(kind).log,$(SPARES_1_3_1_REASON_$(kind)),$(call spares_check_1_3,$(SPARES_1_3_1_SELFTEST)/$(kind).def,$(SPARES_1_3_1_PATCHES),$(SPARES_1_3_START))); ) \
	$(call planted_case,far,$(SPARES_1_3_1_SELFTEST)/far.def,FAULT_BLOCK_LEF=$(SPARES_BLOCK_LEF) $(call plant_def,far,$(SPARES_1_3_1_DEF),$(SPARES_1_3_1_SELFTEST)/far.def),$(SPARES_1_3_1_SELFTEST)/far.log,$(SPARES_1_3_1_REASON_far),$(call spares_check_1_3,$(SPARES_1_3_1_SELFTEST)/far.def,$(SPARES_1_3_1_PATCHES),$(SPARES_1_3_START))); \
	$(foreach kind,$(SPARES_1_3_1_PATCH_FAULTS),$(call planted_case,$(kind),$(SPARES_1_3_1_SELFTEST)/$(kind)_1_3_1.tcl,$(call plant_1_3_1,$(kind),$(SPARES_1_3_1_SELFTEST)/$(kind)_1_3_1.tcl) && $(call spare_patches,$(SPARES_1_3_1_SELFTEST)/$(kind)_1_3_1.tcl,$(SPARES_1_3_1_SELFTEST)/$(kind).tcl),$(SPARES_1_3_1_SELFTEST)/$(kind).log,$(SPARES_1_3_1_REASON_$(kind)),$(call spares_check_1_3,$(SPARES_1_3_1_DEF),$(SPARES_1_3_1_SELFTEST)/$(kind).tcl,$(SPARES_1_3_START))); ) \
	$(foreach kind,$(SPARES_1_3_1_MAP_FAULTS),if [ -s $(SPARES_1_3_1_SELFTEST)/$(kind).def ]; then \
	  $(call expect_failure,map-$(kind),$(SPARES_1_3_1_SELFTEST)/map-$(kind).log,$(SPARES_1_3_1_MAP_REASON_$(kind)),$(call spare_map_1_3_1,$(SPARES_1_3_1_SELFTEST)/$(kind).def,$(SPARES_1_3_1_SELFTEST)/map-$(kind).csv)); \
	else echo "map-$(kind): no planted DEF"; failed="$$failed map-$(kind)"; fi; ) \
	$(call expect_failure,no-patch,$(SPARES_1_3_1_SELFTEST)/no-patch.log,^spares: FAIL cannot read the patch,$(call spares_check_1_3,$(SPARES_1_3_1_DEF),$(SPARES_1_3_1_SELFTEST)/missing.tcl,$(SPARES_1_3_START))); \
	$(call expect_failure,no-start,$(SPARES_1_3_1_SELFTEST)/no-start.log,^spares: FAIL cannot read the start DEF,$(call spares_check_1_3,$(SPARES_1_3_1_DEF),$(SPARES_1_3_1_PATCHES),$(SPARES_1_3_1_SELFTEST)/missing.def)); \
	$(call expect_failure,no-start-set,$(SPARES_1_3_1_SELFTEST)/no-start-set.log,^spares: FAIL SPARES_PATCH and SPARES_START_DEF go together,$(call spares_check_1_3,$(SPARES_1_3_1_DEF),$(SPARES_1_3_1_PATCHES),)); \
	if [ -n "$$failed" ]; then echo "spares 1.3.1 self-test failed:$$failed"; exit 1; fi; \
	echo "spares 1.3.1 self-test: every planted fault failed the check"

# Spare map of the 1.3.1 top, each used spare marked with its function and
# nets, from both patches
spare-map-1-3-1: $(SPARES_1_3_1_MAP)

$(eval $(call hash,spare_map_1_3_1,$(SPARES_1_3_1_DEF) $(SPARES_1_3_1_PATCHES) $(SPARES_BLOCK_LEF) flow/spares/patched_map.tcl $(LIB_ALLOWED)))
$(SPARES_1_3_1_MAP): $(BUILD)/hash/spare_map_1_3_1.sha
	@mkdir -p $(@D)
	$(call spare_map_1_3_1,$(SPARES_1_3_1_DEF),$@) > $(@D)/spare_map_1_3_1.log 2>&1 || \
	  { grep -v STA-1212 $(@D)/spare_map_1_3_1.log | tail -n 5; exit 1; }
	@grep '^spare map:' $(@D)/spare_map_1_3_1.log

endif
