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

# The platform's clock wire estimate is M2-like. The trunk runs on M6 and M7
# with its own rule, and a trunk net read 14.3 ohm and 0.12 fF per um with
# its vias in the extraction of ndr-1. The extraction rules hold one width
# per layer, so the triple width changes no resistance there.
set_wire_rc -clock -resistance 0.0143 -capacitance 0.121

set_routing_layers -signal M2-M7 -clock M6-M7

# ---- Clock trees ------------------------------------------------------------

# The root multiplexers stay where placement put them, beside the pin.
set block [ord::get_db_block]
foreach name {u_clocks.u_core_mux.u_cell u_clocks.u_lite_mux.u_cell} {
  [$block findInst $name] setPlacementStatus FIRM
}

repair_clock_inverters

source [file dirname [info script]]/clock_structure.tcl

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
