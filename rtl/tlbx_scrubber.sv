// ============================================================================
// tlbx_scrubber.sv  History stamp aging, expiry and settling
// ============================================================================

module tlbx_scrubber
  import tlbx_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [STAMP_BITS-1:0] now,
  input  logic                  rows_known,

  // History port
  output logic                  scrub_valid,
  output logic [PAGE_BITS-1:0]  scrub_page,
  output logic                  scrub_write,
  output history_row_t          scrub_row,
  output logic [7:0]            scrub_hold,
  output logic                  scrub_late,
  output logic                  scrub_urgent,
  input  logic                  scrub_grant,
  input  history_row_t          scrub_rd_row
);

  // The scrubber sweeps the rows in a loop and reads row p no earlier than
  // its slot, one every three cycles, so a row is visited every 6144 cycles
  // when nothing waits. Each slot leaves a cycle for waits. A scrubber
  // LATE_LIMIT cycles behind its slots goes first at the port, and one
  // LAG_LIMIT cycles behind also takes every bank, until it is back.
  localparam int PACE_BITS  = 12;
  localparam int SLOT       = 3;
  localparam int LATE_LIMIT = 64;
  localparam int LAG_LIMIT  = 512;

  // ---- State ---------------------------------------------------------------

  logic [PAGE_BITS-1:0] read_page;

  logic                 fetch_valid;
  logic [PAGE_BITS-1:0] fetch_page;

  logic                 row_valid;
  logic                 row_fresh;
  logic                 row_dirty;
  logic [PAGE_BITS-1:0] row_page;
  history_row_t         row;

  logic [PACE_BITS-1:0] pace;
  logic                 late;
  logic                 behind;

  // ---- Requests ------------------------------------------------------------

  // The next read goes out while the held row is being aged, and again in
  // each later cycle until it is granted. A changed row is written back in
  // the cycle in which the next row arrives. If the write cannot go then,
  // the fetched row is dropped and read again. A row that aging left
  // unchanged is released without a write, but only once initialization
  // has written every row, so that no request depends on the unknown
  // contents of a row before then.
  logic read_request;
  logic write_request;
  logic read_granted;
  logic write_granted;
  logic row_release;
  logic fetch_accept;

  assign read_request  = !fetch_valid && !pace[PACE_BITS-1];
  assign write_request = row_valid && !row_fresh && row_dirty && fetch_valid;

  assign scrub_valid = read_request || write_request;
  assign scrub_write = write_request;
  assign scrub_page  = write_request ? row_page : read_page;
  assign scrub_row   = row;

  assign read_granted  = read_request && scrub_grant;
  assign write_granted = write_request && scrub_grant;
  assign row_release   = row_valid && !row_fresh && (!row_dirty || write_granted);
  assign fetch_accept  = fetch_valid && (!row_valid || row_release);

  always_comb begin
    scrub_hold = '0;
    if (fetch_valid) begin
      scrub_hold[fetch_page[2:0]] = 1'b1;
    end
    if (row_valid) begin
      scrub_hold[row_page[2:0]] = 1'b1;
    end
  end

  // ---- Sweep control -------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      read_page   <= '0;
      fetch_valid <= 1'b0;
    end else begin
      if (read_granted) begin
        read_page <= read_page + 1'b1;
      end else if (fetch_valid && !fetch_accept) begin
        read_page <= fetch_page;
      end
      fetch_valid <= read_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (read_granted) begin
      fetch_page <= read_page;
    end
  end

  // ---- Aging ---------------------------------------------------------------

  history_row_t aged_row;
  logic [3:0]   aged_change;

  for (genvar v = 0; v < 4; v++) begin : g_age
    version_t              version;
    version_t              aged;
    logic [STAMP_BITS-1:0] write_age;
    logic [STAMP_BITS-1:0] retire_age;
    logic                  live;
    logic                  settle;
    logic                  expire;

    assign version    = row[v];
    assign write_age  = now - version.write_stamp;
    assign retire_age = now - version.retire_stamp;
    assign live       = (version.state == VERSION_CURRENT)
                     || (version.state == VERSION_SUPERSEDED)
                     || (version.state == VERSION_RETIRED);
    assign settle     = live && !version.settled && (write_age >= STAMP_BITS'(STAMP_SETTLE_AGE));
    assign expire     = (version.state == VERSION_RETIRED) && (retire_age >= STAMP_BITS'(STAMP_EXPIRE_AGE));

    always_comb begin
      aged = version;
      if (settle) begin
        aged.settled = 1'b1;
      end
      if (expire) begin
        aged.state = VERSION_EXPIRED;
      end
    end

    assign aged_row[v]    = aged;
    assign aged_change[v] = settle || expire;
  end

  // ---- Row register --------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
      row_fresh <= 1'b0;
    end else if (fetch_accept) begin
      row_valid <= 1'b1;
      row_fresh <= 1'b1;
    end else if (row_fresh) begin
      row_fresh <= 1'b0;
    end else if (row_release) begin
      row_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_accept) begin
      row      <= scrub_rd_row;
      row_page <= fetch_page;
    end else if (row_fresh) begin
      row       <= aged_row;
      row_dirty <= (|aged_change) || !rows_known;
    end
  end

  // ---- Pace ----------------------------------------------------------------

  // Cycles by which the next read is late, one more each cycle and a slot
  // less for each row read. A negative value holds the read back.
  logic [PACE_BITS-1:0] pace_step;

  always_comb begin
    pace_step = PACE_BITS'(1);
    if (read_granted) begin
      pace_step = PACE_BITS'(1 - SLOT);
    end else if (fetch_valid && !fetch_accept) begin
      pace_step = PACE_BITS'(1 + SLOT);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pace   <= '0;
      late   <= 1'b0;
      behind <= 1'b0;
    end else begin
      pace   <= pace + pace_step;
      late   <= !pace[PACE_BITS-1] && (pace >= PACE_BITS'(LATE_LIMIT));
      behind <= !pace[PACE_BITS-1] && (pace >= PACE_BITS'(LAG_LIMIT));
    end
  end

  assign scrub_late   = late;
  assign scrub_urgent = behind;

endmodule
