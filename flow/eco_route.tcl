# ============================================================================
# eco_route.tcl  Detailed routing of the timing ECO
# ============================================================================

set build    $::env(PNR_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

source [file dirname [info script]]/corners.tcl
read_db $build/6_3_eco_repaired.odb
source [file dirname [info script]]/dont_use.tcl

set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_routing_layers -signal M2-M7 -clock M5-M7

# ---- Detailed route ---------------------------------------------------------

if {![grt::have_routes]} {
  error "6_3_eco_repaired.odb holds no global routes"
}

detailed_route \
  -output_drc $build/6_3_eco_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 64 \
  -verbose 1

# ---- Result -----------------------------------------------------------------

source [file dirname [info script]]/extracted.tcl

set report [open $build/6_3_eco.rpt a]
read_extracted 6_3_eco_after
slack_line $report "after, extracted"
close $report

report_checks -path_delay max -group_path_count 5 -format full -fields {slew capacitance fanout} \
  -corner SS > $build/6_3_eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full -corner FF >> $build/6_3_eco_paths.rpt

write_db $build/6_3_eco.odb
