// ============================================================================
// xsim_sync_without_async_reset.v  Synchronizer flop whose reset waits for a clock edge
// ============================================================================

// Bad input of the four-state reset simulation. The reset synchronizer is
// built from this cell, so no ready or valid output falls until a clock edge
// arrives, and the simulation must report them unknown.
module DFFASRHQNx1_ASAP7_75t_R (
  QN,
  D,
  RESETN,
  SETN,
  CLK
);

  output QN;
  input  D;
  input  RESETN;
  input  SETN;
  input  CLK;

  reg state;

  always @(posedge CLK) begin
    if (!RESETN) begin
      state <= 1'b0;
    end else if (!SETN) begin
      state <= 1'b1;
    end else begin
      state <= D;
    end
  end

  assign QN = !state;

endmodule
