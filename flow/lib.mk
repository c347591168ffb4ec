# Restricted library and cell-list audit
ifndef RESTRICTED_LIB_MK
RESTRICTED_LIB_MK := 1

ASAP7_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
LIB_BUILD      := $(BUILD)/lib
LIB_ALLOWED    := $(LIB_BUILD)/allowed_cells.txt
LIB_KIT_FILES  := $(sort $(wildcard $(ASAP7_PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_*_nldm_2*.lib*) \
                    $(wildcard $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                    $(ASAP7_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(ASAP7_PLATFORM)/lib/NLDM/fakeram_256x128.lib)

.PHONY: lib check-audit check-audit-matcher check-audit-top check-audit-selftest check-audit-eco

include flow/eco.mk

# Restricted Liberty, per corner
$(eval $(call hash,lib,flow/restricted_lib.tcl $(LIB_KIT_FILES)))

$(LIB_ALLOWED): $(BUILD)/hash/lib.sha
	tclsh flow/restricted_lib.tcl $(ASAP7_PLATFORM) $(LIB_BUILD)

lib: $(LIB_ALLOWED)

# Audit of the final netlists; AUDIT_STAGE=1_synth audits synthesis
AUDIT_STAGE ?= 6_final

check-audit: check-audit-matcher check-audit-top

check-audit-matcher: $(LIB_ALLOWED)
	tclsh checks/cell_audit.tcl -top tme_matcher $(BUILD)/tme_matcher/$(AUDIT_STAGE).v $(LIB_ALLOWED)

# The matchers are audited at their own level
check-audit-top: $(LIB_ALLOWED)
	tclsh checks/cell_audit.tcl -top tme_top -block tme_matcher $(BUILD)/tme_top/$(AUDIT_STAGE).v $(LIB_ALLOWED)

# Release 1.1: the top's netlist of the ECO, audited as the 1.0 top is
AUDIT_ECO_DIR := $(BUILD)/audit_eco

check-audit-eco: $(LIB_ALLOWED) $(ECO_DIR)/$(AUDIT_STAGE).v
	@mkdir -p $(AUDIT_ECO_DIR)
	tclsh checks/cell_audit.tcl -top tme_top -block tme_matcher $(ECO_DIR)/$(AUDIT_STAGE).v $(LIB_ALLOWED) | tee $(AUDIT_ECO_DIR)/tme_top.txt

# The audit must catch the planted faults, each for its own reason
check-audit-selftest: $(LIB_ALLOWED)
	@mkdir -p $(BUILD)/audit
	@if tclsh checks/cell_audit.tcl tests/cases/audit_bad_netlist.v $(LIB_ALLOWED) > $(BUILD)/audit/bad_netlist.log 2>&1; then \
	  cat $(BUILD)/audit/bad_netlist.log; echo "audit self-test: barred cells passed"; exit 1; fi
	@grep -qx 'outside the list 4' $(BUILD)/audit/bad_netlist.log || \
	  { cat $(BUILD)/audit/bad_netlist.log; echo "audit self-test: the four barred cells were not counted"; exit 1; }
	@if tclsh checks/cell_audit.tcl tests/cases/audit_slvt_netlist.v $(LIB_ALLOWED) > $(BUILD)/audit/slvt_netlist.log 2>&1; then \
	  cat $(BUILD)/audit/slvt_netlist.log; echo "audit self-test: an SLVT share of 50% passed"; exit 1; fi
	@grep -q '^SLVT share *50.00%' $(BUILD)/audit/slvt_netlist.log || \
	  { cat $(BUILD)/audit/slvt_netlist.log; echo "audit self-test: the SLVT share was not measured"; exit 1; }
	@echo "audit self-test: both planted netlists failed as they should"

endif
