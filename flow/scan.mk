# ============================================================================
# scan.mk  Chain description and scan shift simulation
# ============================================================================

SCAN_ODB    ?= $(BUILD)/pnr/6_final.odb
SCAN_CHAINS ?= $(dir $(SCAN_ODB))scan_chains.txt
SCAN_DIR    ?= $(BUILD)/scan_sim
VERILATOR   ?= verilator

.PHONY: scan_chains scan_sim scan_sim_selftest

# ---- Chain description ------------------------------------------------------

scan_chains: $(BUILD)/pnr/4_place.odb
	mkdir -p views
	cp $(BUILD)/pnr/scan_chains.txt views/tlbx_scan_chains.txt

# ---- Shift simulation -------------------------------------------------------

$(SCAN_DIR)/cells.v: scripts/scan_cell_models.tcl $(BUILD)/kit/approved_cells.txt
	mkdir -p $(SCAN_DIR)
	PNR_KIT=$(BUILD)/kit SCAN_MODELS=$@ yosys -q -c scripts/scan_cell_models.tcl > $(SCAN_DIR)/cells.log 2>&1

# $(1) run folder, $(2) netlist patch
define scan_shift
	rm -rf $(SCAN_DIR)/$(1)
	mkdir -p $(SCAN_DIR)/$(1)
	SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_PATCH=$(2) SCAN_NETLIST=$(SCAN_DIR)/$(1)/tlbx.v \
	  openroad -no_init -exit scripts/scan_netlist.tcl > $(SCAN_DIR)/$(1)/netlist.log 2>&1
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module scan_shift_tb -Mdir $(SCAN_DIR)/$(1)/obj --build-jobs $(THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
	  $(SCAN_DIR)/cells.v sim/fakeram_256x128.v sim/fakeram_256x64.v $(SCAN_DIR)/$(1)/tlbx.v \
	  scripts/scan_shift_tb.sv > $(SCAN_DIR)/$(1)/verilator.log 2>&1
	$(SCAN_DIR)/$(1)/obj/Vscan_shift_tb +chains=$(SCAN_CHAINS) > $(SCAN_DIR)/$(1)/shift.log 2>&1
	grep -E "^(chain|SCAN)" $(SCAN_DIR)/$(1)/shift.log
endef

scan_sim: $(SCAN_DIR)/cells.v $(SCAN_ODB)
	$(call scan_shift,chains,)
	grep -q "^SCAN PASS" $(SCAN_DIR)/chains/shift.log

# Two chains with their scan inputs swapped must fail
scan_sim_selftest: $(SCAN_DIR)/cells.v $(SCAN_ODB)
	$(call scan_shift,swapped,tests/cases/scan_swapped_si.tcl)
	grep -q "^SCAN FAIL" $(SCAN_DIR)/swapped/shift.log
	grep -q "^swapped SI of" $(SCAN_DIR)/swapped/netlist.log
