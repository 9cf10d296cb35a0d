// ============================================================================
// tlbx_history.sv  History banks, bank arbiter and read buses
// ============================================================================

module tlbx_history
  import tlbx_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,

  // Lane read ports
  input  logic         [NUM_LANES-1:0]        lane_rd_valid,
  input  logic         [NUM_LANES-1:0][PAGE_BITS-1:0] lane_rd_page,
  output logic         [NUM_LANES-1:0]        lane_rd_grant,
  output history_row_t [NUM_LANES-1:0]        lane_rd_row,

  // Update engine port
  input  logic                                upd_valid,
  input  logic         [PAGE_BITS-1:0]        upd_page,
  input  logic                                upd_write,
  input  history_row_t                        upd_row,
  input  logic         [7:0]                  upd_hold,
  input  logic                                upd_urgent,
  output logic                                upd_grant,
  output history_row_t                        upd_rd_row,

  // Scrubber port
  input  logic                                scrub_valid,
  input  logic         [PAGE_BITS-1:0]        scrub_page,
  input  logic                                scrub_write,
  input  history_row_t                        scrub_row,
  input  logic         [7:0]                  scrub_hold,
  input  logic                                scrub_late,
  input  logic                                scrub_urgent,
  output logic                                scrub_grant,
  output history_row_t                        scrub_rd_row
);

  localparam int NUM_BANKS = 8;

  // ---- Request decode ------------------------------------------------------

  logic [NUM_LANES-1:0][2:0]           lane_bank;
  logic [NUM_LANES-1:0][7:0]           lane_row;
  logic [NUM_LANES-1:0][NUM_BANKS-1:0] lane_want;
  logic [NUM_BANKS-1:0]                lane_any;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    logic [PAGE_BITS-1:0] page;

    assign page         = lane_rd_page[l];
    assign lane_bank[l] = page[2:0];
    assign lane_row[l]  = page[10:3];

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_want
      assign lane_want[l][b] = lane_rd_valid[l] && (page[2:0] == 3'(b));
    end
  end

  assign lane_any = lane_want[0] | lane_want[1];

  // ---- Read-modify-write port ----------------------------------------------

  // The two engines share one bank access per cycle, so one write-data bus and
  // one read bus serve both. A bank held by one engine between its read and its
  // write is closed to the other. The pick between them uses no lane signal.
  // The update engine goes first while the scrubber keeps its pace, but never
  // in place of a scrubber write-back, because a refused write-back costs the
  // scrubber a second read. A late scrubber goes first, and the engine then
  // displaces only a scrubber read, with its own write-back at once, since it
  // holds a bank until then, or with a read once it has waited eight cycles.
  // A scrubber behind its pace is never displaced, and the engine then starts
  // no read-modify-write, so that it holds no new bank against the scrubber.
  logic [2:0]          upd_bank;
  logic [2:0]          scrub_bank;
  logic                upd_allowed;
  logic                scrub_allowed;
  logic                upd_picked;
  logic                scrub_picked;
  logic [2:0]          rmw_bank;
  logic [7:0]          rmw_row;
  logic                rmw_write;
  logic [255:0]        rmw_wdata;
  logic                upd_clear;
  logic                scrub_clear;
  logic                rmw_take;

  assign upd_bank      = upd_page[2:0];
  assign scrub_bank    = scrub_page[2:0];
  assign upd_allowed   = upd_valid && !scrub_hold[upd_bank];
  assign scrub_allowed = scrub_valid && !upd_hold[scrub_bank];
  assign upd_picked    = upd_allowed && (upd_write || !scrub_urgent)
                      && (!scrub_allowed
                          || (!scrub_write && !scrub_urgent && (upd_urgent || upd_write || !scrub_late)));
  assign scrub_picked  = scrub_allowed && !upd_picked;

  assign rmw_bank   = upd_picked ? upd_bank          : scrub_bank;
  assign rmw_row    = upd_picked ? upd_page[10:3]    : scrub_page[10:3];
  assign rmw_write  = upd_picked ? upd_write         : scrub_write;
  assign rmw_wdata  = upd_picked ? upd_row           : scrub_row;

  // Lanes go first. An engine that lanes have refused for eight cycles, or
  // a scrubber behind its pace, takes the bank anyway. A scrubber that only
  // meets busy banks is not forced before it falls behind, so that it never
  // takes a cycle from the lanes while it keeps its pace.
  logic [3:0] upd_refusals;
  logic       upd_forced;
  logic       scrub_forced;

  always_ff @(posedge clk) begin
    if (reset) begin
      upd_refusals   <= '0;
    end else begin
      if (!upd_valid || upd_grant) begin
        upd_refusals <= '0;
      end else if (upd_picked && (upd_refusals != 4'd8)) begin
        upd_refusals <= upd_refusals + 4'd1;
      end
    end
  end

  assign upd_forced   = upd_picked && (upd_refusals == 4'd8);
  assign scrub_forced = scrub_picked && scrub_urgent;

  assign upd_clear   = !lane_any[upd_bank] || upd_forced;
  assign scrub_clear = !lane_any[scrub_bank] || scrub_forced;

  assign upd_grant   = upd_picked && upd_clear;
  assign scrub_grant = scrub_picked && scrub_clear;
  assign rmw_take    = upd_grant || scrub_grant;

  // ---- Lane arbitration ----------------------------------------------------

  logic lane_priority;
  logic lane_clash;

  assign lane_clash = lane_rd_valid[0] && lane_rd_valid[1] && (lane_bank[0] == lane_bank[1]);

  // A lane's grant needs the forced flags and not the full engine grants
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_rd_grant[l] = lane_rd_valid[l]
                      && !(upd_forced && (upd_bank == lane_bank[l]))
                      && !(scrub_forced && (scrub_bank == lane_bank[l]))
                      && !(lane_clash && (lane_priority != 1'(l)));
    end
  end

  // The loser of a clash wins the next one
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_priority <= 1'b0;
    end else if (lane_clash) begin
      lane_priority <= !lane_priority;
    end
  end

  // ---- Banks ---------------------------------------------------------------

  logic [NUM_BANKS-1:0][255:0] bank_rdata;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic       lane0_take;
    logic       lane1_take;
    logic       rmw_here;
    logic       enable;
    logic       write;
    logic [7:0] row;

    assign lane0_take = lane_rd_grant[0] && (lane_bank[0] == 3'(b));
    assign lane1_take = lane_rd_grant[1] && (lane_bank[1] == 3'(b));
    assign rmw_here   = rmw_take && (rmw_bank == 3'(b));
    assign enable     = lane0_take || lane1_take || rmw_here;
    assign write      = rmw_here && rmw_write;

    always_comb begin
      if (lane0_take) begin
        row = lane_row[0];
      end else if (lane1_take) begin
        row = lane_row[1];
      end else begin
        row = rmw_row;
      end
    end

    tlbx_sram_256x128 u_low (
      .clk   (clk),
      .ce    (enable),
      .we    (write),
      .addr  (row),
      .wdata (rmw_wdata[127:0]),
      .rdata (bank_rdata[b][127:0])
    );

    tlbx_sram_256x128 u_high (
      .clk   (clk),
      .ce    (enable),
      .we    (write),
      .addr  (row),
      .wdata (rmw_wdata[255:128]),
      .rdata (bank_rdata[b][255:128])
    );
  end

  // ---- Read buses ----------------------------------------------------------

  // Each select follows its requester's bank one cycle late. Its data is only
  // used after a grant, so it loads every cycle without a qualifier.
  logic [NUM_LANES-1:0][2:0] lane_select;
  logic [2:0]                rmw_select;

  always_ff @(posedge clk) begin
    lane_select <= lane_bank;
    rmw_select  <= rmw_bank;
  end

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_rd_row[l] = bank_rdata[lane_select[l]];
    end
  end

  assign upd_rd_row   = bank_rdata[rmw_select];
  assign scrub_rd_row = bank_rdata[rmw_select];

endmodule
