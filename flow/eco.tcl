# ============================================================================
# eco.tcl  Timing ECO on the routed database, with extracted parasitics
# ============================================================================
#
# Global route's estimates and the extracted wires differ by some ps, so the
# last setup and hold misses are repaired here, on the routed database:
# extract, repair, legalize the changed cells, and route again only the nets
# whose pins changed or moved. Detailed routing runs in a session of its own
# (eco_route.tcl): run in this one, after the resizer and the incremental
# global route, it crashed in make-signoff-1.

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

set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

set block [ord::get_db_block]
set report [open $build/6_3_eco.rpt w]

source [file dirname [info script]]/extracted.tcl

read_extracted 6_3_eco_before
slack_line $report "before, extracted"

# ---- Net snapshot -----------------------------------------------------------

# Each net's pins and where their cells stand: a net whose entry changes
# loses its wires and is routed again.
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [list]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

set shapes_before [net_shapes]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# ---- Repair -----------------------------------------------------------------

global_route -start_incremental

repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 10

# Only the new and resized cells move: every other placed cell is locked
# while the legalizer runs.
set locked [list]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before [$inst getName]] &&
      [dict get $masters_before [$inst getName]] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts $report "cells locked: [llength $locked], cells now: [llength [$block getInsts]]"

set shapes_after [net_shapes]
set rerouted 0
dict for {name pins} $shapes_after {
  if {[dict exists $shapes_before $name] && [dict get $shapes_before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts $report "nets routed again: $rerouted"
flush $report

global_route -end_incremental -congestion_report_file $build/6_3_eco_congestion.rpt

global_connect

close $report
write_db $build/6_3_eco_repaired.odb
