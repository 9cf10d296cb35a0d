# ============================================================================
# cts.tcl  Clock trees, timing repair at SS and FF
# ============================================================================

set build    $::env(PNR_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

source [file dirname [info script]]/corners.tcl
read_db $build/4_place.odb
source [file dirname [info script]]/dont_use.tcl

read_sdc $::env(PNR_SDC)

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform's clock wire estimate is M2-like. The trunk runs on M5 to M7.
set_wire_rc -clock -layer M5

set_routing_layers -signal M2-M7 -clock M5-M7

set block [ord::get_db_block]

# ---- Clock trees ------------------------------------------------------------

# The root multiplexers and root gates stay where placement put them. Left
# free, the tree builder moves each gating cell to the middle of its loads,
# which took the core multiplexer off the clock pin.
set clock_root_cells [list]
foreach inst [$block getInsts] {
  if {[string match u_clocks.* [$inst getName]] && [regexp {^(AO22|ICG)} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    lappend clock_root_cells $inst
  }
}

repair_clock_inverters

# The AXI4-Lite root multiplexer takes scan_clk from the core root. It is
# kept out of the core tree while the tree is built, and joins the root
# beside the divider afterwards, so that in shift both trees start from the
# same point.
set lite_mux        [$block findInst u_clocks.u_lite_mux.u_cell]
set lite_mux_scan   [$lite_mux findITerm B1]
$lite_mux_scan disconnect

# SLVT buffers keep the insertion delay within the limit. They are a few
# hundred of some 90,000 instances.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 50 \
  -repair_clock_nets

foreach inst $clock_root_cells {
  $inst setPlacementStatus PLACED
}

# ---- Root buffer and divider tap --------------------------------------------

# A strong buffer beside the core multiplexer drives the trunk, so the
# multiplexer sees a short net. The divider is then clocked straight from the
# multiplexer, ahead of the tree, because the lite_clk tree hangs from it and
# the two insertions add up.
set core_mux   [$block findInst u_clocks.u_core_mux.u_cell]
set root_net   [[$core_mux findITerm Y] getNet]
lassign [[$core_mux findITerm Y] getAvgXY] found mux_x mux_y
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [$root_net getName] \
  -location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu) + 0.6}]] \
  -buffer_name clock_root_buffer -net_name clock_trunk

set divider [$block findInst u_clocks.u_lite_buf.u_cell]
while {![string match DFF* [[$divider getMaster] getName]]} {
  set divider [[[[$divider findITerm A] getNet] getFirstOutput] getInst]
}
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect
$divider_clock connect [[$core_mux findITerm Y] getNet]
$lite_mux_scan connect [[$core_mux findITerm Y] getNet]

# ---- Timing repair ----------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

report_clock_skew -setup -corner SS > $build/5_cts_skew.rpt
report_clock_skew -hold  -corner FF >> $build/5_cts_skew.rpt
report_clock_latency -include_internal_latency >> $build/5_cts_skew.rpt

repair_design -slew_margin 10 -cap_margin 10

# The SRAM inputs need about 50 ps of hold at every corner, so hold repair
# gets the FF corner and some margin. Setup is repaired at SS.
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 15

detailed_placement
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

global_connect

# ---- Reports ----------------------------------------------------------------

estimate_parasitics -placement

report_worst_slack -max -digits 1 > $build/5_cts.rpt
report_worst_slack -min -digits 1 >> $build/5_cts.rpt
report_tns -digits 1 >> $build/5_cts.rpt

report_checks -path_delay max -group_path_count 5 -format full -fields {slew capacitance fanout} \
  -corner SS > $build/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full -corner FF >> $build/5_cts_paths.rpt

write_db $build/5_cts.odb
