# ============================================================================
# place.tcl  Scan flops, global and detailed placement
# ============================================================================

set build    $::env(PNR_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

source [file dirname [info script]]/libraries.tcl
read_db $build/3_pdn.odb
source [file dirname [info script]]/dont_use.tcl

read_sdc $::env(PNR_SDC)

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Signals and clocks stay on M2 to M7. M8 and M9 carry the grid only.
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# ---- Scan flops -------------------------------------------------------------

# The divider is found back from the AXI4-Lite clock buffer. It stays a
# plain flop, so that no chain runs through the root of a clock.
set divider [$block findInst u_clocks.u_lite_buf.u_cell]
for {set depth 0} {$depth < 8 && ![string match DFF* [[$divider getMaster] getName]]} {incr depth} {
  foreach iterm [[[$divider findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set divider [$iterm getInst]
    }
  }
}
if {![string match DFFHQN* [[$divider getMaster] getName]]} {
  error "no divider flop behind u_clocks.u_lite_buf"
}

# Every DFFHQN becomes the SDFH of the same drive and threshold under the
# same name. dbInst swapMaster refuses masters with more pins, so each flop
# is rebuilt and its CLK, D and QN nets carried over. SE goes on scan_en now,
# and SI stays open for stitching by location. The DFFASRHQN synchronizer
# stages have no scan twin and stay as they are.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt] || $inst eq $divider} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# ---- Clock gates ------------------------------------------------------------

# Gates from synthesis may have SE tied low. Every ICG must open in shift.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
  }
  incr gates
}

global_connect

# The scan enable reaches every flop and clock gate, and the timing-driven
# placer spends hours rebuffering a net of that fanout. It is held as it is
# through global placement, and its buffer tree is built once the chains exist.
set_dont_touch [get_nets scan_en]

# ---- Port buffers -----------------------------------------------------------

# Without a buffer of its own, an output such as axi_awvalid was driven from
# its reset gate in the spine across the north bank row, with a 1.3 ns slew.
buffer_ports -inputs -outputs

# ---- Clock root -------------------------------------------------------------

# The root multiplexers and the divider are put at the clock pin, in the gap
# between the middle bank pairs of the south row. The root gates, their enable flops, the
# divider and the synchronizers go where that gap opens into the spine, so
# every gated branch starts from one point on the trunk. The reset copies
# for the port groups are left to the placer. The cells are packed
# into rows here and held through global placement, then legalized.
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

proc pack_cells {cells x0 y0 x1 y1} {
  global block
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set blockers [list]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      lappend blockers [$inst getBBox]
    }
  }
  set rows [list]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      lappend rows $row
    }
  }
  set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
  set queue $cells
  foreach row $rows {
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + int(ceil(double($x0 - $origin) / $site_width)) * $site_width}]
    set y [[$row getBBox] yMin]
    set height [[$row getBBox] dy]
    while {[llength $queue] > 0} {
      set inst [lindex $queue 0]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $x1} {
        break
      }
      set blocked 0
      foreach box $blockers {
        if {[overlaps $box $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
          set x [expr {$origin + int(ceil(double([$box xMax] - $origin) / $site_width)) * $site_width}]
          set blocked 1
          break
        }
      }
      if {$blocked} {
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width}]
      set queue [lrange $queue 1 end]
    }
  }
  if {[llength $queue] > 0} {
    error "[llength $queue] clock root cells found no room"
  }
  return [llength $cells]
}

set clock_box [[$block findBTerm core_clk] getBBox]
set clock_x   [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set core      [$block getCoreArea]

set south_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < [$core yMin] + 5 * $dbu} {
    set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
  }
}

set mux_cells  [list]
set root_cells [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_clocks.u_core_mux.* $name] || [string match u_clocks.u_lite_mux.* $name] ||
      [string match u_clocks.u_lite_buf.* $name] || $inst eq $divider} {
    lappend mux_cells $inst
  } elseif {[string match u_clocks.* $name] && ![string match u_clocks.u_*_port_sync.* $name]} {
    lappend root_cells $inst
  }
}

set gap_half  [expr {round(2.7 * $dbu)}]
set root_half [expr {round(8.0 * $dbu)}]
set root_y    [expr {$south_top + round(2.16 * $dbu)}]
set packed [pack_cells $mux_cells [expr {$clock_x - $gap_half}] [$core yMin] \
  [expr {$clock_x + $gap_half}] [expr {[$core yMin] + round(4.32 * $dbu)}]]
incr packed [pack_cells $root_cells [expr {$clock_x - $root_half}] $root_y \
  [expr {$clock_x + $root_half}] [expr {$root_y + round(6.48 * $dbu)}]]

# ---- Global placement -------------------------------------------------------

# Free area is about three times the cell area, so routability mode is not
# needed. Timing-driven mode is left off: its slack pass rebuffers every
# driver in turn and ran for over twenty minutes on this netlist without
# finishing its first pass. Timing is repaired after placement instead.
global_placement \
  -density 0.55 \
  -pad_left 1 \
  -pad_right 1

write_db $build/4_1_global_place.odb

foreach inst [concat $mux_cells $root_cells] {
  $inst setPlacementStatus PLACED
}

# ---- Scan chains ------------------------------------------------------------

source [file dirname [info script]]/scan.tcl

# The chains exist now, so the scan enable gets its buffer tree below.
unset_dont_touch [get_nets scan_en]

# ---- Repair -----------------------------------------------------------------

# Synthesis leaves one tie cell of each kind for every constant pin, and
# repair_design leaves constant nets alone: in route-1 the low tie drove 312
# pins with 20 ns of slew at sign-off. Each load now gets its own tie cell.
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_R/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_R/H] 0]

estimate_parasitics -placement

repair_design -slew_margin 10 -cap_margin 10

# Setup is repaired here with ideal clocks, so the tree starts from a placed
# design that meets the period. Hold waits for the tree.
repair_timing -setup -setup_margin 20 -skip_last_gasp

write_db $build/4_2_repair.odb

# ---- Detailed placement -----------------------------------------------------

# The channel blockages only shape global placement. The legalizer's check
# counts every site under a partial blockage as outside the rows, the
# channel taps included, so the blockages turn soft here.
foreach blockage [$block getBlockages] {
  $blockage setSoft
}

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

global_connect

# ---- Reports ----------------------------------------------------------------

estimate_parasitics -placement

proc placed_hpwl {block} {
  set total 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set xs [list]
    set ys [list]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] > 1} {
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      incr total [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    }
  }
  return $total
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set report [open $build/4_place.rpt w]
puts $report [format "%-28s %12d" "scan flops swapped" $swapped]
puts $report [format "%-28s %12d" "clock gates on scan_en" $gates]
puts $report [format "%-28s %12d" "clock root cells packed" $packed]
puts $report [format "%-28s %12s" "scan chains" "$chain_count of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"]
puts $report [format "%-28s %12d" "lockup latches" $lockups]
puts $report [format "%-28s %12d" "standard cells" $cells]
puts $report [format "%-28s %12.1f um2" "standard cell area" $cell_area]
puts $report [format "%-28s %12.2f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-28s %12.1f um" "HPWL" [expr {[placed_hpwl $block] / double($dbu)}]]
puts $report [format "%-28s %12.1f ps" "WNS at SS, ideal clocks" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-28s %12.1f ps" "TNS at SS, ideal clocks" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report

report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format full -fields {slew capacitance fanout} \
  > $build/4_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/4_place_paths.rpt

write_db  $build/4_place.odb
write_def $build/4_place.def
