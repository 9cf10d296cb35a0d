# ============================================================================
# utilization_check.tcl  Core size against the starting utilization rule
# ============================================================================

set database  $::env(UTILIZATION_DATABASE)
set netlist   $::env(PNR_NETLIST)
set floorplan [file join [file dirname $database] 2_floorplan.odb]
set platform  $::env(PLATFORM_DIR)

# ---- Sizing rule ------------------------------------------------------------

set utilization   0.46
set aspect        1.5
set row_height    0.27
set width_step    0.432
set margin_x      1.728
set margin_y      1.62
set outline_limit 80500.0

# ---- Results ----------------------------------------------------------------

set failures [list]

proc fail {rule message} {
  lappend ::failures "$rule: $message"
  puts "FAIL  $rule: $message"
}

proc pass {rule message} {
  puts "PASS  $rule: $message"
}

# Taps, fillers and decaps carry no logic and are left out of every area.
proc areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  set physical 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      set physical [expr {$physical + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  return [dict create cells $cells macros $macros physical $physical \
            width [expr {[$core dx] / double($dbu)}] height [expr {[$core dy] / double($dbu)}]]
}

foreach file [list $database $floorplan $netlist] {
  if {![file readable $file]} {
    fail input "cannot read $file"
    exit 1
  }
}

# ---- Synthesized netlist ----------------------------------------------------

suppress_message ORD 2011
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $netlist
link_design tlbx

set synthesized [areas [ord::get_db_block]]
set used        [expr {[dict get $synthesized cells] + [dict get $synthesized macros]}]
set rule_height [expr {round(sqrt($used / $utilization / $aspect) / $row_height) * $row_height}]
set rule_width  [expr {round($rule_height * $aspect / $width_step) * $width_step}]

# A die over the outline limit gives way to the largest core that fits
while {($rule_width + 2 * $margin_x) * ($rule_height + 2 * $margin_y) > $outline_limit} {
  set rule_height [expr {$rule_height - $row_height}]
  set rule_width  [expr {round($rule_height * $aspect / $width_step) * $width_step}]
}

# ---- Floorplan and final databases ------------------------------------------

set stages [dict create]
foreach file [list $floorplan $database] {
  set stage [file rootname [file tail $file]]
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  dict set stages $stage [areas [[$db getChip] getBlock]]
}

# ---- Report -----------------------------------------------------------------

puts [format "%-12s %10s %10s %10s %10s %10s %8s" stage cells macros physical width height util]
puts [format "%-12s %10.1f %10.1f %10s %10.3f %10.3f %7.2f%%" rule [dict get $synthesized cells] \
  [dict get $synthesized macros] - $rule_width $rule_height [expr {100 * $used / ($rule_width * $rule_height)}]]
dict for {stage figures} $stages {
  dict with figures {
    puts [format "%-12s %10.1f %10.1f %10.1f %10.3f %10.3f %7.2f%%" $stage $cells $macros $physical \
      $width $height [expr {100 * ($cells + $macros) / ($width * $height)}]]
  }
}
puts ""

# ---- Judgement --------------------------------------------------------------

# The floorplan's core must be what the rule gives for the synthesized area,
# to the row and grid step, and no later stage may resize it. The final
# utilization is reported only, because the target is a starting figure.
set start [dict get $stages [file rootname [file tail $floorplan]]]
set end   [dict get $stages [file rootname [file tail $database]]]

dict with start {
  if {abs($width - $rule_width) > $width_step / 2 || abs($height - $rule_height) > $row_height / 2} {
    fail sizing [format "floorplan core %.3f x %.3f um, the rule gives %.3f x %.3f um" \
      $width $height $rule_width $rule_height]
  } else {
    pass sizing [format "floorplan core %.3f x %.3f um from %.1f um2 at %.0f %%, within the outline limit" \
      $width $height $used [expr {100 * $utilization}]]
  }
}

if {[dict get $start width] != [dict get $end width] || [dict get $start height] != [dict get $end height]} {
  fail core [format "final core %.3f x %.3f um differs from the floorplan's" [dict get $end width] [dict get $end height]]
} else {
  pass core "final core unchanged since the floorplan"
}

dict with end {
  puts [format "utilization %.2f %% in %s, %.0f %% at the start" \
    [expr {100 * ($cells + $macros) / ($width * $height)}] [file tail $database] [expr {100 * $utilization}]]
}

if {[llength $failures]} {
  puts "utilization_check: FAIL, [llength $failures] rules failed"
  exit 1
}
puts "utilization_check: PASS"
