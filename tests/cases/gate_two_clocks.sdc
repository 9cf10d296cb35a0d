# Self-test case for flow/place_gate.tcl: the functional constraints with a
# second clock on the core_clk port, so that every core_clk register has two
# clocks arriving. The gate must fail on it.
source sdc/tlbx_func.sdc
create_clock -name second_core_clk -period 1250 -add [get_ports core_clk]
