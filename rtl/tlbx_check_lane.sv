// ============================================================================
// tlbx_check_lane.sv  Return intake, lookups and legality verdict
// ============================================================================

module tlbx_check_lane
  import tlbx_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                      clk,
  input  logic                                      gclk,
  input  logic                                      reset,
  input  logic [STAMP_BITS-1:0]                     now,

  // Return port
  input  logic                                      mmu_rsp_valid,
  input  logic [RSP_BITS-1:0]                       mmu_rsp_data,
  output logic                                      mmu_rsp_ready,

  // Outstanding-access table
  output logic                                      oat_rd_valid,
  output logic [TAG_BITS-1:0]                       oat_rd_tag,
  input  logic                                      oat_rd_grant,
  input  logic                                      oat_rd_outstanding,
  input  logic                                      oat_rd_late,
  /* verilator lint_off UNUSEDSIGNAL */
  input  oat_entry_t                                oat_rd_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  // History
  output logic                                      hist_rd_valid,
  output logic [PAGE_BITS-1:0]                      hist_rd_page,
  input  logic                                      hist_rd_grant,
  input  history_row_t                              hist_rd_row,

  // Pending retires
  input  logic [NUM_GENERATORS-1:0]                 pend_valid,
  input  logic [NUM_GENERATORS-1:0][PAGE_BITS-1:0]  pend_page,
  input  logic [NUM_GENERATORS-1:0][1:0]            pend_slot,
  input  logic [NUM_GENERATORS-1:0][STAMP_BITS-1:0] pend_stamp,

  // Barrier accounting
  output logic                                      count_valid,
  output logic [AGENT_BITS-1:0]                     count_agent,
  output logic                                      count_kind,
  output logic [STAMP_BITS-1:0]                     count_issue_stamp,
  output logic [STAMP_BITS-1:0]                     count_return_stamp,
  output logic                                      check_valid,
  output logic [AGENT_BITS-1:0]                     check_agent,
  output logic [STAMP_BITS-1:0]                     check_return_stamp,
  input  logic [NUM_AGENTS-1:0]                     agent_order_fail,
  output logic                                      queued_valid,
  output logic [STAMP_BITS-1:0]                     queued_stamp,
  input  logic                                      other_queued_valid,
  input  logic [STAMP_BITS-1:0]                     other_queued_stamp,

  // Tags in the intake queue
  output logic [INTAKE_DEPTH-1:0]                   queue_live,
  output logic [INTAKE_DEPTH-1:0][TAG_BITS-1:0]     queue_tag,

  // Verdict and events
  output logic                                      fail_now,
  output logic                                      cap_next,
  output logic                                      cap_valid,
  output capture_t                                  cap_record,
  output logic                                      ev_check,
  output logic                                      ev_fail,
  output logic                                      ev_stray,
  output logic                                      ev_unchecked,

  output logic                                      wake
);

  localparam int QUEUE_DEPTH  = INTAKE_DEPTH;
  localparam int BUFFER_DEPTH = 3;

  // ---- Records -------------------------------------------------------------

  typedef struct packed {
    logic [STAMP_BITS-1:0] return_stamp;
    entry_t                entry;
    logic [1:0]            status;
    logic                  kind;
    logic [TAG_BITS-1:0]   tag;
  } intake_t;

  typedef struct packed {
    intake_t               rsp;
    logic                  owned;
  } lookup_t;

  typedef struct packed {
    lookup_t               look;
    logic                  late;
    logic                  kind;
    logic [AGENT_BITS-1:0] agent;
    logic [STAMP_BITS-1:0] issue_stamp;
    logic [PAGE_BITS-1:0]  page;
  } check_t;

  // Modulo 2^16 stamp order
  function automatic logic stamp_earlier(input logic [STAMP_BITS-1:0] a,
                                         input logic [STAMP_BITS-1:0] b);
    logic [STAMP_BITS-1:0] gap;
    gap = b - a;
    return !gap[STAMP_BITS-1] && (gap != '0);
  endfunction

  function automatic logic stamp_not_later(input logic [STAMP_BITS-1:0] a,
                                           input logic [STAMP_BITS-1:0] b);
    logic [STAMP_BITS-1:0] gap;
    gap = b - a;
    return !gap[STAMP_BITS-1];
  endfunction

  // ==========================================================================
  // Intake queue (free clock)
  // ==========================================================================

  intake_t [QUEUE_DEPTH-1:0] queue;
  logic    [1:0]             queue_head;
  logic    [1:0]             queue_tail;
  logic    [2:0]             queue_count;
  logic    [2:0]             queue_count_next;
  logic                      queue_push;
  logic                      queue_pop;
  /* verilator lint_off UNUSEDSIGNAL */
  response_t                 rsp;
  /* verilator lint_on UNUSEDSIGNAL */
  intake_t                   arrival;
  intake_t                   head;
  logic                      head_from_queue;
  logic                      head_from_arrival;

  assign rsp        = response_t'(mmu_rsp_data);
  assign queue_push = mmu_rsp_valid && mmu_rsp_ready;

  // Return stamp taken in the handshake cycle
  assign arrival.return_stamp = now;
  assign arrival.entry        = rsp.entry;
  assign arrival.status       = rsp.status;
  assign arrival.kind         = rsp.kind;
  assign arrival.tag          = rsp.tag;

  always_comb begin
    queue_count_next = queue_count;
    if (queue_push && !queue_pop) begin
      queue_count_next = queue_count + 3'd1;
    end else if (queue_pop && !queue_push) begin
      queue_count_next = queue_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head    <= '0;
      queue_tail    <= '0;
      queue_count   <= '0;
      mmu_rsp_ready <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count   <= queue_count_next;
      mmu_rsp_ready <= (queue_count_next != 3'(QUEUE_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= arrival;
    end
  end

  // Tags handshaken but not yet read from the table, for the timeout scan
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic [1:0] place;
      place         = 2'(i) - queue_head;
      queue_live[i] = (3'(place) < queue_count);
      queue_tag[i]  = queue[i].tag;
    end
  end

  // Head copy
  // The table lookup starts from this register rather than from a mux of the
  // queue, because the tag goes on to the table's 1,024-entry lookups.
  assign head_from_queue   = queue_pop && (queue_count > 3'd1);
  assign head_from_arrival = queue_push && ((queue_count == 3'd0) || ((queue_count == 3'd1) && queue_pop));

  always_ff @(posedge clk) begin
    if (head_from_queue) begin
      head <= queue[queue_head + 2'd1];
    end else if (head_from_arrival) begin
      head <= arrival;
    end
  end

  // ==========================================================================
  // Check pipeline (check-group clock)
  // ==========================================================================

  // ---- Table lookup --------------------------------------------------------

  // A lookup goes out only while the buffer can take its entry two edges later,
  // because the table's read data is not held for a stalled lane. The table
  // tells an outstanding tag with the entry and releases it then, so a stray
  // never reaches it.
  intake_t                   lookup;
  logic                      lookup_valid;
  check_t [BUFFER_DEPTH-1:0] buffer;
  logic   [BUFFER_DEPTH-1:0] buffer_valid;
  logic   [BUFFER_DEPTH-1:0] buffer_valid_next;
  logic                      room_next;

  assign oat_rd_tag = head.tag;
  assign queue_pop  = oat_rd_valid && oat_rd_grant;

  // Read request register
  // The request is worked out a cycle ahead from the next state of the queue
  // and the buffer, so the table sees it straight from a flop. It runs on the
  // free clock like the queue, and the check-group registers that it reads
  // hold still whenever that clock is stopped.
  assign room_next = !buffer_valid_next[2] && !(buffer_valid_next[1] && queue_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      oat_rd_valid <= 1'b0;
    end else begin
      oat_rd_valid <= (queue_count_next != 3'd0) && room_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= queue_pop;
    end
  end

  // Loaded every cycle, because it is only read in the cycle after a pop
  always_ff @(posedge gclk) begin
    lookup <= head;
  end

  // ---- Lookup buffer -------------------------------------------------------

  check_t arriving;
  logic   arriving_needs_row;
  logic   arriving_counted;

  assign arriving.look.rsp    = lookup;
  assign arriving.look.owned  = oat_rd_outstanding;
  assign arriving.late        = oat_rd_late;
  assign arriving.kind        = oat_rd_entry.kind;
  assign arriving.agent       = oat_rd_entry.agent;
  assign arriving.issue_stamp = oat_rd_entry.issue_stamp;
  assign arriving.page        = oat_rd_entry.page;
  assign arriving_counted     = oat_rd_outstanding && !oat_rd_late;
  assign arriving_needs_row   = arriving_counted && (oat_rd_entry.kind == KIND_TRANSLATION);

  logic                      head_barrier;
  logic                      head_parks;
  logic                      wait_barrier;
  logic                      take;
  logic                      advance;
  logic                      replay;
  logic   [BUFFER_DEPTH-1:0] buffer_needs_row;
  check_t [BUFFER_DEPTH-1:0] shifted;
  logic   [BUFFER_DEPTH-1:0] shifted_valid;
  logic   [BUFFER_DEPTH-1:0] shifted_needs_row;
  check_t [BUFFER_DEPTH-1:0] buffer_next;
  logic   [BUFFER_DEPTH-1:0] buffer_needs_row_next;

  check_t                    park;
  logic                      park_valid;
  logic                      park_wait;
  logic                      park_load;
  logic                      park_go;

  check_t                    read_stage;
  logic                      read_valid;
  logic                      read_needs_row;
  logic   [PAGE_BITS-1:0]    replay_page;

  // A row read leaves the buffer whether or not the history grants it, and a
  // refused read is offered again from the read stage in the next cycle. The
  // buffer and the read stage then move on flops alone, never on the grant.
  // A barrier that must wait for the other lane leaves the buffer for the
  // park, so that the returns behind it go on. It takes the read stage back
  // once its wait is over, ahead of the buffer.
  assign head_barrier  = buffer_valid[0] && buffer[0].look.owned && !buffer[0].late
                      && (buffer[0].kind == KIND_BARRIER);
  assign head_parks    = head_barrier && wait_barrier;
  assign park_go       = park_valid && !park_wait && !replay;
  assign park_load     = head_parks && (!park_valid || park_go);
  assign take          = !replay && !park_go && buffer_valid[0] && !head_parks;
  assign advance       = take || park_load;
  assign hist_rd_valid = replay || (buffer_valid[0] && buffer_needs_row[0] && !park_go);
  assign hist_rd_page  = replay ? replay_page : buffer[0].page;

  always_comb begin
    shifted           = buffer;
    shifted_valid     = buffer_valid;
    shifted_needs_row = buffer_needs_row;
    if (advance) begin
      shifted[0]        = buffer[1];
      shifted[1]        = buffer[2];
      shifted_valid     = {1'b0, buffer_valid[2:1]};
      shifted_needs_row = {1'b0, buffer_needs_row[2:1]};
    end

    buffer_next           = shifted;
    buffer_valid_next     = shifted_valid;
    buffer_needs_row_next = shifted_needs_row;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (lookup_valid && !shifted_valid[i] && ((i == 0) || shifted_valid[i - 1])) begin
        buffer_next[i]           = arriving;
        buffer_valid_next[i]     = 1'b1;
        buffer_needs_row_next[i] = arriving_needs_row;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= buffer_valid_next;
    end
  end

  always_ff @(posedge gclk) begin
    buffer           <= buffer_next;
    buffer_needs_row <= buffer_needs_row_next;
  end

  // ---- Return count --------------------------------------------------------

  // Every counted return is counted by its agent as soon as its table entry
  // is known, which is in return order within the lane. The record has its
  // own flops because it crosses the die.
  always_ff @(posedge gclk) begin
    if (reset) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= lookup_valid && arriving_counted;
    end
  end

  always_ff @(posedge gclk) begin
    if (lookup_valid) begin
      count_agent        <= oat_rd_entry.agent;
      count_kind         <= oat_rd_entry.kind;
      count_issue_stamp  <= oat_rd_entry.issue_stamp;
      count_return_stamp <= lookup.return_stamp;
    end
  end

  // ---- Barrier wait --------------------------------------------------------

  // A barrier is checked only once every return of the other lane with an
  // earlier or equal return stamp has been counted. Such a return may still
  // sit in the other lane's intake queue, whose oldest stamp is compared. The
  // flags are worked out a cycle ahead, and a return that leaves the queue
  // in that cycle is counted by the edge after the check. The oldest stamp
  // of a queue only grows, so a wait once over stays over.
  function automatic logic barrier_must_wait(input logic [STAMP_BITS-1:0] stamp);
    return other_queued_valid && stamp_not_later(other_queued_stamp, stamp);
  endfunction

  logic [STAMP_BITS-1:0] next_stamp;

  assign next_stamp = buffer_valid[1] ? buffer[1].look.rsp.return_stamp : lookup.return_stamp;

  always_ff @(posedge gclk) begin
    if (reset) begin
      wait_barrier <= 1'b0;
      park_wait    <= 1'b0;
    end else begin
      wait_barrier <= (advance || !buffer_valid[0]) ? barrier_must_wait(next_stamp)
                                                    : barrier_must_wait(buffer[0].look.rsp.return_stamp);
      park_wait    <= park_load ? barrier_must_wait(buffer[0].look.rsp.return_stamp)
                                : barrier_must_wait(park.look.rsp.return_stamp);
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      park_valid <= 1'b0;
    end else begin
      park_valid <= park_load || (park_valid && !park_go);
    end
  end

  always_ff @(posedge gclk) begin
    if (park_load) begin
      park <= buffer[0];
    end
  end

  assign queued_valid = (queue_count != 3'd0);
  assign queued_stamp = head.return_stamp;

  // ---- Read stage ----------------------------------------------------------

  // A late return was already taken off its agent's counts at the timeout,
  // and a stray has no agent, so neither is counted or checked. The check
  // flag has its own flop because it crosses the die.
  always_ff @(posedge gclk) begin
    if (reset) begin
      read_valid  <= 1'b0;
      replay      <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      read_valid  <= (hist_rd_valid && hist_rd_grant) || (take && !buffer_needs_row[0]) || park_go;
      replay      <= hist_rd_valid && !hist_rd_grant;
      check_valid <= (take && head_barrier) || park_go;
    end
  end

  // The page has its own copy for the replay, away from the bypass loads
  always_ff @(posedge gclk) begin
    if (park_go) begin
      read_stage     <= park;
      read_needs_row <= 1'b0;
    end else if (take) begin
      read_stage     <= buffer[0];
      read_needs_row <= buffer_needs_row[0];
      replay_page    <= buffer[0].page;
    end
  end

  assign check_agent        = read_stage.agent;
  assign check_return_stamp = read_stage.look.rsp.return_stamp;

  // Only the pending retire of the page's own generator can name this page
  logic [1:0] pend_index;
  logic       bypass_hit;

  assign pend_index = read_stage.page[1:0];
  assign bypass_hit = pend_valid[pend_index] && (pend_page[pend_index] == read_stage.page);

  // ---- Row register --------------------------------------------------------

  check_t                row_stage;
  logic                  row_valid;
  history_row_t          row;
  logic                  row_bypass;
  logic [1:0]            row_bypass_slot;
  logic [STAMP_BITS-1:0] row_bypass_stamp;

  always_ff @(posedge gclk) begin
    if (reset) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= read_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_valid) begin
      row_stage        <= read_stage;
      row_bypass       <= bypass_hit;
      row_bypass_slot  <= pend_slot[pend_index];
      row_bypass_stamp <= pend_stamp[pend_index];
    end
    if (read_valid && read_needs_row) begin
      row <= hist_rd_row;
    end
  end

  // The agent registers a barrier's order a cycle after its check, while
  // the barrier is in this stage.
  logic [(1 << AGENT_BITS)-1:0] order_fail_any;
  logic                         order_fail;

  assign order_fail_any = (1 << AGENT_BITS)'(agent_order_fail);
  assign order_fail     = order_fail_any[row_stage.agent];

  // ---- Version windows -----------------------------------------------------

  logic [3:0] version_ok;
  logic [3:0] version_fault;
  logic [3:0] version_withdrawn;

  for (genvar v = 0; v < 4; v++) begin : g_window
    version_t              version;
    logic [2:0]            state;
    logic [STAMP_BITS-1:0] retire_stamp;
    logic                  live;
    logic                  written;
    logic                  standing;
    logic                  in_window;

    assign version = row[v];

    always_comb begin
      state        = version.state;
      retire_stamp = version.retire_stamp;
      if (row_bypass && (row_bypass_slot == 2'(v))) begin
        state        = VERSION_RETIRED;
        retire_stamp = row_bypass_stamp;
      end
    end

    assign live      = (state == VERSION_CURRENT) || (state == VERSION_SUPERSEDED) || (state == VERSION_RETIRED);
    assign written   = version.settled || stamp_not_later(version.write_stamp, row_stage.look.rsp.return_stamp);
    assign standing  = (state != VERSION_RETIRED) || stamp_earlier(row_stage.issue_stamp, retire_stamp);
    assign in_window = live && written && standing;

    assign version_ok[v]        = in_window && version.entry.valid && (version.entry == row_stage.look.rsp.entry);
    assign version_fault[v]     = in_window && !version.entry.valid;
    assign version_withdrawn[v] = (state == VERSION_WITHDRAWN);
  end

  // ---- Match register ------------------------------------------------------

  check_t     match_stage;
  logic       match_valid;
  logic       match_order_fail;
  logic       match_ok;
  logic       match_fault;
  logic       match_withdrawn;

  always_ff @(posedge gclk) begin
    if (reset) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= row_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (row_valid) begin
      match_stage      <= row_stage;
      match_order_fail <= order_fail;
      match_ok         <= |version_ok;
      match_fault      <= |version_fault;
      match_withdrawn  <= &version_withdrawn;
    end
  end

  // ---- Verdict -------------------------------------------------------------

  logic       stray;
  logic       translation;
  logic       barrier;
  logic       unchecked;
  logic       error_status;
  logic       translation_fail;
  logic       fail;
  logic [3:0] reason;

  assign stray        = !match_stage.look.owned || match_stage.late;
  assign translation  = !stray && (match_stage.kind == KIND_TRANSLATION) && !match_withdrawn;
  assign barrier      = !stray && (match_stage.kind == KIND_BARRIER);
  assign unchecked    = !stray && (match_stage.kind == KIND_TRANSLATION) && match_withdrawn;
  assign error_status = match_stage.look.rsp.status[1];

  always_comb begin
    if (error_status) begin
      translation_fail = 1'b1;
    end else if (match_stage.look.rsp.status == STATUS_FAULT) begin
      translation_fail = !match_fault;
    end else begin
      translation_fail = !match_ok;
    end
  end

  assign fail = (translation && translation_fail) || (barrier && (error_status || match_order_fail));

  always_comb begin
    if (stray) begin
      reason = REASON_STRAY_RETURN;
    end else if (error_status) begin
      reason = REASON_ERROR_STATUS;
    end else if (barrier) begin
      reason = REASON_BARRIER_ORDER;
    end else if (match_stage.look.rsp.status == STATUS_FAULT) begin
      reason = REASON_ILLEGAL_FAULT;
    end else begin
      reason = REASON_ILLEGAL_TRANSLATION;
    end
  end

  assign fail_now = match_valid && fail;
  assign cap_next = match_valid && (fail || stray);

  // ---- Events and capture record -------------------------------------------

  always_ff @(posedge gclk) begin
    if (reset) begin
      ev_check     <= 1'b0;
      ev_fail      <= 1'b0;
      ev_stray     <= 1'b0;
      ev_unchecked <= 1'b0;
      cap_valid    <= 1'b0;
    end else begin
      ev_check     <= match_valid && (translation || barrier);
      ev_fail      <= fail_now;
      ev_stray     <= match_valid && stray;
      ev_unchecked <= match_valid && unchecked;
      cap_valid    <= cap_next;
    end
  end

  // Table fields of a stray tag are not trusted, so they are recorded as zero
  always_ff @(posedge gclk) begin
    if (cap_next) begin
      cap_record              <= '0;
      cap_record.reason       <= reason;
      cap_record.lane         <= 1'(LANE);
      cap_record.tag          <= match_stage.look.rsp.tag;
      cap_record.status       <= match_stage.look.rsp.status;
      cap_record.return_stamp <= match_stage.look.rsp.return_stamp;
      cap_record.entry        <= match_stage.look.rsp.entry;
      if (match_stage.look.owned) begin
        cap_record.page        <= match_stage.page;
        cap_record.agent       <= match_stage.agent;
        cap_record.kind        <= match_stage.kind;
        cap_record.issue_stamp <= match_stage.issue_stamp;
      end else begin
        cap_record.kind        <= match_stage.look.rsp.kind;
      end
    end
  end

  // ---- Clock request -------------------------------------------------------

  assign wake = reset
             || mmu_rsp_valid
             || (queue_count != 3'd0)
             || lookup_valid
             || buffer_valid[0]
             || park_valid
             || replay
             || count_valid
             || check_valid
             || read_valid
             || row_valid
             || match_valid;

endmodule
