// ============================================================================
// utilization_macros_only.v  Netlist of the macros without their logic
// ============================================================================

module tlbx (core_clk);
  input core_clk;

  fakeram_256x128 u_bank0_low (.clk(core_clk));
  fakeram_256x128 u_bank0_high (.clk(core_clk));
  fakeram_256x128 u_bank1_low (.clk(core_clk));
  fakeram_256x128 u_bank1_high (.clk(core_clk));
  fakeram_256x128 u_bank2_low (.clk(core_clk));
  fakeram_256x128 u_bank2_high (.clk(core_clk));
  fakeram_256x128 u_bank3_low (.clk(core_clk));
  fakeram_256x128 u_bank3_high (.clk(core_clk));
  fakeram_256x128 u_bank4_low (.clk(core_clk));
  fakeram_256x128 u_bank4_high (.clk(core_clk));
  fakeram_256x128 u_bank5_low (.clk(core_clk));
  fakeram_256x128 u_bank5_high (.clk(core_clk));
  fakeram_256x128 u_bank6_low (.clk(core_clk));
  fakeram_256x128 u_bank6_high (.clk(core_clk));
  fakeram_256x128 u_bank7_low (.clk(core_clk));
  fakeram_256x128 u_bank7_high (.clk(core_clk));
  fakeram_256x64 u_oat0 (.clk(core_clk));
  fakeram_256x64 u_oat1 (.clk(core_clk));
  fakeram_256x64 u_oat2 (.clk(core_clk));
  fakeram_256x64 u_oat3 (.clk(core_clk));
  fakeram_256x64 u_capture_low (.clk(core_clk));
  fakeram_256x64 u_capture_high (.clk(core_clk));
endmodule
