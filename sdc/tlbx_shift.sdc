# ============================================================================
# tlbx_shift.sdc  Scan shift mode constraints
# ============================================================================

# ---- Scan clock -------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# ---- Uncertainty and tree ---------------------------------------------------

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---- Mode -------------------------------------------------------------------

# Case analysis: scan_clk drives both root multiplexers, which also takes the
# divider out of the AXI4-Lite tree.
set_case_analysis 1 [get_ports scan_mode]

# Case analysis: every clock gate is held open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# ---- Port drivers and loads -------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# ---- Derates ----------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they carry twice the derate.
foreach macro {fakeram_256x128 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ---- Port budgets -----------------------------------------------------------

source /opt/signoff/sdc.tcl

set scan_outside [at_mean_arrival scan_clk]

# ---- Scan chains, south edge ------------------------------------------------

set_input_delay  {*}$scan_outside -max 1250 [get_ports scan_in*]
set_input_delay  {*}$scan_outside -min 0    [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 1250 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0    [get_ports scan_out*]

# ---- Functional ports -------------------------------------------------------

# Every register shifts, so the functional ports move with scan_clk as well
# and keep the same budget as the chains. core_clk is plain data here.
set other_inputs  [get_ports {core_clk mmu_* xtrig_* axi_* lite_*} -filter "direction == input"]
set other_outputs [get_ports {mmu_* xtrig_* axi_* lite_* core_lite_phase} -filter "direction == output"]

set_input_delay  {*}$scan_outside -max 1250 $other_inputs
set_input_delay  {*}$scan_outside -min 0    $other_inputs
set_output_delay {*}$scan_outside -max 1250 $other_outputs
set_output_delay {*}$scan_outside -min 0    $other_outputs

# ---- Resets -----------------------------------------------------------------

set_input_delay {*}$scan_outside 0 [get_ports {rst_n rst_lite_n}]

set resets [get_ports {rst_n rst_lite_n}]

# Both resets assert asynchronously at the synchronizers and release through
# them, so the pin-to-synchronizer delay is bounded to one core cycle instead
# of being timed against a clock.
set_max_delay 1250 -ignore_clock_latency -from $resets

# Hold is not checked from the reset pins, because release is timed by the
# synchronizer's own stages.
set_false_path -hold -from $resets

# Asynchronous: rst_lite_n also reaches the D pin of the first stage of the
# core-side AXI4-Lite reset synchronizer, which samples it on scan_clk in
# this mode and may go metastable until its second stage. The delay keeps the
# functional mode's bound of one core cycle. Hold is left out by the false
# path above.
set lite_core_sample [get_pins u_clocks.u_lite_core_sync.g_stage?0?.g_set_pin.u_flop/D]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_lite_n] -to $lite_core_sample
