# ============================================================================
# scan_netlist.tcl  Netlist of a placed or routed database for scan
# ============================================================================

# SCAN_ODB, SCAN_NETLIST, and SCAN_PATCH for a Tcl edit before writing

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

if {[info exists ::env(SCAN_PATCH)] && $::env(SCAN_PATCH) ne ""} {
  source $::env(SCAN_PATCH)
}

source [file dirname [info script]]/../flow/physical_cells.tcl

write_verilog -remove_cells [physical_masters] $::env(SCAN_NETLIST)
