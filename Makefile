# ============================================================================
# Makefile  TLBX build, check and hand-off targets
# ============================================================================

SHELL       := /bin/bash
BUILD       ?= build
THREADS     ?= 8
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

export BUILD THREADS FLOW_HOME PLATFORM_DIR

.PHONY: all
all: place

# ---- Content stamps ---------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp holds the inputs' hashes and is rewritten only when they differ,
# and make sees the stamp's own date.
define content_stamp
	@mkdir -p $(dir $@)
	@sha1sum $(filter-out content_always,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: content_always
content_always:

include $(wildcard flow/*.mk)
include $(wildcard model/*.mk)
include $(wildcard tb/*.mk)

# ---- Checks -----------------------------------------------------------------

SIGNOFF_CONFIG = signoff/tlbx.toml
PLACED_ODB     = $(BUILD)/pnr/4_place.odb

.PHONY: test early signoff-place

# Function checks that CI runs at every landing
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

# Flow gate through placement: constraints, macros and supplies
signoff-place: $(PLACED_ODB)
	for mode in func shift; do \
	  GATE_MODE=$$mode PNR_DIR=$(BUILD)/pnr PNR_KIT=$(BUILD)/kit openroad -no_init -exit flow/place_gate.tcl \
	    > $(BUILD)/pnr/place_gate_$$mode.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|PLACE GATE)" $(BUILD)/pnr/place_gate_$$mode.log; \
	  test $$status -eq 0 || exit 1; \
	done

# ---- Own checks on their bad inputs -----------------------------------------

# Each own check must reject its bad input, and the target fails if one passes.
.PHONY: selftest
selftest: $(BUILD)/kit/approved_cells.txt $(PLACED_ODB)
	@mkdir -p $(BUILD)/selftest
	! python3 scripts/approved_cells.py --out $(BUILD)/selftest/kit tests/cases/kit_no_cells.lib \
	    > $(BUILD)/selftest/approved.log 2>&1
	! python3 scripts/audit_cells.py --approved $(BUILD)/kit/approved_cells.txt tests/cases/audit_removed_cell.v \
	    > $(BUILD)/selftest/audit.log 2>&1
	! GATE_MODE=func GATE_SDC=tests/cases/gate_unmatched.sdc PNR_DIR=$(BUILD)/pnr PNR_KIT=$(BUILD)/kit \
	    openroad -no_init -exit flow/place_gate.tcl > $(BUILD)/selftest/place_gate.log 2>&1
	grep -q "constraint matches nothing: get_ports mmu_no_such_port" $(BUILD)/selftest/place_gate.log
	! GATE_MODE=func GATE_SDC=tests/cases/gate_two_clocks.sdc PNR_DIR=$(BUILD)/pnr PNR_KIT=$(BUILD)/kit \
	    openroad -no_init -exit flow/place_gate.tcl > $(BUILD)/selftest/place_gate_clocks.log 2>&1
	grep -q "multiple clocks" $(BUILD)/selftest/place_gate_clocks.log
	@echo "selftest: every own check rejected its bad input"
