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
  input  logic [NUM_GENERATORS-1:0][63:0]              wr_pte,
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
  logic [63:0]              chosen_pte;

  assign chosen_addr = wr_addr[grant];
  assign chosen_pte  = wr_pte[grant];

  // An 8-byte entry sits in one half of the 16-byte data bus
  always_ff @(posedge clk) begin
    if (load) begin
      axi_awid   <= grant;
      axi_awaddr <= chosen_addr;
      axi_wdata  <= {chosen_pte, chosen_pte};
      axi_wstrb  <= chosen_addr[3] ? 16'hFF00 : 16'h00FF;
    end
  end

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

  always_ff @(posedge clk) begin
    if (reset) begin
      cap_valid <= 1'b0;
    end else if (cap_valid) begin
      cap_valid <= !cap_ready;
    end else begin
      cap_valid <= stray;
    end
  end

  always_ff @(posedge clk) begin
    if (stray && !cap_valid) begin
      cap_record              <= '0;
      cap_record.reason       <= REASON_STRAY_RESPONSE;
      cap_record.status       <= b_pin_resp;
      cap_record.return_stamp <= now;
      cap_record.generator    <= b_pin_id;
    end
  end

endmodule
