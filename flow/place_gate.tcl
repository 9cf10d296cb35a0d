# ============================================================================
# place_gate.tcl  Constraint, macro and supply gate on the placed block
# ============================================================================

set build $::env(PNR_DIR)
set odb   [expr {[info exists ::env(GATE_ODB)] ? $::env(GATE_ODB) : "$build/4_place.odb"}]

source [file dirname [info script]]/libraries.tcl
read_db $odb

set block    [ord::get_db_block]
set failures [list]

# ---- Constraints by mode ----------------------------------------------------

# An SDC name that matches nothing is only a warning in OpenSTA, so every
# get_* command is wrapped to count empty results while the file is read.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command gate_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [gate_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::gate_unmatched "COMMAND $args"
    }
    return $found
  }]
}

set mode $::env(GATE_MODE)
set sdc  [expr {[info exists ::env(GATE_SDC)] ? $::env(GATE_SDC) : "sdc/tlbx_$mode.sdc"}]
set ::gate_unmatched [list]
read_sdc $sdc
foreach entry $::gate_unmatched {
  lappend failures "$mode: constraint matches nothing: $entry"
}

# With scan_en held at 1 OpenSTA passes no edge through the clock gates, so
# shift is checked with scan_en free, as the flow times it.
if {$mode eq "shift"} {
  unset_case_analysis [gate_get_ports scan_en]
  set_input_delay 1250 -clock scan_clk [gate_get_ports scan_en]
}

# A chain's first scan input is reached only from its scan_in port, which
# the functional SDC false-paths with a written reason. Such an input is
# excepted, not unconstrained. Any other endpoint fails.
proc from_scan_port {object} {
  global block
  set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $object]]]
  if {[file tail $object] ne "SI" || $inst eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_in* [$bterm getName]]} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# check_timing's multiple-clock list follows the clock network past case
# analysis: with the AXI4-Lite root multiplexer's scan input on the core
# root, it names every lite_clk flop in the functional mode, where only
# lite_clk arrives. Such a pin is counted only when two clocks arrive at it.
proc clocks_arriving {object} {
  set pins [gate_get_pins -quiet $object]
  if {[llength $pins] != 1} {
    return 2
  }
  return [llength [get_property $pins clocks]]
}

# Unclocked registers, missing port delays, unconstrained endpoints, loops
set excepted 0
set single_clock 0
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set multiple [string match "*multiple clocks*" [lindex $error 0]]
  set objects [list]
  foreach object [lrange $error 1 end] {
    if {$mode eq "func" && [from_scan_port $object]} {
      incr excepted
      continue
    }
    if {$multiple && [clocks_arriving $object] < 2} {
      incr single_clock
      continue
    }
    lappend objects $object
  }
  if {[llength $error] > 1 && [llength $objects] == 0} {
    continue
  }
  lappend failures "$mode: [lindex $error 0]"
  foreach object [lrange $objects 0 9] {
    lappend failures "$mode:   $object"
  }
}
puts [format "%-6s chain inputs excepted from scan_in %d" $mode $excepted]
puts [format "%-6s pins listed with multiple clocks where one arrives %d" $mode $single_clock]

# ---- Macros -----------------------------------------------------------------

set die [$block getDieArea]
set macros [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    lappend failures "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
}
puts [format "%-6s macros %d" "" [llength $macros]]

# ---- Supplies ---------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

# ---- Verdict ----------------------------------------------------------------

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "PLACE GATE FAIL: [llength $failures] problems"
  exit 1
}
puts "PLACE GATE PASS"
