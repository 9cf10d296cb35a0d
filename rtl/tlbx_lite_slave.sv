// ============================================================================
// tlbx_lite_slave.sv  AXI4-Lite front end on lite_clk
// ============================================================================

module tlbx_lite_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        request_reset,

  // AXI4-Lite port
  input  logic        lite_awvalid,
  output logic        lite_awready,
  input  logic [11:2] lite_awaddr,
  input  logic        lite_wvalid,
  output logic        lite_wready,
  input  logic [31:0] lite_wdata,
  input  logic [3:0]  lite_wstrb,
  output logic        lite_bvalid,
  input  logic        lite_bready,
  input  logic        lite_arvalid,
  output logic        lite_arready,
  input  logic [11:2] lite_araddr,
  output logic        lite_rvalid,
  input  logic        lite_rready,
  output logic [31:0] lite_rdata,

  // Requests to the register file
  output logic        write_request,
  output logic [11:2] write_addr,
  output logic [31:0] write_data,
  output logic [3:0]  write_strb,
  input  logic        write_ack,
  output logic        read_request,
  output logic [11:2] read_addr,
  input  logic        read_ack,
  input  logic [31:0] read_data
);

  // Each address and data channel offers ready for one cycle and then looks
  // at the registered valid pin in the next, so no input pin reaches more
  // than its own flop. A channel therefore accepts at most every other cycle.

  // ---- Input registers ----------------------------------------------------

  logic        aw_pin_valid;
  logic [11:2] aw_pin_addr;
  logic        w_pin_valid;
  logic [31:0] w_pin_data;
  logic [3:0]  w_pin_strb;
  logic        ar_pin_valid;
  logic [11:2] ar_pin_addr;

  always_ff @(posedge clk) begin
    aw_pin_valid <= lite_awvalid;
    aw_pin_addr  <= lite_awaddr;
    w_pin_valid  <= lite_wvalid;
    w_pin_data   <= lite_wdata;
    w_pin_strb   <= lite_wstrb;
    ar_pin_valid <= lite_arvalid;
    ar_pin_addr  <= lite_araddr;
  end

  // ---- Write --------------------------------------------------------------

  logic aw_check;
  logic aw_full;
  logic w_check;
  logic w_full;
  logic aw_take;
  logic w_take;
  logic write_sent;
  logic write_send;
  logic write_answered;
  logic b_taken;

  assign aw_take        = aw_check && aw_pin_valid;
  assign w_take         = w_check && w_pin_valid;
  assign write_send     = aw_full && w_full && !write_sent;
  assign write_answered = write_sent && !lite_bvalid && (write_ack == write_request);
  assign b_taken        = lite_bvalid && lite_bready;

  // In reset a request toggle keeps its value, so a request already sent is
  // still taken by the register file. The toggle copies the acknowledge only
  // under request_reset, the core_clk copy of the reset, while the register
  // file ignores requests. Both sides then agree when the reset ends.
  always_ff @(posedge clk) begin
    if (reset) begin
      lite_awready  <= 1'b0;
      aw_check      <= 1'b0;
      aw_full       <= 1'b0;
      lite_wready   <= 1'b0;
      w_check       <= 1'b0;
      w_full        <= 1'b0;
      write_sent    <= 1'b0;
      lite_bvalid   <= 1'b0;
      write_request <= request_reset ? write_ack : write_request;
    end else begin
      aw_check      <= lite_awready;
      aw_full       <= aw_take || (aw_full && !b_taken);
      lite_awready  <= !lite_awready && !aw_take && (!aw_full || b_taken);
      w_check       <= lite_wready;
      w_full        <= w_take || (w_full && !b_taken);
      lite_wready   <= !lite_wready && !w_take && (!w_full || b_taken);
      write_sent    <= write_send || (write_sent && !b_taken);
      lite_bvalid   <= write_answered || (lite_bvalid && !lite_bready);
      write_request <= write_request ^ write_send;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      write_addr <= aw_pin_addr;
    end
    if (w_take) begin
      write_data <= w_pin_data;
      write_strb <= w_pin_strb;
    end
  end

  // ---- Read ---------------------------------------------------------------

  logic ar_check;
  logic ar_full;
  logic ar_take;
  logic read_sent;
  logic read_send;
  logic read_answered;
  logic r_taken;

  assign ar_take       = ar_check && ar_pin_valid;
  assign read_send     = ar_full && !read_sent;
  assign read_answered = read_sent && !lite_rvalid && (read_ack == read_request);
  assign r_taken       = lite_rvalid && lite_rready;

  always_ff @(posedge clk) begin
    if (reset) begin
      lite_arready <= 1'b0;
      ar_check     <= 1'b0;
      ar_full      <= 1'b0;
      read_sent    <= 1'b0;
      lite_rvalid  <= 1'b0;
      read_request <= request_reset ? read_ack : read_request;
    end else begin
      ar_check     <= lite_arready;
      ar_full      <= ar_take || (ar_full && !r_taken);
      lite_arready <= !lite_arready && !ar_take && (!ar_full || r_taken);
      read_sent    <= read_send || (read_sent && !r_taken);
      lite_rvalid  <= read_answered || (lite_rvalid && !lite_rready);
      read_request <= read_request ^ read_send;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take) begin
      read_addr <= ar_pin_addr;
    end
    if (read_answered) begin
      lite_rdata <= read_data;
    end
  end

endmodule
