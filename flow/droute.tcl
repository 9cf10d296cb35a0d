# ============================================================================
# droute.tcl  Detailed routing
# ============================================================================

set build    $::env(PNR_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

source [file dirname [info script]]/corners.tcl
read_db $build/6_1_grt.odb
source [file dirname [info script]]/dont_use.tcl

set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

set_routing_layers -signal M2-M7 -clock M6-M7

# ---- Detailed route ---------------------------------------------------------

if {![grt::have_routes]} {
  error "6_1_grt.odb holds no global routes"
}

detailed_route \
  -output_drc $build/6_2_route_drc.rpt \
  -output_maze $build/6_2_maze.log \
  -drc_report_iter_step 5 \
  -droute_end_iter 64 \
  -verbose 1

write_db $build/6_2_route.odb
