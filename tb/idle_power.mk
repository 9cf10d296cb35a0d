# ============================================================================
# idle_power.mk  Idle and full-load standard-cell power of a netlist
# ============================================================================

POWER_DIR      = $(BUILD)/idle_power/$(notdir $(basename $(POWER_NETLIST)))
POWER_NETLIST ?= $(BUILD)/pnr/6_final.v
POWER_SPEF    ?= $(BUILD)/pnr/6_final.spef
POWER_SDC     ?= sdc/tlbx_func.sdc
POWER_SCOPE    = tlbx_power_top/bench/dut
POWER_MODELS   = $(wildcard sim/*.v sim/*.sv)
POWER_TB       = $(BENCH_TB) tb/tlbx_power_top.sv
POWER_BAD_IDLE = tests/cases/idle_power_sparse.saif
POWER_BAD_SPEF = tests/cases/idle_power_missing_instance.spef

# Tracing needs --trace-underscore, because the netlist's own nets and cells
# are named _N_. V3Gate is switched off: with it, Verilator 5.046 stops with an
# internal error in V3Localize when the bench is traced.
POWER_FLAGS    = --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
                 --timescale 1ns/1ps --trace-saif --trace-underscore -fno-gate \
                 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 \
                 --x-assign unique --x-initial unique --top-module tlbx_power_top

POWER_STA      = POWER_KIT=$(KIT_DIR) POWER_NETLIST=$(POWER_NETLIST) POWER_SDC=$(POWER_SDC) \
                 POWER_SCOPE=$(POWER_SCOPE) POWER_REPORTS=$(POWER_DIR)

.PHONY: idle_power idle_power_selftest

# ---- Gate-level bench -------------------------------------------------------

$(POWER_DIR)/cells.v: $(POWER_NETLIST) $(POWER_MODELS) scripts/cell_models.py $(KIT_DIR)/approved_cells.txt
	python3 scripts/cell_models.py --out $@ --netlist $(POWER_NETLIST) \
	  $(addprefix --liberty ,$(CELL_LIBERTY)) $(addprefix --models ,$(POWER_MODELS))

$(POWER_DIR)/obj/power_tb: $(POWER_DIR)/cells.v $(POWER_NETLIST) $(POWER_MODELS) $(POWER_TB)
	verilator $(POWER_FLAGS) -Mdir $(POWER_DIR)/obj -o power_tb \
	  rtl/tlbx_pkg.sv $(POWER_NETLIST) $(POWER_DIR)/cells.v $(POWER_MODELS) $(POWER_TB) \
	  > $(POWER_DIR)/build.log 2>&1 || { tail -40 $(POWER_DIR)/build.log; exit 1; }

# ---- Activity windows -------------------------------------------------------

$(POWER_DIR)/full.saif: $(POWER_DIR)/obj/power_tb scripts/record_activity.py
	python3 scripts/record_activity.py --bench $< --run "+test=workload" \
	  --start load_start_ns --end load_end_ns --scope $(POWER_SCOPE) --out $@

$(POWER_DIR)/idle.saif: $(POWER_DIR)/obj/power_tb scripts/record_activity.py
	python3 scripts/record_activity.py --bench $< --run "+test=parked" \
	  --start idle_start_ns --end idle_end_ns --scope $(POWER_SCOPE) --out $@

# ---- Power ------------------------------------------------------------------

# A parasitic line that names a cell, net or pin missing from the netlist
# leaves its net partly annotated, so the figures are not taken.
idle_power: $(POWER_DIR)/full.saif $(POWER_DIR)/idle.saif scripts/idle_power.tcl
	$(POWER_STA) POWER_SPEF=$(POWER_SPEF) \
	  POWER_FULL_SAIF=$(POWER_DIR)/full.saif POWER_IDLE_SAIF=$(POWER_DIR)/idle.saif \
	  sta -no_splash -threads $(THREADS) -exit scripts/idle_power.tcl > $(POWER_DIR)/idle_power.log 2>&1; \
	  status=$$?; grep -v "^Warning" $(POWER_DIR)/idle_power.log | tail -8; \
	  unread=$$(grep -cE "^Warning [0-9]+: .*\.spef line [0-9]+" $(POWER_DIR)/idle_power.log); \
	  if [ "$$unread" -ne 0 ]; then echo "IDLE POWER FAIL: $$unread parasitic lines name objects that are not in the netlist"; exit 1; fi; \
	  exit $$status

# The check must reject an idle activity that leaves most pins unannotated,
# the full-load activity taken as idle, and parasitics that name a cell
# missing from the netlist
idle_power_selftest: $(POWER_DIR)/full.saif $(POWER_DIR)/idle.saif scripts/idle_power.tcl $(POWER_BAD_IDLE) $(POWER_BAD_SPEF)
	@mkdir -p $(POWER_DIR)/selftest
	! $(POWER_STA) POWER_REPORTS=$(POWER_DIR)/selftest POWER_SPEF= \
	  POWER_FULL_SAIF=$(POWER_DIR)/full.saif POWER_IDLE_SAIF=$(POWER_BAD_IDLE) \
	  sta -no_splash -threads $(THREADS) -exit scripts/idle_power.tcl > $(POWER_DIR)/selftest/sparse.log 2>&1
	grep -q "IDLE POWER FAIL: idle activity covers" $(POWER_DIR)/selftest/sparse.log
	! $(POWER_STA) POWER_REPORTS=$(POWER_DIR)/selftest POWER_SPEF= \
	  POWER_FULL_SAIF=$(POWER_DIR)/full.saif POWER_IDLE_SAIF=$(POWER_DIR)/full.saif \
	  sta -no_splash -threads $(THREADS) -exit scripts/idle_power.tcl > $(POWER_DIR)/selftest/ratio.log 2>&1
	grep -q "idle share 100.0% of full load" $(POWER_DIR)/selftest/ratio.log
	! $(MAKE) --no-print-directory idle_power POWER_SPEF=$(POWER_BAD_SPEF) > $(POWER_DIR)/selftest/spef.log 2>&1
	grep -qE "IDLE POWER FAIL: [1-9][0-9]* parasitic lines name objects" $(POWER_DIR)/selftest/spef.log
	@echo "idle_power_selftest: the power check rejected all three bad inputs"
