// ============================================================================
// tlbx_oat.sv  Outstanding-access table and tag allocator
// ============================================================================

module tlbx_oat
  import tlbx_pkg::*;
(
  input  logic                            clk,
  input  logic                            gclk,
  input  logic                            reset,
  input  logic [STAMP_BITS-1:0]           now,
  input  logic                            agents_active,

  input  logic [1:0]                      lane_rd_valid,
  input  logic [1:0][TAG_BITS-1:0]        lane_rd_tag,
  output logic [1:0]                      lane_rd_grant,
  output logic [1:0]                      lane_rd_outstanding,
  output logic [1:0]                      lane_rd_late,
  output oat_entry_t [1:0]                lane_rd_entry,

  // Returns not yet read
  input  logic [1:0][INTAKE_DEPTH-1:0]               intake_live,
  input  logic [1:0][INTAKE_DEPTH-1:0][TAG_BITS-1:0] intake_tag,

  input  logic [1:0]                      alloc_req,
  output logic [1:0]                      alloc_grant,
  output logic [1:0][TAG_BITS-1:0]        alloc_tag,
  input  logic [1:0]                      refund_req,
  output logic [1:0]                      refund_grant,

  input  logic [1:0]                      issue_valid,
  input  logic [1:0][TAG_BITS-1:0]        issue_tag,
  input  oat_entry_t [1:0]                issue_entry,
  output logic [3:0]                      bank_room,
  output logic [3:0]                      bank_empty,

  output logic                            timeout_cap_valid,
  output capture_t                        timeout_cap_record,
  input  logic                            timeout_cap_ready,
  output logic                            ev_timeout,
  output logic [NUM_AGENTS-1:0]           timeout_agent,

  output logic                            wake
);

  // ---- Constants -------------------------------------------------------------

  localparam int BANKS          = 4;
  localparam int ROWS           = 256;
  localparam int ROW_BITS       = 8;
  localparam int ENTRY_BITS_OAT = 33;
  localparam int REPORTED_BIT   = 33;
  localparam int POOL_DEPTH     = 2;
  localparam int BUFFER_DEPTH   = 2;
  localparam int INFLIGHT_DEPTH = 5;
  localparam int WINDOWS        = 8;
  localparam int WINDOW_LOW     = 12;
  localparam int COUNT_BITS     = 11;

  // Macro word below the timed-out flag, in the order of oat_entry_t
  typedef struct packed {
    logic                  kind;
    logic [AGENT_BITS-1:0] agent;
    logic [STAMP_BITS-1:0] issue_stamp;
    logic [PAGE_BITS-1:0]  page;
  } word_t;

  // ---- Tag state -------------------------------------------------------------

  // A tag is busy from the moment the search claims it for a pool until a
  // lane reads it as outstanding. Pool and in-flight tags are busy but not
  // yet issued, and are told apart by the held compare below.
  logic [BANKS-1:0][ROWS-1:0] busy;

  logic [BANKS-1:0]                claim;
  logic [BANKS-1:0][ROW_BITS-1:0]  claim_row;
  logic [1:0]                      release_q;
  logic [1:0][TAG_BITS-1:0]        release_tag_q;

  // Reads granted in one cycle name different banks, so each bank sees at
  // most one release per cycle. A claim yields to it, and a refund yields to
  // both, which leaves a single predecoded write port per bank.
  logic [BANKS-1:0]                read_release_bank;
  logic [BANKS-1:0]                release_bank;
  logic [BANKS-1:0][ROW_BITS-1:0]  release_row;
  logic [BANKS-1:0][ROW_BITS-1:0]  update_row;
  logic [BANKS-1:0][15:0]          update_high;
  logic [BANKS-1:0][15:0]          update_low;
  logic [1:0]                      refund;
  logic [1:0][TAG_BITS-1:0]        refund_tag;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_release_bank[b] = 1'b0;
      release_row[b]       = release_tag_q[0][TAG_BITS-1:2];
      for (int lane = 0; lane < 2; lane++) begin
        if (release_q[lane] & (release_tag_q[lane][1:0] == 2'(b))) begin
          read_release_bank[b] = 1'b1;
          release_row[b]       = release_tag_q[lane][TAG_BITS-1:2];
        end
      end
      release_bank[b] = read_release_bank[b];
      for (int lane = 0; lane < 2; lane++) begin
        if (refund[lane] & (refund_tag[lane][1:0] == 2'(b))) begin
          release_bank[b] = 1'b1;
          release_row[b]  = refund_tag[lane][TAG_BITS-1:2];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      update_row[b] = release_bank[b] ? release_row[b] : claim_row[b];
      for (int i = 0; i < 16; i++) begin
        update_high[b][i] = (release_bank[b] | claim[b]) & (update_row[b][7:4] == 4'(i));
        update_low[b][i]  = update_row[b][3:0] == 4'(i);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (reset) begin
          busy[b][r] <= 1'b0;
        end else if (update_high[b][r / 16] & update_low[b][r % 16]) begin
          busy[b][r] <= ~release_bank[b];
        end
      end
    end
  end

  // ---- Tag pools -------------------------------------------------------------

  logic [BANKS-1:0][POOL_DEPTH-1:0][ROW_BITS-1:0] pool_row;
  logic [BANKS-1:0][POOL_DEPTH-1:0]               pool_valid;
  logic [BANKS-1:0][POOL_DEPTH-1:0]               pool_pop;
  logic [BANKS-1:0][POOL_DEPTH-1:0]               pool_fill;
  logic                                           parity;
  logic                                           scan_quiet;
  logic [1:0]                                     alloc_slot;
  logic [1:0]                                     consume;

  // Lane r takes tags from banks r and r+2 only, preferring them in turn
  // every cycle. The write of a tag comes at least three cycles after its
  // allocation, so this spacing, not the current lane reads, keeps writes
  // and reads of one bank apart.
  always_ff @(posedge gclk) begin
    if (reset) begin
      parity <= 1'b0;
    end else begin
      parity <= ~parity;
    end
  end

  // ---- Tag offer -------------------------------------------------------------

  // The offer crosses the die to the agents, so it leaves from flops. The next
  // offer never names the pool slot offered now, which may be taken in this
  // cycle, so it needs no knowledge of this cycle's request. Pool slots keep
  // their place until taken, and a claim can be offered as it is written.
  logic [BANKS-1:0][POOL_DEPTH-1:0]               offer_valid;
  logic [BANKS-1:0][POOL_DEPTH-1:0][ROW_BITS-1:0] offer_row;

  assign scan_quiet = (scan_state == SCAN_IDLE) & ~scan_pending;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < POOL_DEPTH; i++) begin
        offer_valid[b][i] = pool_valid[b][i] | pool_fill[b][i];
        offer_row[b][i]   = pool_valid[b][i] ? pool_row[b][i] : claim_row[b];
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [1:0][1:0]            bank;
      logic [1:0][POOL_DEPTH-1:0] free;
      logic                       choice;
      bank[0] = {~parity, 1'(lane)};
      bank[1] = {parity, 1'(lane)};
      for (int i = 0; i < 2; i++) begin
        free[i] = offer_valid[bank[i]];
        if (alloc_grant[lane] & (alloc_tag[lane][1:0] == bank[i])) begin
          free[i][alloc_slot[lane]] = 1'b0;
        end
      end
      choice = (free[0] == '0);

      if (reset) begin
        alloc_grant[lane] <= 1'b0;
      end else begin
        alloc_grant[lane] <= scan_quiet & (free[choice] != '0);
      end
      alloc_slot[lane] <= ~free[choice][0];
      alloc_tag[lane]  <= {offer_row[bank[choice]][~free[choice][0]], bank[choice]};
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      consume[lane] = alloc_req[lane] & alloc_grant[lane];
    end
  end

  // ---- Pools -----------------------------------------------------------------

  // A claim fills the lowest empty slot. A take in the same cycle empties a
  // slot that is full, so the two never meet.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < POOL_DEPTH; i++) begin
        pool_pop[b][i]  = consume[b % 2] & (alloc_tag[b % 2][1:0] == 2'(b)) & (alloc_slot[b % 2] == 1'(i));
        pool_fill[b][i] = claim[b] & ~pool_valid[b][i] & ((i == 0) | pool_valid[b][0]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < POOL_DEPTH; i++) begin
        if (reset) begin
          pool_valid[b][i] <= 1'b0;
        end else if (pool_fill[b][i]) begin
          pool_valid[b][i] <= 1'b1;
        end else if (pool_pop[b][i]) begin
          pool_valid[b][i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < POOL_DEPTH; i++) begin
        if (pool_fill[b][i]) begin
          pool_row[b][i] <= claim_row[b];
        end
      end
    end
  end

  // ---- In-flight tags --------------------------------------------------------

  logic [1:0][INFLIGHT_DEPTH-1:0][TAG_BITS-1:0] inflight_tag;
  logic [1:0][2:0]                              inflight_count;

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (reset) begin
        inflight_count[lane] <= '0;
      end else begin
        inflight_count[lane] <= inflight_count[lane] + 3'(consume[lane]) - 3'(issue_valid[lane]) - 3'(refund[lane]);
      end
    end
  end

  // ---- Refunds ---------------------------------------------------------------

  // A lane refunds the tags of withdrawn requests from the tail of its
  // in-flight list, never in a cycle in which it takes one. The tag stays
  // held until the edge that clears its busy bit, so neither a stray return
  // nor the timeout scan can see it as outstanding in between.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      refund_tag[lane] = inflight_tag[lane][0];
      for (int i = 1; i < INFLIGHT_DEPTH; i++) begin
        if (inflight_count[lane] == 3'(i + 1)) begin
          refund_tag[lane] = inflight_tag[lane][i];
        end
      end
      refund[lane] = refund_req[lane] & ~read_release_bank[refund_tag[lane][1:0]] & ~claim[refund_tag[lane][1:0]];
    end
  end

  assign refund_grant = refund;

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < INFLIGHT_DEPTH; i++) begin
        if (issue_valid[lane]) begin
          if (consume[lane] & (3'(i) == inflight_count[lane] - 3'd1)) begin
            inflight_tag[lane][i] <= alloc_tag[lane];
          end else if (i < INFLIGHT_DEPTH - 1) begin
            inflight_tag[lane][i] <= inflight_tag[lane][i + 1];
          end
        end else if (consume[lane] & (3'(i) == inflight_count[lane])) begin
          inflight_tag[lane][i] <= alloc_tag[lane];
        end
      end
    end
  end

  function automatic logic held(
    input logic [TAG_BITS-1:0]                        tag,
    input logic [BANKS-1:0][POOL_DEPTH-1:0][ROW_BITS-1:0] rows,
    input logic [BANKS-1:0][POOL_DEPTH-1:0]           valids,
    input logic [1:0][INFLIGHT_DEPTH-1:0][TAG_BITS-1:0] tags,
    input logic [1:0][2:0]                            inflight
  );
    logic [1:0] bank;
    held = 1'b0;
    bank = tag[1:0];
    for (int i = 0; i < POOL_DEPTH; i++) begin
      held = held | (valids[bank][i] & (rows[bank][i] == tag[TAG_BITS-1:2]));
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < INFLIGHT_DEPTH; i++) begin
        held = held | ((inflight[lane] > 3'(i)) & (tags[lane][i] == tag));
      end
    end
  endfunction

  // ---- Write buffers ---------------------------------------------------------

  logic [BANKS-1:0][BUFFER_DEPTH-1:0][ROW_BITS-1:0] buffer_row;
  logic [BANKS-1:0][BUFFER_DEPTH-1:0]               buffer_valid;
  word_t [BANKS-1:0][BUFFER_DEPTH-1:0]              buffer_word;
  logic [BANKS-1:0][1:0]                            buffer_count;
  logic [BANKS-1:0]                                 record;
  logic [BANKS-1:0][ROW_BITS-1:0]                   record_row;
  word_t [BANKS-1:0]                                record_word;
  logic [BANKS-1:0]                                 bank_idle;
  logic [BANKS-1:0]                                 drain;
  logic [BANKS-1:0]                                 write_through;
  logic [BANKS-1:0][1:0]                            buffer_next_count;

  // A bank takes issue records from one request lane only.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      record[b]      = issue_valid[b % 2] & (issue_tag[b % 2][1:0] == 2'(b));
      record_row[b]  = issue_tag[b % 2][TAG_BITS-1:2];
      record_word[b] = word_t'(issue_entry[b % 2][ENTRY_BITS_OAT-1:0]);
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      drain[b]             = bank_idle[b] & (buffer_count[b] != 2'd0);
      write_through[b]     = bank_idle[b] & (buffer_count[b] == 2'd0) & record[b];
      buffer_next_count[b] = buffer_count[b] + {1'b0, record[b] & ~write_through[b]} - {1'b0, drain[b]};
      bank_room[b]         = buffer_next_count[b] <= 2'd1;
      bank_empty[b]        = buffer_next_count[b] == 2'd0;
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        buffer_count[b] <= '0;
      end else begin
        buffer_count[b] <= buffer_next_count[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        buffer_valid[b][i] = buffer_count[b] > 2'(i);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (drain[b]) begin
        if (record[b] & (buffer_count[b] == 2'd1)) begin
          buffer_row[b][0]  <= record_row[b];
          buffer_word[b][0] <= record_word[b];
        end else begin
          buffer_row[b][0]  <= buffer_row[b][1];
          buffer_word[b][0] <= buffer_word[b][1];
          if (record[b]) begin
            buffer_row[b][1]  <= record_row[b];
            buffer_word[b][1] <= record_word[b];
          end
        end
      end else if (record[b] & ~write_through[b]) begin
        if (buffer_count[b] == 2'd0) begin
          buffer_row[b][0]  <= record_row[b];
          buffer_word[b][0] <= record_word[b];
        end else begin
          buffer_row[b][1]  <= record_row[b];
          buffer_word[b][1] <= record_word[b];
        end
      end
    end
  end

  // ---- Lane reads ------------------------------------------------------------

  logic [1:0][1:0]          read_bank;
  logic [1:0][ROW_BITS-1:0] read_row;
  logic                     conflict;
  logic                     priority_lane;
  logic [BANKS-1:0]         bank_read;
  logic [BANKS-1:0][ROW_BITS-1:0] bank_read_row;
  logic [1:0]               read_held;
  logic [1:0]               read_releasing;
  logic [1:0]               read_busy;
  logic [1:0]               hit;
  word_t [1:0]              hit_word;
  logic [1:0]               read_q;
  logic [1:0][TAG_BITS-1:0] read_tag_q;
  logic [1:0]               read_busy_q;
  logic [1:0]               read_held_q;
  logic [1:0]               read_releasing_q;
  logic [1:0]               release_now;

  assign conflict = &lane_rd_valid & (read_bank[0] == read_bank[1]);

  // The outstanding test is split over two cycles. Its parts are registered
  // at the grant, and the verdict and release follow with the entry. A tag
  // stays busy until two edges after the release decision, so a later read
  // also compares with both release stages.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      read_bank[lane]      = lane_rd_tag[lane][1:0];
      read_row[lane]       = lane_rd_tag[lane][TAG_BITS-1:2];
      lane_rd_grant[lane]  = lane_rd_valid[lane] & (~conflict | (priority_lane == 1'(lane)));
      read_busy[lane]      = busy[read_bank[lane]][read_row[lane]];
      read_held[lane]      = held(lane_rd_tag[lane], pool_row, pool_valid, inflight_tag, inflight_count);
      read_releasing[lane] = 1'b0;
      for (int other = 0; other < 2; other++) begin
        read_releasing[lane] = read_releasing[lane] |
                               (release_now[other] & (read_tag_q[other] == lane_rd_tag[lane])) |
                               (release_q[other] & (release_tag_q[other] == lane_rd_tag[lane]));
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_rd_outstanding[lane] = read_q[lane] & read_busy_q[lane] & ~read_held_q[lane] & ~read_releasing_q[lane];
      release_now[lane]         = lane_rd_outstanding[lane];
    end
  end

  // The loser of a bank conflict wins the next one.
  always_ff @(posedge gclk) begin
    if (reset) begin
      priority_lane <= 1'b0;
    end else if (conflict) begin
      priority_lane <= ~priority_lane;
    end
  end

  // Two lanes that want one bank are never both refused, so a bank is read
  // whenever a lane asks for it, and only its row waits for the grant.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b]     = 1'b0;
      bank_read_row[b] = read_row[0];
      for (int lane = 0; lane < 2; lane++) begin
        bank_read[b] = bank_read[b] | (lane_rd_valid[lane] & (read_bank[lane] == 2'(b)));
        if (lane_rd_grant[lane] & (read_bank[lane] == 2'(b))) begin
          bank_read_row[b] = read_row[lane];
        end
      end
    end
  end

  // Bypass from the write buffer of the bank, newest entry first.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      hit[lane]      = 1'b0;
      hit_word[lane] = buffer_word[read_bank[lane]][0];
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        if (buffer_valid[read_bank[lane]][i] & (buffer_row[read_bank[lane]][i] == read_row[lane])) begin
          hit[lane]      = 1'b1;
          hit_word[lane] = buffer_word[read_bank[lane]][i];
        end
      end
    end
  end

  logic [1:0][1:0]  read_bank_q;
  logic [1:0]       hit_q;
  word_t [1:0]      hit_word_q;

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (reset) begin
        read_q[lane]    <= 1'b0;
        release_q[lane] <= 1'b0;
      end else begin
        read_q[lane]    <= lane_rd_grant[lane];
        release_q[lane] <= release_now[lane];
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_rd_grant[lane]) begin
        read_bank_q[lane]      <= read_bank[lane];
        read_tag_q[lane]       <= lane_rd_tag[lane];
        read_busy_q[lane]      <= read_busy[lane];
        read_held_q[lane]      <= read_held[lane];
        read_releasing_q[lane] <= read_releasing[lane];
        hit_q[lane]            <= hit[lane];
        hit_word_q[lane]       <= hit_word[lane];
      end
      if (read_q[lane]) begin
        release_tag_q[lane] <= read_tag_q[lane];
      end
    end
  end

  // ---- Macros ----------------------------------------------------------------

  logic [BANKS-1:0]                sram_ce;
  logic [BANKS-1:0]                sram_we;
  logic [BANKS-1:0][ROW_BITS-1:0]  sram_addr;
  logic [BANKS-1:0][63:0]          sram_wdata;
  logic [BANKS-1:0][63:0]          sram_rdata;
  logic [BANKS-1:0]                scan_read;
  logic [BANKS-1:0]                scan_write;
  logic [ROW_BITS-1:0]             scan_row;
  word_t                           scan_word;

  // Port priority: lane reads, then the timeout scan, then buffer writes.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_idle[b] = ~bank_read[b] & ~scan_read[b] & ~scan_write[b];
      sram_ce[b]   = bank_read[b] | scan_read[b] | scan_write[b] | drain[b] | write_through[b];
      sram_we[b]   = ~bank_read[b] & ~scan_read[b];
      if (bank_read[b]) begin
        sram_addr[b]  = bank_read_row[b];
        sram_wdata[b] = {31'd0, buffer_word[b][0]};
      end else if (scan_read[b] | scan_write[b]) begin
        sram_addr[b]  = scan_row;
        sram_wdata[b] = {30'd0, 1'b1, scan_word};
      end else if (drain[b]) begin
        sram_addr[b]  = buffer_row[b][0];
        sram_wdata[b] = {31'd0, buffer_word[b][0]};
      end else begin
        sram_addr[b]  = record_row[b];
        sram_wdata[b] = {31'd0, record_word[b]};
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    tlbx_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (sram_ce[b]),
      .we    (sram_we[b]),
      .addr  (sram_addr[b]),
      .wdata (sram_wdata[b]),
      .rdata (sram_rdata[b])
    );
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_rd_entry[lane] = hit_q[lane] ? oat_entry_t'(hit_word_q[lane])
                                        : oat_entry_t'(sram_rdata[read_bank_q[lane]][ENTRY_BITS_OAT-1:0]);
      lane_rd_late[lane]  = read_q[lane] & ~hit_q[lane] & sram_rdata[read_bank_q[lane]][REPORTED_BIT];
    end
  end

  // ---- Free-tag search -------------------------------------------------------

  // Each bank searches one quarter of its rows per cycle in two stages. A
  // quarter comes round again only after its claim has been written, so a
  // free tag is never found twice.
  logic [1:0]                      quarter;
  logic                            scan_active;
  logic [10:0]                     scan_index;
  logic [BANKS-1:0][7:0]           group_any_q;
  logic [BANKS-1:0][7:0][2:0]      group_first_q;
  logic [1:0]                      search_quarter_q;
  logic                            search_scan_q;
  logic                            search_valid_q;
  logic [BANKS-1:0]                found;
  logic [BANKS-1:0][ROW_BITS-1:0]  found_row;

  // Results searched while reset holds the quarter would repeat a row.
  always_ff @(posedge gclk) begin
    if (reset) begin
      quarter        <= '0;
      search_valid_q <= 1'b0;
    end else begin
      quarter        <= quarter + 2'd1;
      search_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    logic [1:0]  search_quarter;
    logic [63:0] candidates;
    logic [63:0] from_pointer;
    logic [7:0]  group_after;
    logic [7:0]  group_at;
    logic [7:0]  bit_from;
    search_quarter = scan_active ? scan_index[7:6] : quarter;
    for (int i = 0; i < 8; i++) begin
      group_after[i] = 3'(i) > scan_index[5:3];
      group_at[i]    = 3'(i) == scan_index[5:3];
      bit_from[i]    = 3'(i) >= scan_index[2:0];
    end
    for (int i = 0; i < 64; i++) begin
      from_pointer[i] = group_after[i / 8] | (group_at[i / 8] & bit_from[i % 8]);
    end
    for (int b = 0; b < BANKS; b++) begin
      logic [3:0][63:0] quarters;
      quarters = busy[b];
      if (scan_active) begin
        candidates = quarters[search_quarter] & from_pointer & {64{scan_index[9:8] == 2'(b)}};
      end else begin
        candidates = ~quarters[search_quarter];
      end
      for (int g = 0; g < 8; g++) begin
        group_any_q[b][g]   <= |candidates[g * 8 +: 8];
        group_first_q[b][g] <= '0;
        for (int i = 7; i >= 0; i--) begin
          if (candidates[g * 8 + i]) begin
            group_first_q[b][g] <= 3'(i);
          end
        end
      end
    end
    search_quarter_q <= search_quarter;
    search_scan_q    <= scan_active;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      found[b]     = |group_any_q[b];
      found_row[b] = '0;
      for (int g = 7; g >= 0; g--) begin
        if (group_any_q[b][g]) begin
          found_row[b] = {search_quarter_q, 3'(g), group_first_q[b][g]};
        end
      end
      claim[b]     = search_valid_q & ~search_scan_q & found[b] & ~(&pool_valid[b]) & ~read_release_bank[b];
      claim_row[b] = found_row[b];
    end
  end

  // ---- Age windows -----------------------------------------------------------

  // Outstanding requests are counted per 4,096-cycle window of issue. A
  // window that is five windows old holds only requests past 2^14 cycles,
  // and a nonzero count there starts a scan that finds them.
  logic [WINDOWS-1:0][COUNT_BITS-1:0] window_count;
  logic [1:0]                         returned_on_time;
  logic                               quarantine;
  logic [2:0]                         scan_window;
  logic                               scan_pending;
  logic [2:0]                         aged_window;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      returned_on_time[lane] = release_now[lane] & ~lane_rd_late[lane];
    end
  end

  always_ff @(posedge gclk) begin
    for (int w = 0; w < WINDOWS; w++) begin
      logic [2:0] added;
      logic [2:0] removed;
      added   = '0;
      removed = 3'(quarantine & (scan_window == 3'(w)));
      for (int lane = 0; lane < 2; lane++) begin
        added   = added + 3'(issue_valid[lane] & (issue_entry[lane].issue_stamp[WINDOW_LOW +: 3] == 3'(w)));
        removed = removed + 3'(returned_on_time[lane] & (lane_rd_entry[lane].issue_stamp[WINDOW_LOW +: 3] == 3'(w)));
      end
      if (reset) begin
        window_count[w] <= '0;
      end else begin
        window_count[w] <= window_count[w] + COUNT_BITS'($signed({1'b0, added}) - $signed({1'b0, removed}));
      end
    end
  end

  assign aged_window = now[WINDOW_LOW +: 3] + 3'd3;

  // ---- Timeout scan ----------------------------------------------------------

  typedef enum logic [2:0] {
    SCAN_IDLE,
    SCAN_LOOK,
    SCAN_PICK,
    SCAN_READ,
    SCAN_CHECK,
    SCAN_JUDGE,
    SCAN_WRITE,
    SCAN_REPORT
  } scan_state_t;

  scan_state_t              scan_state;
  logic [1:0]               scan_bank;
  logic [TAG_BITS-1:0]      scan_tag;
  logic [TAG_BITS-1:0]      candidate_tag;
  logic                     candidate_lost;
  logic                     scan_tag_lost;
  logic [1:0]               look_release_q;
  logic [1:0][TAG_BITS-1:0] look_release_tag_q;
  logic [1:0]               refund_q;
  logic [1:0][TAG_BITS-1:0] refund_tag_q;
  logic                     scan_old;
  logic                     scan_expired;
  logic                     scan_tag_queued;
  logic                     scan_tag_returned;
  logic                     scan_tag_gone;
  word_t                    scan_rdata;

  assign scan_active   = (scan_state != SCAN_IDLE);
  assign scan_bank     = scan_index[9:8];
  assign candidate_tag = {found_row[scan_bank], scan_bank};
  assign scan_row      = scan_tag[TAG_BITS-1:2];
  assign scan_rdata = word_t'(sram_rdata[scan_tag[1:0]][ENTRY_BITS_OAT-1:0]);
  assign scan_old   = ~sram_rdata[scan_tag[1:0]][REPORTED_BIT] &
                      ((now - scan_rdata.issue_stamp) >= STAMP_BITS'(REQUEST_TIMEOUT));

  // A lane that reads the candidate first owns it, and the scan moves on.
  // The search saw the busy bits of the previous cycle, which leave out the
  // releases of the three reads before and the refund of the cycle before,
  // so a pick compares with all of them. The held tag has its own compare,
  // which keeps the search results out of the macro port.
  always_comb begin
    candidate_lost = 1'b0;
    scan_tag_lost  = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      candidate_lost = candidate_lost |
                       (release_now[lane] & (read_tag_q[lane] == candidate_tag)) |
                       (release_q[lane] & (release_tag_q[lane] == candidate_tag)) |
                       (look_release_q[lane] & (look_release_tag_q[lane] == candidate_tag)) |
                       (refund_q[lane] & (refund_tag_q[lane] == candidate_tag));
      scan_tag_lost  = scan_tag_lost | (release_now[lane] & (read_tag_q[lane] == scan_tag));
    end
  end

  // A request whose return is handshaken but still waits in an intake queue
  // is left to its lane. It returned before the age test that found it old,
  // so it sits in a queue from that cycle on, and the registered compare
  // shows it from the judge step on. A later return is over the bound and
  // may be reported.
  always_comb begin
    scan_tag_queued = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < INTAKE_DEPTH; i++) begin
        scan_tag_queued = scan_tag_queued | (intake_live[lane][i] & (intake_tag[lane][i] == scan_tag));
      end
    end
  end

  always_ff @(posedge gclk) begin
    scan_tag_returned <= scan_tag_queued;
  end

  assign scan_tag_gone = scan_tag_lost | scan_tag_returned;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      scan_read[b]  = (scan_state == SCAN_READ) & ~scan_tag_lost & (scan_tag[1:0] == 2'(b)) &
                      ~bank_read[b] & (buffer_count[b] == 2'd0);
      scan_write[b] = (scan_state == SCAN_WRITE) & ~scan_tag_gone & (scan_tag[1:0] == 2'(b)) &
                      ~bank_read[b];
    end
  end

  assign quarantine = |scan_write;

  always_ff @(posedge gclk) begin
    look_release_q     <= release_q;
    look_release_tag_q <= release_tag_q;
    refund_tag_q       <= refund_tag;
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      refund_q <= '0;
    end else begin
      refund_q <= refund;
    end
  end

  // The age test of the entry read from the macro is registered, and the
  // state moves on a cycle later. The macro's output is unknown until its
  // first read, and behind this flop it cannot make the scan's state
  // unknown in a four-state simulation after reset.
  always_ff @(posedge gclk) begin
    if (reset) begin
      scan_expired <= 1'b0;
    end else begin
      scan_expired <= (scan_state == SCAN_CHECK) & scan_old;
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      scan_pending <= 1'b0;
    end else if ((now[WINDOW_LOW-1:0] == '0) & (window_count[aged_window] != '0)) begin
      scan_pending <= 1'b1;
    end else if (scan_state == SCAN_IDLE) begin
      scan_pending <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      scan_state <= SCAN_IDLE;
      scan_index <= '0;
    end else begin
      case (scan_state)
        SCAN_IDLE: begin
          scan_index <= '0;
          if (scan_pending) begin
            scan_state <= SCAN_LOOK;
          end
        end

        SCAN_LOOK: begin
          scan_state <= scan_index[10] ? SCAN_IDLE : SCAN_PICK;
        end

        SCAN_PICK: begin
          if (~found[scan_bank]) begin
            scan_index <= (scan_index | 11'd63) + 11'd1;
            scan_state <= SCAN_LOOK;
          end else if (candidate_lost |
                       held(candidate_tag, pool_row, pool_valid, inflight_tag, inflight_count)) begin
            scan_index <= {1'b0, scan_bank, found_row[scan_bank]} + 11'd1;
            scan_state <= SCAN_LOOK;
          end else begin
            scan_index <= {1'b0, scan_bank, found_row[scan_bank]};
            scan_tag   <= candidate_tag;
            scan_state <= SCAN_READ;
          end
        end

        SCAN_READ: begin
          if (scan_tag_lost) begin
            scan_index <= scan_index + 11'd1;
            scan_state <= SCAN_LOOK;
          end else if (|scan_read) begin
            scan_state <= SCAN_CHECK;
          end
        end

        SCAN_CHECK: begin
          scan_word  <= scan_rdata;
          scan_window <= scan_rdata.issue_stamp[WINDOW_LOW +: 3];
          if (scan_tag_lost) begin
            scan_index <= scan_index + 11'd1;
            scan_state <= SCAN_LOOK;
          end else begin
            scan_state <= SCAN_JUDGE;
          end
        end

        SCAN_JUDGE: begin
          if (scan_tag_gone | ~scan_expired) begin
            scan_index <= scan_index + 11'd1;
            scan_state <= SCAN_LOOK;
          end else begin
            scan_state <= SCAN_WRITE;
          end
        end

        SCAN_WRITE: begin
          if (scan_tag_gone) begin
            scan_index <= scan_index + 11'd1;
            scan_state <= SCAN_LOOK;
          end else if (quarantine) begin
            scan_state <= SCAN_REPORT;
          end
        end

        SCAN_REPORT: begin
          if (timeout_cap_ready) begin
            scan_index <= scan_index + 11'd1;
            scan_state <= SCAN_LOOK;
          end
        end

        default: begin
          scan_state <= SCAN_IDLE;
        end
      endcase
    end
  end

  // ---- Timeout capture -------------------------------------------------------

  logic [STAMP_BITS-1:0] timeout_stamp;
  word_t                 timeout_word;
  logic [TAG_BITS-1:0]   timeout_tag;

  always_ff @(posedge gclk) begin
    if (quarantine) begin
      timeout_stamp <= now;
      timeout_word  <= scan_word;
      timeout_tag   <= scan_tag;
    end
  end

  always_comb begin
    timeout_cap_record              = '0;
    timeout_cap_record.return_stamp = timeout_stamp;
    timeout_cap_record.issue_stamp  = timeout_word.issue_stamp;
    timeout_cap_record.status       = STATUS_OK;
    timeout_cap_record.kind         = timeout_word.kind;
    timeout_cap_record.agent        = timeout_word.agent;
    timeout_cap_record.page         = timeout_word.page;
    timeout_cap_record.tag          = timeout_tag;
    timeout_cap_record.reason       = REASON_REQUEST_TIMEOUT;
  end

  assign timeout_cap_valid = (scan_state == SCAN_REPORT);
  assign ev_timeout        = timeout_cap_valid & timeout_cap_ready;

  // Per-agent timeout flags
  // Each agent takes its flag straight from a flop, a cycle after the report,
  // because the agents sit at the far end of the die. The record holds still
  // for longer than that.
  always_ff @(posedge gclk) begin
    for (int a = 0; a < NUM_AGENTS; a++) begin
      if (reset) begin
        timeout_agent[a] <= 1'b0;
      end else begin
        timeout_agent[a] <= ev_timeout & (timeout_cap_record.agent == AGENT_BITS'(a));
      end
    end
  end

  // ---- Wake ------------------------------------------------------------------

  always_comb begin
    wake = reset | agents_active | scan_pending | scan_active;
    wake = wake | (|issue_valid) | (|lane_rd_valid) | (|read_q) | (|release_q) | (|timeout_agent);
    for (int lane = 0; lane < 2; lane++) begin
      wake = wake | (inflight_count[lane] != '0);
    end
    for (int b = 0; b < BANKS; b++) begin
      wake = wake | (buffer_count[b] != '0) | ~(&pool_valid[b]);
    end
    for (int w = 0; w < WINDOWS; w++) begin
      wake = wake | (window_count[w] != '0);
    end
  end

endmodule
