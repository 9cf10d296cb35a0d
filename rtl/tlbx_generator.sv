// ============================================================================
// tlbx_generator.sv  Page mutation and initialization sequencer
// ============================================================================

module tlbx_generator
  import tlbx_pkg::*;
#(
  parameter int GEN = 0
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic [STAMP_BITS-1:0]    now,

  // Control
  input  logic                     run,
  input  logic                     init_request,
  input  logic [7:0]               gap,
  input  logic [PAGE_BITS-1:2]     page_mask,
  input  logic [AXI_ADDR_BITS-1:3] pt_base,
  input  logic [ASID_BITS-1:0]     asid,
  input  logic [VPN_HI_BITS-1:0]   vpn_hi,
  input  logic [31:0]              seed,
  input  logic                     seed_load,
  output logic                     init_busy,
  output logic                     init_done,

  // History update
  output logic                     upd_req_valid,
  output logic [1:0]               upd_req_op,
  output logic [PAGE_BITS-1:0]     upd_req_page,
  output entry_t                   upd_req_entry,
  output logic [STAMP_BITS-1:0]    upd_req_stamp,
  input  logic                     upd_req_ready,
  input  logic                     upd_done,
  input  logic                     upd_done_ok,
  input  entry_t                   upd_done_entry,

  // Memory write
  output logic                     wr_valid,
  output logic [AXI_ADDR_BITS-1:0] wr_addr,
  output entry_t                   wr_entry,
  input  logic                     wr_ready,
  input  logic                     b_valid,
  input  logic [1:0]               b_resp,

  // Shootdown
  output logic                     inv_valid,
  output shootdown_t               inv_data,
  input  logic                     inv_ready,
  input  logic                     start_valid,
  input  logic [STAMP_BITS-1:0]    start_stamp,
  input  logic                     done_valid,
  input  logic [STAMP_BITS-1:0]    done_stamp,

  // Capture and events
  output logic                     cap_valid,
  output capture_t                 cap_record,
  input  logic                     cap_ready,
  output logic                     ev_mutation,
  output logic                     ev_berr,
  output logic                     ev_timeout,

  output logic                     parked,
  output logic                     wake
);

  localparam logic [1:0]  ID          = 2'(GEN);
  localparam logic [31:0] SEED_MIX    = 32'h9E37_79B9 * 32'(GEN + 1);
  localparam logic [31:0] LFSR_TAPS   = 32'h8020_0003;
  localparam int          TIMER_BITS  = $clog2(SHOOTDOWN_TIMEOUT);
  localparam int          INIT_PAGES  = (1 << PAGE_BITS) / NUM_GENERATORS;
  localparam int          INDEX_BITS  = $clog2(INIT_PAGES);

  typedef enum logic [3:0] {
    IDLE,
    PICK,
    UPDATE,
    UPDATE_WAIT,
    WRITE,
    WRITE_WAIT,
    SHOOT,
    SHOOT_WAIT,
    NEXT
  } state_t;

  // ---- Random source ------------------------------------------------------

  logic [31:0] lfsr;

  always_ff @(posedge clk) begin
    if (seed_load) begin
      lfsr <= (seed ^ SEED_MIX) | 32'h1;
    end else begin
      lfsr <= {1'b0, lfsr[31:1]} ^ (lfsr[0] ? LFSR_TAPS : 32'h0);
    end
  end

  // ---- Sequencer ----------------------------------------------------------

  state_t                state;
  logic                  initializing;
  logic [INDEX_BITS-1:0] init_index;
  logic [1:0]            op;
  logic [PAGE_BITS-1:2]  page_index;
  logic [PAGE_BITS-1:0]  page;
  entry_t                entry;
  logic [STAMP_BITS-1:0] done_time;
  logic [AXI_ADDR_BITS-1:3] wr_line;
  logic [11:0]           gap_count;
  logic                  last_page;
  logic                  write_error;
  logic                  shoot_started;
  logic                  shoot_late;
  logic [TIMER_BITS-1:0] shoot_timer;
  logic [STAMP_BITS-1:0] shoot_start;
  logic                  record_write_error;
  logic                  record_timeout;

  // A generator owns the pages whose low bits equal its number
  assign page = {page_index, ID};

  assign last_page   = (init_index == INDEX_BITS'(INIT_PAGES - 1));
  assign write_error = b_resp[1];

  assign record_write_error = (state == WRITE_WAIT) && b_valid && write_error;
  assign record_timeout     = (state == SHOOT_WAIT) && shoot_started && !shoot_late && (&shoot_timer) && !done_valid;

  // inv_valid is a flop of its own that follows state SHOOT, so that it can
  // be placed towards the shootdown port and away from the state register.
  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= IDLE;
      inv_valid    <= 1'b0;
      initializing <= 1'b0;
      init_done    <= 1'b0;
      gap_count    <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (gap_count != '0) begin
            gap_count <= gap_count - 1'b1;
          end
          if (init_request) begin
            initializing <= 1'b1;
            init_done    <= 1'b0;
            init_index   <= '0;
            page_index   <= '0;
            op           <= UPDATE_INIT;
            state        <= PICK;
          end else if (run && (gap_count == '0)) begin
            page_index <= lfsr[PAGE_BITS:3] & page_mask;
            op         <= UPDATE_NEW;
            state      <= PICK;
          end
        end

        PICK: begin
          if (initializing) begin
            entry <= {1'b1, 3'b011, 24'(page)};
          end else begin
            entry <= {|lfsr[4:2], lfsr[7:5], lfsr[31:8]};
          end
          state <= UPDATE;
        end

        UPDATE: begin
          if (upd_req_ready) begin
            state <= UPDATE_WAIT;
          end
        end

        UPDATE_WAIT: begin
          wr_line <= pt_base + (AXI_ADDR_BITS - 3)'(page);
          if (upd_done) begin
            case (op)
              UPDATE_INIT: begin
                state <= WRITE;
              end
              UPDATE_NEW: begin
                entry <= upd_done_entry;
                if (upd_done_ok) begin
                  state <= WRITE;
                end else begin
                  state <= IDLE;
                end
              end
              default: begin
                state <= NEXT;
              end
            endcase
          end
        end

        WRITE: begin
          if (wr_ready) begin
            state <= WRITE_WAIT;
          end
        end

        WRITE_WAIT: begin
          if (b_valid && write_error) begin
            op    <= UPDATE_WITHDRAW;
            state <= UPDATE;
          end else if (b_valid) begin
            state     <= SHOOT;
            inv_valid <= 1'b1;
          end
        end

        SHOOT: begin
          if (inv_ready) begin
            state     <= SHOOT_WAIT;
            inv_valid <= 1'b0;
          end
        end

        SHOOT_WAIT: begin
          if (done_valid) begin
            done_time <= done_stamp;
            if (initializing) begin
              state <= NEXT;
            end else begin
              op    <= UPDATE_RETIRE;
              state <= UPDATE;
            end
          end
        end

        NEXT: begin
          if (initializing && !last_page) begin
            init_index <= init_index + 1'b1;
            page_index <= init_index + 1'b1;
            op         <= UPDATE_INIT;
            state      <= PICK;
          end else begin
            initializing <= 1'b0;
            init_done    <= init_done || initializing;
            gap_count    <= {gap, 4'h0};
            state        <= IDLE;
          end
        end

        default: begin
          state     <= IDLE;
          inv_valid <= 1'b0;
        end
      endcase
    end
  end

  // ---- Shootdown timer ----------------------------------------------------

  // A late completion is still awaited after the timeout is reported, because
  // the id cannot be reused while the MMU may still answer it.
  always_ff @(posedge clk) begin
    if (reset || (state != SHOOT_WAIT)) begin
      shoot_started <= 1'b0;
      shoot_late    <= 1'b0;
      shoot_timer   <= '0;
    end else if (start_valid) begin
      shoot_started <= 1'b1;
      shoot_start   <= start_stamp;
    end else if (shoot_started && !shoot_late) begin
      shoot_timer <= shoot_timer + 1'b1;
      shoot_late  <= &shoot_timer;
    end
  end

  // ---- Capture and events -------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      cap_valid   <= 1'b0;
      ev_mutation <= 1'b0;
      ev_berr     <= 1'b0;
      ev_timeout  <= 1'b0;
    end else begin
      ev_mutation <= (state == UPDATE_WAIT) && upd_done && (op == UPDATE_RETIRE);
      ev_berr     <= record_write_error;
      ev_timeout  <= record_timeout;
      cap_valid   <= cap_take || (cap_valid && !cap_ready);
    end
  end

  // The record register takes a new record in the cycle in which the shared
  // capture input takes the previous one.
  logic                  cap_take;
  logic                  cap_timeout;
  logic [PAGE_BITS-1:0]  cap_page;
  logic [1:0]            cap_status;
  logic [STAMP_BITS-1:0] cap_issue;
  logic [STAMP_BITS-1:0] cap_stamp;
  entry_t                cap_entry;

  assign cap_take = (record_write_error || record_timeout) && (!cap_valid || cap_ready);

  always_ff @(posedge clk) begin
    if (cap_take) begin
      cap_timeout <= record_timeout;
      cap_page    <= page;
      cap_status  <= record_timeout ? 2'b00 : b_resp;
      cap_issue   <= record_timeout ? shoot_start : '0;
      cap_stamp   <= now;
      cap_entry   <= entry;
    end
  end

  always_comb begin
    cap_record              = '0;
    cap_record.reason       = cap_timeout ? REASON_SHOOTDOWN_TIMEOUT : REASON_WRITE_ERROR;
    cap_record.page         = cap_page;
    cap_record.status       = cap_status;
    cap_record.issue_stamp  = cap_issue;
    cap_record.return_stamp = cap_stamp;
    cap_record.entry        = cap_entry;
    cap_record.generator    = ID;
  end

  // ---- Outputs ------------------------------------------------------------

  assign upd_req_valid = (state == UPDATE);
  assign upd_req_op    = op;
  assign upd_req_page  = page;
  assign upd_req_entry = entry;
  assign upd_req_stamp = done_time;

  assign init_busy = initializing;

  assign wr_valid = (state == WRITE);
  assign wr_addr  = {wr_line, 3'b000};
  assign wr_entry = entry;

  assign inv_data.zero = '0;
  assign inv_data.asid = asid;
  assign inv_data.vpn  = {vpn_hi, page};
  assign inv_data.id   = ID;

  assign parked = (state == IDLE) && !run && !init_request;
  assign wake   = !parked || seed_load || cap_valid || ev_mutation || ev_berr || ev_timeout;

endmodule
