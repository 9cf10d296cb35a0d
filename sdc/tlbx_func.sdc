# ============================================================================
# tlbx_func.sdc  Functional mode constraints
# ============================================================================

# ---- Core clock -------------------------------------------------------------

create_clock -name core_clk -period 1250 [get_ports core_clk]

# ---- AXI4-Lite clock --------------------------------------------------------

set lite_buffer [get_cells -hierarchical *u_lite_buf.u_cell]
set lite_root   [get_pins -of_objects $lite_buffer -filter "direction == output"]

# Generated clock on an inner pin: the divide-by-2 is taken at the buffer
# after the divider flop, because the tree builder fails on a clock defined
# on the flop's own output.
create_generated_clock -name lite_clk -source [get_ports core_clk] -divide_by 2 $lite_root

# ---- Uncertainty and tree ---------------------------------------------------

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---- Mode -------------------------------------------------------------------

# Case analysis: functional mode keeps both root multiplexers on core_clk.
set_case_analysis 0 [get_ports scan_mode]

# Case analysis: every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ---- Port drivers and loads -------------------------------------------------

# Hand-off timing views are written without drivers, which the top supplies.
if {![info exists ::tlbx_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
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

set core_outside [at_mean_arrival core_clk]
set lite_outside [at_mean_arrival lite_clk]

# ---- MMU and cross-trigger, west edge ---------------------------------------

set west_inputs  [get_ports {mmu_* xtrig_*} -filter "direction == input"]
set west_outputs [get_ports {mmu_* xtrig_*} -filter "direction == output"]

set_input_delay  {*}$core_outside -max 440 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 440 $west_outputs
set_output_delay {*}$core_outside -min 0   $west_outputs

# ---- AXI4 write master, north edge ------------------------------------------

set north_inputs  [get_ports axi_* -filter "direction == input"]
set north_outputs [get_ports axi_* -filter "direction == output"]

set_input_delay  {*}$core_outside -max 680 $north_inputs
set_input_delay  {*}$core_outside -min 0   $north_inputs
set_output_delay {*}$core_outside -max 680 $north_outputs
set_output_delay {*}$core_outside -min 0   $north_outputs

# ---- AXI4-Lite slave, south edge --------------------------------------------

set lite_inputs  [get_ports lite_* -filter "direction == input"]
set lite_outputs [get_ports lite_* -filter "direction == output"]

set_input_delay  {*}$lite_outside -max 1250 $lite_inputs
set_input_delay  {*}$lite_outside -min 0    $lite_inputs
set_output_delay {*}$lite_outside -max 1250 $lite_outputs
set_output_delay {*}$lite_outside -min 0    $lite_outputs

# The phase output is a core_clk flop that the AXI4-Lite master samples on
# its own copy of the core clock, so it takes the west-edge budget of 440 ps.
set_output_delay {*}$core_outside -max 440 [get_ports core_lite_phase]
set_output_delay {*}$core_outside -min 0   [get_ports core_lite_phase]

# ---- Scan ports, south edge -------------------------------------------------

# The scan ports sit beside the AXI4-Lite slave and take its clock and budget
# while the block is in functional mode. scan_clk is plain data here. The
# layout flow's own constraints make scan_clk a clock once the tree is built
# and time the scan inputs on it, so they ask for those ports to be left out
# of this budget.
set flow_scan_clock [expr {[info exists ::tlbx_flow_scan_clock] && $::tlbx_flow_scan_clock}]
if {$flow_scan_clock} {
  set scan_inputs [get_ports {scan_en scan_mode}]
} else {
  set scan_inputs [get_ports {scan_clk scan_in* scan_en scan_mode}]
}
set scan_outputs [get_ports scan_out*]

set_input_delay  {*}$lite_outside -max 1250 $scan_inputs
set_input_delay  {*}$lite_outside -min 0    $scan_inputs
set_output_delay {*}$lite_outside -max 1250 $scan_outputs
set_output_delay {*}$lite_outside -min 0    $scan_outputs

# False path: functional mode holds scan_en at 0, so no flop ever captures a
# scan input and no scan output is read. Both are timed in shift mode, on
# scan_clk, where the chains carry data.
if {!$flow_scan_clock} {
  set_false_path -from [get_ports scan_in*]
}
set_false_path -to   $scan_outputs

# ---- Resets -----------------------------------------------------------------

set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$lite_outside 0 [get_ports rst_lite_n]

set resets [get_ports {rst_n rst_lite_n}]

# Both resets assert asynchronously at the synchronizers and release through
# them, so the pin-to-synchronizer delay is bounded to one core cycle instead
# of being timed against a clock.
set_max_delay 1250 -ignore_clock_latency -from $resets

# Hold is not checked from the reset pins, because release is timed by the
# synchronizer's own stages.
set_false_path -hold -from $resets

# Asynchronous: rst_lite_n also reaches the D pin of the first stage of the
# core-side AXI4-Lite reset synchronizer, which samples it on core_clk in
# both directions and may go metastable until its second stage. The delay is
# bounded to one core cycle, which the minimum length of rst_lite_n allows
# for. Hold is left out by the false path above.
set lite_core_sample [get_pins u_clocks.u_lite_core_sync.g_stage?0?.g_set_pin.u_flop/D]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_lite_n] -to $lite_core_sample
