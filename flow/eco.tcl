# ============================================================================
# eco.tcl  Timing and slew ECO on the routed database: threshold swaps only
# ============================================================================
#
# Every change is the swap of a logic cell for the same cell of a faster
# threshold flavour (R to L to SL). The three flavours of a cell share their
# footprint, pin shapes and obstructions, so no cell moves and no wire
# changes, and the stage routes nothing. The stage checks that at its end:
# every cell stands where it stood, with a master of the same size, and every
# net keeps the wire that the detailed router wrote.
#
# The timing is that of the routed wires, extracted once in a session of its
# own (eco_extract.tcl). A swap changes no wire, so the parasitics stay valid,
# and the SPEF is read again at the end for the figures that the report gives.
#
# Setup at the slow corner: while the worst slack lies below the target, the
# worst path is read, each logic cell on it is swapped in turn on trial, and
# the swap that gains most is kept. A swap is kept only while the worst hold
# slack over both corners stays at or above the lower of its value before
# the ECO and the hold floor.
#
# Slew at the slow corner: each pin over its limit has its net's driver
# swapped to a faster flavour, with the same condition on hold.
#
# The stage fails if setup or slew is still missed at its end.

set build    $::env(PNR_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

source [file dirname [info script]]/corners.tcl
read_db $build/6_2_route.odb
source [file dirname [info script]]/dont_use.tcl

set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set report [open $build/6_3_eco.rpt w]

source [file dirname [info script]]/extracted.tcl

# Targets, in the session's time unit (ps).
set setup_target 5.0
set hold_floor   5.0
set max_rounds   200

# ---- Snapshot of cells and wires ---------------------------------------------

# Each cell's place, orientation and master size, and each net's wire: the
# number of its entries and of its shapes.
proc layout_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] \
      [$master getWidth] [$master getHeight] [$inst getPlacementStatus]]
  }
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wires [$net getName] none
    } else {
      dict set wires [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return [list $cells $wires]
}

set snapshot_before [layout_snapshot]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

foreach corner {SS FF} {
  read_spef -corner $corner $build/6_3_eco_before.spef
}
slack_line $report "before, extracted"

proc worst_setup {} { sta::time_sta_ui [sta::worst_slack_cmd max] }
proc worst_hold {}  { sta::time_sta_ui [sta::worst_slack_cmd min] }

set hold_before [worst_hold]
set hold_limit [expr {min($hold_before, $hold_floor)}]
puts $report [format "hold floor for swaps: %.1f ps" $hold_limit]

# ---- Flavours -----------------------------------------------------------------

# The next faster flavour of a logic cell, or "" if there is none: a cell
# that is sequential, a clock gate, a filler or tap, or not in the timing
# views, and a flavour that is set dont_use, has none.
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
    return ""
  }
  if {$flavour eq "SL"} {
    return ""
  }
  set next [dict get {R L L SL} $flavour]
  set lib_cell [get_lib_cells -quiet */${base}_ASAP7_75t_$next]
  if {[llength $lib_cell] == 0} {
    return ""
  }
  if {[[$inst getMaster] isSequential]} {
    return ""
  }
  foreach cell $lib_cell {
    if {[get_property $cell dont_use]} {
      return ""
    }
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
  if {$master eq "NULL"} {
    return ""
  }
  set old [$inst getMaster]
  if {[$master getWidth] != [$old getWidth] || [$master getHeight] != [$old getHeight]} {
    return ""
  }
  return ${base}_ASAP7_75t_$next
}

proc swap {inst master} {
  replace_cell [$inst getName] $master
}

# The database cell of an instance pin, or NULL for a port.
proc pin_instance {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getInst]
}

# Logic cells on the worst setup path at the slow corner, drivers only. The
# path's pins run from the endpoint back to the clock source: the cells
# before the startpoint, the clock tree among them, are not taken.
proc worst_path_cells {} {
  set end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -corner SS] 0]
  set cells [list]
  if {$end eq ""} {
    return $cells
  }
  set start [get_full_name [get_property $end startpoint]]
  foreach pin [[$end path] pins] {
    if {[get_full_name $pin] eq $start} {
      break
    }
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [pin_instance $pin]
    if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# ---- Setup --------------------------------------------------------------------

set round 0
while {[worst_setup] < $setup_target && $round < $max_rounds} {
  incr round
  set start [worst_setup]
  set best ""
  set best_slack $start
  foreach inst [worst_path_cells] {
    set master [faster_master $inst]
    if {$master eq ""} {
      continue
    }
    set old [[$inst getMaster] getName]
    swap $inst $master
    set setup [worst_setup]
    set hold [worst_hold]
    swap $inst $old
    if {$setup > $best_slack && $hold >= $hold_limit} {
      set best $inst
      set best_master $master
      set best_slack $setup
    }
  }
  if {$best eq ""} {
    puts $report [format "setup round %d: no swap on the worst path gains (%.1f ps)" $round $start]
    break
  }
  set old [[$best getMaster] getName]
  swap $best $best_master
  puts $report [format "setup round %d: %s %s -> %s, worst setup %.1f -> %.1f ps, hold %.1f ps" \
    $round [$best getName] $old $best_master $start [worst_setup] [worst_hold]]
  flush $report
}

# ---- Slew ---------------------------------------------------------------------

# Pins over their slew limit at the slow corner, as report_check_types lists
# them.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner SS
  set text [sta::redirect_string_end]
  set pins [list]
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0 && [regexp {VIOLATED} $text]} {
    error "slew report not understood:\n$text"
  }
  return [lsort -unique $pins]
}

set slew_round 0
while {[llength [set over [slew_violators]]] > 0 && $slew_round < $max_rounds} {
  incr slew_round
  set changed 0
  foreach pin_name $over {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
      error "slew violator $pin_name is no pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver $candidate
    }
    set inst NULL
    if {$driver ne ""} {
      set inst [pin_instance $driver]
    }
    set db_net [sta::sta_to_db_net $net]
    if {$inst eq "NULL" || $db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
      puts $report "slew round $slew_round: $pin_name over, no logic cell drives it"
      continue
    }
    set master [faster_master $inst]
    if {$master eq ""} {
      puts $report "slew round $slew_round: $pin_name over, driver [$inst getName] has no faster flavour"
      continue
    }
    set old [[$inst getMaster] getName]
    set setup_was [worst_setup]
    swap $inst $master
    if {[worst_hold] < $hold_limit || [worst_setup] < min($setup_was, $setup_target)} {
      puts $report [format "slew round %d: %s over, driver %s to %s undone, setup %.1f ps, hold %.1f ps" \
        $slew_round $pin_name [$inst getName] $master [worst_setup] [worst_hold]]
      swap $inst $old
      continue
    }
    incr changed
    puts $report [format "slew round %d: %s over, driver %s %s -> %s" \
      $slew_round $pin_name [$inst getName] $old $master]
  }
  flush $report
  if {$changed == 0} {
    break
  }
}

# ---- Checks -------------------------------------------------------------------

set snapshot_after [layout_snapshot]
lassign $snapshot_before cells_before wires_before
lassign $snapshot_after cells_after wires_after
# Entries of the snapshot before that are missing or differ after, the
# first 20 of them named in the report.
proc changed_entries {before after label} {
  global report
  set count 0
  dict for {name entry} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $entry} {
      if {$count < 20} {
        puts $report "$label: $name"
      }
      incr count
    }
  }
  return $count
}

set moved [changed_entries $cells_before $cells_after "cell changed place or size"]
if {[dict size $cells_after] != [dict size $cells_before]} {
  incr moved
}
set rewired [changed_entries $wires_before $wires_after "net changed wire"]

set changes [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $masters_before $name] ne $master} {
    lappend changes [list $name [dict get $masters_before $name] $master]
  }
}
set cells [open $build/6_3_eco_cells.rpt w]
puts $cells [format "%-60s %-28s %s" instance "master before" "master after"]
foreach change [lsort -index 0 $changes] {
  puts $cells [format "%-60s %-28s %s" {*}$change]
}
close $cells
puts $report "cells swapped: [llength $changes], moved or resized: $moved, nets with a changed wire: $rewired"

# ---- Result -------------------------------------------------------------------

# The SPEF of the routed wires, read again for the figures of the result.
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_3_eco_before.spef
}
slack_line $report "after, extracted"
set setup_after [worst_setup]
set slews_after [llength [slew_violators]]
puts $report "pins over their slew limit at SS: $slews_after"
close $report

report_checks -path_delay max -group_path_count 5 -format full -fields {slew capacitance fanout} \
  -corner SS > $build/6_3_eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full -corner FF >> $build/6_3_eco_paths.rpt

if {$moved > 0 || $rewired > 0} {
  error "the ECO moved or resized $moved cells and changed $rewired wires"
}
if {$setup_after < 0 || $slews_after > 0} {
  error [format "the ECO left setup at %.1f ps and %d pins over their slew limit" $setup_after $slews_after]
}

write_db $build/6_3_eco.odb
