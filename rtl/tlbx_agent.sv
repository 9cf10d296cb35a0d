// ============================================================================
// tlbx_agent.sv  Random request source with barrier accounting
// ============================================================================

module tlbx_agent
  import tlbx_pkg::*;
#(
  parameter int AGENT = 0
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        run,
  input  logic                        enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                 agent_cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                 seed,
  input  logic                        seed_load,

  output logic                        req_valid,
  output logic                        req_kind,
  output logic [PAGE_BITS-1:0]        req_page,
  output logic [1:0]                  req_access,
  input  logic                        req_grant,
  input  logic                        req_waiting,
  input  logic [2:0]                  withdrawn,
  input  logic                        withdrawn_barrier,

  input  logic                        issued_valid,
  input  logic                        issued_kind,
  input  logic [STAMP_BITS-1:0]       issued_stamp,

  input  logic [1:0]                  count_valid,
  input  logic [1:0][AGENT_BITS-1:0]  count_agent,
  input  logic [1:0]                  count_kind,
  input  logic [1:0][STAMP_BITS-1:0]  count_issue_stamp,
  input  logic [1:0][STAMP_BITS-1:0]  count_return_stamp,

  input  logic [1:0]                  check_valid,
  input  logic [1:0][AGENT_BITS-1:0]  check_agent,
  input  logic [1:0][STAMP_BITS-1:0]  check_return_stamp,

  input  logic                        timeout_valid,
  input  logic                        timeout_kind,
  input  logic [STAMP_BITS-1:0]       timeout_issue_stamp,

  output logic                        order_fail,
  output logic                        parked,
  output logic                        wake
);

  // ---- Constants -------------------------------------------------------------

  localparam logic [31:0] LFSR_TAPS  = 32'h8020_0003;
  localparam logic [31:0] AGENT_SALT = 32'h9E37_79B9 * (AGENT + 1);
  localparam int          LFSR_STEPS = 8;

  // ---- Configuration fields --------------------------------------------------

  logic [7:0]           issue_threshold;
  logic [7:0]           barrier_threshold;
  logic [PAGE_BITS-1:0] page_mask;
  logic [7:0]           outstanding_limit;

  assign issue_threshold   = agent_cfg[7:0];
  assign barrier_threshold = agent_cfg[15:8];
  assign page_mask         = agent_cfg[26:16];
  assign outstanding_limit = (agent_cfg[30:27] == 4'd0) ? 8'd128 : {1'b0, agent_cfg[30:27], 3'b000};

  // ---- LFSR ------------------------------------------------------------------

  logic [31:0] lfsr;
  logic [31:0] lfsr_next;
  logic        running;

  assign running = run & enable;

  always_comb begin
    lfsr_next = lfsr;
    for (int step = 0; step < LFSR_STEPS; step++) begin
      lfsr_next = lfsr_next[0] ? ((lfsr_next >> 1) ^ LFSR_TAPS) : (lfsr_next >> 1);
    end
  end

  // Bit 0 is forced to 1 so that no seed can stop the register.
  always_ff @(posedge clk) begin
    if (reset) begin
      lfsr <= AGENT_SALT | 32'd1;
    end else if (seed_load) begin
      lfsr <= (seed ^ AGENT_SALT) | 32'd1;
    end else if (running) begin
      lfsr <= lfsr_next;
    end
  end

  // ---- Accounting events -----------------------------------------------------

  // A request reported as timed out is counted like a return, because its
  // late return, if any, is a stray that no lane counts.
  logic [2:0]                  mine;
  logic [2:0]                  kind;
  logic [2:0][STAMP_BITS-1:0]  stamp;
  logic [2:0]                  mine_translation;
  logic [2:0]                  before_barrier;
  logic [2:0][STAMP_BITS-1:0]  stamp_difference;
  logic [STAMP_BITS-1:0]       barrier_stamp;

  assign mine[0]  = count_valid[0] & (count_agent[0] == AGENT_BITS'(AGENT));
  assign mine[1]  = count_valid[1] & (count_agent[1] == AGENT_BITS'(AGENT));
  assign mine[2]  = timeout_valid;
  assign kind     = {timeout_kind, count_kind};
  assign stamp    = {timeout_issue_stamp, count_issue_stamp};

  always_comb begin
    for (int source = 0; source < 3; source++) begin
      mine_translation[source] = mine[source] & (kind[source] == KIND_TRANSLATION);
      stamp_difference[source] = stamp[source] - barrier_stamp;
      before_barrier[source]   = mine_translation[source] & stamp_difference[source][STAMP_BITS-1];
    end
  end

  // Events from the lanes, the OAT and the port registers cross the die, so
  // they are counted into registers here and reach the counters a cycle
  // later. The barrier stamp is still loaded at once, because the events of
  // the next cycle are compared with it before they are registered.
  logic [1:0] return_count;
  logic [1:0] translation_count;
  logic [1:0] older_count;
  logic [1:0] checked;
  logic       barrier_returned;
  logic       issued_translation;
  logic       issued_barrier;
  logic [2:0] withdrawn_count;
  logic       barrier_withdrawn;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_count       <= '0;
      translation_count  <= '0;
      older_count        <= '0;
      barrier_returned   <= 1'b0;
      issued_translation <= 1'b0;
      issued_barrier     <= 1'b0;
      withdrawn_count    <= '0;
      barrier_withdrawn  <= 1'b0;
    end else begin
      return_count       <= 2'(mine[0]) + 2'(mine[1]) + 2'(mine[2]);
      translation_count  <= 2'(mine_translation[0]) + 2'(mine_translation[1]) + 2'(mine_translation[2]);
      older_count        <= 2'(before_barrier[0]) + 2'(before_barrier[1]) + 2'(before_barrier[2]);
      barrier_returned   <= (|checked) | (mine[2] & kind[2]);
      issued_translation <= issued_valid & (issued_kind == KIND_TRANSLATION);
      issued_barrier     <= issued_valid & (issued_kind == KIND_BARRIER);
      withdrawn_count    <= withdrawn;
      barrier_withdrawn  <= withdrawn_barrier;
    end
  end

  assign checked[0] = check_valid[0] & (check_agent[0] == AGENT_BITS'(AGENT));
  assign checked[1] = check_valid[1] & (check_agent[1] == AGENT_BITS'(AGENT));

  always_ff @(posedge clk) begin
    if (issued_valid & (issued_kind == KIND_BARRIER)) begin
      barrier_stamp <= issued_stamp;
    end
  end

  // ---- Request register ------------------------------------------------------

  // The grant is registered in the arbiter and says that the request was
  // taken at the last edge. The arbiter skips this agent in that cycle.
  logic [7:0] outstanding;
  logic       slot_free;
  logic       below_limit;
  logic       below_limit_granted;
  logic       under_limit;
  logic       wants_issue;
  logic       barrier_open;
  logic       barrier_busy;
  logic       make_barrier;
  logic       make_request;

  assign slot_free           = ~req_valid | req_grant;
  assign below_limit         = outstanding < outstanding_limit;
  assign below_limit_granted = (outstanding + 8'd1) < outstanding_limit;
  assign under_limit         = req_grant ? below_limit_granted : below_limit;
  assign wants_issue         = (issue_threshold == 8'hFF) | (lfsr[7:0] < issue_threshold);
  assign barrier_open        = barrier_busy | (req_kind & (req_valid | req_grant));
  assign make_barrier        = ~barrier_open & (lfsr[15:8] < barrier_threshold);
  assign make_request        = running & slot_free & under_limit & wants_issue;

  // A stopped agent withdraws its waiting request. A request taken at that
  // same edge still arrives as a grant and is counted, and the arbiter
  // withdraws it with the agent's other requests that the port does not
  // yet present, and reports them back.
  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
    end else if (make_request) begin
      req_valid <= 1'b1;
    end else if (req_grant | ~running) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (make_request) begin
      req_kind   <= make_barrier;
      req_page   <= make_barrier ? '0 : (lfsr[26:16] & page_mask);
      req_access <= (lfsr[28:27] == 2'd3) ? ACCESS_READ : lfsr[28:27];
    end
  end

  // ---- Outstanding counters --------------------------------------------------

  logic [7:0] translations_out;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 8'(req_grant) - 8'(return_count) - 8'(withdrawn_count);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      translations_out <= '0;
    end else begin
      translations_out <= translations_out + 8'(issued_translation) - 8'(translation_count);
    end
  end

  // ---- Barrier bookkeeping ---------------------------------------------------

  logic [7:0] older;
  logic [7:0] older_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      barrier_busy <= 1'b0;
    end else if (req_grant & req_kind) begin
      barrier_busy <= 1'b1;
    end else if (barrier_returned | barrier_withdrawn) begin
      barrier_busy <= 1'b0;
    end
  end

  // Translations accounted in the cycle of the barrier's issue record were
  // issued before it, so they are taken off the snapshot at once.
  always_comb begin
    if (issued_barrier) begin
      older_next = translations_out - 8'(translation_count);
    end else if (barrier_returned) begin
      older_next = '0;
    end else if (older > 8'(older_count)) begin
      older_next = older - 8'(older_count);
    end else begin
      older_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      older <= '0;
    end else begin
      older <= older_next;
    end
  end

  // Return stamps of older translations
  // Lanes count a translation when it reads the table, which can be before
  // its barrier's check even when it returned later. The last such return
  // stamp of each lane is kept, and a barrier with an earlier stamp fails.
  logic [1:0]                 late_valid;
  logic [1:0][STAMP_BITS-1:0] late_stamp;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (reset | (issued_valid & (issued_kind == KIND_BARRIER))) begin
        late_valid[lane] <= 1'b0;
      end else if (before_barrier[lane]) begin
        late_valid[lane] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (before_barrier[lane]) begin
        late_stamp[lane] <= count_return_stamp[lane];
      end
    end
  end

  // ---- Barrier order ---------------------------------------------------------

  // The count runs a cycle behind its events, so the check compares with the
  // value it takes at the next edge, without the subtraction. The verdict is
  // registered and read by the lane a cycle after the check.
  logic                  older_nonzero;
  logic [STAMP_BITS-1:0] check_stamp;
  logic [1:0]            returned_after;

  always_comb begin
    if (issued_barrier) begin
      older_nonzero = (translations_out[7:2] != '0) | (translations_out[1:0] != translation_count);
    end else if (barrier_returned) begin
      older_nonzero = 1'b0;
    end else begin
      older_nonzero = (older[7:2] != '0) | (older[1:0] > older_count);
    end
  end

  assign check_stamp = checked[1] ? check_return_stamp[1] : check_return_stamp[0];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [STAMP_BITS-1:0] gap;
      gap                  = late_stamp[lane] - check_stamp;
      returned_after[lane] = late_valid[lane] & ~gap[STAMP_BITS-1] & (gap != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_fail <= 1'b0;
    end else if (|checked) begin
      order_fail <= older_nonzero | (|returned_after);
    end
  end

  // ---- Status ----------------------------------------------------------------

  // A request waits from its grant to its handshake, shown by the grant
  // while it is in the slice and by req_waiting after that. The flag is
  // registered because req_waiting comes from the port end of the die.
  always_ff @(posedge clk) begin
    if (reset) begin
      parked <= 1'b1;
    end else begin
      parked <= ~req_valid & ~req_grant & ~req_waiting & (~running | (outstanding == 8'd0));
    end
  end

  assign wake   = reset | seed_load | running | req_valid | barrier_busy | (outstanding != 8'd0);

endmodule
