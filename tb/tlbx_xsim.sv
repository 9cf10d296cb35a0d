// ============================================================================
// tlbx_xsim.sv  Four-state reset simulation of the tlbx netlist
// ============================================================================

`timescale 1ns/1ps

module tlbx_xsim;

  // ---- Settings --------------------------------------------------------------

  localparam real PERIOD_NS     = 1.25;
  localparam int  RESET_CYCLES  = 2;
  localparam int  PHASE_EDGE    = 3;
  localparam int  PROGRAM_START = 20;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_PT_BASE_LO = 12'h00C;
  localparam logic [11:0] REG_ASID       = 12'h014;
  localparam logic [11:0] REG_SEED       = 12'h028;
  localparam logic [11:0] REG_NOW        = 12'h060;

  // ---- Ports -----------------------------------------------------------------

  // Every input starts unknown and stays so until it is first driven
  logic         core_clk;
  logic         rst_n;
  logic         rst_lite_n;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  logic         mmu_req0_valid;
  logic         mmu_req0_ready;
  logic [95:0]  mmu_req0_data;
  logic         mmu_req1_valid;
  logic         mmu_req1_ready;
  logic [95:0]  mmu_req1_data;
  logic         mmu_rsp0_valid;
  logic         mmu_rsp0_ready;
  logic [79:0]  mmu_rsp0_data;
  logic         mmu_rsp1_valid;
  logic         mmu_rsp1_ready;
  logic [79:0]  mmu_rsp1_data;
  logic         mmu_inv_valid;
  logic         mmu_inv_ready;
  logic [63:0]  mmu_inv_data;
  logic         mmu_inv_done_valid;
  logic         mmu_inv_done_ready;
  logic [1:0]   mmu_inv_done_id;
  logic         xtrig_out;
  logic         xtrig_in;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [1:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bid;
  logic [1:0]   axi_bresp;

  logic         lite_awvalid;
  logic         lite_awready;
  logic [11:0]  lite_awaddr;
  logic         lite_wvalid;
  logic         lite_wready;
  logic [31:0]  lite_wdata;
  logic [3:0]   lite_wstrb;
  logic         lite_bvalid;
  logic         lite_bready;
  logic [1:0]   lite_bresp;
  logic         lite_arvalid;
  logic         lite_arready;
  logic [11:0]  lite_araddr;
  logic         lite_rvalid;
  logic         lite_rready;
  logic [31:0]  lite_rdata;
  logic [1:0]   lite_rresp;
  logic         core_lite_phase;

  tlbx dut (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .rst_lite_n         (rst_lite_n),
    .mmu_req0_valid     (mmu_req0_valid),
    .mmu_req0_ready     (mmu_req0_ready),
    .mmu_req0_data      (mmu_req0_data),
    .mmu_req1_valid     (mmu_req1_valid),
    .mmu_req1_ready     (mmu_req1_ready),
    .mmu_req1_data      (mmu_req1_data),
    .mmu_rsp0_valid     (mmu_rsp0_valid),
    .mmu_rsp0_ready     (mmu_rsp0_ready),
    .mmu_rsp0_data      (mmu_rsp0_data),
    .mmu_rsp1_valid     (mmu_rsp1_valid),
    .mmu_rsp1_ready     (mmu_rsp1_ready),
    .mmu_rsp1_data      (mmu_rsp1_data),
    .mmu_inv_valid      (mmu_inv_valid),
    .mmu_inv_ready      (mmu_inv_ready),
    .mmu_inv_data       (mmu_inv_data),
    .mmu_inv_done_valid (mmu_inv_done_valid),
    .mmu_inv_done_ready (mmu_inv_done_ready),
    .mmu_inv_done_id    (mmu_inv_done_id),
    .xtrig_out          (xtrig_out),
    .xtrig_in           (xtrig_in),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .lite_awvalid       (lite_awvalid),
    .lite_awready       (lite_awready),
    .lite_awaddr        (lite_awaddr),
    .lite_wvalid        (lite_wvalid),
    .lite_wready        (lite_wready),
    .lite_wdata         (lite_wdata),
    .lite_wstrb         (lite_wstrb),
    .lite_bvalid        (lite_bvalid),
    .lite_bready        (lite_bready),
    .lite_bresp         (lite_bresp),
    .lite_arvalid       (lite_arvalid),
    .lite_arready       (lite_arready),
    .lite_araddr        (lite_araddr),
    .lite_rvalid        (lite_rvalid),
    .lite_rready        (lite_rready),
    .lite_rdata         (lite_rdata),
    .lite_rresp         (lite_rresp),
    .core_lite_phase    (core_lite_phase),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ---- Control outputs -------------------------------------------------------

  localparam int CORE_CONTROLS = 9;
  localparam int LITE_CONTROLS = 5;

  wire [CORE_CONTROLS-1:0] core_control = {
    mmu_req0_valid, mmu_req1_valid, mmu_rsp0_ready, mmu_rsp1_ready, mmu_inv_valid,
    mmu_inv_done_ready, axi_awvalid, axi_wvalid, axi_bready
  };

  wire [LITE_CONTROLS-1:0] lite_control = {
    lite_awready, lite_wready, lite_bvalid, lite_arready, lite_rvalid
  };

  string core_names [CORE_CONTROLS] = '{
    "axi_bready", "axi_wvalid", "axi_awvalid", "mmu_inv_done_ready", "mmu_inv_valid",
    "mmu_rsp1_ready", "mmu_rsp0_ready", "mmu_req1_valid", "mmu_req0_valid"
  };

  string lite_names [LITE_CONTROLS] = '{
    "lite_rvalid", "lite_arready", "lite_bvalid", "lite_wready", "lite_awready"
  };

  // ---- Checks ----------------------------------------------------------------

  int  run_cycles    = 3000;
  int  cycle         = 0;
  int  release_cycle = -1;
  int  failures      = 0;
  int  samples       = 0;

  task automatic report(string name, logic value, string rule);
    failures++;
    if (failures <= 20)
      $display("XSIM %t cycle %0d: %s is %b, %s", $realtime, cycle, name, value, rule);
  endtask

  // Ready and valid outputs are known from the moment a reset asserts, and low
  // while it is asserted. The cross-trigger is a flop with a synchronous
  // reset, so it is known from the first edge in reset. The lite phase follows
  // the divider, which runs unknown through reset until it is cleared.
  task automatic check_outputs();
    samples++;
    for (int i = 0; i < CORE_CONTROLS; i++) begin
      if ($isunknown(core_control[i]))
        report(core_names[i], core_control[i], "unknown after reset asserted");
      else if (rst_n !== 1'b1 && core_control[i] !== 1'b0)
        report(core_names[i], core_control[i], "high during rst_n");
    end
    for (int i = 0; i < LITE_CONTROLS; i++) begin
      if ($isunknown(lite_control[i]))
        report(lite_names[i], lite_control[i], "unknown after reset asserted");
      else if ((rst_n !== 1'b1 || rst_lite_n !== 1'b1) && lite_control[i] !== 1'b0)
        report(lite_names[i], lite_control[i], "high during reset");
    end
    if (cycle >= 1 && $isunknown(xtrig_out))
      report("xtrig_out", xtrig_out, "unknown after the first edge in reset");
    if (release_cycle >= 0 && cycle - release_cycle >= PHASE_EDGE && $isunknown(core_lite_phase))
      report("core_lite_phase", core_lite_phase, $sformatf("unknown %0d edges after the release", PHASE_EDGE));
  endtask

  // ---- AXI4-Lite program -----------------------------------------------------

  localparam int PROGRAM_LENGTH = 8;

  logic        program_write   [PROGRAM_LENGTH] = '{0, 1, 1, 1, 0, 1, 0, 0};
  logic [11:0] program_address [PROGRAM_LENGTH] = '{REG_ID, REG_SEED, REG_PT_BASE_LO, REG_ASID, REG_ASID,
                                                    REG_CTRL, REG_STATUS, REG_NOW};
  logic [31:0] program_data    [PROGRAM_LENGTH] = '{0, 32'h1F2E_3D4C, 32'h3C10_0000, 32'h0000_3A5C, 0,
                                                    32'h1, 0, 0};

  int   step           = 0;
  bit   issued         = 0;
  bit   address_taken  = 0;
  bit   data_taken     = 0;
  int   lite_responses = 0;

  // Handshakes on the coming edge, found at the sample point
  bit   lite_edge;
  bit   aw_shake, w_shake, b_shake, ar_shake, r_shake;
  bit   axi_aw_shake, axi_b_shake, inv_shake, done_shake;

  task automatic drive_lite();
    if (aw_shake)
      address_taken = 1;
    if (w_shake)
      data_taken = 1;
    if (ar_shake)
      address_taken = 1;
    if (b_shake || r_shake) begin
      if (r_shake)
        $display("XSIM read %03h = %h", program_address[step], lite_rdata);
      lite_responses++;
      step++;
      issued        = 0;
      address_taken = 0;
      data_taken    = 0;
    end

    if (!issued && step < PROGRAM_LENGTH && release_cycle >= 0 && cycle - release_cycle >= PROGRAM_START)
      issued = 1;

    lite_awvalid = issued && program_write[step] && !address_taken;
    lite_wvalid  = issued && program_write[step] && !data_taken;
    lite_arvalid = issued && !program_write[step] && !address_taken;
    lite_awaddr  = lite_awvalid ? program_address[step] : 'x;
    lite_wdata   = lite_wvalid ? program_data[step] : 'x;
    lite_wstrb   = lite_wvalid ? 4'hF : 'x;
    lite_araddr  = lite_arvalid ? program_address[step] : 'x;
    lite_bready  = 1'b1;
    lite_rready  = 1'b1;
  endtask

  // ---- Memory and MMU --------------------------------------------------------

  // A B response follows each write address, and a completion each shootdown.
  // Data inputs stay unknown whenever their valid is low.
  logic [1:0] write_ids [$];
  logic [1:0] shootdown_ids [$];
  int         memory_writes = 0;

  task automatic drive_memory_and_mmu();
    if (axi_b_shake)
      void'(write_ids.pop_front());
    if (axi_aw_shake) begin
      write_ids.push_back(axi_awid);
      memory_writes++;
    end
    if (done_shake)
      void'(shootdown_ids.pop_front());
    if (inv_shake)
      shootdown_ids.push_back(mmu_inv_data[1:0]);

    axi_awready        = 1'b1;
    axi_wready         = 1'b1;
    axi_bvalid         = write_ids.size() > 0;
    axi_bid            = axi_bvalid ? write_ids[0] : 'x;
    axi_bresp          = axi_bvalid ? 2'b00 : 'x;
    mmu_req0_ready     = 1'b1;
    mmu_req1_ready     = 1'b1;
    mmu_rsp0_valid     = 1'b0;
    mmu_rsp1_valid     = 1'b0;
    mmu_inv_ready      = 1'b1;
    mmu_inv_done_valid = shootdown_ids.size() > 0;
    mmu_inv_done_id    = mmu_inv_done_valid ? shootdown_ids[0] : 'x;
    xtrig_in           = 1'b0;
  endtask

  task automatic find_handshakes();
    lite_edge    = core_lite_phase === 1'b1;
    aw_shake     = lite_edge && lite_awvalid && lite_awready === 1'b1;
    w_shake      = lite_edge && lite_wvalid && lite_wready === 1'b1;
    ar_shake     = lite_edge && lite_arvalid && lite_arready === 1'b1;
    b_shake      = lite_edge && lite_bvalid === 1'b1 && lite_bready;
    r_shake      = lite_edge && lite_rvalid === 1'b1 && lite_rready;
    axi_aw_shake = axi_awvalid === 1'b1 && axi_awready;
    axi_b_shake  = axi_bvalid && axi_bready === 1'b1;
    inv_shake    = mmu_inv_valid === 1'b1 && mmu_inv_ready;
    done_shake   = mmu_inv_done_valid && mmu_inv_done_ready === 1'b1;
  endtask

  // ---- Sequence --------------------------------------------------------------

  // The clock stays unknown until both resets have asserted, so the first
  // sample shows the outputs that the asynchronous assertion alone forces.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("cycles=%d", run_cycles));
    #1.0;
    rst_n      = 1'b0;
    rst_lite_n = 1'b0;
    scan_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_clk   = 1'b0;
    drive_memory_and_mmu();
    drive_lite();
    #0.1;
    check_outputs();
    #0.15;
    core_clk = 1'b0;
    forever #(PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    @(negedge rst_n);
    forever begin
      @(posedge core_clk);
      cycle++;
      #(PERIOD_NS * 0.2);
      if (cycle == RESET_CYCLES) begin
        rst_n         = 1'b1;
        rst_lite_n    = 1'b1;
        release_cycle = cycle;
      end
      drive_memory_and_mmu();
      drive_lite();
      #(PERIOD_NS * 0.6);
      check_outputs();
      find_handshakes();
      if (cycle == run_cycles)
        finish_run();
    end
  end

  task automatic finish_run();
    if (step < PROGRAM_LENGTH) begin
      $display("XSIM the register program stopped at step %0d of %0d", step, PROGRAM_LENGTH);
      failures++;
    end
    $display("XSIM %0d cycles, %0d samples, %0d register accesses, %0d memory writes, %0d failures",
             cycle, samples, lite_responses, memory_writes, failures);
    if (failures == 0)
      $display("XSIM PASS");
    else
      $display("XSIM FAIL");
    $finish;
  endtask

endmodule
