# Release 1.3: a metal-only ECO on the spares of the routed 1.2 top. Its
# function is release 1.1's patched RTL, model and bench with the 1.3 patch
# on top; the frozen sources and 1.1's copy stay as they are.
ifndef METAL_ECO_MK
METAL_ECO_MK := 1

include flow/eco.mk
include flow/lib.mk

ECO13_LEVEL := tme_top_1_3
ECO13_DIR   := $(BUILD)/$(ECO13_LEVEL)
ECO13_SRC   := $(ECO13_DIR)/src
ECO13_PATCH := eco/zero_length_revision.patch
ECO13_SYNTH := $(ECO13_DIR)/1_synth.v

.PHONY: eco-1-3-sources

# 1.1's patched copy, then the 1.3 patch; made again whenever either patch
# or a frozen source changes
$(eval $(call hash,eco13_sources,$(ECO13_PATCH) $(ECO_PATCH) $(ECO_FROZEN)))
$(ECO13_SRC)/applied.txt: $(BUILD)/hash/eco13_sources.sha $(ECO_SRC)/applied.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(@D)/
	patch -p1 --no-backup-if-mismatch -d $(@D) < $(ECO13_PATCH) > $@.new
	mv $@.new $@

eco-1-3-sources: $(ECO13_SRC)/applied.txt

# The patch's routed nets spliced into the patched DEF, every other line
# held to the 1.2 top's
ECO13_SPLICE := flow/tme_top/splice_def.py
$(eval $(call hash,eco13_splice,$(ECO13_SPLICE) $(ECO13_DIR)/6_1_patched.def $(ECO13_DIR)/6_2_patch_routed.def \
	$(ECO13_DIR)/reports/patch_nets.txt $(BUILD)/tme_top_1_2/6_final.def))
$(ECO13_DIR)/6_final.def: $(BUILD)/hash/eco13_splice.sha
	python3 $(ECO13_SPLICE) --start $(BUILD)/tme_top_1_2/6_final.def --patched $(ECO13_DIR)/6_1_patched.def \
	  --routed $(ECO13_DIR)/6_2_patch_routed.def --nets $(ECO13_DIR)/reports/patch_nets.txt --out $@.new \
	  | tee $(ECO13_DIR)/reports/splice.txt
	mv $@.new $@

# GDS of the 1.3 top, with the 1.2 matcher's
.PHONY: gds-eco-1-3
$(eval $(call hash,eco13_gds,flow/common/stream.py $(ECO13_DIR)/6_final.def $(GDS_CELL_GDS) \
	$(BUILD)/tme_matcher_1_2/6_final.gds $(BUILD)/tme_matcher_1_2/views/tme_matcher.lef))
$(ECO13_DIR)/6_final.gds: $(BUILD)/hash/eco13_gds.sha
	$(call stream_gds,$(ECO13_DIR)/6_final.def,$(GDS_CELL_LEFS) $(BUILD)/tme_matcher_1_2/views/tme_matcher.lef,\
	  $(GDS_CELL_GDS) $(BUILD)/tme_matcher_1_2/6_final.gds)

gds-eco-1-3: $(ECO13_DIR)/6_final.gds

# Audit of the 1.3 netlist, SLVT share included, and the floorplan targets
# on its final DEF
.PHONY: check-audit-1-3 check-floorplan-1-3
AUDIT_1_3_DIR     := $(BUILD)/audit_1_3
FLOORPLAN_1_3_DIR := $(BUILD)/floorplan_1_3

check-audit-1-3: $(LIB_ALLOWED) $(ECO13_DIR)/6_final.v
	@mkdir -p $(AUDIT_1_3_DIR)
	tclsh checks/cell_audit.tcl -top tme_top -block tme_matcher $(ECO13_DIR)/6_final.v $(LIB_ALLOWED) | tee $(AUDIT_1_3_DIR)/tme_top.txt

check-floorplan-1-3: $(ECO13_DIR)/6_final.def $(BUILD)/tme_matcher_1_2/views/tme_matcher.lef
	@mkdir -p $(FLOORPLAN_1_3_DIR)
	CHECK_LEVEL=tme_top CHECK_DEF=$(ECO13_DIR)/6_final.def CHECK_BLOCKS=$(BUILD)/tme_matcher_1_2/views/tme_matcher.lef \
	  openroad -no_init -no_splash -exit checks/floorplan_targets.tcl | tee $(FLOORPLAN_1_3_DIR)/tme_top.log

# Which DRC windows of the 1.3 top's sign-off run held patch wiring; the
# run must have ended first
.PHONY: patch-windows patch-windows-selftest
PYTHON_EXE ?= python3
PATCH_WINDOWS_DRC := $(BUILD)/signoff/tme_top-1_3/drc
patch-windows: $(ECO13_DIR)/6_final.def $(ECO13_DIR)/reports/patch_nets.txt
	$(PYTHON_EXE) checks/patch_drc_windows.py --def $(ECO13_DIR)/6_final.def --nets $(ECO13_DIR)/reports/patch_nets.txt \
	  --drc $(PATCH_WINDOWS_DRC) --out $(ECO13_DIR)/reports/patch_drc_windows.txt
	grep -c ',no$$' $(ECO13_DIR)/reports/patch_drc_windows.txt || true

# The report must fail on a net that the DEF lacks and on a run without
# window files
PATCH_WINDOWS_SELFTEST := $(BUILD)/patch_windows_selftest
patch-windows-selftest: $(ECO13_DIR)/6_final.def $(ECO13_DIR)/reports/patch_nets.txt
	@rm -rf $(PATCH_WINDOWS_SELFTEST)
	@mkdir -p $(PATCH_WINDOWS_SELFTEST)/empty
	@(cat $(ECO13_DIR)/reports/patch_nets.txt; echo eco_1_3_planted_net) > $(PATCH_WINDOWS_SELFTEST)/nets.txt
	@failed=""; \
	for case in "nets:$(PATCH_WINDOWS_SELFTEST)/nets.txt:$(PATCH_WINDOWS_DRC):patch nets are not in" \
	    "windows:$(ECO13_DIR)/reports/patch_nets.txt:$(PATCH_WINDOWS_SELFTEST)/empty:no window files"; do \
	  IFS=: read -r name nets drc reason <<< "$$case"; \
	  if $(PYTHON_EXE) checks/patch_drc_windows.py --def $(ECO13_DIR)/6_final.def --nets $$nets --drc $$drc \
	      --out $(PATCH_WINDOWS_SELFTEST)/$$name.txt > $(PATCH_WINDOWS_SELFTEST)/$$name.log 2>&1; then \
	    echo "$$name: passed the planted fault"; failed="$$failed $$name"; \
	  elif ! grep -q "FAIL .*$$reason" $(PATCH_WINDOWS_SELFTEST)/$$name.log; then \
	    echo "$$name: failed for another reason: $$(tail -n 1 $(PATCH_WINDOWS_SELFTEST)/$$name.log)"; failed="$$failed $$name"; \
	  else \
	    echo "$$name: caught: $$(tail -n 1 $(PATCH_WINDOWS_SELFTEST)/$$name.log)"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "patch windows self-test failed:$$failed"; exit 1; fi

endif
