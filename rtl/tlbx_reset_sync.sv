// ============================================================================
// tlbx_reset_sync.sv  Reset synchronizer, asynchronous assert
// ============================================================================

module tlbx_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic hold,
  output logic reset
);

  // The cell has only a QN output, so the stages alternate between the reset
  // and the set pin instead of putting inverters inside the chain. The first
  // stage's constant is picked so that the last QN is 1 in reset. A high hold
  // feeds the reset value into the first stage, so the output releases
  // STAGES edges after hold falls.
  localparam logic RELEASE_VALUE = 1'(STAGES % 2);

  logic [STAGES:0] chain;

  assign chain[0] = RELEASE_VALUE ^ hold;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    if ((s % 2) != (STAGES % 2)) begin : g_reset_pin
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .CLK    (clk),
        .D      (chain[s]),
        .RESETN (reset_in_n),
        .SETN   (1'b1),
        .QN     (chain[s+1])
      );
    end else begin : g_set_pin
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .CLK    (clk),
        .D      (chain[s]),
        .RESETN (1'b1),
        .SETN   (reset_in_n),
        .QN     (chain[s+1])
      );
    end
  end

  assign reset = chain[STAGES];

endmodule
