# ============================================================================
# physical_cells.tcl  Masters with no signal pins
# ============================================================================

# Taps, fill and decaps have no signal pins and no model, so netlists for
# simulation and hand-off leave them out.
proc physical_masters {} {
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
  return $physical
}
