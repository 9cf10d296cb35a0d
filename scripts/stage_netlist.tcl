# ============================================================================
# stage_netlist.tcl  Verilog netlist of a saved stage database
# ============================================================================

read_db $::env(STAGE_DATABASE)
write_verilog $::env(STAGE_NETLIST)
