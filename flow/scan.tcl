# ============================================================================
# scan.tcl  Scan chain stitching by placed location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count 12

# ---- Clock domains ----------------------------------------------------------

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

# A root belongs to core_clk when the core_clk port feeds it and to lite_clk
# when a register (the divider) does. scan_clk and scan_mode feed both.
proc root_domain {root} {
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "core_clk"} {
          return core_clk
        }
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        break
      }
      set master [[$driver getInst] getMaster]
      if {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
        return lite_clk
      }
      if {![is_repeater [$master getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return unknown
}

# A clock net is followed back through repeaters and clock gates to the
# first other cell, which is the root multiplexer.
proc clock_root_domain {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return unknown
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [root_domain $inst]
    }
  }
  return unknown
}

proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {![info exists ::scan_net_domains($net)]} {
    set ::scan_net_domains($net) [clock_root_domain $net]
  }
  return $::scan_net_domains($net)
}

# ---- Scan flops -------------------------------------------------------------

set flops  [list]
set lite   [list]
set counts [dict create core_clk 0 lite_clk 0]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain eq "unknown"} {
    error "scan: no clock root found for [$inst getName]"
  }
  set scan_domain($inst) $domain
  lassign [$inst getLocation] x y
  if {$domain eq "lite_clk"} {
    lappend lite [list $inst $x $y]
  } else {
    lappend flops [list $inst $x $y]
  }
  dict incr counts $domain
}
set total [expr {[llength $flops] + [llength $lite]}]
if {$total < $chain_count} {
  error "scan: only $total scan flops"
}

# ---- Ordering ---------------------------------------------------------------

proc path_length {items} {
  set length 0
  set previous {}
  foreach item $items {
    if {$previous ne ""} {
      incr length [expr {abs([lindex $item 1] - [lindex $previous 1]) \
                           + abs([lindex $item 2] - [lindex $previous 2])}]
    }
    set previous $item
  }
  return $length
}

# Flops are taken in horizontal bands, alternating direction. The band
# height that gives the shortest path for the region is kept, because the
# best height follows the local flop density.
proc serpentine {items upward} {
  set row    [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set best   {}
  set length -1
  set order  [expr {$upward ? "-increasing" : "-decreasing"}]
  foreach rows {4 8 12 16 24 32} {
    set band  [expr {$rows * $row}]
    set keyed [lmap item $items {
      list [expr {[lindex $item 2] / $band}] {*}$item
    }]
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 0 $order $keyed]
    set path  [list]
    set bands 0
    set current {}
    set group [list]
    foreach entry [concat $keyed [list {end}]] {
      if {[lindex $entry 0] ne $current && [llength $group]} {
        if {$bands % 2} {
          set group [lreverse $group]
        }
        lappend path {*}$group
        set group [list]
        incr bands
      }
      set current [lindex $entry 0]
      lappend group [lrange $entry 1 end]
    }
    set candidate [path_length $path]
    if {$length < 0 || $candidate < $length} {
      set best   $path
      set length $candidate
    }
  }
  return $best
}

# ---- Chains -----------------------------------------------------------------

# Chain lengths differ by one at most
set base    [expr {$total / $chain_count}]
set extra   [expr {$total % $chain_count}]
set lengths [list]
for {set i 0} {$i < $chain_count} {incr i} {
  lappend lengths [expr {$base + ($i < $extra)}]
}

# Core flops are cut into vertical strips from west to east. The AXI4-Lite
# flops form one segment at the head of the chain whose strip holds their
# center, so the chains cross between the two trees once.
set flops [lsort -integer -index 1 $flops]
set lite_chain -1
if {[llength $lite]} {
  set lite_x [expr {[tcl::mathop::+ {*}[lmap item $lite {lindex $item 1}]] / [llength $lite]}]
  set seen 0
  foreach item $flops {
    if {[lindex $item 1] >= $lite_x} {
      break
    }
    incr seen
  }
  set lite_chain [expr {min($chain_count - 1, $seen * $chain_count / [llength $flops])}]
}

set start 0
for {set i 0} {$i < $chain_count} {incr i} {
  set take [lindex $lengths $i]
  set head [list]
  if {$i == $lite_chain} {
    set take [expr {$take - [llength $lite]}]
    set head [serpentine $lite 1]
  }
  set strip [lrange $flops $start [expr {$start + $take - 1}]]
  incr start $take

  # Up the west half of the strip and down the east half, so that both ends
  # of the chain lie near the south edge beside the scan pins.
  set half [expr {[llength $strip] / 2}]
  set west [serpentine [lrange $strip 0 [expr {$half - 1}]] 1]
  set east [serpentine [lrange $strip $half end] 0]
  set chain_order($i) [lmap item [concat $head $west $east] {lindex $item 0}]
}

# ---- Stitching --------------------------------------------------------------

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set core          [$block getCoreArea]

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set lockups 0
set ties    [list]
for {set i 0} {$i < $chain_count} {incr i} {
  set port_in  [$block findBTerm "scan_in\[$i\]"]
  set port_out [$block findBTerm "scan_out\[$i\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} {
    error "scan: no scan_in\[$i\] or scan_out\[$i\] port"
  }

  # Input buffer at the pin
  set pin_box [$port_in getBBox]
  set buffer  [odb::dbInst_create $block $buffer_master scan_input_$i]
  $buffer setLocation [$pin_box xMin] [$core yMin]
  $buffer setPlacementStatus PLACED
  connect_pin $buffer A [$port_in getNet]
  set net [output_net $buffer Y scan_chain_${i}_head]

  set previous {}
  set position 0
  set chain_rows($i) [list]
  foreach flop $chain_order($i) {
    set domain $scan_domain($flop)

    # Lockup latch, open while the launching clock is low
    if {$previous ne "" && $domain ne $scan_domain($previous)} {
      incr lockups
      set name    scan_lockup_${i}_$lockups
      set latch   [odb::dbInst_create $block $lockup_master $name]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      connect_pin $latch CLK [[$previous findITerm CLK] getNet]
      connect_pin $latch D $net
      set net [output_net $latch Q scan_chain_${i}_lockup_$lockups]
      lappend chain_rows($i) [list $position lockup $name $scan_domain($previous) [expr {$position % 2}]]
    }

    connect_pin $flop SI $net
    incr position
    set net [output_net $flop QN scan_chain_${i}_$position]
    lappend chain_rows($i) [list $position flop [$flop getName] $domain [expr {$position % 2}]]
    set previous $flop
  }

  # The port buffer on scan_out takes the last QN in place of its tie cell
  set driver [driver_of [$port_out getNet]]
  if {$driver eq "NULL" || ![is_repeater [[[$driver getInst] getMaster] getName]]} {
    error "scan: scan_out\[$i\] has no port buffer"
  }
  set tie_net [[[$driver getInst] findITerm A] getNet]
  if {$tie_net ne "NULL"} {
    lappend ties $tie_net
  }
  connect_pin [$driver getInst] A $net
}

# Tie cells left without loads
set removed_ties 0
foreach net [lsort -unique $ties] {
  set loads [llength [$net getITerms]]
  if {$loads == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[driver_of $net] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed_ties
    }
  }
}

# ---- Chain description ------------------------------------------------------

set chain_file [open $::env(PNR_DIR)/scan_chains.txt w]
puts $chain_file "# Scan chains of tlbx, written by flow/scan.tcl"
puts $chain_file "#"
puts $chain_file "# Every scan flop is an SDFH with only a QN output, so each flop inverts."
puts $chain_file "# The inverted column gives the parity of inversions from scan_in to the"
puts $chain_file "# element's output, and a lockup latch does not invert."
puts $chain_file "#"
puts $chain_file [format "# %-6s %-12s %-13s %-7s %-9s %s" chain scan_in scan_out length lockups inverted]
for {set i 0} {$i < $chain_count} {incr i} {
  set length [llength $chain_order($i)]
  set latches [llength [lsearch -all -index 1 $chain_rows($i) lockup]]
  puts $chain_file [format "chain  %-6d %-10s %-11s %-7d %-9d %d" $i "scan_in\[$i\]" "scan_out\[$i\]" \
                      $length $latches [expr {$length % 2}]]
}
puts $chain_file "#"
puts $chain_file [format "# %-6s %-9s %-7s %-9s %-9s %s" chain position kind domain inverted instance]
for {set i 0} {$i < $chain_count} {incr i} {
  foreach row $chain_rows($i) {
    lassign $row position kind name domain inverted
    puts $chain_file [format "%-8d %-9d %-7s %-9s %-9d %s" $i $position $kind $domain $inverted $name]
  }
}
close $chain_file

# ---- Report -----------------------------------------------------------------

puts [format "%-28s %12d" "scan flops on core_clk" [dict get $counts core_clk]]
puts [format "%-28s %12d" "scan flops on lite_clk" [dict get $counts lite_clk]]
puts [format "%-28s %12d" "scan chains" $chain_count]
puts [format "%-28s %12s" "chain lengths" "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"]
puts [format "%-28s %12d" "lockup latches" $lockups]
puts [format "%-28s %12d" "tie cells removed" $removed_ties]
for {set i 0} {$i < $chain_count} {incr i} {
  set items [lmap inst $chain_order($i) {
    lassign [$inst getLocation] x y
    list $inst $x $y
  }]
  puts [format "chain %-2d %5d flops %9.1f um between flops" $i [llength $items] \
          [expr {[path_length $items] / double($dbu)}]]
}
