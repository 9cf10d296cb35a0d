# ============================================================================
# bench.mk  Verilator build and runs of the top-level testbench
# ============================================================================

BENCH_DIR      = $(BUILD)/bench
BENCH_RUNS    ?= workload peak stale parked resets aging bypass barrier stray berr dropped regs \
                 stall capture_order capture_full \
                 barrier_kind rate_kind stop_withdraw stop_lone capture_lane \
                 cap_high_word expiry_bound scrub_load lite_cut slot_expiry \
                 barrier_rate barrier_latency timeout_queue barrier_timeout \
                 stray_burst stray_train update_turn
BENCH_PERIOD  ?= 1.25
BENCH_JOBS    ?= $(THREADS)

# Plusargs of single runs, as run:plusarg. test=cap_high_word powers up from
# a random state in which the capture readout was not loaded at the first edge.
BENCH_ARGS    ?= cap_high_word:+verilator+seed+6

# The package goes first, then the rest of the RTL and the cell and macro models
BENCH_RTL     ?= rtl/tlbx_pkg.sv $(filter-out rtl/tlbx_pkg.sv,$(wildcard rtl/*.sv))
BENCH_MODELS  ?= $(wildcard sim/*.v sim/*.sv)
BENCH_TB       = tb/tlbx_tb_pkg.sv tb/tlbx_tb_lite.sv tb/tlbx_tb_memory.sv \
                 tb/tlbx_tb_mmu.sv tb/tlbx_tb_reference.sv tb/tlbx_tb.sv

# Random initial values stand in for the random start of a gate-level run.
# The C++ is compiled at -O0, which builds in under a minute against several
# minutes at -Os, and the runs stay short enough either way.
BENCH_FLAGS    = --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
                 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
                 --x-assign unique --x-initial unique --top-module tlbx_tb

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/obj/tlbx_tb

$(BENCH_DIR)/obj/tlbx_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj -o tlbx_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line, Verilator's closing report aside, is BENCH PASS
bench: bench-build
	@rm -f $(BENCH_DIR)/*.result
	@printf '%s\n' $(BENCH_RUNS) | xargs -P $(BENCH_JOBS) -I{} bash -c ' \
	  dir=$(BENCH_DIR); start=$$(date +%s%N); \
	  args=$$(printf "%s\n" $(BENCH_ARGS) | sed -n "s/^{}://p"); \
	  $$dir/obj/tlbx_tb +test={} +verilator+rand+reset+2 +period_ns=$(BENCH_PERIOD) $$args > $$dir/{}.log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v "^- \|^FIGURE " $$dir/{}.log | grep -v "^\s*$$" | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal" $$dir/{}.log; \
	  then verdict=passed; else verdict=failed; fi; \
	  printf "%-14s %-7s %6d ms  %s\n" {} $$verdict $$ms "$$(grep -h "^FIGURE" $$dir/{}.log | tr "\n" " ")" \
	    > $$dir/{}.result'
	@cat $(BENCH_DIR)/*.result
	@passed=$$(cat $(BENCH_DIR)/*.result | grep -c " passed "); \
	 failed=$$(cat $(BENCH_DIR)/*.result | grep -c " failed "); \
	 echo "$$passed passed, $$failed failed"; \
	 test $$failed -eq 0
