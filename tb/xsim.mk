# ============================================================================
# xsim.mk  Four-state reset simulation of a netlist under Icarus
# ============================================================================

XSIM_DIR      = $(BUILD)/xsim/$(notdir $(basename $(XSIM_NETLIST)))
XSIM_NETLIST ?= $(SYNTH_DIR)/tlbx.v
XSIM_MODELS   = $(wildcard sim/*.v sim/*.sv)
XSIM_BAD_CELL = tests/cases/xsim_sync_without_async_reset.v

# Cell functions come from the typical Liberty of the approved kit. The
# corner does not matter because the models carry no delay.
CELL_LIBERTY  = $(wildcard $(KIT_DIR)/lib/*_TT_*.lib*)

.PHONY: xsim xsim_selftest

$(XSIM_DIR)/cells.v: $(XSIM_NETLIST) $(XSIM_MODELS) scripts/cell_models.py $(KIT_DIR)/approved_cells.txt
	python3 scripts/cell_models.py --out $@ --netlist $(XSIM_NETLIST) \
	  $(addprefix --liberty ,$(CELL_LIBERTY)) $(addprefix --models ,$(XSIM_MODELS))

# A run passes when its last line is XSIM PASS
xsim: $(XSIM_DIR)/cells.v tb/tlbx_xsim.sv
	iverilog -g2012 -o $(XSIM_DIR)/xsim.vvp -s tlbx_xsim \
	  tb/tlbx_xsim.sv $(XSIM_NETLIST) $(XSIM_DIR)/cells.v $(XSIM_MODELS) \
	  > $(XSIM_DIR)/build.log 2>&1 || { tail -20 $(XSIM_DIR)/build.log; exit 1; }
	vvp -n $(XSIM_DIR)/xsim.vvp > $(XSIM_DIR)/xsim.log 2>&1; \
	  grep "^XSIM" $(XSIM_DIR)/xsim.log | tail -24; \
	  test "$$(grep "^XSIM" $(XSIM_DIR)/xsim.log | tail -n 1)" = "XSIM PASS"

# The synchronizer cell with its asynchronous pins made synchronous must
# leave every ready and valid output unknown when the resets assert
xsim_selftest: $(XSIM_DIR)/cells.v tb/tlbx_xsim.sv $(XSIM_BAD_CELL)
	iverilog -g2012 -o $(XSIM_DIR)/selftest.vvp -s tlbx_xsim \
	  tb/tlbx_xsim.sv $(XSIM_NETLIST) $(XSIM_DIR)/cells.v \
	  $(filter-out sim/DFFASRHQNx1_ASAP7_75t_R.sv,$(XSIM_MODELS)) $(XSIM_BAD_CELL) \
	  > $(XSIM_DIR)/selftest_build.log 2>&1 || { tail -20 $(XSIM_DIR)/selftest_build.log; exit 1; }
	vvp -n $(XSIM_DIR)/selftest.vvp +cycles=200 > $(XSIM_DIR)/selftest.log 2>&1; true
	grep -q "mmu_inv_valid is x, unknown after reset asserted" $(XSIM_DIR)/selftest.log
	grep -q "lite_rvalid is x, unknown after reset asserted" $(XSIM_DIR)/selftest.log
	test "$$(grep "^XSIM" $(XSIM_DIR)/selftest.log | tail -n 1)" = "XSIM FAIL"
	@echo "xsim_selftest: the four-state simulation rejected a synchronizer without asynchronous reset"
