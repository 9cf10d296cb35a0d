# ============================================================================
# eco_extract.tcl  Parasitics of the routed database for the ECO
# ============================================================================

# Extraction rewrites every net's wire in an order of its own and drops the
# router's patch shapes, so it runs in a session that writes no database.
set build    $::env(PNR_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

read_db $build/6_2_route.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_3_eco_before.spef
