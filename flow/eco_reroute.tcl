# ============================================================================
# eco_reroute.tcl  Repair ECO with incremental routing, outside the build
# ============================================================================

# The former ECO stage. It repairs with buffers and resizing, then routes the
# changed nets again, so it needs the environment of the eco stage in
# flow/pnr.mk (PNR_DIR, PLATFORM_DIR, PNR_KIT, PNR_SDC, THREADS) and writes
# 6_3_eco.odb in place of flow/eco.tcl.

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

set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

set block [ord::get_db_block]
set report [open $build/6_3_eco.rpt w]

source [file dirname [info script]]/extracted.tcl

# Extraction puts every net's wire in an order of its own and drops the
# router's patch shapes, and a detailed route after it in the same session
# meets thousands of violations and broken nets. Each wire is copied aside
# before extraction and put back after it.
proc extract_keeping_wires {name} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      [odb::dbWire_create $net 1] append $wire
    }
  }
  read_extracted $name
  foreach net [$block getNets] {
    set saved [$net getGlobalWire]
    if {$saved ne "NULL"} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      [odb::dbWire_create $net 0] append $saved
      odb::dbWire_destroy $saved
    }
  }
}

extract_keeping_wires 6_3_eco_before
slack_line $report "before, extracted"

# ---- Wiring helpers ---------------------------------------------------------

# The detailed router counts no violation for a net that it was not given to
# route, so a net that has lost its wires leaves no trace in its report:
# unwired_nets finds such nets in the database.

# Signal and clock nets with two or more terminals and no wire.
proc unwired_nets {} {
  set names [list]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return [lsort $names]
}

# Patches on the outline of each wire segment of a net with a non-default
# rule, on the layers where the rule widens the wire. Read back from the
# database, such a segment is taken by the detailed router at the layer's
# minimum width, so a wire routed beside it is held to the minimum spacing,
# not to the 0.072 um that the layer's spacing table asks beside a wide wire,
# and neither the router nor its own check reports it. A patch of the
# segment's own net and outline is read at its true width. The wire is read
# path by path, as the router writes it: one path with two points for each
# segment, extended by half its width.
proc add_rule_patches {net} {
  set ndr [$net getNonDefaultRule]
  set wire [$net getWire]
  set patches [list]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set last {}
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set last {}
      continue
    }
    if {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [$decoder getLayer]
      continue
    }
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    set point [lrange [$decoder getPoint] 0 1]
    if {$last ne {} && $layer ne "NULL"} {
      set rule [$ndr getLayerRule $layer]
      if {$rule ne "NULL" && [$rule getWidth] > [$layer getWidth]} {
        set half [expr {[$rule getWidth] / 2}]
        lassign $last x0 y0
        lassign $point x1 y1
        lappend patches [list $layer $x0 $y0 \
          [expr {min($x0, $x1) - $half - $x0}] [expr {min($y0, $y1) - $half - $y0}] \
          [expr {max($x0, $x1) + $half - $x0}] [expr {max($y0, $y1) + $half - $y0}]]
      }
    }
    set last $point
  }
  if {[llength $patches] == 0} {
    return 0
  }
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  foreach patch $patches {
    lassign $patch layer x y dx0 dy0 dx1 dy1
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect $dx0 $dy0 $dx1 $dy1
  }
  $encoder end
  return [llength $patches]
}

# ---- Snapshot ---------------------------------------------------------------

# Each net's pins and where their cells stand: a net whose entry changes
# loses its wires and is routed again.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set entry [list]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

set pins_before [net_pins]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# ---- Repair -----------------------------------------------------------------

global_route -start_incremental

# Only cells of the same footprint are swapped, so that no wire moves. On
# make-signoff-14's routed database every repair that added a buffer or moved
# a pin left wires that the router could not clear of the wires around them,
# after five attempts each: 171 violations with repair_design at a 5% margin,
# 36 at none, and 37 with timing repair alone. Slews, loads and hold are
# repaired at global route with their margins.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp \
  -match_cell_footprint -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal

# ---- Changed cells ----------------------------------------------------------

set changes [list]
set added 0
set resized 0
set removed 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters_before $name]} {
    lappend changes [list added $name - $master]
    incr added
  } elseif {[dict get $masters_before $name] ne $master} {
    lappend changes [list resized $name [dict get $masters_before $name] $master]
    incr resized
  }
}
dict for {name master} $masters_before {
  if {[$block findInst $name] eq "NULL"} {
    lappend changes [list removed $name $master -]
    incr removed
  }
}

set cells [open $build/6_3_eco_cells.rpt w]
puts $cells [format "%-8s %-60s %-28s %s" change instance "master before" "master after"]
foreach change [lsort -index 1 $changes] {
  puts $cells [format "%-8s %-60s %-28s %s" {*}$change]
}
close $cells
puts $report "cells added: $added, resized: $resized, removed: $removed"

# ---- Legalization -----------------------------------------------------------

# Only new cells and cells whose size changed move. A threshold swap keeps
# the footprint, so it is locked in place with the unchanged cells and its
# nets keep their wires.
set locked [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]} {
    continue
  }
  set master_before [[ord::get_db] findMaster [dict get $masters_before $name]]
  if {[$master_before getWidth] == [[$inst getMaster] getWidth]} {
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

# ---- Nets to route again ----------------------------------------------------

set pins_after [net_pins]
set rerouted [dict create]
dict for {name entry} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entry} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set rerouted $name 1
}

# Global route in incremental mode takes the wires off some nets whose pins
# have not changed, a clock tap net among them. Such a net would lose its
# guides below and stay open with no router violation, so every wire is
# copied aside first and put back on a net that lost it.
foreach name [unwired_nets] {
  dict set rerouted $name 1
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![dict exists $rerouted [$net getName]]} {
    [odb::dbWire_create $net 1] append $wire
  }
}

global_route -end_incremental -congestion_report_file $build/6_3_eco_congestion.rpt

set restored 0
foreach net [$block getNets] {
  set saved [$net getGlobalWire]
  if {$saved eq "NULL"} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    [odb::dbWire_create $net 0] append $saved
    incr restored
  }
  odb::dbWire_destroy $saved
}
puts $report "nets whose wires global route took off, put back: $restored"
foreach name [unwired_nets] {
  dict set rerouted $name 1
}

# ---- Guides -----------------------------------------------------------------

# The router skips every net that still has wires in its first passes, but it
# takes each net with a guide through track assignment, and the guides from
# global route are still on every net. Guides stay on the rerouted nets and on
# the nets that share a gcell (or its neighbour) with them, so the later passes
# can still move those neighbours to clear a violation. The rest are kept
# aside, to be put back on a net that the router stops on.
# A net with a non-default rule (the clock trunks) keeps its wires and loses
# its guides.
set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]

set near [dict create]
dict for {name flag} $rerouted {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    set x0 [expr {max([lsearch -sorted -integer -bisect $grid_x [$box xMin]] - 1, 0)}]
    set x1 [expr {[lsearch -sorted -integer -bisect $grid_x [expr {[$box xMax] - 1}]] + 1}]
    set y0 [expr {max([lsearch -sorted -integer -bisect $grid_y [$box yMin]] - 1, 0)}]
    set y1 [expr {[lsearch -sorted -integer -bisect $grid_y [expr {[$box yMax] - 1}]] + 1}]
    for {set x $x0} {$x <= $x1} {incr x} {
      for {set y $y0} {$y <= $y1} {incr y} {
        dict set near $x,$y 1
      }
    }
  }
}

set kept_guides 0
set saved_guides [dict create]
foreach net [$block getNets] {
  if {[dict exists $rerouted [$net getName]] || [llength [$net getGuides]] == 0} {
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net clearGuides
    continue
  }
  set keep 0
  set boxes [list]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$keep} {
      continue
    }
    set x0 [lsearch -sorted -integer -bisect $grid_x [$box xMin]]
    set x1 [lsearch -sorted -integer -bisect $grid_x [expr {[$box xMax] - 1}]]
    set y0 [lsearch -sorted -integer -bisect $grid_y [$box yMin]]
    set y1 [lsearch -sorted -integer -bisect $grid_y [expr {[$box yMax] - 1}]]
    for {set x $x0} {$x <= $x1 && !$keep} {incr x} {
      for {set y $y0} {$y <= $y1} {incr y} {
        if {[dict exists $near $x,$y]} {
          set keep 1
          break
        }
      }
    }
  }
  if {$keep} {
    incr kept_guides
  } else {
    dict set saved_guides [$net getName] $boxes
    $net clearGuides
  }
}
puts $report "nets routed again: [dict size $rerouted], nets beside them with guides: $kept_guides"
flush $report

set nets_file [open $build/6_3_eco_nets.rpt w]
puts $nets_file [join [lsort [dict keys $rerouted]] \n]
close $nets_file

# ---- Detailed route ---------------------------------------------------------

dict for {name flag} $rerouted {
  if {[[$block findNet $name] getNonDefaultRule] ne "NULL"} {
    close $report
    error "net $name has a non-default rule and would be routed again"
  }
}

# Each patched wire is copied aside and put back once the router is done,
# so the database keeps its wires as they were routed. A wire that the
# router has written again keeps its patches, and the report counts it.
set patched [dict create]
set patch_count 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  [odb::dbWire_create $net 1] append [$net getWire]
  incr patch_count [add_rule_patches $net]
  dict set patched [$net getName] [[$net getWire] length]
}
puts $report "patches on the wires of non-default rule nets: $patch_count on [dict size $patched] nets"

# A net to be routed again loses its wires and gets back the guides that
# were taken off it above.
proc route_again {net} {
  global saved_guides
  set name [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[dict exists $saved_guides $name]} {
    foreach box [dict get $saved_guides $name] {
      lassign $box layer via_layer x0 y0 x1 y1
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    dict unset saved_guides $name
  }
}

proc route_changed_nets {} {
  global build
  detailed_route \
    -output_drc $build/6_3_eco_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter 64 \
    -verbose 1
}

# DRT-1231 (a pin without an access point) can stop the router on a net that
# was not touched. That net loses its wires, gets its guides back and the
# route runs again.
set attempts 0
while 1 {
  incr attempts
  utl::teeStringBegin
  set failed [catch route_changed_nets message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }

  set stuck [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$stuck eq "" || $attempts >= 3} {
    error "detailed route stopped: $message"
  }
  foreach {line pin} $stuck {
    set split [string last / $pin]
    if {[string range $pin 0 $split-1] eq "PIN"} {
      set net [[$block findBTerm [string range $pin $split+1 end]] getNet]
    } else {
      set inst [$block findInst [string range $pin 0 $split-1]]
      set net [[$inst findITerm [string range $pin $split+1 end]] getNet]
    }
    set name [$net getName]
    if {[$net getNonDefaultRule] ne "NULL"} {
      close $report
      error "DRT-1231 on $pin, on net $name, which has a non-default rule"
    }
    puts $report "DRT-1231 on $pin, net $name routed again"
    route_again $net
  }
}
unset route_log

# A short or spacing error between a new wire and one that was put back
# stays, because the router does not move a wire that it was not given
# (171 in make-signoff-14). Every net named in the report, both sides of each
# error, loses its wires, gets its guides back and is routed again.
while {[detailed_route_num_drvs] > 0 && $attempts < 5} {
  incr attempts
  set drc [open $build/6_3_eco_drc.rpt]
  set entries [lsort -unique [regexp -all -inline {net:\S+} [read $drc]]]
  close $drc
  set cleared 0
  foreach entry $entries {
    set name [string map {\\ {}} [string range $entry 4 end]]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    route_again $net
    incr cleared
  }
  puts $report "attempt $attempts: [detailed_route_num_drvs] violations, $cleared of their nets routed again"
  flush $report
  if {$cleared == 0} {
    break
  }
  route_changed_nets
}

set violations [detailed_route_num_drvs]
puts $report "router violations: $violations after $attempts attempts"
if {$violations > 0} {
  close $report
  error "detailed route left $violations violations, see 6_3_eco_drc.rpt"
}

set touched [list]
dict for {name length} $patched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL" && [[$net getWire] length] == $length} {
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net 0] append [$net getGlobalWire]
  } else {
    lappend touched $name
  }
  odb::dbWire_destroy [$net getGlobalWire]
}
puts $report "non-default rule nets written again by the router, patches kept: [llength $touched] $touched"

set unwired [unwired_nets]
puts $report "nets without a wire after detailed route: [llength $unwired]"
if {[llength $unwired] > 0} {
  close $report
  error "detailed route left nets without a wire: $unwired"
}

# ---- Fill -------------------------------------------------------------------

filler_placement [list \
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
check_placement

global_connect

# ---- Result -----------------------------------------------------------------

extract_keeping_wires 6_3_eco_after
slack_line $report "after, extracted"
close $report

report_checks -path_delay max -group_path_count 5 -format full -fields {slew capacitance fanout} \
  -corner SS > $build/6_3_eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full -corner FF >> $build/6_3_eco_paths.rpt

write_db $build/6_3_eco.odb
