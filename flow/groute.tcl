# ============================================================================
# groute.tcl  Global routing and repair on routed parasitics
# ============================================================================

set build    $::env(PNR_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

source [file dirname [info script]]/corners.tcl
read_db $build/5_cts.odb
source [file dirname [info script]]/dont_use.tcl

set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ---- Layers -----------------------------------------------------------------

# Signals use M2 to M7, and the clock trunk M6 and M7. M1 carries only
# cell pins and rails, and M8 and M9 only the grid.
set_routing_layers -signal M2-M7 -clock M6-M7

# The lower layers lose a share of their tracks to pin access and rails.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# ---- Global route -----------------------------------------------------------

pin_access

# The trunk's rule takes three tracks and two spaces on M6 and M7. The banks'
# read buses run along the spine on M6, where 10 rounds of rip-up left 288
# gcells one track over (make-signoff-14). 40 rounds clear them at the same
# adjustments and keep the trunk's rule on every net.
global_route \
  -congestion_iterations 40 \
  -congestion_report_file $build/6_1_congestion.rpt \
  -verbose

write_db $build/6_1_grt_initial.odb

# ---- Repair -----------------------------------------------------------------

estimate_parasitics -global_routing

# The margins come from global route against sign-off's extraction on the
# same database (make-signoff-4): the worst setup read 46.5 ps better here,
# the worst hold 28.3 ps better, and slews up to 29% lower on x1 flops that
# drive one load 60 to 80 um away.
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 50 -repair_tns 100
repair_timing -hold -hold_margin 30

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_1_congestion_repair.rpt

global_connect

# ---- Reports ----------------------------------------------------------------

estimate_parasitics -global_routing

report_worst_slack -max -digits 1 > $build/6_1_grt.rpt
report_worst_slack -min -digits 1 >> $build/6_1_grt.rpt
report_tns -digits 1 >> $build/6_1_grt.rpt

report_checks -path_delay max -group_path_count 5 -format full -fields {slew capacitance fanout} \
  -corner SS > $build/6_1_grt_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full -corner FF >> $build/6_1_grt_paths.rpt

write_db $build/6_1_grt.odb
