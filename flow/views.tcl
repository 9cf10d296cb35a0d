# ============================================================================
# views.tcl  Hand-off timing view, parasitics, abstract and netlist
# ============================================================================

set build    $::env(PNR_DIR)
set views    $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set kit_lib  $::env(PNR_KIT)/lib
set corner   $::env(VIEW_CORNER)

# One corner a session: with two loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top level.
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $kit_lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
read_liberty $kit_lib/fakeram_256x128.lib
read_liberty $kit_lib/fakeram_256x64.lib

read_db $build/6_final.odb

# The views are written without the port driving cells, which the top level
# supplies itself.
set ::clock_tree_built 1
set ::tlbx_views 1
read_sdc $::env(FUNC_SDC)

# ---- Parasitics -------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/tlbx_$corner.spef

# ---- Timing view ------------------------------------------------------------

# The model holds the block's own clock insertion, not the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tlbx_$corner -cell_name tlbx $views/tlbx_$corner.lib

# ---- Abstract and netlist ---------------------------------------------------

source [file dirname [info script]]/physical_cells.tcl

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/tlbx.lef
  write_verilog -remove_cells [physical_masters] $views/tlbx.v
}
