// ============================================================================
// tlbx_clocks.sv  Clock roots, divider, resets and root gates
// ============================================================================

module tlbx_clocks
  import tlbx_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      scan_clk,
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic                      rst_n,
  input  logic                      rst_lite_n,

  // Unit wake requests
  input  logic [NUM_AGENTS-1:0]     agent_wake,
  input  logic [NUM_GENERATORS-1:0] generator_wake,
  input  logic                      check_wake,
  input  logic                      update_wake,
  input  logic                      capture_wake,

  // Free clocks and resets
  output logic                      clk,
  output logic                      reset,
  output logic                      lite_clk,
  output logic                      lite_reset,
  output logic                      core_lite_reset,
  output logic                      core_lite_phase,

  // Port reset copies
  output logic                      axi_port_reset,
  output logic                      mmu_port_reset,
  output logic                      inv_port_reset,

  // Gated clocks
  output logic [NUM_AGENTS-1:0]     agent_gclk,
  output logic [NUM_GENERATORS-1:0] generator_gclk,
  output logic                      check_gclk,
  output logic                      update_gclk,
  output logic                      capture_gclk
);

  localparam int NUM_GATES = NUM_AGENTS + NUM_GENERATORS + 3;

  // ---- Core root ----------------------------------------------------------

  tlbx_clock_mux u_core_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .root_clk  (clk)
  );

  tlbx_reset_sync #(
    .STAGES (2)
  ) u_core_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .hold       (1'b0),
    .reset      (reset)
  );

  // ---- Port reset copies --------------------------------------------------

  // One stage per port group, placed beside its pins, gates the ready and
  // valid outputs there. It asserts with rst_n and releases one edge after
  // the core domain, on the edge at which the port flops may first rise.
  tlbx_reset_sync #(
    .STAGES (1)
  ) u_axi_port_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .hold       (reset),
    .reset      (axi_port_reset)
  );

  tlbx_reset_sync #(
    .STAGES (1)
  ) u_mmu_port_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .hold       (reset),
    .reset      (mmu_port_reset)
  );

  tlbx_reset_sync #(
    .STAGES (1)
  ) u_inv_port_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .hold       (reset),
    .reset      (inv_port_reset)
  );

  // ---- Divider ------------------------------------------------------------

  // The divider runs through reset. On the second edge after the core domain
  // leaves reset it is forced low, which can only stretch a low phase of
  // lite_clk. The clear waits one edge so that core_lite_phase, which names
  // the core edges that are lite_clk rising edges, can see it coming.
  logic core_released;
  logic divider_cleared;
  logic clear_coming;
  logic divider_clear;
  logic divider_next;
  logic lite_divider;

  assign clear_coming  = !reset && !core_released;
  assign divider_clear = core_released && !divider_cleared;
  assign divider_next  = !divider_clear && !lite_divider;

  always_ff @(posedge clk) begin
    core_released   <= !reset;
    divider_cleared <= core_released;
    lite_divider    <= divider_next;
    core_lite_phase <= !divider_next && !clear_coming;
  end

  // ---- AXI4-Lite reset on the core side ------------------------------------

  // The register file and the front end's request toggles see rst_lite_n only
  // through these core_clk stages, so that a request is either taken whole
  // or left alone. rst_lite_n reaches the first stage's D asynchronously and
  // may make it metastable. After rst_n the output is held until the divider
  // clear, so the first clean lite_clk edge copies the acknowledges.
  logic lite_hold;

  assign lite_hold = !rst_lite_n || !divider_cleared;

  tlbx_reset_sync #(
    .STAGES (2)
  ) u_lite_core_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .hold       (lite_hold),
    .reset      (core_lite_reset)
  );

  // ---- AXI4-Lite root -----------------------------------------------------

  logic divided_clk;
  logic lite_reset_in_n;

  tlbx_clock_buf u_lite_buf (
    .clk_in  (lite_divider),
    .clk_out (divided_clk)
  );

  // In shift the AXI4-Lite root takes scan_clk from the core root, not from
  // the port, so both trees start from the same edge. Taken from the port,
  // the lite flops were clocked 328 ps ahead of the core flops at FF in shift,
  // and sign-off's shift mode missed hold on 249 endpoints (route-1).
  tlbx_clock_mux u_lite_mux (
    .clk       (divided_clk),
    .scan_clk  (clk),
    .scan_mode (scan_mode),
    .root_clk  (lite_clk)
  );

  // The front end asserts with either reset pin at once and is held by the
  // core side, so no port is open while the register file ignores requests.
  // The hold is a timed path from core_clk, and the front end releases three
  // lite_clk edges after the core side, on the eleventh core edge after rst_n.
  assign lite_reset_in_n = rst_n && rst_lite_n;

  tlbx_reset_sync #(
    .STAGES (3)
  ) u_lite_sync (
    .clk        (lite_clk),
    .reset_in_n (lite_reset_in_n),
    .hold       (core_lite_reset),
    .reset      (lite_reset)
  );

  // ---- Root gates ---------------------------------------------------------

  // Gates stay open through reset because the units behind them use a
  // synchronous reset. Enables are registered beside each gate from the
  // units' wake.
  logic [NUM_GATES-1:0] gate_wake;
  logic [NUM_GATES-1:0] gate_enable;
  logic [NUM_GATES-1:0] gate_clk;

  assign gate_wake = {capture_wake, update_wake, check_wake, generator_wake, agent_wake};

  always_ff @(posedge clk) begin
    gate_enable <= gate_wake | {NUM_GATES{reset}};
  end

  for (genvar i = 0; i < NUM_GATES; i++) begin : g_gate
    tlbx_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (gate_clk[i])
    );
  end

  assign agent_gclk     = gate_clk[NUM_AGENTS-1:0];
  assign generator_gclk = gate_clk[NUM_AGENTS +: NUM_GENERATORS];
  assign check_gclk     = gate_clk[NUM_AGENTS + NUM_GENERATORS];
  assign update_gclk    = gate_clk[NUM_AGENTS + NUM_GENERATORS + 1];
  assign capture_gclk   = gate_clk[NUM_AGENTS + NUM_GENERATORS + 2];

endmodule
