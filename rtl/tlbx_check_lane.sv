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
  output logic                                      acct_valid,
  output logic [AGENT_BITS-1:0]                     acct_agent,
  output logic                                      acct_kind,
  output logic [STAMP_BITS-1:0]                     acct_issue_stamp,
  output logic [STAMP_BITS-1:0]                     acct_return_stamp,
  input  logic [NUM_AGENTS-1:0]                     agent_older_nonzero,
  output logic                                      oldest_valid,
  output logic [STAMP_BITS-1:0]                     oldest_stamp,
  output logic                                      oldest_is_translation,
  output logic                                      barrier_valid,
  output logic [STAMP_BITS-1:0]                     barrier_stamp,
  output logic                                      queued_valid,
  output logic [STAMP_BITS-1:0]                     queued_stamp,
  input  logic                                      other_oldest_valid,
  input  logic [STAMP_BITS-1:0]                     other_oldest_stamp,
  input  logic                                      other_oldest_is_translation,
  input  logic                                      other_barrier_valid,
  input  logic [STAMP_BITS-1:0]                     other_barrier_stamp,
  input  logic                                      other_queued_valid,
  input  logic [STAMP_BITS-1:0]                     other_queued_stamp,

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

  localparam int QUEUE_DEPTH  = 4;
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

  assign arriving.look.rsp    = lookup;
  assign arriving.look.owned  = oat_rd_outstanding;
  assign arriving.late        = oat_rd_late;
  assign arriving.kind        = oat_rd_entry.kind;
  assign arriving.agent       = oat_rd_entry.agent;
  assign arriving.issue_stamp = oat_rd_entry.issue_stamp;
  assign arriving.page        = oat_rd_entry.page;
  assign arriving_needs_row   = oat_rd_outstanding && !oat_rd_late && (oat_rd_entry.kind == KIND_TRANSLATION);

  logic                      head_wait;
  logic                      wait_translation;
  logic                      take;
  logic                      replay;
  logic   [BUFFER_DEPTH-1:0] buffer_needs_row;
  check_t [BUFFER_DEPTH-1:0] shifted;
  logic   [BUFFER_DEPTH-1:0] shifted_valid;
  logic   [BUFFER_DEPTH-1:0] shifted_needs_row;
  check_t [BUFFER_DEPTH-1:0] buffer_next;
  logic   [BUFFER_DEPTH-1:0] buffer_needs_row_next;

  check_t                    read_stage;
  logic                      read_valid;
  logic                      read_needs_row;
  logic   [PAGE_BITS-1:0]    replay_page;

  // A row read leaves the buffer whether or not the history grants it, and a
  // refused read is offered again from the read stage in the next cycle. The
  // buffer and the read stage then move on flops alone, never on the grant.
  // A row read is always a translation's, so it uses that wait flag directly
  // and keeps the kind select off the bank request.
  assign take          = !replay && buffer_valid[0] && !head_wait;
  assign hist_rd_valid = replay || (buffer_valid[0] && buffer_needs_row[0] && !wait_translation);
  assign hist_rd_page  = replay ? replay_page : buffer[0].page;

  always_comb begin
    shifted           = buffer;
    shifted_valid     = buffer_valid;
    shifted_needs_row = buffer_needs_row;
    if (take) begin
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

  // ---- Return order --------------------------------------------------------

  // Waits use the table's kind, known from the lookup buffer on, and never
  // the kind bit of the return. A barrier waits while the other lane holds an
  // earlier return, or a same-cycle one that may be a translation, and a
  // return not yet read from the table counts as one. A translation waits
  // while the other lane holds an earlier barrier in its buffer or an earlier
  // return in its queue. Both flags are computed a cycle ahead for either kind
  // of the next head, and its table kind picks one.
  function automatic logic barrier_before(input logic [STAMP_BITS-1:0] stamp);
    return other_barrier_valid && stamp_earlier(other_barrier_stamp, stamp);
  endfunction

  function automatic logic barrier_must_wait(input logic [STAMP_BITS-1:0] stamp);
    return other_oldest_valid
        && (stamp_earlier(other_oldest_stamp, stamp)
            || ((other_oldest_stamp == stamp) && other_oldest_is_translation));
  endfunction

  function automatic logic translation_must_wait(input logic [STAMP_BITS-1:0] stamp);
    return barrier_before(stamp) || (other_queued_valid && stamp_earlier(other_queued_stamp, stamp));
  endfunction

  logic                  head_counted;
  logic                  head_as_translation;
  logic                  head_as_barrier;
  logic                  next_counted;
  logic [STAMP_BITS-1:0] next_stamp;
  logic                  next_as_translation;
  logic                  next_as_barrier;
  logic                  follow;
  logic                  wait_barrier;

  assign head_counted        = buffer[0].look.owned && !buffer[0].late;
  assign head_as_translation = head_counted && translation_must_wait(buffer[0].look.rsp.return_stamp);
  assign head_as_barrier     = head_counted && barrier_must_wait(buffer[0].look.rsp.return_stamp);
  assign next_counted        = buffer_valid[1] ? (buffer[1].look.owned && !buffer[1].late) : oat_rd_outstanding;
  assign next_stamp          = buffer_valid[1] ? buffer[1].look.rsp.return_stamp : lookup.return_stamp;
  assign next_as_translation = next_counted && translation_must_wait(next_stamp);
  assign next_as_barrier     = next_counted && barrier_must_wait(next_stamp);
  assign follow              = take || !buffer_valid[0];

  // Held count
  // A translation does not wait for the return in the other lane's lookup
  // stage, which would tie each lane to the other's table conflicts. That
  // return is in the other lane's buffer by the next edge, so a row read that
  // then finds an earlier barrier there keeps its count in the read stage until
  // the barrier has passed. The lane takes nothing meanwhile, while the history
  // read and the verdict go ahead.
  logic                  count_held;
  logic [STAMP_BITS-1:0] step_stamp;
  logic                  defer;
  logic                  defer_read;
  logic                  hold_step;

  assign step_stamp = (replay || count_held) ? read_stage.look.rsp.return_stamp : buffer[0].look.rsp.return_stamp;
  assign defer      = barrier_before(step_stamp);
  assign defer_read = hist_rd_valid && defer;
  assign hold_step  = defer_read || (count_held && defer);

  always_ff @(posedge gclk) begin
    if (reset) begin
      wait_translation <= 1'b0;
      wait_barrier     <= 1'b0;
      count_held       <= 1'b0;
    end else begin
      wait_translation <= hold_step || (follow ? next_as_translation : head_as_translation);
      wait_barrier     <= hold_step || (follow ? next_as_barrier     : head_as_barrier);
      count_held       <= (count_held && defer) || (defer_read && hist_rd_grant);
    end
  end

  assign head_wait = (buffer[0].kind == KIND_BARRIER) ? wait_barrier : wait_translation;

  // Oldest return not yet past the step
  always_comb begin
    if (replay || count_held) begin
      oldest_stamp          = read_stage.look.rsp.return_stamp;
      oldest_is_translation = 1'b1;
    end else if (buffer_valid[0]) begin
      oldest_stamp          = buffer[0].look.rsp.return_stamp;
      oldest_is_translation = buffer_needs_row[0];
    end else if (lookup_valid) begin
      oldest_stamp          = lookup.return_stamp;
      oldest_is_translation = 1'b1;
    end else begin
      oldest_stamp          = head.return_stamp;
      oldest_is_translation = 1'b1;
    end
  end

  assign oldest_valid = replay || count_held || buffer_valid[0] || lookup_valid || (queue_count != 3'd0);

  // Earliest counted barrier in the buffer, and earliest return in the queue
  logic [BUFFER_DEPTH-1:0] buffer_barrier;

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer_barrier
    assign buffer_barrier[i] = buffer_valid[i] && buffer[i].look.owned && !buffer[i].late
                            && (buffer[i].kind == KIND_BARRIER);
  end

  always_comb begin
    if (buffer_barrier[0]) begin
      barrier_stamp = buffer[0].look.rsp.return_stamp;
    end else if (buffer_barrier[1]) begin
      barrier_stamp = buffer[1].look.rsp.return_stamp;
    end else begin
      barrier_stamp = buffer[2].look.rsp.return_stamp;
    end
  end

  assign barrier_valid = |buffer_barrier;
  assign queued_valid  = (queue_count != 3'd0);
  assign queued_stamp  = head.return_stamp;

  // ---- Accounting step and row read ----------------------------------------

  // A late return was already taken off its agent's counts at the timeout,
  // and a stray has no agent, so neither is counted. A row read is always
  // counted, at once or when its held count is let go. The flag has its own
  // flop because it crosses the die.
  always_ff @(posedge gclk) begin
    if (reset) begin
      read_valid <= 1'b0;
      replay     <= 1'b0;
      acct_valid <= 1'b0;
    end else begin
      read_valid <= (hist_rd_valid && hist_rd_grant) || (take && !buffer_needs_row[0]);
      replay     <= hist_rd_valid && !hist_rd_grant;
      acct_valid <= (hist_rd_valid && !defer && hist_rd_grant)
                 || (take && !buffer_needs_row[0] && head_counted)
                 || (count_held && !defer);
    end
  end

  // The page has its own copy for the replay, away from the bypass loads
  always_ff @(posedge gclk) begin
    if (take) begin
      read_stage     <= buffer[0];
      read_needs_row <= buffer_needs_row[0];
      replay_page    <= buffer[0].page;
    end
  end

  // Accounting record
  assign acct_agent        = read_stage.agent;
  assign acct_kind         = read_stage.kind;
  assign acct_issue_stamp  = read_stage.issue_stamp;
  assign acct_return_stamp = read_stage.look.rsp.return_stamp;

  // Agents count every return presented before this cycle, so an older
  // translation still counted here returned after the barrier.
  logic [(1 << AGENT_BITS)-1:0] older_any;
  logic                         order_fail;

  assign older_any  = (1 << AGENT_BITS)'(agent_older_nonzero);
  assign order_fail = older_any[read_stage.agent];

  // Only the pending retire of the page's own generator can name this page
  logic [1:0] pend_index;
  logic       bypass_hit;

  assign pend_index = read_stage.page[1:0];
  assign bypass_hit = pend_valid[pend_index] && (pend_page[pend_index] == read_stage.page);

  // ---- Row register --------------------------------------------------------

  check_t                row_stage;
  logic                  row_valid;
  logic                  row_order_fail;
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
      row_order_fail   <= order_fail;
      row_bypass       <= bypass_hit;
      row_bypass_slot  <= pend_slot[pend_index];
      row_bypass_stamp <= pend_stamp[pend_index];
    end
    if (read_valid && read_needs_row) begin
      row <= hist_rd_row;
    end
  end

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
      match_order_fail <= row_order_fail;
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
             || replay
             || count_held
             || read_valid
             || row_valid
             || match_valid;

endmodule
