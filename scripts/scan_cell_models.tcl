# ============================================================================
# scan_cell_models.tcl  Zero-delay cell models from the approved Liberty
# ============================================================================

# yosys -c scripts/scan_cell_models.tcl, with PNR_KIT and SCAN_MODELS set

set models $::env(SCAN_MODELS)

set libraries [lsort [glob $::env(PNR_KIT)/lib/asap7sc7p5t_*_SS_nldm_*.lib*]]
foreach library $libraries {
  yosys read_liberty -ignore_miss_func $library
}
yosys write_verilog -noattr $models

# ---- Clock gates ------------------------------------------------------------

# The reader has no statetable, so every ICG is written here: a latch open
# while CLK is low on ENA or SE, and GCLK = CLK and the latch.
set gates [list]
foreach library $libraries {
  set handle [open $library rb]
  if {[string match *.gz $library]} {
    zlib push gunzip $handle
  }
  foreach {match cell} [regexp -all -inline {cell \((ICG\w+)\)} [read $handle]] {
    lappend gates $cell
  }
  close $handle
}

set output [open $models a]
foreach cell [lsort -unique $gates] {
  puts $output "
module $cell (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;
  reg    open;
  always @(CLK or ENA or SE)
    if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule"
}
close $output

puts "[llength $libraries] libraries, [llength [lsort -unique $gates]] clock gates from the template"
