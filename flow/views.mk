# ============================================================================
# views.mk  Hand-off views and the whole sign-off run
# ============================================================================

VIEWS_DIR ?= $(BUILD)/views

export VIEWS_DIR

.PHONY: views signoff

# ---- Hand-off views ---------------------------------------------------------

# Each corner's timing view is written in a session of its own.
$(VIEWS_DIR)/tlbx_%.lib: $(PNR_DIR)/6_final.odb flow/views.tcl $(FUNC_SDC)
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* $(OPENROAD) -no_init -exit -log $(VIEWS_DIR)/views_$*.log flow/views.tcl > /dev/null

views: $(VIEWS_DIR)/tlbx_SS.lib $(VIEWS_DIR)/tlbx_FF.lib $(PNR_DIR)/6_final.gds
	cp $(PNR_DIR)/6_final.gds $(VIEWS_DIR)/tlbx.gds
	cp sdc/tlbx_func.sdc sdc/tlbx_shift.sdc $(VIEWS_DIR)/
	cp $(PNR_DIR)/scan_chains.txt $(VIEWS_DIR)/tlbx_scan_chains.txt
	python3 scripts/audit_cells.py --approved $(PNR_KIT)/approved_cells.txt $(VIEWS_DIR)/tlbx.v \
	  > $(VIEWS_DIR)/tlbx_audit.txt
	cat $(VIEWS_DIR)/tlbx_audit.txt

# ---- Sign-off ---------------------------------------------------------------

# Every stage is rebuilt from the committed files, then the sign-off command
# and the project's own checks run. Each one runs even when an earlier one
# failed, and the target fails if any of them did.
SIGNOFF_OWN_CHECKS ?= checks scan_sim scan_sim_selftest xsim xsim_selftest idle_power idle_power_selftest

# A whole run renews runs/signoff.csv, which is then committed with its record.
SIGNOFF_FLAGS ?= --record

signoff: views
	@set -o pipefail; status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff_run.log || status=1; \
	$(MAKE) -k $(SIGNOFF_OWN_CHECKS) XSIM_NETLIST=$(VIEWS_DIR)/tlbx.v POWER_NETLIST=$(VIEWS_DIR)/tlbx.v \
	  POWER_SPEF=$(VIEWS_DIR)/tlbx_SS.spef 2>&1 | tee $(BUILD)/signoff_checks.log || status=1; \
	exit $$status
