# ============================================================================
# clock_tree_check.tcl  Insertion delay, skew and gating of the clock trees
# ============================================================================

set database $::env(CLOCK_DATABASE)
set corner   $::env(CLOCK_CORNER)
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set selftest [expr {[info exists ::env(CLOCK_SELFTEST)] && $::env(CLOCK_SELFTEST)}]

# ---- Targets ----------------------------------------------------------------

set insertion_limit {core_clk 350.0 lite_clk 420.0}
set skew_limit      80.0
set gated_minimum   90.0
set gates_per_path  1

# ---- Results ----------------------------------------------------------------

set failures [list]

proc fail {rule message} {
  lappend ::failures "$rule: $message"
  puts "FAIL  $rule: $message"
}

proc pass {rule message} {
  puts "PASS  $rule: $message"
}

proc judge {rule failed message} {
  if {$failed} {
    fail $rule $message
  } else {
    pass $rule $message
  }
}

# ---- Design -----------------------------------------------------------------

if {$corner ni {SS FF}} {
  fail corner "CLOCK_CORNER is '$corner', not SS or FF"
  exit 1
}
foreach file [list $database $spef] {
  if {$file ne "" && ![file readable $file]} {
    fail input "cannot read $file"
    exit 1
  }
}

set_thread_count $::env(THREADS)

# One corner per session, because a generated clock's latency mixes corners
# when several are loaded.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set kit_lib $::env(PNR_KIT)/lib
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $kit_lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
read_liberty $kit_lib/fakeram_256x128.lib
read_liberty $kit_lib/fakeram_256x64.lib

read_db $database
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# ---- Parasitics -------------------------------------------------------------

# Parasitics are read after the SDC, because the port budgets in it ask for
# arrivals and a load set after that is timed wrongly until they are read.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# A placement estimate takes the trunk's wire for the clock nets, as the
# clock stage does, instead of the platform's mean clock wire, which is
# nearly four times as resistive.
set_wire_rc -clock -resistance 0.0143 -capacitance 0.121

if {$spef ne ""} {
  # A flat SPEF may use | as its divider, because names hold slashes
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set parasitics "read from $spef"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

puts "clock_tree_check: [file tail $database] at $corner, parasitics $parasitics"

# ---- Clock pin --------------------------------------------------------------

# Insertion counts from the core_clk pin. The SDC's driving cell on the port
# stands for the top level's clock driver, so the arrival at the pin's loads
# is taken off every sink's arrival.
set pin_arrival ""
set pin_bterm [$block findBTerm core_clk]
if {$pin_bterm ne "NULL" && [$pin_bterm getNet] ne "NULL"} {
  foreach iterm [[$pin_bterm getNet] getITerms] {
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > -1e6 && ($pin_arrival eq "" || $arrival < $pin_arrival)} {
      set pin_arrival $arrival
    }
  }
}
if {$pin_arrival eq ""} {
  fail input "no arrival at the loads of the core_clk pin"
  exit 1
}
puts [format "clock_tree_check: core_clk pin arrival %.1f ps (the port's driving cell), taken off every arrival" $pin_arrival]

# ---- Clock paths ------------------------------------------------------------

# Each sink is followed from its clock pin through buffers, inverters and
# clock gates to a root multiplexer. The result per net is the root and the
# clock gates passed, nearest the root first.
set paths [dict create]

proc clock_path {net} {
  global paths
  set name [$net getName]
  if {[dict exists $paths $name]} {
    return [dict get $paths $name]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    set result [list "port [join $ports]" {}]
  } else {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set input  ""
    if {[regexp {u_(core|lite)_mux\.u_cell$} [$inst getName] -> tree]} {
      set result [list $tree {}]
    } elseif {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set input A
    } else {
      set result [list "[$inst getName] ($master)" {}]
    }
    if {$input ne ""} {
      set upstream [[$inst findITerm $input] getNet]
      if {$upstream eq "NULL"} {
        set result [list "[$inst getName] with $input open" {}]
      } else {
        lassign [clock_path $upstream] root gates
        if {$input eq "CLK"} {
          lappend gates $inst
        }
        set result [list $root $gates]
      }
    }
  }
  dict set paths $name $result
  return $result
}

proc gate_label {gate} {
  if {[regexp {^clock_gate_.*_gate_([0-9]+)$} [$gate getName] -> index]} {
    return [format "unit gate %d" $index]
  }
  return leaf
}

# A gate stands at a tap when its clock comes straight from a leg of the
# trunk, a net named clock_tap_*.
proc below_tap {gate} {
  set net [[$gate findITerm CLK] getNet]
  expr {$net eq "NULL" || ![string match clock_tap_* [$net getName]]}
}

proc gate_check {registers} {
  set stacked 0
  foreach pin $registers {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [clock_path [$iterm getNet]] root gates
    if {[llength $gates] > $::gates_per_path} {
      incr stacked
      if {$stacked <= 5} {
        fail gates "[get_full_name $pin] passes [string map {\\ {}} [join [lmap gate $gates {$gate getName}] {, }]]"
      }
    }
  }
  return $stacked
}

# ---- Sinks ------------------------------------------------------------------

# The pins among pins at which clock_name arrives.
proc clocked_by {pins clock_name} {
  set found [list]
  foreach pin $pins {
    if {$clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend found $pin
    }
  }
  return $found
}

# Clock pins of every register and macro, by clock
set sinks [dict create]
set flops [dict create]
foreach clock_name {core_clk lite_clk} {
  if {[get_clocks -quiet $clock_name] eq ""} {
    fail clocks "$clock_name is not defined"
    continue
  }
  # all_registers follows the clock network past case analysis: with the
  # AXI4-Lite root multiplexer's scan input on the core root, it lists the
  # lite_clk flops under core_clk as well. A sink counts for the clocks
  # that actually arrive at its pin.
  set pins [clocked_by [all_registers -clock_pins -clock $clock_name] $clock_name]
  if {[llength $pins] == 0} {
    fail clocks "$clock_name reaches no register"
  }
  dict set sinks $clock_name $pins
  dict set flops $clock_name [clocked_by [all_registers -clock_pins -edge_triggered -clock $clock_name] $clock_name]
  if {![get_property [get_clocks $clock_name] is_propagated]} {
    fail clocks "$clock_name is ideal"
  }
}

# ---- Arrivals ---------------------------------------------------------------

# The latest rising arrival at each clock pin, with the SDC's late derate.
# A lite_clk arrival counts from the core_clk pin, through the divider.
set branches [dict create]
set rows [list]
# The divider flop is the source of lite_clk. It is clocked from the core
# root, ahead of the trunk, and its only timed paths are its own feedback
# and its clear from the core reset synchronizer's release flops, so it is
# left out of the core_clk skew and insertion as a clock-source sink with
# one incoming path. That path's slack and skew are reported below.
set divider [$block findInst u_clocks.u_lite_buf.u_cell]
while {$divider ne "NULL" && ![string match DFF* [[$divider getMaster] getName]]} {
  set divider [[[[$divider findITerm A] getNet] getFirstOutput] getInst]
}
if {$divider eq "NULL"} {
  fail divider "the lite_clk divider flop was not found"
  exit 1
}
set divider_clock [get_pins [$divider getName]/CLK]

dict for {clock_name pins} $sinks {
  set times [list]
  set bad 0
  foreach pin $pins {
    if {[get_full_name $pin] eq [get_full_name $divider_clock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival <= 0.0 || $arrival > 1e6} {
      incr bad
      if {$bad <= 5} {
        fail arrival "[get_full_name $pin] on $clock_name has arrival '$arrival'"
      }
      continue
    }
    set arrival [expr {$arrival - $pin_arrival}]
    lappend times $arrival

    lassign [clock_path [[sta::sta_to_db_pin $pin] getNet]] root gates
    if {$root ne [string map {_clk {}} $clock_name]} {
      incr bad
      if {$bad <= 5} {
        fail tree "[get_full_name $pin] on $clock_name is driven from $root"
      }
    }
    set branch [expr {[llength $gates] ? [gate_label [lindex $gates 0]] : "free"}]
    dict lappend branches [list $clock_name $branch] $arrival
  }
  if {$bad > 5} {
    fail arrival "[expr {$bad - 5}] more sinks of $clock_name"
  }
  if {[llength $times] == 0} {
    continue
  }

  set latest   [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  set skew     [expr {$latest - $earliest}]
  set limit    [dict get $insertion_limit $clock_name]
  lappend rows [list $clock_name [llength $times] $earliest $latest $skew]

  judge insertion [expr {$latest > $limit}] \
    [format "%s latest arrival %.1f ps, limit %.0f ps" $clock_name $latest $limit]
  judge skew [expr {$skew > $skew_limit}] \
    [format "%s spread %.1f ps over %d sinks, limit %.0f ps" $clock_name $skew [llength $times] $skew_limit]
}

# ---- Branches ---------------------------------------------------------------

puts ""
puts [format "%-10s %-48s %7s %9s %9s %9s" clock branch sinks earliest latest skew]
foreach row $rows {
  lassign $row clock_name count earliest latest skew
  puts [format "%-10s %-48s %7d %9.1f %9.1f %9.1f" $clock_name "whole tree" $count $earliest $latest $skew]
}
set wide 0
foreach key [lsort -dictionary [dict keys $branches]] {
  set times [dict get $branches $key]
  lassign $key clock_name branch
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set skew [expr {$latest - $earliest}]
  puts [format "%-10s %-48s %7d %9.1f %9.1f %9.1f" $clock_name $branch [llength $times] $earliest $latest $skew]
  if {[lindex $branch 0] eq "unit" && $skew > $skew_limit} {
    incr wide
  }
}
puts ""
judge branches $wide "$wide unit gate branches spread over $skew_limit ps"

# ---- Divider ----------------------------------------------------------------

set divider_data [get_pins [$divider getName]/D]
set divider_arrival [get_property $divider_clock arrival_max_rise]
foreach {label property} {setup slack_max hold slack_min} {
  set slack [get_property $divider_data $property]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail divider "no $label path into [get_full_name $divider_data] ('$slack')"
    continue
  }
  judge divider [expr {$slack < 0}] [format "%s slack into the divider %.1f ps" $label $slack]
}

# Its launching flops: the divider itself and the two release flops of the
# core reset synchronizer's output in the clocks unit.
set launch_pins [get_pins -quiet -of_objects [get_cells -quiet {u_clocks.core_released* u_clocks.divider_cleared*}] \
  -filter "direction == input && is_clock"]
if {[llength $launch_pins] != 2} {
  fail divider "found [llength $launch_pins] release flops of the divider clear, expected 2"
}
foreach pin $launch_pins {
  set launch [get_property $pin arrival_max_rise]
  puts [format "divider path from %s: launch clock %.1f ps, divider clock %.1f ps, skew %.1f ps" \
    [string map {\\ {}} [get_full_name $pin]] $launch $divider_arrival [expr {$divider_arrival - $launch}]]
}

# ---- Gating -----------------------------------------------------------------

# Every edge-triggered register outside the macros counts as a flop, the
# reset synchronizers and the divider included. A flop is gated when its
# clock path from the root passes a root gate or a leaf gate from synthesis.
set flop_count 0
set gated 0
foreach pin [concat {*}[dict values $flops]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  incr flop_count
  lassign [clock_path [$iterm getNet]] root gates
  if {[llength $gates]} {
    incr gated
  }
}
if {$flop_count == 0} {
  fail gating "no flops found"
} else {
  set share [expr {100.0 * $gated / $flop_count}]
  judge gating [expr {$share < $gated_minimum}] [format \
    "%d of %d flops behind a clock gate, synchronizers included, %.1f %%, minimum %.0f %%" \
    $gated $flop_count $share $gated_minimum]
}

set stacked [gate_check [concat {*}[dict values $sinks]]]
judge gates $stacked "$stacked registers pass more than $gates_per_path clock gate"

set below 0
foreach pin [dict get $sinks core_clk] {
  lassign [clock_path [[sta::sta_to_db_pin $pin] getNet]] root gates
  foreach gate $gates {
    if {[below_tap $gate]} {
      incr below
      if {$below <= 5} {
        fail taps "[get_full_name $pin] sees [string map {\\ {}} [$gate getName]] below its tap"
      }
      break
    }
  }
}
judge taps $below "$below core_clk registers see a clock gate below their tap"

# ---- Selftest ---------------------------------------------------------------

# A second gate is put in front of one gated register, and the gate rule
# must then report it.
if {$selftest} {
  set kept $failures
  set failures [list]

  set victim ""
  foreach pin [dict get $flops core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[llength [lindex [clock_path [$iterm getNet]] 1]] == 1} {
      set victim $iterm
      break
    }
  }
  if {$victim eq ""} {
    fail selftest "no gated register to plant a second gate on"
    exit 1
  }
  set upstream [$victim getNet]
  set master   [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
  set planted  [odb::dbInst_create $block $master selftest_second_gate]
  set output   [odb::dbNet_create $block selftest_second_gate_clk]
  [$planted findITerm CLK] connect $upstream
  [$planted findITerm GCLK] connect $output
  $victim disconnect
  $victim connect $output

  set paths [dict create]
  puts "---- selftest: second gate before [string map {\\ {}} [[$victim getInst] getName]]"
  set caught [gate_check [dict get $sinks core_clk]]
  puts "---- selftest end"

  set failures $kept
  if {$caught == 0} {
    fail selftest "a register behind two clock gates went unnoticed"
  } else {
    pass selftest "a register behind two clock gates was rejected"
  }
  if {![below_tap $planted]} {
    fail selftest "a gate below a tap went unnoticed"
  } else {
    pass selftest "a gate below a tap was rejected"
  }
}

if {[llength $failures]} {
  puts "clock_tree_check: $corner FAIL, [llength $failures] rules failed"
  exit 1
}
puts "clock_tree_check: $corner PASS"
