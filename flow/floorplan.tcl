# ============================================================================
# floorplan.tcl  Outline, macros, pins, rows and taps
# ============================================================================

set build    $::env(PNR_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

# ---- Design -----------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

source [file dirname [info script]]/libraries.tcl

read_verilog $::env(PNR_NETLIST)
link_design tlbx

source [file dirname [info script]]/dont_use.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Outline ----------------------------------------------------------------

# Utilization counts standard cells and macros over the core. The cell area
# is the synthesized netlist's, before scan flops and repair buffers.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization   0.46
set aspect        1.5
set row_height    0.27
set site_width    0.054

# Height goes in whole rows, and width in steps of 0.432 um, which is on
# both the site and the M5 grid.
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width  [expr {round($core_height * $aspect / 0.432) * 0.432}]

set margin_x      1.728
set margin_y      1.62
set outline_limit 80500.0

# The outline limit was fixed at RTL freeze. A netlist that has grown since
# then keeps the largest core whose die fits in it, at a higher utilization.
while {($core_width + 2 * $margin_x) * ($core_height + 2 * $margin_y) > $outline_limit} {
  set core_height [expr {$core_height - $row_height}]
  set core_width  [expr {round($core_height * $aspect / 0.432) * 0.432}]
}

set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site      asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

# ---- Macro placement --------------------------------------------------------

set channel       12.0
set pair_gap      4.32
set clock_gap     10.8
set port_band     10.8
set oat_gap       16.2
set capture_gap   10.8
set halo_x        2.16
set halo_y        1.08

set history  [list]
set oat      [list]
set capture  [list]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  set half   [expr {[string match *u_high* $name] ? 1 : 0}]
  if {[regexp {g_bank\\?\[([0-9]+)\\?\]} $name -> bank]} {
    if {$master eq "fakeram_256x128"} {
      lappend history [list $inst $bank $half]
    } elseif {$master eq "fakeram_256x64"} {
      lappend oat [list $inst $bank]
    }
  } elseif {$master eq "fakeram_256x64"} {
    lappend capture [list $inst $half]
  }
}
if {[llength $history] != 16 || [llength $oat] != 4 || [llength $capture] != 2} {
  error "macro query found [llength $history] history, [llength $oat] OAT and [llength $capture] capture macros"
}

set tall_width  [expr {[[[lindex $history 0 0] getMaster] getWidth] / double($dbu)}]
set tall_height [expr {[[[lindex $history 0 0] getMaster] getHeight] / double($dbu)}]
set short_height [expr {[[[lindex $oat 0 0] getMaster] getHeight] / double($dbu)}]
set pair_width  [expr {2 * $tall_width + $channel}]

# Macro origins go on the site and row grid, and then down or up by whole
# rows until the rd_out[0] pin lies on an M4 track. Mirrored in y, the pins
# land half a track pitch off, so the two rows settle on different rows.
proc place_on_grid {inst x y orient direction} {
  global margin_x margin_y row_height site_width dbu
  set master [$inst getMaster]
  set box    [[lindex [[$master findMTerm {rd_out[0]}] getMPins] 0] getBBox]
  set pin_y  [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$orient in {MX R180}} {
    set pin_y [expr {[$master getHeight] - $pin_y}]
  }
  set x [expr {$margin_x + floor(($x + 1e-6) / $site_width) * $site_width}]
  if {$direction < 0} {
    set row [expr {int(floor($y / $row_height + 1e-6))}]
  } else {
    set row [expr {int(ceil($y / $row_height - 1e-6))}]
  }
  for {set step 0} {$step < 8} {incr step} {
    set y [expr {$margin_y + ($row + $direction * $step) * $row_height}]
    set track_error [expr {(round($y * $dbu) + $pin_y - round(0.012 * $dbu)) % round(0.048 * $dbu)}]
    if {$track_error == 0} {
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
      return
    }
  }
  error "no track-aligned row for [$inst getName]"
}

proc pair_orients {side} {
  if {$side eq "north"} {
    return {MY R0}
  }
  return {R180 MX}
}

set oat_x   $port_band
set bank_x  [expr {$oat_x + $pair_width + $oat_gap}]
set north_y [expr {$core_height - $tall_height}]

# The gap between the second and third columns is wider, so the clock root
# has rows next to the clock pin at the middle of the south edge.
proc column_x {column} {
  global bank_x pair_width pair_gap clock_gap
  set x [expr {$bank_x + $column * ($pair_width + $pair_gap)}]
  if {$column >= 2} {
    set x [expr {$x + $clock_gap - $pair_gap}]
  }
  return $x
}

foreach entry $history {
  lassign $entry inst bank half
  set side   [expr {$bank < 4 ? "north" : "south"}]
  set column [expr {$bank % 4}]
  set x [expr {[column_x $column] + $half * ($tall_width + $channel)}]
  if {$side eq "north"} {
    place_on_grid $inst $x $north_y [lindex [pair_orients north] $half] -1
  } else {
    place_on_grid $inst $x 0 [lindex [pair_orients south] $half] 1
  }
}

# OAT pairs flank the spine at its west end, each with its read pins
# towards the spine like the bank row beside it.
foreach entry $oat {
  lassign $entry inst bank
  set half [expr {$bank % 2}]
  set x [expr {$oat_x + $half * ($tall_width + $channel)}]
  if {$bank < 2} {
    place_on_grid $inst $x $north_y [lindex [pair_orients north] $half] 1
  } else {
    place_on_grid $inst $x [expr {$tall_height - $short_height}] [lindex [pair_orients south] $half] -1
  }
}

set row_width [expr {4 * $pair_width + 2 * $pair_gap + $clock_gap}]
set capture_x [expr {min($bank_x + $row_width + $capture_gap, $core_width - $pair_width - $halo_x)}]
foreach entry $capture {
  lassign $entry inst half
  set x [expr {$capture_x + $half * ($tall_width + $channel)}]
  place_on_grid $inst $x 0 [lindex [pair_orients south] $half] 1
}

# ---- Pins -------------------------------------------------------------------

# Ports sort by name and then by bit, so every bus lies in bit order.
proc ports_like {patterns} {
  set names [list]
  foreach pattern $patterns {
    set group [list]
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        lappend group [list $base $bit $name]
      } else {
        lappend group [list $name -1 $name]
      }
    }
    foreach item [lsort -index 1 -integer [lsort -index 0 $group]] {
      lappend names [lindex $item 2]
    }
  }
  return $names
}

# Pins are spread evenly between two points on an edge and snapped to the
# pin layer's tracks.
proc spread_pins {names edge from to} {
  global die_width die_height
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  set layer [expr {$edge in {west east} ? "M4" : "M5"}]
  set size  [expr {$edge in {west east} ? {0.24 0.024} : {0.024 0.24}}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west  { set location [list 0.12 $along] }
      north { set location [list $along [expr {$die_height - 0.12}]] }
      south { set location [list $along 0.12] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

set corner 6.0

spread_pins [ports_like {mmu_inv_* mmu_req0_* mmu_rsp0_* mmu_rsp1_* mmu_req1_* xtrig_*}] \
  west [expr {$die_height - $corner}] $corner

spread_pins [ports_like {axi_*}] north $corner [expr {$die_width - $corner}]

# Clock and resets enter through the clock gap, which is 3 um east of the
# die's middle.
set middle [expr {$margin_x + [column_x 2] - $clock_gap / 2}]
spread_pins [ports_like {scan_*}] south $corner [expr {$middle - 4.0}]
spread_pins [ports_like {rst_lite_n core_clk rst_n}] south [expr {$middle - 1.5}] [expr {$middle + 1.5}]
spread_pins [ports_like {core_lite_phase lite_*}] south [expr {$middle + 4.0}] [expr {$die_width - $corner}]

# ---- Rows and taps ----------------------------------------------------------

# Taps stand at most 25 um apart in every row piece, inside the 30 um rule.
# Rows cut beside macros still begin and end on a tap cell.
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y

# ---- Channel blockages ------------------------------------------------------

# The lower 37 um of each pin edge carries the 256 rd_out bits out of the
# channel. Only that stretch gets a partial blockage, so the read buses
# keep their tracks while the address and write-data fan-out fills the rest.
set read_span 37.0
foreach side {north south} {
  for {set column 0} {$column < 4} {incr column} {
    set x0 [expr {$margin_x + [column_x $column] + $tall_width}]
    set x1 [expr {$x0 + $channel}]
    if {$side eq "north"} {
      set y0 [expr {$margin_y + $north_y}]
    } else {
      set y0 [expr {$margin_y + $tall_height - $read_span}]
    }
    create_blockage -region [list $x0 $y0 $x1 [expr {$y0 + $read_span}]] -max_density 30
  }
}

# ---- Reports ----------------------------------------------------------------

set report [open $build/2_floorplan.rpt w]
puts $report [format "%-24s %10.2f x %.2f um" "die"  $die_width $die_height]
puts $report [format "%-24s %10.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-24s %10.1f um2" "standard cell area" $cell_area]
puts $report [format "%-24s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-24s %10.2f %%" "utilization" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report ""
puts $report [format "%-40s %-16s %-6s %9s %9s" instance master orient x y]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $report [format "%-40s %-16s %-6s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report

write_db  $build/2_floorplan.odb
write_def $build/2_floorplan.def
