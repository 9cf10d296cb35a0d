// ============================================================================
// tlbx_power_top.sv  Testbench wrapper that records the activity window
// ============================================================================

`timescale 1ns/1ps

module tlbx_power_top;

  tlbx_tb bench ();

  longint from_ns = 0;
  longint to_ns   = 0;

  // Recording starts at the window and the run ends with it, because the
  // bench itself writes no files
  initial begin
    void'($value$plusargs("power_from_ns=%d", from_ns));
    void'($value$plusargs("power_to_ns=%d", to_ns));
    if (to_ns > from_ns) begin
      #(from_ns * 1ns);
      $dumpfile("activity.saif");
      $dumpvars(0, bench.dut);
      #((to_ns - from_ns) * 1ns);
      $finish;
    end
  end

endmodule
