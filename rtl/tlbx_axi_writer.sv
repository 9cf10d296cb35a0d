// ============================================================================
// tlbx_axi_writer.sv  AXI4 write master for page table entries
// ============================================================================

module tlbx_axi_writer
  import tlbx_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic [STAMP_BITS-1:0]                        now,

  // Generator requests
  input  logic [NUM_GENERATORS-1:0]                    wr_valid,
  input  logic [NUM_GENERATORS-1:0][AXI_ADDR_BITS-1:0] wr_addr,
  input  entry_t [NUM_GENERATORS-1:0]                  wr_entry,
  output logic [NUM_GENERATORS-1:0]                    wr_ready,
  output logic [NUM_GENERATORS-1:0]                    b_valid,
  output logic [1:0]                                   b_resp,

  // AXI4 write channels
  output logic                                         axi_awvalid,
  input  logic                                         axi_awready,
  output logic [1:0]                                   axi_awid,
  output logic [AXI_ADDR_BITS-1:0]                     axi_awaddr,
  output logic                                         axi_wvalid,
  input  logic                                         axi_wready,
  output logic [127:0]                                 axi_wdata,
  output logic [15:0]                                  axi_wstrb,
  input  logic                                         axi_bvalid,
  output logic                                         axi_bready,
  input  logic [1:0]                                   axi_bid,
  input  logic [1:0]                                   axi_bresp,

  // Stray responses
  output logic                                         cap_valid,
  output capture_t                                     cap_record,
  input  logic                                         cap_ready,
  output logic                                         ev_stray
);

  // ---- Request choice -----------------------------------------------------

  logic                      channel_free;
  logic [1:0]                last_grant;
  logic [1:0]                grant;
  logic                      grant_valid;
  logic [NUM_GENERATORS-1:0] grant_onehot;
  logic                      aw_busy;
  logic                      w_busy;

  assign channel_free = !aw_busy && !w_busy;

  // Round robin, starting after the last generator served
  always_comb begin
    grant       = last_grant;
    grant_valid = 1'b0;
    for (int i = NUM_GENERATORS; i >= 1; i--) begin
      if (wr_valid[2'(last_grant + 2'(i))]) begin
        grant       = 2'(last_grant + 2'(i));
        grant_valid = 1'b1;
      end
    end
  end

  always_comb begin
    grant_onehot = '0;
    grant_onehot[grant] = grant_valid && channel_free;
  end

  assign wr_ready = grant_onehot;

  // ---- AW and W -----------------------------------------------------------

  // Both channels are raised together and each drops on its own handshake.
  // The ready pins feed only the valid flops. The payload registers load from
  // internal state, which keeps each pin-to-flop path one gate deep.
  logic load;

  assign load = grant_valid && channel_free;

  // The valid and ID pins are driven by flops that feed nothing else, so they
  // can sit beside the pins at the far end of the north edge. Twins with the
  // same next state serve the writer's own logic, and last_grant stands in
  // for the ID.
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_awvalid <= 1'b0;
      axi_wvalid  <= 1'b0;
      aw_busy     <= 1'b0;
      w_busy      <= 1'b0;
      last_grant  <= '0;
    end else begin
      axi_awvalid <= load || (axi_awvalid && !axi_awready);
      axi_wvalid  <= load || (axi_wvalid && !axi_wready);
      aw_busy     <= load || (aw_busy && !axi_awready);
      w_busy      <= load || (w_busy && !axi_wready);
      if (load) begin
        last_grant <= grant;
      end
    end
  end

  logic [AXI_ADDR_BITS-1:0] chosen_addr;
  entry_t                   chosen_entry;
  logic [AXI_ADDR_BITS-1:3] aw_line;
  entry_t                   w_entry;
  logic                     strb_high;
  logic                     strb_low;

  assign chosen_addr  = wr_addr[grant];
  assign chosen_entry = wr_entry[grant];

  always_ff @(posedge clk) begin
    if (load) begin
      axi_awid  <= grant;
      aw_line   <= chosen_addr[AXI_ADDR_BITS-1:3];
      w_entry   <= chosen_entry;
      strb_high <= chosen_addr[3];
      strb_low  <= !chosen_addr[3];
    end
  end

  // An 8-byte entry sits in one half of the 16-byte data bus. Entries are
  // 8-byte aligned and zero above the entry bits, so only those are held.
  assign axi_awaddr = {aw_line, 3'b000};
  assign axi_wdata  = {2{{(64 - ENTRY_BITS){1'b0}}, w_entry}};
  assign axi_wstrb  = {{8{strb_high}}, {8{strb_low}}};

  // ---- Outstanding writes -------------------------------------------------

  logic [NUM_GENERATORS-1:0] outstanding;
  logic                      aw_taken;

  assign aw_taken = aw_busy && axi_awready;

  // ---- B channel ----------------------------------------------------------

  logic       b_pin_valid;
  logic [1:0] b_pin_id;
  logic [1:0] b_pin_resp;
  logic       b_open;
  logic       b_arrived;
  logic       b_known;
  logic       stray;

  always_ff @(posedge clk) begin
    b_pin_valid <= axi_bvalid;
    b_pin_id    <= axi_bid;
    b_pin_resp  <= axi_bresp;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_bready <= 1'b0;
      b_open     <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      b_open     <= axi_bready;
    end
  end

  assign b_arrived = b_pin_valid && b_open;
  assign b_known   = outstanding[b_pin_id];
  assign stray     = b_arrived && !b_known;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
      b_valid     <= '0;
      ev_stray    <= 1'b0;
    end else begin
      for (int g = 0; g < NUM_GENERATORS; g++) begin
        if (aw_taken && (last_grant == 2'(g))) begin
          outstanding[g] <= 1'b1;
        end else if (b_arrived && (b_pin_id == 2'(g))) begin
          outstanding[g] <= 1'b0;
        end
        b_valid[g] <= b_arrived && b_known && (b_pin_id == 2'(g));
      end
      ev_stray <= stray;
    end
  end

  always_ff @(posedge clk) begin
    if (b_arrived) begin
      b_resp <= b_pin_resp;
    end
  end

  // ---- Stray capture ------------------------------------------------------

  // The register takes a new record in the cycle in which the shared capture
  // input takes the previous one, so strays in consecutive cycles are all kept.
  logic                  cap_take;
  logic [1:0]            stray_status;
  logic [STAMP_BITS-1:0] stray_stamp;
  logic [1:0]            stray_id;

  assign cap_take = stray && (!cap_valid || cap_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= cap_take || (cap_valid && !cap_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (cap_take) begin
      stray_status <= b_pin_resp;
      stray_stamp  <= now;
      stray_id     <= b_pin_id;
    end
  end

  always_comb begin
    cap_record              = '0;
    cap_record.reason       = REASON_STRAY_RESPONSE;
    cap_record.status       = stray_status;
    cap_record.return_stamp = stray_stamp;
    cap_record.generator    = stray_id;
  end

endmodule
