# ============================================================================
# clock_structure.tcl  Clock trunk, tap cells and local trees
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc to_um {value} {
  expr {$value / double($::dbu)}
}

proc to_dbu {value} {
  expr {round($value * $::dbu)}
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "cell $name is not in the library"
  }
  return $master
}

# Worst arrival of a pin's rising clock at SS, in ps
proc arrival_ps {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

set trunk_buffer  BUFx24_ASAP7_75t_SL
set column_buffer BUFx24_ASAP7_75t_SL
set tap_gate      ICGx2_ASAP7_75t_L
set tap_buffer    BUFx4_ASAP7_75t_SL
set leg_sizes     {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
                   BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set pad_buffer      BUFx4_ASAP7_75t_SL
set slow_pad_buffer BUFx2_ASAP7_75t_SL

# ---- Outline and macros -----------------------------------------------------

set core     [$block getCoreArea]
set core_x0  [to_um [$core xMin]]
set core_y0  [to_um [$core yMin]]
set core_x1  [to_um [$core xMax]]
set core_y1  [to_um [$core yMax]]
set middle_y [expr {($core_y0 + $core_y1) / 2}]

# History pairs by bank: the clock pins of the two macros of a pair face
# each other across the pair's channel, at the die edge.
set pair_pins   [dict create]
set macro_boxes [list]
set history_x0  $core_x1
set history_x1  $core_x0
set spine_y0    $core_y0
set spine_y1    $core_y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  }
  if {![[$inst getMaster] isBlock] || ![regexp {u_history\.g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    continue
  }
  set box [$inst getBBox]
  set history_x0 [expr {min($history_x0, [to_um [$box xMin]])}]
  set history_x1 [expr {max($history_x1, [to_um [$box xMax]])}]
  if {[to_um [$box yMin]] < $middle_y} {
    set spine_y0 [expr {max($spine_y0, [to_um [$box yMax]])}]
  } else {
    set spine_y1 [expr {min($spine_y1, [to_um [$box yMin]])}]
  }
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  dict lappend pair_pins $bank [list [to_um $pin_x] [to_um $pin_y]]
}
if {[dict size $pair_pins] != 8} {
  error "found [dict size $pair_pins] history pairs, expected 8"
}

set spine_low  [expr {$spine_y0 + ($spine_y1 - $spine_y0) / 4}]
set spine_high [expr {$spine_y0 + 3 * ($spine_y1 - $spine_y0) / 4}]
set spine_mid  [expr {($spine_y0 + $spine_y1) / 2}]

# ---- Tap points -------------------------------------------------------------

# Each tap is a list {name column x y}. The column is the point on the spine
# from which the tap's leg starts.
set taps    [list]
set columns [dict create]

# A column's vertical run keeps 1.5 um clear of the grid's M7 straps. In
# trial t1 the pair3 column lay on a strap pair, global route gave up the
# trunk's rule and its layers there, and the column's taps came 30 ps late.
set strap_clearance 1.5
set straps [list]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7" && [$wire getDY] > [$wire getDX]} {
        lappend straps [list [expr {[to_um [$wire xMin]] - $strap_clearance}] [expr {[to_um [$wire xMax]] + $strap_clearance}]]
      }
    }
  }
}
set strap_bands [list]
foreach strap [lsort -real -index 0 $straps] {
  lassign $strap x0 x1
  if {[llength $strap_bands] && $x0 <= [lindex $strap_bands end 1]} {
    lset strap_bands end 1 [expr {max([lindex $strap_bands end 1], $x1)}]
  } else {
    lappend strap_bands [list $x0 $x1]
  }
}

proc clear_of_straps {x} {
  foreach band $::strap_bands {
    lassign $band x0 x1
    if {$x > $x0 && $x < $x1} {
      return [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
    }
  }
  return $x
}

# A pair column has two taps in the spine and one at each pair's clock pins,
# a little inside the die edge, where the channel has rows.
set pin_inset 4.0
dict for {bank pins} $pair_pins {
  set pin_x [clear_of_straps [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2}]]
  set pin_y [lindex $pins 0 1]
  if {$pin_y > $middle_y} {
    set column "pair[expr {$bank % 4}]"
    dict set columns $column [list $pin_x $spine_mid]
    lappend taps [list ${column}_spine_low  $column $pin_x $spine_low]
    lappend taps [list ${column}_spine_high $column $pin_x $spine_high]
    lappend taps [list ${column}_north      $column $pin_x [expr {$pin_y - $pin_inset}]]
  } else {
    lappend taps [list pair[expr {$bank % 4}]_south pair[expr {$bank % 4}] $pin_x [expr {$pin_y + $pin_inset}]]
  }
}

# The west and east ends are filled with logic over the full height. Each
# end has two columns of taps, two in each macro band and two in the spine.
set band_rows [list \
  south_low  [expr {$core_y0 + ($spine_y0 - $core_y0) / 4}] \
  south_high [expr {$core_y0 + 3 * ($spine_y0 - $core_y0) / 4}] \
  spine_low  $spine_low \
  spine_high $spine_high \
  north_low  [expr {$spine_y1 + ($core_y1 - $spine_y1) / 4}] \
  north_high [expr {$spine_y1 + 3 * ($core_y1 - $spine_y1) / 4}]]

foreach {end x0 x1} [list west $core_x0 $history_x0 east $history_x1 $core_x1] {
  foreach {side x} [list inner [expr {$end eq "west" ? $x0 + 3 * ($x1 - $x0) / 4 : $x0 + ($x1 - $x0) / 4}] \
                         outer [expr {$end eq "west" ? $x0 + ($x1 - $x0) / 4 : $x0 + 3 * ($x1 - $x0) / 4}]] {
    set x [clear_of_straps $x]
    dict set columns ${end}_$side [list $x $spine_mid]
    foreach {row y} $band_rows {
      lappend taps [list ${end}_${side}_$row ${end}_$side $x $y]
    }
  }
}

# ---- Sinks by tap -----------------------------------------------------------

# The core root net drives the free registers, the macros, the unit gates
# and the leaf gates from synthesis. The divider and the AXI4-Lite root
# multiplexer stay on the root, ahead of the trunk.
set core_mux   [$block findInst u_clocks.u_core_mux.u_cell]
set root_net   [[$core_mux findITerm Y] getNet]

set divider [$block findInst u_clocks.u_lite_buf.u_cell]
while {![string match DFF* [[$divider getMaster] getName]]} {
  set divider [[[[$divider findITerm A] getNet] getFirstOutput] getInst]
}
set lite_mux [$block findInst u_clocks.u_lite_mux.u_cell]

proc nearest_tap {iterm} {
  lassign [$iterm getAvgXY] found x y
  set x [to_um $x]
  set y [to_um $y]
  set best ""
  set best_distance 1e9
  foreach tap $::taps {
    lassign $tap name column tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# Loads by tap and by driver: "free" for the root net, or a gate's name
set loads     [dict create]
set gates     [list]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {$inst eq $divider || $inst eq $lite_mux} {
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$load isOutputSignal]} {
        dict lappend loads [nearest_tap $load] [$inst getName] $load
      }
    }
  } else {
    dict lappend loads [nearest_tap $iterm] free $iterm
  }
}

# ---- Tap cells --------------------------------------------------------------

# Every gate is cloned at each tap where it has loads. A clone takes the
# gate's enable and test enable. The free loads of a tap take a tap buffer.
set tap_nets  [dict create]
set tap_cells [dict create]
set clone_count 0
dict for {tap drivers} $loads {
  set tap_entry [lsearch -inline -index 0 $taps $tap]
  lassign $tap_entry name column tap_x tap_y
  set tap_net [odb::dbNet_create $block clock_tap_$tap]
  $tap_net setSigType CLOCK
  dict set tap_nets $tap $tap_net
  set by_driver [dict create]
  foreach {driver load} $drivers {
    dict lappend by_driver $driver $load
  }
  dict for {driver driver_loads} $by_driver {
    if {$driver eq "free"} {
      set cell [odb::dbInst_create $block [find_master $tap_buffer] clock_tap_buffer_$tap]
      set input  [$cell findITerm A]
      set output [$cell findITerm Y]
    } else {
      set gate [$block findInst $driver]
      regsub -all {[^A-Za-z0-9]+} [string map {u_clocks.g_gate gate .u_gate.u_cell ""} $driver] _ short
      set cell [odb::dbInst_create $block [find_master $tap_gate] clock_gate_${tap}_[string trim $short _]]
      [$cell findITerm ENA] connect [[$gate findITerm ENA] getNet]
      [$cell findITerm SE] connect [[$gate findITerm SE] getNet]
      set input  [$cell findITerm CLK]
      set output [$cell findITerm GCLK]
      incr clone_count
    }
    $cell setLocation [to_dbu $tap_x] [to_dbu $tap_y]
    $cell setPlacementStatus PLACED
    $input connect $tap_net
    set local_net [odb::dbNet_create $block [$cell getName]_clk]
    $local_net setSigType CLOCK
    $output connect $local_net
    foreach load $driver_loads {
      $load disconnect
      $load connect $local_net
    }
    dict lappend tap_cells $tap $cell
  }
}

# The original gates now drive nothing.
foreach gate $gates {
  set output_net [[$gate findITerm GCLK] getNet]
  foreach iterm [$gate getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $gate
  if {[llength [$output_net getITerms]] == 0} {
    odb::dbNet_destroy $output_net
  }
}

puts "clock structure: [llength $taps] tap points, [dict size $tap_nets] in use, [llength $gates] gates, $clone_count gate clones"

# ---- Trunk ------------------------------------------------------------------

# The root multiplexers and the divider's clock buffer are SLVT. The core
# root multiplexer drives a root buffer beside it, which drives the
# trunk straight up the gap between the middle south pairs to the spine
# buffer in the middle of the spine. The spine buffer drives a half-spine
# buffer on each side, which drives one column buffer for each tap column of
# its half. A column buffer stands on the spine and drives the leg buffers of
# its taps. Each leg buffer stands at its tap, so that the long wire is
# driven by the column and carries only leg inputs, and the legs' sizes set
# the taps' arrivals equal.
$core_mux swapMaster [find_master AO22x2_ASAP7_75t_SL]
$lite_mux swapMaster [find_master AO22x2_ASAP7_75t_SL]
[$block findInst u_clocks.u_lite_buf.u_cell] swapMaster [find_master BUFx4_ASAP7_75t_SL]
lassign [[$core_mux findITerm Y] getAvgXY] found mux_x mux_y

proc trunk_cell {master name x y input_net} {
  set cell [odb::dbInst_create $::block [find_master $master] $name]
  $cell setLocation [to_dbu $x] [to_dbu $y]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $input_net
  set output_net [odb::dbNet_create $::block ${name}_clk]
  $output_net setSigType CLOCK
  [$cell findITerm Y] connect $output_net
  return $cell
}

set root_buffer  [trunk_cell $trunk_buffer clock_root_buffer [to_um $mux_x] [expr {[to_um $mux_y] + 0.6}] $root_net]
set spine_buffer [trunk_cell $trunk_buffer clock_spine_buffer [to_um $mux_x] $spine_mid \
  [[$root_buffer findITerm Y] getNet]]
set trunk_cells  [list $root_buffer $spine_buffer]

# The spine buffer drives one half-spine buffer for each side, at the mean
# of its columns, so that no spine wire runs longer than about 70 um.
set half_columns [dict create]
dict for {column point} $columns {
  dict lappend half_columns [expr {[lindex $point 0] < [to_um $mux_x] ? "west" : "east"}] $column
}
set half_buffers [dict create]
dict for {half names} $half_columns {
  set mean_x [expr {[::tcl::mathop::+ {*}[lmap name $names {lindex [dict get $columns $name] 0}]] / double([llength $names])}]
  set cell [trunk_cell $trunk_buffer clock_spine_$half $mean_x $spine_mid [[$spine_buffer findITerm Y] getNet]]
  dict set half_buffers $half $cell
  lappend trunk_cells $cell
}

set column_buffers [dict create]
dict for {half names} $half_columns {
  foreach column $names {
    lassign [dict get $columns $column] column_x column_y
    set cell [trunk_cell $column_buffer clock_column_$column $column_x $column_y \
      [[[dict get $half_buffers $half] findITerm Y] getNet]]
    dict set column_buffers $column $cell
    lappend trunk_cells $cell
  }
}

set leg_buffers [dict create]
dict for {tap tap_net} $tap_nets {
  lassign [lsearch -inline -index 0 $taps $tap] name column tap_x tap_y
  set leg [odb::dbInst_create $block [find_master [lindex $leg_sizes end]] clock_leg_$tap]
  $leg setLocation [to_dbu $tap_x] [to_dbu $tap_y]
  $leg setPlacementStatus PLACED
  [$leg findITerm A] connect [[[dict get $column_buffers $column] findITerm Y] getNet]
  [$leg findITerm Y] connect $tap_net
  dict set leg_buffers $tap $leg
  lappend trunk_cells $leg
}
$root_net setSigType CLOCK

# ---- AXI4-Lite root ---------------------------------------------------------

# The divider is the strongest LVT flop, and a root buffer beside the lite
# root multiplexer drives the lite tree. At cts-3 the multiplexer drove the
# tree's first buffer 81 um away itself (99 ps) and the divider took 120 ps
# from clock to output.
$divider swapMaster [find_master DFFHQNx3_ASAP7_75t_L]
lassign [[$lite_mux findITerm Y] getAvgXY] found lite_x lite_y
set lite_root_net [[$lite_mux findITerm Y] getNet]
set lite_root_loads [list]
foreach iterm [$lite_root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend lite_root_loads $iterm
  }
}
set lite_root_buffer [trunk_cell $trunk_buffer clock_lite_root_buffer [to_um $lite_x] [expr {[to_um $lite_y] + 0.6}] $lite_root_net]
foreach iterm $lite_root_loads {
  $iterm disconnect
  $iterm connect [[$lite_root_buffer findITerm Y] getNet]
}
lappend trunk_cells $lite_root_buffer

# Triple width and double spacing on M6 and M7, which the trunk is held to
# (set_routing_layers -clock). At M5's minimum width the 113 um run to the
# spine took 38 ps of wire and reached the spine buffer with a 115 ps slew in
# make-signoff-5. M5 takes only rectangles, so it stays out (route-4 stopped
# with 536 Rect Only violations), and a width must be an odd multiple of the
# minimum (M6.W.3 in the sign-off DRC of make-signoff-4). The spacing is
# the larger of twice the minimum and what the layer's spacing table asks
# of a wire that wide (0.072 um on M6 and M7). The router keeps a rule's own
# spacing only, and with 0.064 um the ECO of make-signoff-8 put a signal
# wire 0.064 um from the trunk, which the sign-off routing check failed.
set ndr_width   [list]
set ndr_spacing [list]
foreach layer_name {M6 M7} {
  set layer [[$db getTech] findLayer $layer_name]
  set width [expr {3 * [$layer getWidth]}]
  lappend ndr_width   $layer_name [to_um $width]
  lappend ndr_spacing $layer_name [to_um [expr {max(2 * [$layer getSpacing], [$layer getSpacing $width])}]]
}
create_ndr -name clock_trunk -width $ndr_width -spacing $ndr_spacing
foreach cell $trunk_cells {
  assign_ndr -ndr clock_trunk -net [[[$cell findITerm A] getNet] getName]
  assign_ndr -ndr clock_trunk -net [[[$cell findITerm Y] getNet] getName]
}

proc tap_cell_output {cell} {
  $cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]
}

# ---- Local trees ------------------------------------------------------------

# Each tap cell drives one level of leaf buffers. A tap cell with more than
# six leaves, or leaves spread wider than a tap region, is copied at its
# tap, one copy for each group of at most six leaves. A macro's clock pin
# takes 25 fF, as much as 55 flops, so it gets a leaf buffer of its own. The
# flops are split at any macro that lies between them, then halved along
# the longer side of their box until each group holds at most 16, or a
# sixteenth of them, and spans at most 50 um of half perimeter, so the
# groups are compact and of equal size. Leaf nets route on
# M2 to M4, and in make-signoff-5e a lite gate's eleven registers along the
# south edge shared one leaf over 83 um, whose clock slew was 72 ps at TT.
# Every buffer and tap cell is sized for its load, about 1.5 fF per unit of
# drive, so that each stage has nearly the same delay. The wire load is that
# of M5.
set_cmd_units -capacitance fF
set wire_cap    0.17
set load_per_x  1.5
set leaf_span   50.0
set branch_span 60.0

# A group that a macro separates is first split at the macro, when macros
# are given: a macro lies between its points across one axis and overlaps
# them along the other. In make-signoff-7 one leaf of the agent 5 gate at
# the pair1 south tap drove registers in the pair's channel and in the gap
# east of it, 24 um apart across a history macro. Its sinks spread over
# 14.9 ps and the latest, at 352.0 ps, set the core insertion.
proc split_groups {points size {span 1e9} {macros {}}} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach box $macros {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$box_x0 >= $x0 && $box_x1 <= $x1 && $box_y0 < $y1 && $box_y1 > $y0} {
      set axis 1
      set cut [expr {($box_x0 + $box_x1) / 2}]
    } elseif {$box_y0 >= $y0 && $box_y1 <= $y1 && $box_x0 < $x1 && $box_x1 > $x0} {
      set axis 2
      set cut [expr {($box_y0 + $box_y1) / 2}]
    } else {
      continue
    }
    set low  [list]
    set high [list]
    foreach point $points {
      if {[lindex $point $axis] < $cut} {
        lappend low $point
      } else {
        lappend high $point
      }
    }
    return [concat [split_groups $low $size $span $macros] [split_groups $high $size $span $macros]]
  }
  set width  [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {$count <= $size && $width + $height <= $span} {
    return [list $points]
  }
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set first [expr {round($count * double($groups / 2) / $groups)}]
  concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $size $span $macros] \
         [split_groups [lrange $sorted $first end] $size $span $macros]
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Pin and wire load of a net from a point to the points, in fF. The wire
# is the box's half perimeter grown for the number of pins, which is about a
# Steiner tree's length.
proc net_load {x y points} {
  set xs [concat $x [lmap point $points {lindex $point 1}]]
  set ys [concat $y [lmap point $points {lindex $point 2}]]
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
                     - [tcl::mathfunc::min {*}$ys]) * (0.5 + 0.5 * sqrt([llength $points]))}]
  set load [expr {$::wire_cap * $length}]
  foreach point $points {
    set load [expr {$load + [lindex $point 3]}]
  }
  return $load
}

proc pin_cap {iterm} {
  set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists ::pin_caps($name)]} {
    set ::pin_caps($name) [get_property [lindex [get_lib_pins */$name] 0] capacitance]
  }
  return $::pin_caps($name)
}

# The smallest size whose drive covers the load
proc pick_size {load sizes} {
  foreach {drive master} $sizes {
    if {$load <= $drive * $::load_per_x} {
      return $master
    }
  }
  return [lindex $sizes end]
}

set leaf_sizes {3 BUFx3_ASAP7_75t_SL 4 BUFx4_ASAP7_75t_SL 6 BUFx6f_ASAP7_75t_SL 8 BUFx8_ASAP7_75t_SL
                12 BUFx12_ASAP7_75t_SL 16 BUFx16f_ASAP7_75t_SL 24 BUFx24_ASAP7_75t_SL}
set gate_sizes {2 ICGx2_ASAP7_75t_L 3 ICGx3_ASAP7_75t_L 4 ICGx4_ASAP7_75t_L 5 ICGx5_ASAP7_75t_L}
set free_sizes {3 BUFx3_ASAP7_75t_SL 4 BUFx4_ASAP7_75t_SL 6 BUFx6f_ASAP7_75t_SL 8 BUFx8_ASAP7_75t_SL 12 BUFx12_ASAP7_75t_SL
                16 BUFx16f_ASAP7_75t_SL 24 BUFx24_ASAP7_75t_SL}

# Leaf buffers on a cell's output net for its sinks, clock gates left out.
# The cell is then sized for its leaves and gates.
proc build_leaves {cell output sizes {mode branch}} {
  set net    [$output getNet]
  set flops  [list]
  set groups [list]
  set loads  [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set point [list $iterm [to_um $x] [to_um $y] [pin_cap $iterm]]
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend loads $point
    } elseif {[$master isBlock]} {
      lappend groups [list $point]
    } else {
      lappend flops $point
    }
  }
  if {[llength $flops]} {
    lappend groups {*}[split_groups $flops [expr {max(16, ([llength $flops] + 15) / 16)}] $::leaf_span $::macro_boxes]
  }

  lassign [$output getAvgXY] found cell_x cell_y
  set cell_x [to_um $cell_x]
  set cell_y [to_um $cell_y]
  set leaves [list]
  set index 0
  foreach group $groups {
    lassign [centre $group] x y
    set leaf [odb::dbInst_create $::block [find_master [pick_size [net_load $x $y $group] $::leaf_sizes]] \
      clock_leaf_[string map {clock_ {} . _} [$cell getName]]_[incr index]]
    $leaf setLocation [to_dbu $x] [to_dbu $y]
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $::block [$leaf getName]_clk]
    $leaf_net setSigType CLOCK
    [$leaf findITerm Y] connect $leaf_net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    [$leaf findITerm A] connect $net
    lappend leaves [list [$leaf findITerm A] $x $y [pin_cap [$leaf findITerm A]]]
    incr ::local_count
  }

  # Leaves spread wider than a tap region, or more than twelve in branch mode
  # and six in clone mode, are split into groups of at most six. In branch
  # mode each group gets a branch buffer on the cell's net. In clone mode
  # each group gets a copy of the cell beside it, on the same input and
  # enable, so the local tree keeps one level. An ICGx5 takes 48 ps into
  # 20 fF and 69 ps into 40 fF, and the gate and branch pair it replaces took
  # 56 to 69 ps more than a leaf alone in make-signoff-6.
  set most [expr {$mode eq "clone" ? 6 : 12}]
  set parts [list $leaves]
  if {[llength $leaves] > $most || [llength [split_groups $leaves $most $::branch_span]] > 1} {
    set parts [split_groups $leaves 6 $::branch_span]
  }
  if {$mode eq "branch" && [llength $parts] > 1} {
    set index 0
    foreach group $parts {
      lassign [centre $group] x y
      set branch [odb::dbInst_create $::block [find_master [pick_size [net_load $x $y $group] $::leaf_sizes]] \
        clock_branch_[string map {clock_ {} . _} [$cell getName]]_[incr index]]
      $branch setLocation [to_dbu $x] [to_dbu $y]
      $branch setPlacementStatus PLACED
      set branch_net [odb::dbNet_create $::block [$branch getName]_clk]
      $branch_net setSigType CLOCK
      [$branch findITerm Y] connect $branch_net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $branch_net
      }
      [$branch findITerm A] connect $net
      lappend loads [list [$branch findITerm A] $x $y [pin_cap [$branch findITerm A]]]
      incr ::local_count
    }
    $cell swapMaster [find_master [pick_size [net_load $cell_x $cell_y $loads] $sizes]]
    return [list]
  }

  set clones [list]
  set index 0
  foreach group $parts {
    if {[incr index] == 1} {
      $cell swapMaster [find_master [pick_size [net_load $cell_x $cell_y [concat $loads $group]] $sizes]]
      continue
    }
    set clone [clone_cell $cell $index]
    set clone_net [[tap_cell_output $clone] getNet]
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone swapMaster [find_master [pick_size [net_load $cell_x $cell_y $group] $sizes]]
    lappend clones $clone
  }
  return $clones
}

# A copy of a tap cell on the same input, enable and test enable, placed on
# it. Gate copies keep the unit gate's name after a part number, which the
# clock check reads.
proc clone_cell {cell index} {
  set name [$cell getName]
  if {![regsub {^clock_(gate|tap_buffer)_} $name "clock_\\1_part${index}_" clone_name]} {
    set clone_name ${name}_part$index
  }
  set clone [odb::dbInst_create $::block [$cell getMaster] $clone_name]
  $clone setLocation {*}[$cell getLocation]
  $clone setPlacementStatus PLACED
  set gate [string match ICG* [[$cell getMaster] getName]]
  foreach pin [expr {$gate ? {CLK ENA SE} : {A}}] {
    [$clone findITerm $pin] connect [[$cell findITerm $pin] getNet]
  }
  set output_net [odb::dbNet_create $::block ${clone_name}_clk]
  $output_net setSigType CLOCK
  [tap_cell_output $clone] connect $output_net
  return $clone
}

set local_count 0
set part_count  0
set tap_parts   [dict create]
dict for {tap cells} $tap_cells {
  foreach cell $cells {
    set clones [build_leaves $cell [tap_cell_output $cell] \
      [expr {[string match ICG* [[$cell getMaster] getName]] ? $gate_sizes : $free_sizes}] clone]
    dict lappend tap_parts $tap {*}$clones
    incr part_count [llength $clones]
  }
}
dict for {tap clones} $tap_parts {
  dict lappend tap_cells $tap {*}$clones
}
puts "clock structure: $local_count leaf buffers, $part_count more tap cells for large trees"

# Each leg stands at its tap and is sized for its tap cells.
set leg_table {6 BUFx6f_ASAP7_75t_SL 8 BUFx8_ASAP7_75t_SL 12 BUFx12_ASAP7_75t_SL 16 BUFx16f_ASAP7_75t_SL
               24 BUFx24_ASAP7_75t_SL}
dict for {tap leg} $leg_buffers {
  lassign [[$leg findITerm Y] getAvgXY] found x y
  set points [list]
  foreach cell [dict get $tap_cells $tap] {
    set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    lassign [$input getAvgXY] found pin_x pin_y
    lappend points [list $input [to_um $pin_x] [to_um $pin_y] [pin_cap $input]]
  }
  $leg swapMaster [find_master [pick_size [net_load [to_um $x] [to_um $y] $points] $leg_table]]
}

# The AXI4-Lite tree has the same leaves, behind its gates and on its root
# net, and the root buffer moves to the middle of its loads.
set lite_net [[$lite_root_buffer findITerm Y] getNet]
foreach iterm [$lite_net getITerms] {
  set gate [$iterm getInst]
  if {![$iterm isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
    set sinks [list]
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$sink isOutputSignal]} {
        lassign [$sink getAvgXY] found x y
        lappend sinks [list $sink [to_um $x] [to_um $y] 0.0]
      }
    }
    lassign [centre $sinks] x y
    $gate setLocation [to_dbu $x] [to_dbu $y]
    build_leaves $gate [$gate findITerm GCLK] $gate_sizes
  }
}
build_leaves $lite_root_buffer [$lite_root_buffer findITerm Y] $free_sizes
set lite_loads [list]
foreach iterm [$lite_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend lite_loads [list $iterm [to_um $x] [to_um $y] 0.0]
  }
}
lassign [centre $lite_loads] x y
$lite_root_buffer setPlacementStatus PLACED
$lite_root_buffer setLocation [to_dbu $x] [to_dbu $y]
puts "clock structure: $local_count leaf buffers"

# ---- Balance behind the gates -----------------------------------------------

# All trees of one tap are brought within a few ps of its deepest one. The
# padding goes between a gate and its tree, where it stops with the gate. A
# tap buffer's free tree gets no padding. The buffer is made one size smaller
# a round instead, down to BUFx3, since a gate is slower than a buffer of its
# drive and in trial t1 the free trees arrived up to 43 ps before the
# deepest gated tree of their tap. The arrivals are those of core_clk in the
# functional mode.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]

proc tree_sinks {net} {
  set sinks [list]
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc latest_arrival {cell} {
  set latest 0.0
  foreach sink [tree_sinks [[tap_cell_output $cell] getNet]] {
    set arrival [arrival_ps [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

set pad_tolerance 20.0
set pad_count     0
set free_masters  [lmap {drive master} $free_sizes {set master}]
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set padded  0
  set swapped 0
  dict for {tap cells} $tap_cells {
    set latest [dict create]
    foreach cell $cells {
      dict set latest $cell [latest_arrival $cell]
    }
    set deepest [tcl::mathfunc::max {*}[dict values $latest]]
    foreach cell $cells {
      set gap [expr {$deepest - [dict get $latest $cell]}]
      if {$gap <= $pad_tolerance} {
        continue
      }
      if {![string match ICG* [[$cell getMaster] getName]]} {
        set size [lsearch $free_masters [[$cell getMaster] getName]]
        if {$size > 0} {
          $cell swapMaster [find_master [lindex $free_masters [expr {$size - 1}]]]
          set swapped 1
          incr padded
        }
        continue
      }

      # A master swapped in the database leaves its nets' parasitics stale,
      # and insert_buffer stops on that (EST-0104), so they are estimated
      # again first.
      if {$swapped} {
        estimate_parasitics -placement
        set swapped 0
      }
      lassign [[tap_cell_output $cell] getAvgXY] found cell_x cell_y
      incr pad_count
      insert_buffer -buffer_cell [expr {$gap > 45 ? $slow_pad_buffer : $pad_buffer}] \
        -net [[[tap_cell_output $cell] getNet] getName] \
        -location [list [to_um $cell_x] [to_um $cell_y]] \
        -buffer_name clock_pad_$pad_count -net_name clock_pad_${pad_count}_clk
      incr padded
    }
  }
  puts "clock structure: balance round $round, $padded trees padded or tap buffers made smaller"
  if {$padded == 0} {
    break
  }
}

# ---- Equal arrival at the taps ----------------------------------------------

# Every leg starts at the size for its load, and the latest tap sets the
# target. A tap that is early gets a smaller leg buffer, one step a round,
# and one that overshoots goes back up a step and stays there, since the
# small sizes step by more than the tolerance. The legs go down to BUFx2,
# because with BUFx6f the smallest the taps still spread over 46 ps at the
# clock stage of trial t3a.
proc tap_arrivals {} {
  set arrivals [dict create]
  dict for {tap cells} $::tap_cells {
    dict set arrivals $tap [tcl::mathfunc::max {*}[lmap cell $cells {latest_arrival $cell}]]
  }
  return $arrivals
}

set leg_tolerance 6.0
estimate_parasitics -placement
set tap_arrival [tap_arrivals]
set target [tcl::mathfunc::max {*}[dict values $tap_arrival]]
set best_spread [expr {$target - [tcl::mathfunc::min {*}[dict values $tap_arrival]]}]
set best_sizes  [dict map {tap leg} $leg_buffers {[$leg getMaster] getName}]
set settled [dict create]
for {set round 0} {$round < 12} {incr round} {
  set resized 0
  dict for {tap arrival} $tap_arrival {
    set leg  [dict get $leg_buffers $tap]
    set size [lsearch $leg_sizes [[$leg getMaster] getName]]
    if {$arrival < $target - $leg_tolerance && $size > 0 && ![dict exists $settled $tap]} {
      $leg swapMaster [find_master [lindex $leg_sizes [expr {$size - 1}]]]
      incr resized
    } elseif {$arrival > $target + $leg_tolerance && $size < [llength $leg_sizes] - 1} {
      $leg swapMaster [find_master [lindex $leg_sizes [expr {$size + 1}]]]
      dict set settled $tap 1
      incr resized
    }
  }
  estimate_parasitics -placement
  set tap_arrival [tap_arrivals]
  set earliest [tcl::mathfunc::min {*}[dict values $tap_arrival]]
  set latest   [tcl::mathfunc::max {*}[dict values $tap_arrival]]
  puts [format "clock structure: leg round %d, %d legs resized, taps %.1f to %.1f ps" $round $resized $earliest $latest]
  if {$latest - $earliest < $best_spread} {
    set best_spread [expr {$latest - $earliest}]
    set best_sizes  [dict map {tap leg} $leg_buffers {[$leg getMaster] getName}]
  }
  if {$resized == 0} {
    break
  }
}

# The round with the least spread stands.
dict for {tap leg} $leg_buffers {
  $leg swapMaster [find_master [dict get $best_sizes $tap]]
}
puts [format "clock structure: legs set for a spread of %.1f ps" $best_spread]

unset_case_analysis [get_ports scan_mode]

# ---- Placement of the structure ---------------------------------------------

# The trunk and the tap cells are legalized once they have their final sizes,
# and stay where they are through timing repair.
detailed_placement
foreach inst [concat $trunk_cells [join [dict values $tap_cells]]] {
  $inst setPlacementStatus FIRM
}
