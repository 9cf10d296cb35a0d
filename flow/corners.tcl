# ============================================================================
# corners.tcl  SS and FF timing views from the approved kit
# ============================================================================

set platform $::env(PLATFORM_DIR)
set kit_lib  $::env(PNR_KIT)/lib

source $platform/liberty_suppressions.tcl

# The SRAMs have a typical view only. It stands in at both corners, under
# the 10% derate that the SDC puts on the macros.
define_corners SS FF

foreach corner {SS FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [glob $kit_lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
    }
  }
  read_liberty -corner $corner $kit_lib/fakeram_256x128.lib
  read_liberty -corner $corner $kit_lib/fakeram_256x64.lib
}
