# ============================================================================
# check_floorplan.tcl  Floorplan, pin, layer and scan rules of tlbx
# ============================================================================

# CHECK_ODB=build/pnr/4_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
# With CHECK_SELFTEST=1 the same rules must also reject a copy with one
# macro flipped and one pin moved to the wrong edge, and copies with a scan
# input disconnected, an unbalanced pair of chains and a lockup bypassed.

set placed_odb $::env(CHECK_ODB)
set stage_dir  [file dirname $placed_odb]
set chain_file [file join $stage_dir scan_chains.txt]
set selftest   [expr {[info exists ::env(CHECK_SELFTEST)] && $::env(CHECK_SELFTEST)}]

# ---- Targets ----------------------------------------------------------------

set target_utilization  46.0
set utilization_margin  0.5
set outline_limit       80500.0
set target_aspect       1.5
set aspect_margin       0.01
set halo_x              2.16
set halo_y              1.08
set channel_width       12.0
set channel_margin      0.5
set tap_reach           30.0
set chain_count         12
set chain_spread        0.05
set top_signal_layer    7

set edge_prefixes {
  west  {mmu_* xtrig_*}
  north {axi_*}
  south {lite_* scan_* core_lite_phase core_clk rst_n rst_lite_n}
}

# ---- Results ----------------------------------------------------------------

set failures [list]

proc fail {rule message} {
  lappend ::failures "$rule: $message"
  puts "FAIL  $rule: $message"
}

proc pass {rule message} {
  puts "PASS  $rule: $message"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ---- Outline and utilization ------------------------------------------------

proc check_outline {block} {
  foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
    set aspect [expr {double([$box dx]) / [$box dy]}]
    if {abs($aspect - $::target_aspect) > $::aspect_margin * $::target_aspect} {
      fail outline "$name aspect [format %.3f $aspect], not 3:2"
    } else {
      pass outline "$name [format {%.2f x %.2f um, aspect %.3f} [um [$box dx]] [um [$box dy]] $aspect]"
    }
  }
}

proc utilization {block} {
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100 * $used / ([$core dx] * double([$core dy]))}]
}

# ---- Macros -----------------------------------------------------------------

# Role, bank and pair half come from the master and the instance name.
# Pairs on the north side turn rd_out down towards the spine (MY west, R0
# east), pairs on the south side turn it up (R180 west, MX east).
proc macro_roles {block} {
  set roles [list]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set half [expr {[string match *u_high* $name] ? 1 : 0}]
    set has_bank [regexp {g_bank\\?\[([0-9]+)\\?\]} $name -> bank]
    if {$master eq "fakeram_256x128" && $has_bank} {
      set side [expr {$bank < 4 ? "north" : "south"}]
      lappend roles [list $inst history $bank $half $side]
    } elseif {$master eq "fakeram_256x64" && $has_bank} {
      lappend roles [list $inst oat $bank [expr {$bank % 2}] [expr {$bank < 2 ? "north" : "south"}]]
    } elseif {$master eq "fakeram_256x64"} {
      lappend roles [list $inst capture 0 $half south]
    } else {
      lappend roles [list $inst unknown 0 0 none]
    }
  }
  return $roles
}

proc pin_center {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc check_macros {block} {
  set core   [$block getCoreArea]
  set spine  [expr {([$core yMin] + [$core yMax]) / 2}]
  set roles  [macro_roles $block]
  set counts [dict create history 0 oat 0 capture 0 unknown 0]
  foreach entry $roles {
    dict incr counts [lindex $entry 1]
  }
  if {[dict get $counts history] != 16 || [dict get $counts oat] != 4 \
        || [dict get $counts capture] != 2 || [dict get $counts unknown] != 0} {
    fail macros "found $counts"
  }

  set expected {north {MY R0} south {R180 MX}}
  set site   [[lindex [$block getRows] 0] getSpacing]
  set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
  set bad 0
  foreach entry $roles {
    lassign $entry inst role bank half side
    if {$role eq "unknown"} {
      continue
    }
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set want   [lindex [dict get $expected $side] $half]
    if {$orient ne $want} {
      fail orientation "$name is $orient, expected $want"
      incr bad
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail macros "$name is [$inst getPlacementStatus], not fixed"
      incr bad
    }

    # rd_out faces the spine and the pair's channel
    lassign [pin_center $inst {rd_out[0]}] pin_x pin_y
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set toward_spine [expr {$side eq "north" ? $pin_y < $center_y : $pin_y > $center_y}]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set toward_channel [expr {$half == 0 ? $pin_x > $center_x : $pin_x < $center_x}]
    if {!$toward_spine || !$toward_channel} {
      fail orientation "$name has rd_out away from the spine or the channel"
      incr bad
    }
    if {($side eq "north") != ($center_y > $spine)} {
      fail macros "$name sits on the wrong side of the spine"
      incr bad
    }

    # Grid and tracks
    if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row_h} {
      fail grid "$name at ([um [$box xMin]], [um [$box yMin]]) is off the site or row grid"
      incr bad
    }
    if {($pin_y - round(0.012 * $::dbu)) % round(0.048 * $::dbu)} {
      fail grid "$name has rd_out\[0\] off the M4 tracks"
      incr bad
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] \
          || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      fail macros "$name leaves the core"
      incr bad
    }
  }

  # Pair channels
  set pairs [dict create]
  foreach entry $roles {
    lassign $entry inst role bank half side
    if {$role in {history capture}} {
      dict set pairs $role.$bank $half $inst
    } elseif {$role eq "oat"} {
      dict set pairs oat.[expr {$bank / 2}] $half $inst
    }
  }
  dict for {pair halves} $pairs {
    if {[dict size $halves] != 2} {
      fail channel "$pair is not a pair"
      incr bad
      continue
    }
    set west [[dict get $halves 0] getBBox]
    set east [[dict get $halves 1] getBBox]
    set gap [um [expr {[$east xMin] - [$west xMax]}]]
    if {abs($gap - $::channel_width) > $::channel_margin || [$west yMin] != [$east yMin]} {
      fail channel "$pair has a [format %.2f $gap] um channel or uneven macros"
      incr bad
    }
  }

  # Overlaps
  set boxes [list]
  foreach entry $roles {
    lappend boxes [[lindex $entry 0] getBBox]
  }
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      set a [lindex $boxes $i]
      set b [lindex $boxes $j]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail macros "macros $i and $j overlap"
        incr bad
      }
    }
  }
  if {$bad == 0} {
    pass macros "[llength $roles] macros: orientation, channels, grid, tracks"
  }
}

# ---- Keep-outs and taps -----------------------------------------------------

proc check_keepouts {block} {
  set halos [list]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend halos [list [expr {[$box xMin] - round($::halo_x * $::dbu)}] \
                          [expr {[$box yMin] - round($::halo_y * $::dbu)}] \
                          [expr {[$box xMax] + round($::halo_x * $::dbu)}] \
                          [expr {[$box yMax] + round($::halo_y * $::dbu)}]]
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach halo $halos {
      lassign $halo x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        incr intruders
        if {$intruders <= 5} {
          fail keepout "[$inst getName] inside a macro halo"
        }
        break
      }
    }
  }
  set rows_in 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach halo $halos {
      lassign $halo x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        incr rows_in
        break
      }
    }
  }
  if {$rows_in} {
    fail keepout "$rows_in rows reach into macro halos"
  }
  set channel_blockages 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      incr channel_blockages
    }
  }
  if {$channel_blockages < 8} {
    fail keepout "only $channel_blockages partial blockages over the bank channels"
  }
  if {$intruders == 0 && $rows_in == 0 && $channel_blockages >= 8} {
    pass keepout "halos of $::halo_x x $::halo_y um clear, $channel_blockages channel blockages"
  }
}

# A tap serves both wells of its own row piece, so every cell needs a tap
# in its row within reach.
proc check_taps {block} {
  set taps [dict create]
  set cells [list]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[string match TAPCELL* [$master getName]]} {
      dict lappend taps [$box yMin] $center
    } else {
      lappend cells [list [$box yMin] $center [$inst getName]]
    }
  }
  dict for {y xs} $taps {
    dict set taps $y [lsort -integer $xs]
  }
  set reach [expr {round($::tap_reach * $::dbu)}]
  set far 0
  foreach cell $cells {
    lassign $cell y x name
    set nearest 1e12
    if {[dict exists $taps $y]} {
      foreach tap [dict get $taps $y] {
        set nearest [expr {min($nearest, abs($tap - $x))}]
      }
    }
    if {$nearest > $reach} {
      incr far
      if {$far <= 5} {
        fail taps "$name is [format %.1f [um $nearest]] um from a tap"
      }
    }
  }
  if {$far == 0} {
    pass taps "[llength $cells] cells within $::tap_reach um of a tap in their row"
  }
}

# ---- Pins -------------------------------------------------------------------

proc pin_edge {bterm die} {
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

proc check_pins {block} {
  set die [$block getDieArea]
  set bad 0
  set buses [dict create]
  foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set want none
    dict for {edge patterns} $::edge_prefixes {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set want $edge
        }
      }
    }
    set edge [pin_edge $bterm $die]
    if {$edge ne $want} {
      fail pins "$name on the $edge edge, expected $want"
      incr bad
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $::top_signal_layer} {
          fail layers "$name has a pin on [[$box getTechLayer] getName]"
          incr bad
        }
      }
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      set box [$bterm getBBox]
      set along [expr {$edge in {west east} ? [$box yMin] : [$box xMin]}]
      dict lappend buses $base [list $bit $along]
    }
  }

  # Bit order along each bus
  dict for {base bits} $buses {
    set positions [list]
    foreach item [lsort -integer -index 0 $bits] {
      lappend positions [lindex $item 1]
    }
    if {$positions ne [lsort -integer $positions] && $positions ne [lsort -integer -decreasing $positions]} {
      fail pins "$base is not in bit order along its edge"
      incr bad
    }
  }

  # Clock and resets at the middle of the south edge
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach name {core_clk rst_n rst_lite_n} {
    set box [[$block findBTerm $name] getBBox]
    if {abs([$box xMin] - $middle) > 0.05 * [$die dx]} {
      fail pins "$name is [format %.1f [um [expr {[$box xMin] - $middle}]]] um from the middle"
      incr bad
    }
  }
  if {$bad == 0} {
    pass pins "[llength [$block getBTerms]] ports on their edges, [dict size $buses] buses in bit order"
  }
}

# ---- Routing layers ---------------------------------------------------------

proc check_layers {block} {
  set bad 0
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {!$supply && [$net getSWires] ne ""} {
      fail layers "signal net [$net getName] has special wires"
      incr bad
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && !$supply} {
      foreach layer_level [lsort -unique [lmap shape [$wire getShapes] {
          expr {[$shape isVia] ? 0 : [[$shape getTechLayer] getRoutingLevel]}}]] {
        if {$layer_level > $::top_signal_layer} {
          fail layers "signal net [$net getName] routes on level $layer_level"
          incr bad
        }
      }
    }
  }

  # Every routing-layer setting in the flow stops at M7 for signals
  foreach script [glob -nocomplain [file join [file dirname [info script]] .. flow *.tcl]] {
    set text [read [set handle [open $script]]]
    close $handle
    foreach {match top} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+M[0-9]+-M([0-9]+)} $text] {
      if {$top > $::top_signal_layer} {
        fail layers "[file tail $script] lets signals reach M$top"
        incr bad
      }
    }
  }
  if {$bad == 0} {
    pass layers "signals on M1 to M$::top_signal_layer, M8 and M9 carry supply only"
  }
}

# ---- Scan chains ------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

proc is_register {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && ![$master isBlock] \
                  && ![regexp {^(ICG|DLL|DHL)} [$master getName]]}]
}

# A clock net is followed back through repeaters and clock gates to its
# root multiplexer. The root is core_clk when the port feeds it and
# lite_clk when the divider does.
proc clock_domain {net} {
  if {[info exists ::net_domains($net)]} {
    return $::net_domains($net)
  }
  set start $net
  set domain unknown
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {[is_repeater $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    foreach iterm [$inst getITerms] {
      set source [$iterm getNet]
      if {![$iterm isInputSignal] || $source eq "NULL"} {
        continue
      }
      for {set step 0} {$step < 64} {incr step} {
        if {[lsearch -exact [lmap bterm [$source getBTerms] {$bterm getName}] core_clk] >= 0} {
          set domain core_clk
          break
        }
        set feeder [driver_of $source]
        if {$feeder eq "NULL"} {
          break
        }
        if {[is_register [[$feeder getInst] getMaster]]} {
          set domain lite_clk
          break
        }
        if {![is_repeater [[[$feeder getInst] getMaster] getName]]} {
          break
        }
        set source [[[$feeder getInst] findITerm A] getNet]
      }
    }
    break
  }
  set ::net_domains($start) $domain
  return $domain
}

# The divider is the register behind the AXI4-Lite clock buffer
proc find_divider {block} {
  set inst [$block findInst u_clocks.u_lite_buf.u_cell]
  for {set depth 0} {$inst ne "NULL" && $depth < 8} {incr depth} {
    if {[is_register [$inst getMaster]]} {
      return $inst
    }
    set driver [driver_of [[$inst findITerm A] getNet]]
    set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  }
  return NULL
}

# Scan inputs and scan_out ports reached from a net through repeaters and
# lockup latches, with the inverters and latches passed on the way
proc scan_successors {net} {
  set found [list]
  set queue [list [list $net 0 {}]]
  for {set visited 0} {[llength $queue] && $visited < 512} {incr visited} {
    set queue [lassign $queue entry]
    lassign $entry net inversions latches
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions $latches]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst $inversions $latches]
      } elseif {[is_repeater $master] || ([string match DLL* $master] && $pin eq "D")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set passed $latches
            if {[string match DLL* $master]} {
              lappend passed $inst
            }
            lappend queue [list [$output getNet] [expr {$inversions + [string match INV* $master]}] $passed]
          }
        }
      }
    }
  }
  return $found
}

# Flop rows of the chain description beside the database
proc read_chain_file {path} {
  set rows [dict create]
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 6 && [lindex $fields 2] eq "flop"} {
      lassign $fields chain position kind domain inverted name
      dict set rows $name [list $chain $position $inverted]
    }
  }
  close $handle
  return $rows
}

proc check_scan {block chain_file} {
  set bad 0
  set ::traced_chains [dict create]
  array unset ::net_domains

  # Every register is a scan flop, a synchronizer stage or the divider
  set divider [find_divider $block]
  set scan_flops [list]
  set synchronizer_stages 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_register $master]} {
      continue
    }
    if {[$master findMTerm SI] ne "NULL"} {
      if {$inst eq $divider} {
        fail scan "the divider [$inst getName] is a scan flop"
        incr bad
      }
      lappend scan_flops $inst
    } elseif {$inst eq $divider} {
      continue
    } elseif {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
      incr synchronizer_stages
    } else {
      fail scan "[$inst getName] ([$master getName]) is not a scan flop"
      incr bad
    }
  }
  if {$divider eq "NULL"} {
    fail scan "no divider found behind the AXI4-Lite clock buffer"
    incr bad
  }

  # Chains from scan_in[i] to scan_out[i]
  set on_chain [dict create]
  set lengths  [list]
  set lockups  0
  for {set i 0} {$i < $::chain_count} {incr i} {
    set port [$block findBTerm "scan_in\[$i\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail scan "no net on scan_in\[$i\]"
      incr bad
      lappend lengths 0
      continue
    }
    set net [$port getNet]
    set previous {}
    set stages [list]
    set inversions 0
    set ended 0
    while {!$ended} {
      set next [scan_successors $net]
      if {[llength $next] != 1} {
        set where [expr {$previous eq "" ? "scan_in\[$i\]" : [$previous getName]}]
        fail scan "chain $i reaches [llength $next] scan inputs or outputs after $where"
        incr bad
        break
      }
      lassign [lindex $next 0] kind object passed latches
      incr inversions $passed
      if {$kind eq "port"} {
        set ended 1
        if {$object ne "scan_out\[$i\]"} {
          fail scan "chain $i ends on $object"
          incr bad
        }
        break
      }
      if {[dict exists $on_chain $object]} {
        fail scan "[$object getName] is on chain $i and chain [dict get $on_chain $object]"
        incr bad
        break
      }
      dict set on_chain $object $i

      # Lockup latch on the launching clock where the tree changes
      set domain [clock_domain [[$object findITerm CLK] getNet]]
      if {$domain eq "unknown"} {
        fail scan "no clock root found for [$object getName]"
        incr bad
      }
      if {$previous ne ""} {
        set launch [clock_domain [[$previous findITerm CLK] getNet]]
        set latched [llength [lsearch -all -inline -exact \
          [lmap latch $latches {clock_domain [[$latch findITerm CLK] getNet]}] $launch]]
        if {$launch ne $domain && $latched == 0} {
          fail scan "no lockup latch on $launch between [$previous getName] and [$object getName]"
          incr bad
        }
      }
      incr lockups [llength $latches]

      incr inversions
      lappend stages [list $object $latches [expr {$inversions % 2}]]
      set previous $object
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail scan "[$object getName] has no net on QN"
        incr bad
        break
      }
    }
    dict set ::traced_chains $i $stages
    lappend lengths [llength $stages]
  }

  # Balance and coverage
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest == 0 || ($longest - $shortest) > $::chain_spread * $longest} {
    fail scan "chain lengths $shortest to $longest differ by more than 5 %"
    incr bad
  }
  set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
  if {$missing} {
    fail scan "$missing of [llength $scan_flops] scan flops are on no chain"
    incr bad
  }

  # Chain description against the traced chains
  if {![file exists $chain_file]} {
    fail scan "no chain description at $chain_file"
    incr bad
  } else {
    set described [read_chain_file $chain_file]
    set differ 0
    dict for {i stages} $::traced_chains {
      set position 0
      foreach stage $stages {
        lassign $stage flop latches inverted
        incr position
        set name [$flop getName]
        if {![dict exists $described $name] || [dict get $described $name] ne [list $i $position $inverted]} {
          incr differ
        }
      }
    }
    if {$differ || [dict size $described] != [dict size $on_chain]} {
      fail scan "[file tail $chain_file] differs from the netlist at $differ flops, and describes [dict size $described] for [dict size $on_chain]"
      incr bad
    }
  }

  if {$bad == 0} {
    pass scan "[llength $lengths] chains of $shortest to $longest flops, $lockups lockup latches,\
               [llength $scan_flops] scan flops"
    pass scan "left out: the divider [$divider getName] and $synchronizer_stages synchronizer stages"
  }
}

# ---- Run --------------------------------------------------------------------

read_db $placed_odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

check_outline   $block
check_macros    $block
check_keepouts  $block
check_taps      $block
check_pins      $block
check_layers    $block
check_scan      $block $chain_file

set placed_utilization [utilization $block]
pass utilization [format "%.2f %% in %s" $placed_utilization [file tail $placed_odb]]

# Utilization is judged on the floorplan, before scan flops and repair
set floorplan_odb [file join $stage_dir 2_floorplan.odb]
if {[file exists $floorplan_odb]} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_odb
  set floorplan_block [[$floorplan_db getChip] getBlock]
  set value [utilization $floorplan_block]

  # A die held at the outline limit carries more than the target. It is
  # held there only if one more row of core would pass the limit.
  set die       [$floorplan_block getDieArea]
  set die_x     [um [$die dx]]
  set die_y     [um [$die dy]]
  set capped    [expr {$die_x * $die_y <= $outline_limit
                       && ($die_x + 0.27 * 1.5) * ($die_y + 0.27) > $outline_limit}]
  if {abs($value - $target_utilization) <= $utilization_margin} {
    pass utilization "[format %.2f $value] % at the floorplan"
  } elseif {$capped && $value > $target_utilization} {
    pass utilization "[format %.2f $value] % at the floorplan, die [format %.1f [expr {$die_x * $die_y}]] um2 held at the outline limit"
  } else {
    fail utilization "[format %.2f $value] % at the floorplan, target $target_utilization %"
  }
} else {
  fail utilization "no floorplan database beside $placed_odb"
}

# ---- Selftest ---------------------------------------------------------------

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc port_buffer {block i} {
  return [[driver_of [[$block findBTerm "scan_out\[$i\]"] getNet]] getInst]
}

# Runs the scan rules on a fresh copy of the placed database after an edit
proc scan_case {title edit} {
  set copy  [odb::dbDatabase_create]
  odb::read_db $copy $::placed_odb
  set block [[$copy getChip] getBlock]
  uplevel 1 [list set block $block]
  uplevel 1 $edit
  set ::failures [list]
  puts "---- selftest: $title"
  check_scan $block $::chain_file
  set caught [llength $::failures]
  odb::dbDatabase_destroy $copy
  uplevel 1 [list set block [ord::get_db_block]]
  return $caught
}

if {$selftest} {
  set kept $failures

  set inst [lindex [lsearch -inline -index 1 [macro_roles $block] history] 0]
  set flips {R0 MY MY R0 R180 MX MX R180}
  $inst setPlacementStatus PLACED
  $inst setOrient [dict get $flips [$inst getOrient]]
  $inst setPlacementStatus FIRM
  set failures [list]
  puts "---- selftest: [$inst getName] flipped"
  check_macros $block
  set caught_macro [llength $failures]

  foreach candidate [$block getBTerms] {
    if {[string map {\\ {}} [$candidate getName]] eq {mmu_rsp0_data[0]}} {
      set bterm $candidate
    }
  }
  set bpin  [lindex [$bterm getBPins] 0]
  set box   [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set die   [$block getDieArea]
  set x     [expr {[$die xMax] / 2}]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - 240}] [expr {$x + 24}] [$die yMax]
  set failures [list]
  puts "---- selftest: mmu_rsp0_data\[0\] moved to the north edge"
  check_pins $block
  set caught_pin [llength $failures]

  # Scan cases, each on its own copy of the placed database
  set chain_names [dict map {i stages} $traced_chains {
    lmap stage $stages {[lindex $stage 0] getName}
  }]
  set lockup_stage {}
  dict for {i stages} $traced_chains {
    set position [lsearch -index 1 -not -exact $stages {}]
    if {$position >= 0 && $lockup_stage eq ""} {
      set lockup_stage [list $i $position [[lindex $stages $position 1 0] getName]]
    }
  }

  set first  [dict get $chain_names 0]
  set second [dict get $chain_names 1]
  set cut    [expr {[llength $first] - 60}]
  set caught_scan [list]

  lappend caught_scan [scan_case "SI of [lindex $first 100] disconnected" {
    [[$block findInst [lindex $first 100]] findITerm SI] disconnect
  }]

  lappend caught_scan [scan_case "last 60 flops of chain 0 moved to chain 1" {
    set keep [$block findInst [lindex $first [expr {$cut - 1}]]]
    set move [$block findInst [lindex $first $cut]]
    set tail [$block findInst [lindex $first end]]
    set end  [$block findInst [lindex $second end]]
    rewire $move SI [[$end findITerm QN] getNet]
    rewire [port_buffer $block 1] A [[$tail findITerm QN] getNet]
    rewire [port_buffer $block 0] A [[$keep findITerm QN] getNet]
  }]

  if {$lockup_stage eq ""} {
    lappend caught_scan 0
    puts "---- selftest: no lockup latch to bypass"
  } else {
    lassign $lockup_stage chain position latch_name
    lappend caught_scan [scan_case "lockup latch $latch_name bypassed" {
      set latch [$block findInst $latch_name]
      set flop  [$block findInst [lindex [dict get $chain_names $chain] $position]]
      rewire $flop SI [[$latch findITerm D] getNet]
    }]
  }

  set failures $kept
  puts "---- selftest end"
  if {$caught_macro == 0 || $caught_pin == 0} {
    fail selftest "a flipped macro or a misplaced pin went unnoticed"
  } else {
    pass selftest "flipped macro and misplaced pin both rejected"
  }
  if {0 in $caught_scan} {
    fail selftest "a broken, unbalanced or unlatched chain went unnoticed (caught: $caught_scan)"
  } else {
    pass selftest "broken, unbalanced and unlatched chains all rejected"
  }
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] rules failed"
  exit 1
}
puts "check_floorplan: all rules met"
