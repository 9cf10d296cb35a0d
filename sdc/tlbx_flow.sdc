# ============================================================================
# tlbx_flow.sdc  Constraints that the layout flow repairs against
# ============================================================================
#
# Not a sign-off mode. Sign-off times the func and shift modes apart, each
# with scan_en and scan_mode held by case analysis. The flow repairs against
# one set of constraints, so it reads the functional ones with both controls
# left free:
#
# - scan_en becomes a net that repair_design buffers. Held constant, it was
#   left alone, and its 9,579 scan-enable pins read up to 739 ns of slew in
#   the sign-off timing run on route-1.
# - Once the tree is built, scan_clk is a clock beside core_clk, so that hold
#   repair also sees the shift clocking, in which the AXI4-Lite tree is fed
#   from scan_clk without the divider. Without it, sign-off's shift mode
#   missed hold on 249 endpoints at FF, by up to 94.5 ps, on route-1.
# - The scan inputs are timed on scan_clk, as in the shift mode. Left false,
#   as in the functional mode, their paths got no hold repair, and sign-off's
#   shift mode missed hold from scan_in by up to 32.6 ps at FF on route-3.

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set ::tlbx_flow_scan_clock 1
} else {
  set ::tlbx_flow_scan_clock 0
}

source [file join [file dirname [info script]] tlbx_func.sdc]

unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

# With scan_mode free, core_clk would also reach the AXI4-Lite tree through
# the scan input of its root multiplexer, which takes the core root. In the
# functional mode only the divider clocks that tree, so core_clk stops there.
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] \
  [get_pins u_clocks.u_lite_mux.u_cell/B1]

# False path: scan_en and scan_mode are static test controls, held by case
# analysis in every sign-off mode, so no path from them is ever timed there.
# Here they only need their nets repaired for slew and capacitance.
set_false_path -from [get_ports {scan_en scan_mode}]

if {$::tlbx_flow_scan_clock} {
  # The shift clock of the shift mode, on both root multiplexers. A session
  # that read these constraints before the tree gave the port a data budget.
  unset_input_delay -clock [get_clocks lite_clk] [get_ports scan_clk]
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_clk]
  set_clock_uncertainty -setup 35 [get_clocks scan_clk]
  set_clock_uncertainty -hold  8  [get_clocks scan_clk]

  # Only one clock drives the trees at a time: scan_mode selects it.
  set_clock_groups -physically_exclusive \
    -group [get_clocks scan_clk] -group [get_clocks {core_clk lite_clk}]

  # The shift mode's port budgets, added beside the functional ones.
  set scan_outside [at_mean_arrival scan_clk]
  set shift_inputs  [get_ports {mmu_* xtrig_* axi_* lite_*} -filter "direction == input"]
  set shift_outputs [get_ports {mmu_* xtrig_* axi_* lite_* core_lite_phase} -filter "direction == output"]

  set_input_delay  {*}$scan_outside -max 1250 [get_ports scan_in*]
  set_input_delay  {*}$scan_outside -min 0    [get_ports scan_in*]
  set_input_delay  {*}$scan_outside -max 1250 -add_delay $shift_inputs
  set_input_delay  {*}$scan_outside -min 0    -add_delay $shift_inputs
  set_output_delay {*}$scan_outside -max 1250 -add_delay $shift_outputs
  set_output_delay {*}$scan_outside -min 0    -add_delay $shift_outputs
}
