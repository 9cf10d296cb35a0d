// ============================================================================
// tlbx_capture.sv  Failure capture buffer and record readout
// ============================================================================

module tlbx_capture
  import tlbx_pkg::*;
(
  input  logic                       clk,
  input  logic                       gclk,
  input  logic                       reset,

  // Lane records
  input  logic     [NUM_LANES-1:0]   lane_cap_next,
  input  logic     [NUM_LANES-1:0]   lane_cap_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  capture_t [NUM_LANES-1:0]   lane_cap_record,
  /* verilator lint_on UNUSEDSIGNAL */

  // Generator, table and writer records
  input  logic                       other_cap_next,
  input  logic                       other_cap_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  capture_t                   other_cap_record,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                       other_cap_ready,

  input  logic                       capture_stray,

  // Register readout
  input  logic [7:0]                 cap_index,
  input  logic                       cap_index_write,
  output capture_t                   cap_data,
  output logic [8:0]                 cap_count,
  output logic                       cap_full,

  output logic                       wake
);

  localparam int RECORD_BITS = 96;

  function automatic logic wanted(input logic [3:0] reason);
    return capture_stray
        || ((reason != REASON_STRAY_RETURN) && (reason != REASON_STRAY_RESPONSE));
  endfunction

  // ---- Lane holding slots --------------------------------------------------

  // A lane gives no back-pressure. Each lane has one slot, which takes a new
  // record at the edge that writes its previous one, so a lane can deliver a
  // record in every cycle. A record that finds its slot still occupied, held
  // by a CAP_INDEX write or by the other lane's older record, is dropped. Bits
  // 127:96 of a record are zero and are neither held nor stored. Records are
  // written in order of arrival. slot1_first marks lane 1's record as the
  // older of two that wait together, and records that enter their slots in
  // the same cycle go lane 0 first.
  logic [NUM_LANES-1:0]                  slot_valid;
  logic [NUM_LANES-1:0][RECORD_BITS-1:0] slot;
  logic [NUM_LANES-1:0]                  slot_free;
  logic [NUM_LANES-1:0]                  slot_load;
  logic [NUM_LANES-1:0]                  slot_write;
  logic                                  slot1_first;
  logic                                  awake;
  logic                                  write;
  logic                                  other_write;
  logic [RECORD_BITS-1:0]                write_record;

  logic [NUM_LANES-1:0][RECORD_BITS-1:0] lane_record;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    assign lane_record[l] = lane_cap_record[l][RECORD_BITS-1:0];
    assign slot_free[l]   = !slot_valid[l] || slot_write[l];
    assign slot_load[l]   = lane_cap_valid[l] && slot_free[l] && !cap_full && wanted(lane_cap_record[l].reason);
  end

  // Register reads take the macros first, and every write waits for them
  always_comb begin
    slot_write = '0;
    if (!cap_index_write) begin
      if (slot_valid[0] && (!slot_valid[1] || !slot1_first)) begin
        slot_write[0] = 1'b1;
      end else if (slot_valid[1]) begin
        slot_write[1] = 1'b1;
      end
    end
  end

  assign other_write     = awake && !cap_index_write && !(|slot_valid) && other_cap_valid
                        && !cap_full && wanted(other_cap_record.reason);
  // A record that is not kept is still taken, so no source waits on a full buffer
  assign other_cap_ready = awake && !cap_index_write && !(|slot_valid);
  // A record still waiting in its slot when the buffer fills is dropped as the
  // slot empties, because its load was allowed before the 256th write
  assign write           = ((|slot_write) && !cap_full) || other_write;

  always_comb begin
    if (slot_write[0]) begin
      write_record = slot[0];
    end else if (slot_write[1]) begin
      write_record = slot[1];
    end else begin
      write_record = other_cap_record[RECORD_BITS-1:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      slot_valid  <= '0;
      slot1_first <= 1'b0;
      cap_count   <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        if (slot_load[l]) begin
          slot_valid[l] <= 1'b1;
        end else if (slot_write[l]) begin
          slot_valid[l] <= 1'b0;
        end
      end
      // The last slot loaded holds the younger record, and lane 0 goes first
      // when both load together
      if (|slot_load) begin
        slot1_first <= !slot_load[1];
      end
      if (write) begin
        cap_count <= cap_count + 9'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      if (slot_load[l]) begin
        slot[l] <= lane_record[l];
      end
    end
  end

  assign cap_full = cap_count[8];

  // ---- Macros --------------------------------------------------------------

  logic                    enable;
  logic [7:0]              address;
  logic [CAPTURE_BITS-1:0] write_data;
  logic [RECORD_BITS-1:0]  read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]             high_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // A dropped slot record still enables a read, which keeps the full check off
  // the enable path. CAP_DATA never takes that read.
  assign enable     = cap_index_write || (|slot_write) || other_write;
  assign address    = cap_index_write ? cap_index : cap_count[7:0];
  assign write_data = CAPTURE_BITS'(write_record);

  tlbx_sram_256x64 u_low (
    .clk   (clk),
    .ce    (enable),
    .we    (write),
    .addr  (address),
    .wdata (write_data[63:0]),
    .rdata (read_data[63:0])
  );

  tlbx_sram_256x64 u_high (
    .clk   (clk),
    .ce    (enable),
    .we    (write),
    .addr  (address),
    .wdata (write_data[127:64]),
    .rdata (high_rdata)
  );

  assign read_data[95:64] = high_rdata[31:0];

  // ---- Readout -------------------------------------------------------------

  // Held on the free clock so that a read needs no wake-up
  logic read_issued;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= cap_index_write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      cap_data <= capture_t'({32'd0, read_data});
    end
  end

  // ---- Clock request -------------------------------------------------------

  // The gate enable is registered, so each term opens the edge at the end of
  // the next cycle. A verdict opens the edge that loads its slot, and the load
  // opens the edge that writes the record. A lane record that is not loaded
  // opens no edge, which keeps the gate shut after the buffer fills. A record
  // waiting at a source opens the gate before it reaches the holding register,
  // so the register is emptied in the cycle after it loads.
  assign wake = reset
             || (|lane_cap_next)
             || (|slot_load)
             || (|slot_valid)
             || other_cap_next
             || other_cap_valid;

  always_ff @(posedge gclk) begin
    if (reset) begin
      awake <= 1'b0;
    end else begin
      awake <= wake;
    end
  end

endmodule
