# ============================================================================
# scan_netlist.tcl  Netlist of a placed or routed database for scan
# ============================================================================

# SCAN_ODB, SCAN_NETLIST, and SCAN_PATCH for a Tcl edit before writing

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

if {[info exists ::env(SCAN_PATCH)] && $::env(SCAN_PATCH) ne ""} {
  source $::env(SCAN_PATCH)
}

# Taps, fill and decaps have no signal pins and no model
set physical [list]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
