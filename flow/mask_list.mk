# Mask lists of the metal-only ECOs: release 1.3 against the routed 1.2 top,
# and release 1.3.1 against the routed 1.3 top
ifndef MASK_LIST_MK
MASK_LIST_MK := 1

.PHONY: check-mask-list check-mask-list-selftest

MASK_LIST_PYTHON       ?= $(or $(PYTHON_EXE),python3)
MASK_LIST_BASE         ?= $(BUILD)/tme_top_1_2/6_final.gds
MASK_LIST_ECO          ?= $(BUILD)/tme_top_1_3/6_final.gds
MASK_LIST_MATCHER      ?= $(BUILD)/tme_matcher_1_2/6_final.gds
MASK_LIST_STREAM_LOG   ?= $(dir $(MASK_LIST_ECO))logs/6_final.gds.log
MASK_LIST_DIR          ?= $(BUILD)/mask_list
MASK_LIST_MATCHER_CELL := tme_matcher

# Layers that a metal-only ECO of the top may change, named as in the kit:
# V1 and M2 up to M7, the top's highest signal layer, and the vias between.
# Every other layer is frozen.
MASK_LIST_CHANGED := V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

# $(call mask_list,BASE,ECO,STREAM_LOG,REPORT[,CHANGED[,OPTIONS]]) compares ECO
# with BASE and the matcher inside ECO with the 1.2 matcher's GDS. The
# technology and LEFs are the stream's, which number the DEF's own layers.
mask_list = $(MASK_LIST_PYTHON) checks/mask_list.py compare --base $(1) --eco $(2) \
	--matcher $(MASK_LIST_MATCHER) --matcher-cell $(MASK_LIST_MATCHER_CELL) --stream-log $(3) \
	--kit-gds $(GDS_CELL_GDS) --tech $(GDS_TECH) --lef $(GDS_CELL_LEFS) \
	--may-change $(or $(5),$(MASK_LIST_CHANGED)) --report $(4) $(6)

# The list is a file of the 1.3 hand-off too, so it is made again only when
# an input's content changes, and only a passing list is kept
$(eval $(call hash,mask_list,checks/mask_list.py $(MASK_LIST_BASE) $(MASK_LIST_ECO) $(MASK_LIST_MATCHER)))
$(MASK_LIST_DIR)/mask_list.txt: $(BUILD)/hash/mask_list.sha
	@mkdir -p $(MASK_LIST_DIR)
	rm -f $@
	$(call mask_list,$(MASK_LIST_BASE),$(MASK_LIST_ECO),$(MASK_LIST_STREAM_LOG),$@.new) | tee $(MASK_LIST_DIR)/mask_list.log
	mv $@.new $@

check-mask-list: $(MASK_LIST_DIR)/mask_list.txt
	@grep '^mask list: ' $(MASK_LIST_DIR)/mask_list.log

# Self-test on planted copies of the 1.2 top
# Each planted case must fail, and every FAIL line it gives must be its own
# reason. Boxes are planted where their layer has no shape, so that each one
# changes the mask. The move takes the first logic cell of the top one site
# (0.054 um) east. The via off a pin is a VIA_VIA12 of the layout's own whose
# M1 enclosure sticks out of every M1 shape. The master fault is checked a
# second time with a placement limit below the master's 7,940 placements,
# which makes the check compare M1 over the whole die.
MASK_LIST_SELFTEST        := $(MASK_LIST_DIR)/selftest
MASK_LIST_BASE_STREAM_LOG ?= $(dir $(MASK_LIST_BASE))logs/6_final.gds.log
MASK_LIST_SITE            := 0.054
MASK_LIST_FAULTS          := active gate move master master-whole m8 matcher unnamed via-off-pin

MASK_LIST_FROZEN := changed and is not in the allowed set, XOR [0-9.]+ um2 in [0-9,]+ of [0-9,]+ boxes
MASK_LIST_REASON_active  := ^mask list: FAIL 11/0 Active drawing $(MASK_LIST_FROZEN) \(1 added, 0 removed\): tme_top: shapes 1 added$$
MASK_LIST_ONLY_active    := $(MASK_LIST_REASON_active)
MASK_LIST_REASON_gate    := ^mask list: FAIL 7/0 Gate drawing $(MASK_LIST_FROZEN) \(1 added, 0 removed\): tme_top: shapes 1 added$$
MASK_LIST_ONLY_gate      := $(MASK_LIST_REASON_gate)
MASK_LIST_REASON_move    := ^mask list: FAIL 11/0 Active drawing $(MASK_LIST_FROZEN) \([0-9]+ added, [0-9]+ removed\): tme_top: placements of [A-Za-z0-9]+_ASAP7_75t_(R|L|SL) 1 added, 1 removed$$
MASK_LIST_ONLY_move      := ^mask list: FAIL [0-9]+/[0-9]+ [A-Za-z0-9_ ]+ $(MASK_LIST_FROZEN) \([0-9]+ added, [0-9]+ removed\): tme_top: placements of [A-Za-z0-9]+_ASAP7_75t_(R|L|SL) 1 added, 1 removed$$
MASK_LIST_REASON_master  := ^mask list: FAIL 19/0 M1 drawing $(MASK_LIST_FROZEN) \([0-9,]+ added, 0 removed\): [A-Za-z0-9]+_ASAP7_75t_(R|L|SL): shapes 1 added$$
MASK_LIST_ONLY_master    := ^mask list: FAIL (19/0 M1 drawing $(MASK_LIST_FROZEN)|tme_matcher in the ECO top differs from the matcher GDS on 19/0 M1 drawing) \([0-9,]+ added, 0 removed\): [A-Za-z0-9]+_ASAP7_75t_(R|L|SL): shapes 1 added$$
MASK_LIST_PLANT_master-whole   := master
MASK_LIST_OPTIONS_master-whole := --placement-limit 1000
MASK_LIST_REASON_master-whole  := ^mask list: FAIL 19/0 M1 drawing changed and is not in the allowed set, XOR [0-9.]+ um2 in 1 of 1 boxes \([0-9,]+ added, 0 removed\): [A-Za-z0-9]+_ASAP7_75t_(R|L|SL): shapes 1 added$$
MASK_LIST_ONLY_master-whole    := $(MASK_LIST_ONLY_master)
MASK_LIST_REASON_m8      := ^mask list: FAIL 80/0 M8 drawing $(MASK_LIST_FROZEN) \(1 added, 0 removed\): tme_top: shapes 1 added$$
MASK_LIST_ONLY_m8        := $(MASK_LIST_REASON_m8)
MASK_LIST_REASON_matcher := ^mask list: FAIL tme_matcher in the ECO top differs from the matcher GDS on 30/0 M3 drawing \(1 added, 0 removed\): tme_matcher: shapes 1 added$$
MASK_LIST_ONLY_matcher   := $(MASK_LIST_REASON_matcher)
MASK_LIST_REASON_unnamed := ^mask list: FAIL layer 63/0 has no name in the layer map of the kit$$
MASK_LIST_ONLY_unnamed   := ^mask list: FAIL (layer 63/0 has no name in the layer map of the kit|63/0 \(no name\) $(MASK_LIST_FROZEN) \(1 added, 0 removed\): tme_top: shapes 1 added)$$
MASK_LIST_REASON_via-off-pin := ^mask list: FAIL 19/0 M1 drawing $(MASK_LIST_FROZEN) \(1 added, 0 removed\): tme_top: placements of VIA_VIA12 1 added$$
MASK_LIST_ONLY_via-off-pin   := $(MASK_LIST_REASON_via-off-pin)

# Planted cases that must pass, with the rows that their report must hold.
# A box on M3 alone changes M3. A VIA_VIA12 whose M1 enclosure lies inside
# a pin's M1 changes V1 and M2, and M1 only cell by cell.
MASK_LIST_PASSES := m3 via-on-pin

MASK_LIST_COUNTS := ( +[0-9,]+){4}
MASK_LIST_ROWS_m3            := m3 changed equal
MASK_LIST_ROW_m3_m3          := ^30/0 +M3 drawing$(MASK_LIST_COUNTS) +0.01 +1/1 +changed$$
MASK_LIST_ROW_m3_changed     := ^Changed layers: 30/0 M3 drawing$$
MASK_LIST_ROW_m3_equal       := ^Shapes differ, mask equal: none$$
MASK_LIST_ROWS_via-on-pin    := m1 m2 v1 changed equal
MASK_LIST_ROW_via-on-pin_m1  := ^19/0 +M1 drawing$(MASK_LIST_COUNTS) +0 +0/1 +unchanged \(shapes differ, mask equal\)$$
MASK_LIST_ROW_via-on-pin_m2  := ^20/0 +M2 drawing$(MASK_LIST_COUNTS) +0\.[0-9]+ +1/1 +changed$$
MASK_LIST_ROW_via-on-pin_v1  := ^21/0 +V1 drawing$(MASK_LIST_COUNTS) +0\.[0-9]+ +1/1 +changed$$
MASK_LIST_ROW_via-on-pin_changed := ^Changed layers: 20/0 M2 drawing 21/0 V1 drawing$$
MASK_LIST_ROW_via-on-pin_equal   := ^Shapes differ, mask equal: 19/0 M1 drawing$$

# Inputs that the check must refuse: a stream log that names another matcher
# GDS, no stream log, no ECO GDS, a cut ECO GDS and an allowed layer that
# the kit does not have
MASK_LIST_ERRORS := stream no-log no-gds cut-gds unknown-layer

MASK_LIST_ECO_stream          := $(MASK_LIST_BASE)
MASK_LIST_LOG_stream          := $(MASK_LIST_SELFTEST)/other_stream.log
MASK_LIST_REASON_stream       := ^mask list: FAIL the stream of the ECO top took .*/other\.gds, which differs from the matcher GDS .*$$
MASK_LIST_ECO_no-log          := $(MASK_LIST_BASE)
MASK_LIST_LOG_no-log          := $(MASK_LIST_SELFTEST)/missing.log
MASK_LIST_REASON_no-log       := ^mask list: FAIL cannot read the stream log .*/missing\.log: no such file$$
MASK_LIST_ECO_no-gds          := $(MASK_LIST_SELFTEST)/missing.gds
MASK_LIST_LOG_no-gds          := $(MASK_LIST_BASE_STREAM_LOG)
MASK_LIST_REASON_no-gds       := ^mask list: FAIL cannot read the ECO GDS .*/missing\.gds: no such file$$
MASK_LIST_ECO_cut-gds         := $(MASK_LIST_SELFTEST)/cut.gds
MASK_LIST_LOG_cut-gds         := $(MASK_LIST_BASE_STREAM_LOG)
MASK_LIST_REASON_cut-gds      := ^mask list: FAIL cannot read the ECO GDS .*/cut\.gds: Unexpected end-of-file
MASK_LIST_ECO_unknown-layer   := $(MASK_LIST_BASE)
MASK_LIST_LOG_unknown-layer   := $(MASK_LIST_BASE_STREAM_LOG)
MASK_LIST_CHANGED_unknown-layer := V1 M22
MASK_LIST_REASON_unknown-layer := ^mask list: FAIL allowed layer M22 is not a layer of the layer map of the kit$$

# $(call mask_expect,NAME,LOG,REASON,ONLY,COMMAND) runs COMMAND into LOG and
# adds NAME to $$failed unless it exits 1 with a FAIL line matching REASON
# and no FAIL line outside ONLY
mask_expect = status=0; $(5) > $(2) 2>&1 || status=$$?; \
	reasons=$$(grep '^mask list: FAIL ' $(2) | grep -Ev '^mask list: FAIL, [0-9]+ problems$$' || true); \
	if [ $$status -eq 0 ]; then \
	  echo "$(1): passed the planted fault (log $(2))"; failed="$$failed $(1)"; \
	elif [ $$status -ne 1 ] || ! grep -Eq '$(3)' <<< "$$reasons"; then \
	  echo "$(1): failed for another reason, exit $$status (log $(2))"; \
	  { grep -E 'FAIL|rror' $(2) || tail -n 3 $(2); } | head -n 5 | cut -c 1-300; failed="$$failed $(1)"; \
	elif grep -Evq '$(4)' <<< "$$reasons"; then \
	  echo "$(1): failed for more than its own reason (log $(2))"; \
	  grep -Ev '$(4)' <<< "$$reasons" | head -n 3 | cut -c 1-300; failed="$$failed $(1)"; \
	else \
	  echo "$(1): caught, $$(grep -c . <<< "$$reasons") FAIL lines: $$(grep -Em 1 '$(3)' <<< "$$reasons" | cut -c 1-300)"; \
	fi

# $(call mask_plant,KIND,COPY) writes COPY, the 1.2 top with one planted change
mask_plant = $(MASK_LIST_PYTHON) checks/mask_list.py plant --kind $(or $(MASK_LIST_PLANT_$(1)),$(1)) --gds $(MASK_LIST_BASE) --out $(2) \
	--matcher-cell $(MASK_LIST_MATCHER_CELL) --site $(MASK_LIST_SITE) > $(2).fault 2>&1 && test -s $(2) && grep '^plant:' $(2).fault

check-mask-list-selftest: $(MASK_LIST_BASE) $(MASK_LIST_MATCHER)
	@rm -rf $(MASK_LIST_SELFTEST)
	@mkdir -p $(MASK_LIST_SELFTEST)
	@test -s $(MASK_LIST_BASE_STREAM_LOG) || { echo "mask list self-test: no stream log $(MASK_LIST_BASE_STREAM_LOG)"; exit 1; }
	@sed -E 's|^stream: merged .*/$(MASK_LIST_MATCHER_CELL)[^/]*/[^/]+\.gds$$|stream: merged $(abspath $(MASK_LIST_SELFTEST))/other.gds|' \
	  $(MASK_LIST_BASE_STREAM_LOG) > $(MASK_LIST_SELFTEST)/other_stream.log
	@[ "$$(diff $(MASK_LIST_BASE_STREAM_LOG) $(MASK_LIST_SELFTEST)/other_stream.log | grep -c '^<')" -eq 1 ] || \
	  { echo "mask list self-test: expected one merged line of the stream log to change"; exit 1; }
	@echo "a file other than the matcher GDS" > $(MASK_LIST_SELFTEST)/other.gds
	@head -c 50000000 $(MASK_LIST_BASE) > $(MASK_LIST_SELFTEST)/cut.gds
	@failed=""; \
	$(foreach kind,$(MASK_LIST_FAULTS), \
	  if $(call mask_plant,$(kind),$(MASK_LIST_SELFTEST)/$(kind).gds); then \
	    $(call mask_expect,$(kind),$(MASK_LIST_SELFTEST)/$(kind).log,$(MASK_LIST_REASON_$(kind)),$(MASK_LIST_ONLY_$(kind)),\
	      $(call mask_list,$(MASK_LIST_BASE),$(MASK_LIST_SELFTEST)/$(kind).gds,$(MASK_LIST_BASE_STREAM_LOG),$(MASK_LIST_SELFTEST)/$(kind).txt,,$(MASK_LIST_OPTIONS_$(kind)))); \
	  else \
	    echo "$(kind): fault not planted: $$(tail -n 3 $(MASK_LIST_SELFTEST)/$(kind).gds.fault)"; failed="$$failed $(kind)"; \
	  fi; \
	  rm -f $(MASK_LIST_SELFTEST)/$(kind).gds; ) \
	$(foreach case,$(MASK_LIST_ERRORS),$(call mask_expect,$(case),$(MASK_LIST_SELFTEST)/$(case).log,$(MASK_LIST_REASON_$(case)),$(MASK_LIST_REASON_$(case)),\
	  $(call mask_list,$(MASK_LIST_BASE),$(MASK_LIST_ECO_$(case)),$(MASK_LIST_LOG_$(case)),$(MASK_LIST_SELFTEST)/$(case).txt,$(MASK_LIST_CHANGED_$(case)))); ) \
	$(foreach case,$(MASK_LIST_PASSES), \
	  if ! $(call mask_plant,$(case),$(MASK_LIST_SELFTEST)/$(case).gds); then \
	    echo "$(case): fault not planted: $$(tail -n 3 $(MASK_LIST_SELFTEST)/$(case).gds.fault)"; failed="$$failed $(case)"; \
	  elif ! $(call mask_list,$(MASK_LIST_BASE),$(MASK_LIST_SELFTEST)/$(case).gds,$(MASK_LIST_BASE_STREAM_LOG),$(MASK_LIST_SELFTEST)/$(case).txt) \
	      > $(MASK_LIST_SELFTEST)/$(case).log 2>&1; then \
	    echo "$(case): failed the check (log $(MASK_LIST_SELFTEST)/$(case).log)"; grep FAIL $(MASK_LIST_SELFTEST)/$(case).log | head -n 3 | cut -c 1-300; \
	    failed="$$failed $(case)"; \
	  else \
	    missing=""; \
	    $(foreach row,$(MASK_LIST_ROWS_$(case)),grep -Eq '$(MASK_LIST_ROW_$(case)_$(row))' $(MASK_LIST_SELFTEST)/$(case).txt || missing="$$missing $(row)"; ) \
	    if [ -n "$$missing" ]; then \
	      echo "$(case): passed, but its report lacks the rows:$$missing (report $(MASK_LIST_SELFTEST)/$(case).txt)"; failed="$$failed $(case)"; \
	    else \
	      echo "$(case): passed as it should:"; \
	      grep -E '^(19/0|20/0|21/0|30/0) ' $(MASK_LIST_SELFTEST)/$(case).txt | grep -v ' unchanged$$' | head -n 3 | sed 's/^/  /'; \
	    fi; \
	  fi; \
	  rm -f $(MASK_LIST_SELFTEST)/$(case).gds; ) \
	rm -f $(MASK_LIST_SELFTEST)/cut.gds; \
	if [ -n "$$failed" ]; then echo "mask list self-test failed:$$failed"; exit 1; fi; \
	echo "mask list self-test: every planted fault failed the check for its own reason, and the M3 box and the via on a pin passed"

# Release 1.3.1: the 1.3.1 top against the routed 1.3 top, with the same
# allowed layers and the matcher still the 1.2 matcher's GDS. The check and
# its options are those of 1.3, whose self-test covers them.
.PHONY: check-mask-list-1-3-1

MASK_LIST_1_3_1_BASE       ?= $(BUILD)/tme_top_1_3/6_final.gds
MASK_LIST_1_3_1_ECO        ?= $(BUILD)/tme_top_1_3_1/6_final.gds
MASK_LIST_1_3_1_STREAM_LOG ?= $(dir $(MASK_LIST_1_3_1_ECO))logs/6_final.gds.log
MASK_LIST_1_3_1_DIR        ?= $(BUILD)/mask_list_1_3_1

# A file of the 1.3.1 hand-off, kept only when it passes
$(eval $(call hash,mask_list_1_3_1,checks/mask_list.py $(MASK_LIST_1_3_1_BASE) $(MASK_LIST_1_3_1_ECO) $(MASK_LIST_MATCHER)))
$(MASK_LIST_1_3_1_DIR)/mask_list.txt: $(BUILD)/hash/mask_list_1_3_1.sha
	@mkdir -p $(MASK_LIST_1_3_1_DIR)
	rm -f $@
	$(call mask_list,$(MASK_LIST_1_3_1_BASE),$(MASK_LIST_1_3_1_ECO),$(MASK_LIST_1_3_1_STREAM_LOG),$@.new) | tee $(MASK_LIST_1_3_1_DIR)/mask_list.log
	mv $@.new $@

check-mask-list-1-3-1: $(MASK_LIST_1_3_1_DIR)/mask_list.txt
	@grep '^mask list: ' $(MASK_LIST_1_3_1_DIR)/mask_list.log

endif
