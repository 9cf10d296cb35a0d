// ============================================================================
// tlbx_tb.sv  Self-checking top-level testbench of tlbx
// ============================================================================

`timescale 1ns/1ps

module tlbx_tb;

  import tlbx_pkg::*;
  import tlbx_tb_pkg::*;
  import tlbx_tb_lite_pkg::*;
  import tlbx_tb_memory_pkg::*;
  import tlbx_tb_mmu_pkg::*;
  import tlbx_tb_reference_pkg::*;

  // ---- Settings --------------------------------------------------------------

  // Minimum reset lengths in core cycles
  localparam int          RESET_CORE_CYCLES = 2;
  localparam int          RESET_LITE_CYCLES = 2;

  // Lone agent pairs of test=regs, agents 2k and 2k+1 for each k
  localparam int          LONE_PAIRS[6]      = '{5, 3, 1, 4, 2, 0};

  // Capture-order sweep of test=capture_order
  localparam int          ORDER_GAPS         = 4;
  localparam int          ORDER_PUSH         = 40;
  localparam int          ORDER_LEAD_FIRST   = 37;
  localparam int          ORDER_LEAD_LAST    = 50;

  // Fill and sweep of test=capture_full
  localparam int          FULL_RECORDS       = 256;
  localparam int          FULL_FILL_GAP      = 2;
  localparam int          FULL_LEAD          = 40;
  localparam int          FULL_LEAD_FIRST    = 36;
  localparam int          FULL_LEAD_LAST     = 44;

  // Stalls of test=stall
  localparam int          STALL_ROUNDS       = 8;
  localparam int          STALL_LEAST        = 20;
  localparam int          STALL_LIMIT        = 8000;
  localparam logic [10:0] STALL_PAGES        = 11'h01F;

  localparam logic [39:0] PT_BASE           = 40'hA5_3C10_0000;
  localparam logic [15:0] ASID              = 16'h3A5C;
  localparam logic [24:0] VPN_HI            = 25'h0AB_CDEF;
  localparam logic [31:0] SEED              = 32'h1F2E_3D4C;

  localparam logic [31:0] CTRL_INIT_START     = 32'h01;
  localparam logic [31:0] CTRL_AGENTS_RUN     = 32'h02;
  localparam logic [31:0] CTRL_GENS_RUN       = 32'h04;
  localparam logic [31:0] CTRL_XTRIG_STOP     = 32'h08;
  localparam logic [31:0] CTRL_CAPTURE_STRAY  = 32'h10;
  localparam logic [31:0] CTRL_XTRIG_CLEAR    = 32'h20;
  localparam logic [31:0] CTRL_COUNTERS_CLEAR = 32'h40;

  localparam int STATUS_INIT_BUSY     = 0;
  localparam int STATUS_INIT_DONE     = 1;
  localparam int STATUS_READY         = 2;
  localparam int STATUS_XTRIG_OUT     = 3;
  localparam int STATUS_XTRIG_IN_SEEN = 4;
  localparam int STATUS_AGENTS_PARKED = 5;
  localparam int STATUS_GENS_PARKED   = 6;
  localparam int STATUS_CAPTURE_FULL  = 7;

  // ---- Clock, resets and ports -----------------------------------------------

  real          period_ns  = 1.25;
  logic         core_clk   = 0;
  logic         rst_n      = 0;
  logic         rst_lite_n = 0;

  logic         mmu_req0_valid, mmu_req1_valid;
  logic         mmu_req0_ready, mmu_req1_ready;
  logic [95:0]  mmu_req0_data, mmu_req1_data;
  logic         mmu_rsp0_valid, mmu_rsp1_valid;
  logic         mmu_rsp0_ready, mmu_rsp1_ready;
  logic [79:0]  mmu_rsp0_data, mmu_rsp1_data;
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

  logic [11:0]  scan_out;

  // ---- Block under test ------------------------------------------------------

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
    .scan_clk           (1'b0),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (12'b0),
    .scan_out           (scan_out)
  );

  // ---- Models ----------------------------------------------------------------

  lite_master      lite;
  memory_model     memory;
  mmu_model        mmu;
  reference_model  reference;

  string           test_name;
  longint          watchdog_cycles   = 0;
  longint          reset_asserted_at = 0;
  bit              reset_checks      = 0;
  bit              expect_idle       = 0;
  longint          trace_from        = -1;
  longint          trace_to          = -1;
  longint          core_release      = -1;
  longint          lite_release      = -1;
  int              lite_edges        = 0;
  bit              core_in_reset     = 1;
  bit              lite_in_reset     = 1;
  logic [31:0]     ctrl_shadow       = 0;

  function automatic port_sample_t take_sample();
    port_sample_t s;
    s.rst_n           = rst_n;
    s.rst_lite_n      = rst_lite_n;
    s.req_valid       = {mmu_req1_valid, mmu_req0_valid};
    s.req_ready       = {mmu_req1_ready, mmu_req0_ready};
    s.req_data        = {mmu_req1_data, mmu_req0_data};
    s.rsp_valid       = {mmu_rsp1_valid, mmu_rsp0_valid};
    s.rsp_ready       = {mmu_rsp1_ready, mmu_rsp0_ready};
    s.rsp_data        = {mmu_rsp1_data, mmu_rsp0_data};
    s.inv_valid       = mmu_inv_valid;
    s.inv_ready       = mmu_inv_ready;
    s.inv_data        = mmu_inv_data;
    s.done_valid      = mmu_inv_done_valid;
    s.done_ready      = mmu_inv_done_ready;
    s.done_id         = mmu_inv_done_id;
    s.xtrig_out       = xtrig_out;
    s.xtrig_in        = xtrig_in;
    s.awvalid         = axi_awvalid;
    s.awready         = axi_awready;
    s.awid            = axi_awid;
    s.awaddr          = axi_awaddr;
    s.awlen           = axi_awlen;
    s.awsize          = axi_awsize;
    s.awburst         = axi_awburst;
    s.wvalid          = axi_wvalid;
    s.wready          = axi_wready;
    s.wdata           = axi_wdata;
    s.wstrb           = axi_wstrb;
    s.wlast           = axi_wlast;
    s.bvalid          = axi_bvalid;
    s.bready          = axi_bready;
    s.bid             = axi_bid;
    s.bresp           = axi_bresp;
    s.lite_awvalid    = lite_awvalid;
    s.lite_awready    = lite_awready;
    s.lite_wvalid     = lite_wvalid;
    s.lite_wready     = lite_wready;
    s.lite_bvalid     = lite_bvalid;
    s.lite_bready     = lite_bready;
    s.lite_bresp      = lite_bresp;
    s.lite_arvalid    = lite_arvalid;
    s.lite_arready    = lite_arready;
    s.lite_rvalid     = lite_rvalid;
    s.lite_rready     = lite_rready;
    s.lite_rdata      = lite_rdata;
    s.lite_rresp      = lite_rresp;
    s.core_lite_phase = core_lite_phase;
    return s;
  endfunction

  // ---- Cycle loop ------------------------------------------------------------

  // Inputs change a fifth of a period after each core edge and resets at two
  // fifths. Everything is sampled at four fifths, where inputs and outputs
  // both hold the values that the next edge registers.
  task automatic drive_phase();
    port_sample_t s;
    cycle++;
    s = take_sample();
    lite.drive();
    memory.drive(s);
    mmu.drive(s);

    // Port drives
    lite_awvalid       = lite.awvalid;
    lite_awaddr        = lite.awaddr;
    lite_wvalid        = lite.wvalid;
    lite_wdata         = lite.wdata;
    lite_wstrb         = lite.wstrb;
    lite_bready        = lite.bready;
    lite_arvalid       = lite.arvalid;
    lite_araddr        = lite.araddr;
    lite_rready        = lite.rready;
    axi_awready        = memory.awready;
    axi_wready         = memory.wready;
    axi_bvalid         = memory.bvalid;
    axi_bid            = memory.bid;
    axi_bresp          = memory.bresp;
    mmu_req0_ready     = mmu.req_ready[0];
    mmu_req1_ready     = mmu.req_ready[1];
    mmu_rsp0_valid     = mmu.rsp_valid[0];
    mmu_rsp0_data      = mmu.rsp_data[0];
    mmu_rsp1_valid     = mmu.rsp_valid[1];
    mmu_rsp1_data      = mmu.rsp_data[1];
    mmu_inv_ready      = mmu.inv_ready;
    mmu_inv_done_valid = mmu.done_valid;
    mmu_inv_done_id    = mmu.done_id;
  endtask

  task automatic sample_phase();
    port_sample_t   s;
    memory_commit_t commit;
    s = take_sample();
    if (!reset_checks)
      return;

    if (cycle >= trace_from && cycle <= trace_to)
      trace(s);
    memory.sample(s);
    while (memory.commits.size() > 0) begin
      commit = memory.commits.pop_front();
      if (!commit.error)
        mmu.memory_write(commit.page, commit.entry);
      else if (commit.page >= 0)
        mmu.page_paused_until[commit.page] = cycle + 2 * WITHDRAW_WINDOW;
    end
    mmu.sample(s);
    lite.sample(s);
    reference.sample(s);
    check_reset_outputs(s);
    check_release(s);
    check_idle(s);
  endtask

  // Ready and valid outputs fall as soon as their reset asserts. The first
  // cycles of the first reset are skipped, because a gate-level start has
  // random state until the reset has acted.
  function automatic void check_reset_outputs(port_sample_t s);
    if (!reset_checks)
      return;
    if (!s.rst_n && (s.req_valid != 0 || s.rsp_ready != 0 || s.inv_valid || s.done_ready
                     || s.awvalid || s.wvalid || s.bready))
      bench_error($sformatf("core ready or valid high during rst_n: req_valid %b rsp_ready %b inv %b done %b aw %b w %b b %b",
                            s.req_valid, s.rsp_ready, s.inv_valid, s.done_ready, s.awvalid, s.wvalid, s.bready));
    if ((!s.rst_n || !s.rst_lite_n)
        && (s.lite_awready || s.lite_wready || s.lite_bvalid || s.lite_arready || s.lite_rvalid))
      bench_error("AXI4-Lite ready or valid high during reset");
  endfunction

  // Handshakes of a window of cycles, for diagnosis
  function automatic void trace(port_sample_t s);
    $display("trace %0d rst_n %0d rst_lite_n %0d phase %0d readies rsp %b done %0d b %0d lite aw %0d%0d w %0d%0d b %0d%0d ar %0d%0d r %0d%0d",
             cycle, s.rst_n, s.rst_lite_n, s.core_lite_phase, s.rsp_ready, s.done_ready, s.bready,
             s.lite_awvalid, s.lite_awready, s.lite_wvalid, s.lite_wready, s.lite_bvalid, s.lite_bready,
             s.lite_arvalid, s.lite_arready, s.lite_rvalid, s.lite_rready);
    for (int lane = 0; lane < 2; lane++) begin
      if (s.req_valid[lane])
        $display("trace %0d req%0d %s tag %0d kind %0d agent %0d page %0d", cycle, lane,
                 s.req_ready[lane] ? "taken" : "held", s.req_data[lane][9:0], s.req_data[lane][10],
                 s.req_data[lane][15:11], s.req_data[lane][44:34]);
      if (s.rsp_valid[lane])
        $display("trace %0d rsp%0d %s tag %0d kind %0d status %0d entry %07h", cycle, lane,
                 s.rsp_ready[lane] ? "taken" : "held", s.rsp_data[lane][9:0], s.rsp_data[lane][10],
                 s.rsp_data[lane][12:11], s.rsp_data[lane][40:13]);
    end
    if (s.inv_valid)
      $display("trace %0d inv %s id %0d page %0d", cycle, s.inv_ready ? "taken" : "held",
               s.inv_data[1:0], s.inv_data[12:2]);
    if (s.done_valid)
      $display("trace %0d done %s id %0d", cycle, s.done_ready ? "taken" : "held", s.done_id);
    if (s.awvalid || s.wvalid || s.bvalid)
      $display("trace %0d axi aw %0d%0d id %0d addr %010h w %0d%0d b %0d%0d id %0d resp %0d", cycle,
               s.awvalid, s.awready, s.awid, s.awaddr, s.wvalid, s.wready, s.bvalid, s.bready, s.bid, s.bresp);
    if (s.xtrig_out)
      $display("trace %0d xtrig_out", cycle);
  endfunction

  // After rst_n the return, completion and B readies rise at the third core
  // edge, and the AXI4-Lite readies not before the twelfth. After rst_lite_n
  // alone they rise no earlier than the fifth lite_clk edge.
  function automatic void check_release(port_sample_t s);
    bit lite_ready;
    lite_ready = s.lite_awready || s.lite_wready || s.lite_arready;
    if (!s.rst_n) begin
      core_in_reset = 1;
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 0;
      core_release  = cycle;
      lite_release  = -1;
    end
    if (!s.rst_lite_n) begin
      lite_in_reset = 1;
      return;
    end
    if (lite_in_reset) begin
      lite_in_reset = 0;
      lite_release  = cycle;
      lite_edges    = 0;
    end
    if (!reset_checks)
      return;

    if (cycle - core_release <= 2 && (s.rsp_ready != 0 || s.done_ready || s.bready))
      bench_error($sformatf("core readies high %0d cycles after the rst_n release", cycle - core_release));
    if (cycle - core_release == 3 && !(s.rsp_ready == 2'b11 && s.done_ready && s.bready))
      bench_error($sformatf("core readies not all high 3 cycles after the rst_n release: rsp %b done %b b %b",
                            s.rsp_ready, s.done_ready, s.bready));
    if (cycle - core_release < 12 && lite_ready)
      bench_error($sformatf("AXI4-Lite ready high %0d cycles after the rst_n release", cycle - core_release));
    if (lite_release > core_release && lite_edges < 4 && lite_ready)
      bench_error($sformatf("AXI4-Lite ready high after %0d lite_clk edges from the rst_lite_n release", lite_edges));
    if (s.core_lite_phase === 1'b1)
      lite_edges++;
  endfunction

  function automatic void check_idle(port_sample_t s);
    if (expect_idle && (s.req_valid != 0 || s.inv_valid || s.awvalid || s.wvalid))
      bench_error("request, shootdown or memory write while parked");
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    lite      = new();
    memory    = new();
    mmu       = new();
    reference = new();
    xtrig_in  = 0;
    forever begin
      @(posedge core_clk);
      #(period_ns * 0.2);
      drive_phase();
      #(period_ns * 0.6);
      sample_phase();
    end
  end

  initial begin
    #(0.1);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  task automatic wait_cycles(longint count);
    repeat (count) @(posedge core_clk);
  endtask

  // ---- Resets ----------------------------------------------------------------

  task automatic reset_edge();
    @(posedge core_clk);
    #(period_ns * 0.4);
  endtask

  // Each reset is released after its own length, and both may run at once
  task automatic apply_resets(bit core, bit lite_domain, int core_cycles, int lite_cycles);
    int longest;
    reset_edge();
    if (core) begin
      rst_n = 0;
      mmu.block_reset(core_cycles + 400, core_cycles + 40);
    end
    if (lite_domain)
      rst_lite_n = 0;
    reset_asserted_at = cycle;
    longest = core ? core_cycles : 0;
    if (lite_domain && lite_cycles > longest)
      longest = lite_cycles;
    for (int i = 1; i <= longest; i++) begin
      reset_edge();
      if (core && i == core_cycles)
        rst_n = 1;
      if (lite_domain && i == lite_cycles)
        rst_lite_n = 1;
    end
    if (core)
      ctrl_shadow = 0;
  endtask

  task automatic core_reset();
    apply_resets(1, 0, RESET_CORE_CYCLES, 0);
  endtask

  task automatic lite_reset();
    apply_resets(0, 1, 0, RESET_LITE_CYCLES);
  endtask

  // Both resets at their minimum length from whatever state power-up left,
  // optionally after a few cycles of running from it
  task automatic power_on_reset(bit random_start = 0);
    if (random_start) begin
      rst_n      = 1;
      rst_lite_n = 1;
      wait_cycles(4);
      reset_edge();
    end
    rst_n      = 0;
    rst_lite_n = 0;
    wait_cycles(2);
    reset_checks = 1;
    for (int i = 3; i <= RESET_LITE_CYCLES; i++) begin
      reset_edge();
      if (i == RESET_CORE_CYCLES)
        rst_n = 1;
      if (i == RESET_LITE_CYCLES)
        rst_lite_n = 1;
    end
    reset_edge();
    if (RESET_CORE_CYCLES > RESET_LITE_CYCLES)
      repeat (RESET_CORE_CYCLES - RESET_LITE_CYCLES) reset_edge();
    rst_n      = 1;
    rst_lite_n = 1;
  endtask

  // ---- Register access -------------------------------------------------------

  task automatic reg_write(logic [11:0] address, logic [31:0] data, output bit aborted);
    int id;
    id = lite.push(1, address, data);
    while (!lite.finished(id))
      @(posedge core_clk);
    aborted = lite.results[id].aborted;
    if (!aborted && lite.results[id].response != 2'b00)
      bench_error($sformatf("write of %03h answered %0d", address, lite.results[id].response));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, output bit aborted);
    int id;
    id = lite.push(0, address, 0);
    while (!lite.finished(id))
      @(posedge core_clk);
    aborted = lite.results[id].aborted;
    data    = lite.results[id].data;
    if (!aborted && lite.results[id].response != 2'b00)
      bench_error($sformatf("read of %03h answered %0d", address, lite.results[id].response));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    bit aborted;
    reg_write(address, data, aborted);
    if (aborted)
      bench_error($sformatf("write of %03h aborted", address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit aborted;
    reg_read(address, data, aborted);
    if (aborted)
      bench_error($sformatf("read of %03h aborted", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      bench_error($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, expected, mask));
  endtask

  // STATUS.ready needs 2^14 cycles from the release, counted from the read's
  // address handshake with a margin for the crossing
  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
    if (status[STATUS_READY] && core_release >= 0 && cycle - core_release < RESTART_WAIT - 32)
      bench_error($sformatf("STATUS.ready set %0d cycles after the rst_n release", cycle - core_release));
    if (status[31:8] != 0)
      bench_error($sformatf("STATUS bits above 7 set: %08h", status));
  endtask

  task automatic write_ctrl(logic [31:0] pulses);
    write_register(REG_CTRL, ctrl_shadow | pulses);
  endtask

  task automatic set_run(bit agents, bit generators);
    ctrl_shadow[1] = agents;
    ctrl_shadow[2] = generators;
    if (agents)
      reference.agents_running(1);
    if (generators)
      reference.generators_running(1);
    write_ctrl(0);
    if (!agents)
      reference.agents_running(0);
    if (!generators)
      reference.generators_running(0);
  endtask

  task automatic set_capture_stray(bit enable);
    ctrl_shadow[4] = enable;
    write_ctrl(0);
    wait_cycles(16);
    reference.capture_stray = enable;
  endtask

  task automatic clear_trigger();
    reference.xtrig_clear_requested();
    write_ctrl(CTRL_XTRIG_CLEAR);
    wait_cycles(16);
    if (xtrig_out !== 1'b0)
      bench_error("xtrig_out still high after CTRL.xtrig_clear");
  endtask

  task automatic wait_status(int bit_index, bit value, longint limit, string name);
    logic [31:0] status;
    longint      start;
    start = cycle;
    forever begin
      read_status(status);
      if (status[bit_index] === value)
        return;
      if (cycle - start > limit) begin
        bench_error($sformatf("STATUS.%s not %0d after %0d cycles", name, value, limit));
        return;
      end
      wait_cycles(256);
    end
  endtask

  // ---- Bring-up --------------------------------------------------------------

  typedef struct {
    logic [7:0]   issue;
    logic [7:0]   barrier;
    logic [10:0]  page_mask;
    logic [3:0]   limit;
    logic [3:0]   gen_enable;
    logic [7:0]   gap;
    logic [10:0]  gen_page_mask;
    logic [31:0]  agent_enable;
  } workload_t;

  function automatic workload_t default_workload();
    workload_t load;
    load.issue         = 8'd255;
    load.barrier       = 8'd4;
    load.page_mask     = 11'h7FF;
    load.limit         = 4'd0;
    load.gen_enable    = 4'hF;
    load.gap           = 8'd2;
    load.gen_page_mask = 11'h7FF;
    load.agent_enable  = (1 << NUM_AGENTS) - 1;
    return load;
  endfunction

  task automatic configure(workload_t load);
    logic [31:0] agent_cfg;
    logic [31:0] gen_cfg;
    agent_cfg = {1'b0, load.limit, load.page_mask, load.barrier, load.issue};
    gen_cfg   = {9'b0, load.gen_page_mask, load.gap, load.gen_enable};
    write_register(REG_PT_BASE_LO, PT_BASE[31:0]);
    write_register(REG_PT_BASE_HI, {24'b0, PT_BASE[39:32]});
    write_register(REG_ASID, {16'b0, ASID});
    write_register(REG_VPN_HI, {7'b0, VPN_HI});
    write_register(REG_SEED, SEED ^ $urandom());
    write_register(REG_AGENT_EN, load.agent_enable);
    write_register(REG_AGENT_CFG, agent_cfg);
    write_register(REG_GEN_CFG, gen_cfg);
    memory.pt_base            = PT_BASE;
    reference.pt_base         = PT_BASE;
    reference.asid_written    = ASID;
    reference.vpn_hi_written  = VPN_HI;
    reference.agent_enable    = load.agent_enable;
    reference.agent_page_mask = load.page_mask;
    reference.gen_page_mask   = load.gen_page_mask;
    reference.agent_limit     = load.limit == 0 ? 128 : 8 * load.limit;
  endtask

  task automatic initialize();
    logic [31:0] status;
    reference.init_started();
    write_ctrl(CTRL_INIT_START);
    read_status(status);
    if (!status[STATUS_INIT_BUSY])
      bench_error("STATUS.init_busy clear right after CTRL.init_start");
    wait_status(STATUS_INIT_DONE, 1, 80000, "init_done");
    if (reference.init_active)
      bench_error($sformatf("initialization ended with %0d of 2048 pages written", reference.pages_initialized));
  endtask

  task automatic bring_up(workload_t load);
    power_on_reset();
    configure(load);
    initialize();
    wait_status(STATUS_READY, 1, 40000, "ready");
  endtask

  // ---- Quiesce and final checks ----------------------------------------------

  task automatic drain(longint limit);
    longint start;
    start = cycle;
    mmu.release_holds();
    while (!(mmu.quiet() && reference.all_returned() && memory.quiet() && mmu.shootdowns_quiet())) begin
      if (cycle - start > limit) begin
        bench_error($sformatf("returns still outstanding %0d cycles after parking: %s", limit, mmu.held_summary()));
        return;
      end
      wait_cycles(16);
    end
    wait_cycles(64);
  endtask

  task automatic quiesce(bit wait_generators = 1);
    set_run(0, 0);
    if (wait_generators)
      wait_status(STATUS_GENS_PARKED, 1, 20000, "gens_parked");
    wait_status(STATUS_AGENTS_PARKED, 1, 20000, "agents_parked");
    drain(20000);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    read_register(REG_CHECKS, value);
    reference.check_counter(COUNT_CHECKS, "CHECKS", value);
    read_register(REG_FAILS, value);
    reference.check_counter(COUNT_FAILS, "FAILS", value);
    read_register(REG_STRAYS, value);
    reference.check_counter(COUNT_STRAYS, "STRAYS", value);
    read_register(REG_UNCHECKED, value);
    reference.check_counter(COUNT_UNCHECKED, "UNCHECKED", value);
    read_register(REG_BERR, value);
    reference.check_counter(COUNT_BERR, "BERR", value);
    read_register(REG_TIMEOUTS, value);
    reference.check_counter(COUNT_TIMEOUTS, "TIMEOUTS", value);
    read_register(REG_MUTATIONS, value);
    reference.check_counter(COUNT_MUTATIONS, "MUTATIONS", value);
    read_register(REG_ISSUED, value);
    reference.check_counter(COUNT_ISSUED, "ISSUED", value);
  endtask

  task automatic read_capture(int index, output capture_t record);
    logic [31:0] words[4];
    write_register(REG_CAP_INDEX, index);
    wait_cycles(12);
    for (int word = 0; word < 4; word++)
      read_register(REG_CAP_DATA0 + 12'(4 * word), words[word]);
    record = capture_t'({words[3], words[2], words[1], words[0]});
  endtask

  capture_t        buffer_records[$];

  task automatic check_capture_buffer();
    logic [31:0] count;
    logic [31:0] status;
    capture_t    record;
    int          required;
    int          possible;
    read_register(REG_CAP_COUNT, count);
    required = reference.captures_required();
    possible = reference.captures_possible();
    if (count > 256 || count < (required > 256 ? 256 : required) || count > possible)
      bench_error($sformatf("CAP_COUNT reads %0d, expected %0d to %0d", count, required, possible));
    reference.begin_capture_check();
    read_status(status);
    if (status[STATUS_CAPTURE_FULL] !== (count == 256))
      bench_error($sformatf("STATUS.capture_full is %0d with %0d records", status[STATUS_CAPTURE_FULL], count));
    buffer_records.delete();
    for (int index = 0; index < count && index < 256; index++) begin
      read_capture(index, record);
      reference.check_capture(index, record);
      buffer_records.push_back(record);
    end
    reference.check_captures_complete(count);
    reference.check_capture_order();
  endtask

  // Every failure that the MMU model meant to inject must be one that the
  // reference model predicted, or the run proves nothing about it.
  function automatic void check_injections();
    foreach (mmu.injections[i]) begin
      bit found;
      found = 0;
      foreach (reference.failures[j])
        if (reference.failures[j].tag == mmu.injections[i].tag
            && reference.failures[j].returned == mmu.injections[i].returned)
          found = reference.failures[j].reason == mmu.injections[i].reason;
      if (!found)
        bench_error($sformatf("injected reason %0d on tag %0d at cycle %0d is not predicted as that failure",
                              mmu.injections[i].reason, mmu.injections[i].tag, mmu.injections[i].returned));
    end
  endfunction

  task automatic final_checks();
    logic [31:0] status;
    check_counters();
    check_capture_buffer();
    check_injections();
    read_status(status);
    if (status[STATUS_XTRIG_OUT] !== xtrig_out)
      bench_error($sformatf("STATUS.xtrig_out %0d while the pin is %0d", status[STATUS_XTRIG_OUT], xtrig_out));
  endtask

  task automatic finish_run();
    $display("run %s: %0d cycles, checks %0d, fails %0d, strays %0d, unchecked %0d, old legal %0d, legal faults %0d, barriers %0d, capture orders %0d",
             test_name, cycle, reference.counts[COUNT_CHECKS].must, reference.counts[COUNT_FAILS].must,
             reference.counts[COUNT_STRAYS].must, reference.unchecked_seen, reference.judged_old_legal,
             reference.judged_fault_legal, reference.judged_barriers, reference.orders_seen);
    if (error_count > 0)
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  function automatic void require(bit condition, string message);
    if (!condition)
      bench_error({"run did not reach its case: ", message});
  endfunction

  // ---- Shares of the agents and generators ------------------------------------

  typedef int share_t[32];

  function automatic share_t issue_snapshot();
    share_t counts;
    foreach (counts[agent])
      counts[agent] = reference.agent_issued[agent];
    return counts;
  endfunction

  // Every enabled agent gets its requests out
  function automatic void check_agent_shares(share_t earlier, logic [31:0] enable, int least, string phase);
    for (int agent = 0; agent < NUM_AGENTS; agent++) begin
      int issued;
      issued = reference.agent_issued[agent] - earlier[agent];
      if (enable[agent] && issued < least)
        bench_error($sformatf("%s: agent %0d issued %0d requests, expected at least %0d", phase, agent, issued, least));
    end
  endfunction

  function automatic void check_generator_shares(int earlier[4], logic [3:0] enable, int least, string phase);
    for (int g = 0; g < 4; g++) begin
      int done;
      done = reference.generator_mutations[g] - earlier[g];
      if (enable[g] && done < least)
        bench_error($sformatf("%s: generator %0d completed %0d sequences, expected at least %0d", phase, g, done, least));
    end
  endfunction

  // ---- Throughput ------------------------------------------------------------

  task automatic measure_checks(longint window, output int per_kcycle);
    logic [31:0] first;
    logic [31:0] last;
    int          id;
    longint      first_cycle;
    id = lite.push(0, REG_CHECKS, 0);
    while (!lite.finished(id))
      @(posedge core_clk);
    first       = lite.results[id].data;
    first_cycle = lite.results[id].address_cycle;
    wait_cycles(window);
    id = lite.push(0, REG_CHECKS, 0);
    while (!lite.finished(id))
      @(posedge core_clk);
    last = lite.results[id].data;
    per_kcycle = int'(real'(last - first) * 1000.0 / real'(lite.results[id].address_cycle - first_cycle) + 0.5);
  endtask

  // ---- Runs ------------------------------------------------------------------

  // CAP_DATA3 from a random power-up state, after each reset and around
  // CAP_INDEX writes. The run's seed gives a start in which the capture
  // readout is not loaded at the first edge.
  task automatic run_cap_high_word();
    logic [11:0] cap_data3;
    int          indices[4];
    cap_data3 = REG_CAP_DATA0 + 12'h00C;
    indices   = '{0, 1, 255, 128};
    power_on_reset();
    expect_register(cap_data3, 0, '1, "CAP_DATA3 after power-up");
    core_reset();
    expect_register(cap_data3, 0, '1, "CAP_DATA3 after rst_n");
    lite_reset();
    expect_register(cap_data3, 0, '1, "CAP_DATA3 after rst_lite_n");
    foreach (indices[i]) begin
      write_register(REG_CAP_INDEX, indices[i]);
      expect_register(cap_data3, 0, '1, "CAP_DATA3 after a CAP_INDEX write");
    end
    core_reset();
    expect_register(cap_data3, 0, '1, "CAP_DATA3 after rst_n following CAP_INDEX writes");
  endtask

  // A translation of page 0 returns 2^14 - 1 cycles after its request, with
  // the version that a completion retired in the cycle after the request.
  // The version is 2^14 - 2 cycles retired at the return and must pass,
  // however soon the scrubber visits the row after the return. Sweeps start
  // on 2,048-cycle boundaries of NOW, every third one when nothing waits, so
  // a probe returns one cycle after each of three boundaries in a row, with
  // its lane's history read held back by clashes on bank 1.
  task automatic run_expiry_bound();
    workload_t load;
    longint    first;
    load = default_workload();
    load.issue         = 8'd8;
    load.barrier       = 8'd0;
    load.page_mask     = 11'h009;
    load.gen_enable    = 4'h1;
    load.gap           = 8'd0;
    load.gen_page_mask = 11'h000;
    mmu.latency_max           = 20;
    mmu.completion_delay_min  = 1;
    mmu.completion_delay_max  = 2;
    memory.response_delay_max = 1;
    bring_up(load);
    set_run(1, 0);

    // First boundary far enough ahead for the generator's first sequence
    first = cycle - reference.origin() + REQUEST_TIMEOUT + 800;
    first = (first / 2048 + 1) * 2048 + reference.origin();
    for (int k = 0; k < 3; k++)
      mmu.arm_bound_probe(0, first + 2048 * k - REQUEST_TIMEOUT + 2);
    wait_cycles(mmu.bound_probes[0].issue_at - 600 - cycle);
    set_run(1, 1);

    // The generator parks after the third completion, and the agents with it
    foreach (mmu.bound_probes[k]) begin
      wait_cycles(mmu.bound_probes[k].issue_at + 4 - cycle);
      if (mmu.bound_probes[k].tag >= 0)
        reference.return_in_bound[mmu.bound_probes[k].tag] = 1;
    end
    set_run(0, 0);

    // Agents stay parked until shortly before the first return, which only
    // wants translations of bank 1 from the last 1,000 cycles
    wait_cycles(mmu.bound_probes[0].return_at - 1000 - cycle);
    set_run(1, 0);
    wait_cycles(mmu.bound_probes[2].return_at + 64 - cycle);
    quiesce();
    final_checks();
    foreach (mmu.bound_probes[k])
      require(mmu.bound_probes[k].issued == mmu.bound_probes[k].issue_at
              && mmu.bound_probes[k].completed == mmu.bound_probes[k].issue_at + 1
              && mmu.bound_probes[k].returned == mmu.bound_probes[k].return_at
              && mmu.bound_probes[k].filler_count == mmu_model::BOUND_FILLERS,
              $sformatf("probe %0d issued at %0d, completed at %0d, returned at %0d with %0d fillers",
                        k, mmu.bound_probes[k].issued, mmu.bound_probes[k].completed,
                        mmu.bound_probes[k].returned, mmu.bound_probes[k].filler_count));
  endtask

  // Every translation lands in history bank 0, and the generator's updates
  // wait there for the lanes. Initialization writes the versions of bank 0
  // from about 8,000 cycles on, so they pass 2^15 cycles of age from about
  // 41,000 cycles, and each must have been settled by a visit before then.
  // The MMU and memory answer fast, so initialization ends before
  // STATUS.ready and the load starts with it, and the load runs to 46,000
  // cycles.
  task automatic run_scrub_load();
    workload_t load;
    load = default_workload();
    load.issue         = 8'd255;
    load.barrier       = 8'd0;
    load.page_mask     = 11'h7F8;
    load.gen_enable    = 4'h1;
    load.gap           = 8'd0;
    load.gen_page_mask = 11'h078;
    mmu.latency_min           = 1;
    mmu.latency_max           = 4;
    mmu.completion_delay_min  = 1;
    mmu.completion_delay_max  = 2;
    memory.response_delay_max = 1;
    power_on_reset();
    configure(load);
    initialize();
    set_run(1, 1);
    wait_status(STATUS_READY, 1, 40000, "ready");
    wait_cycles(46000 - cycle);
    quiesce();
    final_checks();
  endtask

  // Limits of test=slot_expiry, in cycles. The sequence allowance covers the
  // row update, the write and its B response, the shootdown, the completion
  // and the register read, with the fast memory and MMU of the run.
  localparam int          SLOT_EXPIRE_AGE            = (1 << 14) + (1 << 10);
  localparam int          SLOT_VISIT                 = 6668;
  localparam int          SLOT_WRITE_BACK            = 4;
  localparam int          SLOT_SEQUENCE              = 256;
  localparam int          SLOT_POLL                  = 512;

  // One generator confined to its own page. The first three mutations retire
  // versions 0 to 2 at C1 to C3 and leave every slot live, so each later
  // mutation waits for one of them to expire. MUTATIONS must not pass 3 + k
  // before Ck has reached the expiry age, and must reach 6 once C3 is past
  // the expiry age and one visit interval, which needs every slot to expire.
  task automatic run_slot_expiry();
    workload_t   load;
    logic [31:0] value;
    longint      retired[3];
    longint      expired[3];
    longint      deadline;
    int          reads;
    load = default_workload();
    load.gen_enable    = 4'h1;
    load.gap           = 8'd0;
    load.gen_page_mask = 11'h000;
    mmu.completion_delay_min  = 1;
    mmu.completion_delay_max  = 2;
    memory.response_delay_max = 1;
    bring_up(load);
    set_run(0, 1);

    // Three retires
    while (reference.generator_mutations[0] < 3)
      wait_cycles(16);
    require(reference.versions[0].size() == 4, "three mutations of page 0");
    foreach (retired[k]) begin
      retired[k] = reference.versions[0][k].retired;
      expired[k] = retired[k] + SLOT_EXPIRE_AGE;
    end

    // The retire row write can lag the completion, so MUTATIONS may still
    // read 2 for a while.
    deadline = retired[2] + SLOT_SEQUENCE;
    read_register(REG_MUTATIONS, value);
    while (value == 2 && cycle <= deadline) begin
      wait_cycles(16);
      read_register(REG_MUTATIONS, value);
    end
    if (value != 3)
      bench_error($sformatf("MUTATIONS reads %0d %0d cycles after the third completion, expected 3",
                            value, cycle - retired[2]));

    // No more mutations than expired slots
    reads = 0;
    while (cycle + SLOT_POLL < expired[2]) begin
      wait_cycles(SLOT_POLL);
      read_register(REG_MUTATIONS, value);
      reads++;
      for (int k = 0; k < 3; k++)
        if (cycle < expired[k] && value > 3 + k)
          bench_error($sformatf("MUTATIONS reads %0d %0d cycles after retire %0d, before the expiry age of %0d",
                                value, cycle - retired[k], k + 1, SLOT_EXPIRE_AGE));
    end
    require(reads > 16, "MUTATIONS read while every slot is taken");

    // Each slot freed within a visit interval of its expiry, one sequence apiece
    deadline = 0;
    foreach (expired[k]) begin
      if (deadline < expired[k] + SLOT_VISIT + SLOT_WRITE_BACK)
        deadline = expired[k] + SLOT_VISIT + SLOT_WRITE_BACK;
      deadline += SLOT_SEQUENCE;
    end
    read_register(REG_MUTATIONS, value);
    while (value < 6 && cycle <= deadline) begin
      wait_cycles(64);
      read_register(REG_MUTATIONS, value);
    end
    if (value < 6)
      bench_error($sformatf("MUTATIONS still %0d %0d cycles after the third retire, expiry age %0d and visit interval %0d",
                            value, cycle - retired[2], SLOT_EXPIRE_AGE, SLOT_VISIT));
    else
      $display("slot_expiry: sixth mutation read %0d cycles after the third retire, %0d after the first",
               cycle - retired[2], cycle - retired[0]);
    quiesce();
    final_checks();
  endtask

  // A write cut by rst_lite_n, which falls at the given fraction of the core
  // cycle that starts offset edges after the edge taking the later of AW and
  // W. Without a cut the edge that raises lite_bvalid is returned instead.
  task automatic lite_cut_write(logic [11:0] address, logic [31:0] data, int offset, real position,
                                bit cut, output int answer_offset);
    int     id;
    bit     address_taken;
    bit     data_taken;
    longint taken_edge;
    address_taken = 0;
    data_taken    = 0;
    answer_offset = -1;
    id = lite.push(1, address, data);

    // Handshakes count in the core cycle that ends on a lite_clk edge
    do begin
      @(posedge core_clk);
      #(period_ns * 0.7);
      if (core_lite_phase === 1'b1) begin
        address_taken |= lite_awvalid && lite_awready;
        data_taken    |= lite_wvalid && lite_wready;
      end
    end while (!(address_taken && data_taken));
    taken_edge = cycle + 1;

    if (!cut) begin
      while (lite_bvalid !== 1'b1 && cycle - taken_edge < 64) begin
        @(posedge core_clk);
        #(period_ns * 0.7);
      end
      answer_offset = int'(cycle - taken_edge);
      while (!lite.finished(id))
        @(posedge core_clk);
      return;
    end

    repeat (offset + 1) @(posedge core_clk);
    #(period_ns * position);
    rst_lite_n = 0;
    repeat (RESET_LITE_CYCLES + 1) reset_edge();
    rst_lite_n = 1;
    if (!lite.finished(id))
      bench_error("write cut by rst_lite_n neither finished nor aborted");
  endtask

  // rst_lite_n falls in each core cycle from the edge that takes a write to
  // past its B response, early and late in the cycle. The front end hands a
  // write over on a lite_clk edge, the register file answers at the next
  // core edge and lite_bvalid rises on a later lite_clk edge, so the write
  // has gone to the register file two core edges before lite_bvalid rises.
  // A reset after that edge must leave the write in effect. An earlier one
  // may drop it, but only whole, pulse included.
  task automatic run_lite_cut();
    logic [11:0] addresses[3];
    logic [31:0] written[3];
    logic [31:0] masks[3];
    string       names[3];
    real         positions[2];
    logic [31:0] value;
    logic [31:0] strays;
    int          answer;
    int          unused;
    int          passed;
    bit          whole;
    bit          absent;
    addresses = '{REG_AGENT_EN, REG_AGENT_CFG, REG_CTRL};
    written   = '{32'h0000_0FFF, 32'h7FFF_FFFF, CTRL_XTRIG_STOP | CTRL_CAPTURE_STRAY | CTRL_COUNTERS_CLEAR};
    masks     = '{32'h0000_0FFF, 32'h7FFF_FFFF, 32'h0000_001E};
    names     = '{"AGENT_EN", "AGENT_CFG", "CTRL"};
    positions = '{0.4, 0.9};
    power_on_reset();

    foreach (addresses[i]) begin
      // Edge of lite_bvalid after an uncut write, the same for every write
      answer = -1;
      for (int round = 0; round < 3; round++) begin
        int measured;
        lite_cut_write(addresses[i], written[i], 0, 0.0, 0, measured);
        write_register(addresses[i], 0);
        if (round > 0 && measured != answer)
          bench_error($sformatf("%s: lite_bvalid rose %0d and %0d edges after the write was taken",
                                names[i], answer, measured));
        answer = measured;
      end
      require(answer >= 2 && answer < 64, $sformatf("%s: lite_bvalid after an uncut write", names[i]));
      passed = answer - 2;

      for (int offset = 0; offset <= answer + 2; offset++)
        foreach (positions[p]) begin
          strays = 0;
          if (addresses[i] == REG_CTRL) begin
            mmu.queue_stray(10'h2A5);
            wait_cycles(24);
            read_register(REG_STRAYS, strays);
            require(strays != 0, "a stray counted before the CTRL write");
          end

          lite_cut_write(addresses[i], written[i], offset, positions[p], 1, unused);
          read_register(addresses[i], value);
          whole  = (value & masks[i]) == (written[i] & masks[i]);
          absent = (value & masks[i]) == 0;
          if (addresses[i] == REG_CTRL) begin
            logic [31:0] after;
            read_register(REG_STRAYS, after);
            whole  &= after == 0;
            absent &= after == strays;
          end

          if (!whole && !absent)
            bench_error($sformatf("%s write cut %0d edges after AW and W (at %0.1f of the cycle) took part effect: reads %08h",
                                  names[i], offset, positions[p], value));
          else if (!whole && offset >= passed)
            bench_error($sformatf("%s write lost to rst_lite_n %0d edges after AW and W (at %0.1f of the cycle), though it went to the register file by edge %0d",
                                  names[i], offset, positions[p], passed));
          write_register(addresses[i], 0);
        end
    end
  endtask

  task automatic run_workload();
    workload_t load;
    int        rate;
    share_t    issued;
    int        mutations[4];
    load = default_workload();
    memory.address_ready_percent = 80;
    memory.data_ready_percent    = 80;
    memory.response_delay_max    = 8;
    mmu.latency_min              = 2;
    mmu.latency_max              = 40;
    mmu.completion_delay_max     = 40;
    bring_up(load);
    set_run(1, 1);
    $display("FIGURE load_start_ns %0d", longint'($realtime));
    wait_cycles(1000);
    issued    = issue_snapshot();
    mutations = reference.generator_mutations;
    measure_checks(8192, rate);
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    $display("FIGURE checks_per_kcycle %0d", rate);
    if (rate < 1500)
      bench_error($sformatf("%0d checks per kcycle on the random workload, below 1500", rate));
    check_agent_shares(issued, load.agent_enable, 200, "random workload");
    check_generator_shares(mutations, load.gen_enable, 8, "random workload");

    // All 1,024 tags outstanding at once while the returns wait
    mmu.request_ready_percent = 60;
    mmu.latency_min           = 1800;
    mmu.latency_max           = 2000;
    wait_cycles(1600);
    if (reference.live_tags() != 1024)
      bench_error($sformatf("%0d tags outstanding with every return held, expected 1024", reference.live_tags()));

    // Every tag in use and the request lanes held back
    mmu.latency_min           = 800;
    mmu.latency_max           = 1600;
    wait_cycles(3000);
    $display("tags outstanding under pressure: %0d", reference.live_tags());
    require(reference.live_tags() > 900, "nearly every tag outstanding");
    mmu.request_ready_percent = 100;
    mmu.latency_min           = 2;
    mmu.latency_max           = 40;
    wait_cycles(1000);
    quiesce();
    require(reference.judged_old_legal > 20, "old versions returned inside their window");
    final_checks();
  endtask

  task automatic run_peak();
    workload_t load;
    int        rate;
    load = default_workload();
    load.barrier    = 0;
    load.gen_enable = 0;
    mmu.policy      = POLICY_PEAK;
    mmu.latency_min = 12;
    mmu.latency_max = 12;
    bring_up(load);
    set_run(1, 0);
    wait_cycles(1000);
    measure_checks(8192, rate);
    $display("FIGURE peak_checks_per_kcycle %0d", rate);
    if (rate < 2000)
      bench_error($sformatf("%0d checks per kcycle with no bank conflict, below 2000", rate));
    quiesce();
    final_checks();
  endtask

  task automatic run_stale();
    workload_t    load;
    injection_t   kinds[4];
    load = default_workload();
    load.issue         = 64;
    load.barrier       = 0;
    load.page_mask     = 11'h0FF;
    load.gap           = 0;
    load.gen_page_mask = 11'h0FF;
    mmu.latency_max          = 20;
    mmu.completion_delay_max = 20;
    reference.strict_trigger = 1;
    kinds = '{INJECT_STALE, INJECT_BOGUS, INJECT_FAULT, INJECT_ERROR};
    bring_up(load);
    set_run(1, 1);
    wait_cycles(3000);
    for (int i = 0; i < 24; i++) begin
      mmu.arm_injection(kinds[i % 4]);
      while (mmu.injection_busy())
        wait_cycles(1);
      wait_cycles(16);
      if (xtrig_out !== 1'b1)
        bench_error($sformatf("xtrig_out low after injection %0d", i));
      clear_trigger();
    end

    // A CAP_INDEX write swept across the capture write of two lane records
    // that arrive a cycle apart
    for (int offset = -24; offset < 16; offset++) begin
      longint start;
      int     id;
      start = cycle + 48;
      mmu.arm_order(start);
      wait_cycles(start - cycle + offset);
      id = lite.push(1, REG_CAP_INDEX, 0);
      while (mmu.order_busy() || !lite.finished(id))
        wait_cycles(1);
      if (mmu.order_returned[1] >= 0 && mmu.order_returned[2] == mmu.order_returned[1] + 1)
        reference.expect_order(mmu.order_tags[1], 1, mmu.order_returned[1],
                               mmu.order_tags[2], 0, mmu.order_returned[2]);
    end
    clear_trigger();

    quiesce();
    $display("FIGURE trigger_latency_cycles %0d", reference.max_latency);
    require(reference.latency_samples >= 24, "a latency sample for every injection");
    require(mmu.injections_done == 24, "all 24 injections");
    if (reference.max_latency > 9)
      bench_error($sformatf("trigger latency %0d cycles, above 9", reference.max_latency));
    final_checks();
    require(reference.orders_seen >= 30, "lane records a cycle apart in the capture buffer");
  endtask

  // Every pair of the three order returns, in the order that their records
  // reach the lane slots. The returns meet no bank conflict, so a record
  // arrives a fixed time after its return, and lane 0 goes first when two
  // arrive together.
  function automatic void expect_arrival_order();
    for (int first = 0; first < 3; first++)
      for (int second = 0; second < 3; second++) begin
        longint first_returned;
        longint second_returned;
        first_returned  = mmu.order_returned[first];
        second_returned = mmu.order_returned[second];
        if (first == second || first_returned < 0 || second_returned < 0)
          continue;
        if (first_returned < second_returned
            || first_returned == second_returned && mmu.order_lanes[first] == 0)
          reference.expect_order(mmu.order_tags[first], mmu.order_lanes[first], first_returned,
                                 mmu.order_tags[second], mmu.order_lanes[second], second_returned);
      end
  endfunction

  // A failing return on lane 1, then after the gap one on lane 0 and in the
  // next cycle one on lane 1, with a CAP_INDEX write swept across the window
  // in which their records wait for the buffer
  task automatic run_capture_order();
    workload_t load;
    load = default_workload();
    load.issue         = 64;
    load.barrier       = 0;
    load.page_mask     = 11'h0FF;
    mmu.latency_max    = 20;
    bring_up(load);

    // Generators stay parked, so no update takes a history bank from a lane
    set_run(1, 0);
    wait_cycles(1000);

    // The write lands only on every second core cycle, so it is pushed at a
    // fixed lite phase and the returns move instead, one cycle per step
    for (int gap = 0; gap < ORDER_GAPS; gap++)
      for (int lead = ORDER_LEAD_FIRST; lead <= ORDER_LEAD_LAST; lead++)
        order_step(gap, lead);
    clear_trigger();

    quiesce();
    final_checks();
    require(reference.orders_seen >= 100, "lane records in the capture buffer with a known order");
  endtask

  function automatic int recent_retires(int page);
    int count;
    count = 0;
    foreach (mmu.stale_list[page][i])
      if (mmu.stale_list[page][i].invalidated < 0 || cycle - mmu.stale_list[page][i].invalidated < 24576)
        count++;
    return count;
  endfunction

  // One request held at its port while the generator of its page retires
  // the version that was current when the request took its tag. The
  // request is then answered with that version or with the one current at
  // the handshake.
  task automatic stall_round(int lane, bit stale, ref int failing, ref int passing);
    logic [95:0] waiting;
    int          tag;
    int          page;
    entry_t      allocated;
    longint      held_from;
    longint      completed;
    longint      start;
    string       answer;

    // A request waits at the held port while the generators are parked. A
    // page with two versions retired in the last 24,576 cycles is passed
    // over, because its row may have no free slot until the scrubber expires
    // one of them. A stale answer needs a valid entry, because a fault is
    // legal while any live version of the page is invalid.
    forever begin
      mmu.port_held[lane] = 1;
      held_from = cycle;
      do begin
        wait_cycles(1);
        #(period_ns * 0.5);
      end while (!(lane == 0 ? mmu_req0_valid : mmu_req1_valid) && cycle - held_from < STALL_LIMIT);
      waiting   = lane == 0 ? mmu_req0_data : mmu_req1_data;
      tag       = int'(waiting[9:0]);
      page      = int'(waiting[44:34]);
      allocated = mmu.memory_entry[page];
      if (recent_retires(page) < 2 && (allocated.valid || !stale) || cycle - held_from >= STALL_LIMIT)
        break;
      mmu.port_held[lane] = 0;
      wait_cycles(2);
    end

    // The page's generator alone supersedes the version and completes its
    // shootdown
    write_register(REG_GEN_CFG, {9'b0, STALL_PAGES, 8'd0, 4'(1 << page[1:0])});
    set_run(1, 1);
    start     = cycle;
    completed = -1;
    while (completed < 0 && cycle - start < STALL_LIMIT) begin
      wait_cycles(4);
      foreach (mmu.stale_list[page][i])
        if (mmu.stale_list[page][i].entry == allocated && mmu.stale_list[page][i].invalidated > held_from)
          completed = mmu.stale_list[page][i].invalidated;
    end
    set_run(1, 0);
    wait_status(STATUS_GENS_PARKED, 1, STALL_LIMIT, "gens_parked during a stall");
    if (completed < 0) begin
      bench_error($sformatf("no shootdown of page %0d completed while lane %0d was held", page, lane));
      mmu.port_held[lane] = 0;
      return;
    end

    // Release the port, answer, and wait for the verdict
    mmu.pin_answer(tag, stale ? allocated : mmu.memory_entry[page]);
    mmu.port_held[lane] = 0;
    start = cycle;
    while (mmu.pinned_issued < 0 && cycle - start < STALL_LIMIT)
      wait_cycles(1);
    while (mmu.held[tag].live && cycle - start < STALL_LIMIT)
      wait_cycles(1);
    wait_cycles(16);
    answer = stale ? "allocation-time" : "handshake-time";
    $display("stall lane %0d tag %0d page %0d: held from %0d, completion %0d, handshake %0d, %s answer, reason %0d",
             lane, tag, page, held_from, completed, mmu.pinned_issued, answer, mmu.pinned_reason);
    if (mmu.pinned_issued - held_from < STALL_LEAST || mmu.pinned_issued <= completed)
      bench_error($sformatf("tag %0d handshaken at %0d, not %0d cycles into its stall and after the completion at %0d",
                            tag, mmu.pinned_issued, STALL_LEAST, completed));
    else if (stale && mmu.pinned_reason != 0)
      failing++;
    else if (!stale && mmu.pinned_reason == 0)
      passing++;
    if (xtrig_out === 1'b1)
      clear_trigger();
  endtask

  // Every request has its issue stamp from its handshake, not from its tag
  task automatic run_stall();
    workload_t load;
    int        failing;
    int        passing;
    load = default_workload();
    load.issue               = 64;
    load.barrier             = 0;
    load.page_mask           = STALL_PAGES;
    load.gap                 = 0;
    load.gen_page_mask       = STALL_PAGES;
    mmu.latency_max          = 20;
    mmu.completion_delay_max = 20;
    reference.strict_trigger = 1;
    failing = 0;
    passing = 0;
    bring_up(load);
    set_run(1, 0);
    wait_cycles(500);

    for (int round = 0; round < STALL_ROUNDS; round++)
      stall_round(round % 2, (round / 2) % 2 == 0, failing, passing);

    quiesce();
    final_checks();
    require(failing == STALL_ROUNDS / 2, "allocation-time versions returned after their retire");
    require(passing == STALL_ROUNDS / 2, "handshake-time versions returned");
  endtask

  task automatic run_parked();
    workload_t load;
    load = default_workload();
    bring_up(load);
    set_run(1, 1);
    wait_cycles(2000);
    quiesce();
    expect_idle = 1;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_cycles(8192);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    expect_idle = 0;
    final_checks();
  endtask

  // A transfer is cut by a reset at every core cycle from its start, and
  // another starts in the first cycle after the reset ends.
  task automatic cut_transfers(bit core, bit lite_domain, bit write);
    logic [31:0] data;
    logic [31:0] previous;
    bit          aborted;
    int          id;
    for (int offset = 0; offset < 14; offset++) begin
      read_register(REG_ASID, previous);
      id = lite.push(write, write ? REG_ASID : REG_ID, 32'h0000_5A00 + offset);
      wait_cycles(offset);
      apply_resets(core, lite_domain, RESET_CORE_CYCLES, RESET_LITE_CYCLES);
      if (core)
        reference.agents_running(0);
      reg_read(REG_ASID, data, aborted);
      if (aborted)
        bench_error("read right after a reset was aborted");
      else if (core && data !== 0)
        bench_error($sformatf("ASID reads %08h after rst_n", data));
      else if (!core && !(data === previous || write && data === 32'h0000_5A00 + offset))
        bench_error($sformatf("ASID reads %08h after rst_lite_n, expected %08h or the cut write", data, previous));
      expect_register(REG_ID, TLBX_ID, '1, "ID");
      if (!lite.finished(id))
        bench_error("transfer cut by a reset neither finished nor aborted");
    end
  endtask

  task automatic run_resets();
    workload_t   load;
    logic [31:0] value;
    load = default_workload();
    load.issue = 128;
    mmu.latency_max = 60;

    // Both resets at their minimum length, alone and together, across transfers
    power_on_reset(1);
    expect_register(REG_ID, TLBX_ID, '1, "ID");
    write_register(REG_ASID, 32'h0000_1234);
    cut_transfers(0, 1, 1);
    cut_transfers(0, 1, 0);
    cut_transfers(1, 0, 1);
    cut_transfers(1, 0, 0);
    cut_transfers(1, 1, 1);
    cut_transfers(1, 1, 0);

    // rst_lite_n alone in mid-traffic keeps the registers and the traffic
    configure(load);
    initialize();
    wait_status(STATUS_READY, 1, 40000, "ready");
    set_run(1, 1);
    wait_cycles(1500);
    fork
      begin
        logic [31:0] ignored;
        bit          aborted;
        reg_read(REG_CHECKS, ignored, aborted);
      end
      begin
        wait_cycles(3);
        lite_reset();
      end
    join
    expect_register(REG_ASID, ASID, '1, "ASID after rst_lite_n");
    expect_register(REG_CTRL, ctrl_shadow, 32'h1E, "CTRL after rst_lite_n");
    wait_cycles(1500);

    // rst_n alone in mid-traffic, with returns and completions still arriving
    core_reset();
    reference.agents_running(0);
    expect_register(REG_ASID, 0, '1, "ASID after rst_n");
    expect_register(REG_CTRL, 0, '1, "CTRL after rst_n");
    require(mmu.returns_after_reset > 0 || mmu.live_count > 0, "returns in flight across rst_n");
    drain(4000);
    read_register(REG_STRAYS, value);
    reference.check_counter(COUNT_STRAYS, "STRAYS after rst_n", value);

    // The block comes back whole
    configure(load);
    initialize();
    wait_status(STATUS_READY, 1, 40000, "ready");
    set_run(1, 1);
    wait_cycles(1500);
    quiesce();
    final_checks();
  endtask

  task automatic run_aging();
    workload_t load;
    load = default_workload();
    load.issue      = 10;
    load.barrier    = 16;
    load.gap        = 0;
    mmu.latency_max = 40;
    bring_up(load);
    set_run(1, 1);
    wait_cycles(3000);
    set_run(1, 0);
    wait_status(STATUS_GENS_PARKED, 1, 20000, "gens_parked");
    wait_cycles(65536 + 4096);
    quiesce();
    require(reference.counts[COUNT_CHECKS].must > 30000, "sustained checks across the stamp wrap");
    final_checks();
  endtask

  task automatic run_bypass();
    workload_t load;
    load = default_workload();
    load.issue         = 128;
    load.barrier       = 0;
    load.page_mask     = 11'h00F;
    load.gap           = 1;
    load.gen_page_mask = 11'h00F;
    mmu.policy         = POLICY_BYPASS;
    mmu.latency_max    = 16;
    bring_up(load);
    set_run(1, 1);
    wait_cycles(6000);
    quiesce();
    require(mmu.bypass_legal >= 40, "old entries returned on the cycles around a retire");
    require(mmu.bypass_stale >= 10, "old entries returned for requests after the completion");
    final_checks();
  endtask

  task automatic run_barrier();
    workload_t load;
    load = default_workload();
    load.issue      = 40;
    load.barrier    = 64;
    load.limit      = 1;
    load.gap        = 8;
    mmu.policy      = POLICY_BARRIER;
    mmu.latency_max = 12;
    bring_up(load);
    set_run(1, 1);
    wait_cycles(5000);
    quiesce();
    for (int kind = 0; kind < 4; kind++)
      require(mmu.scenario_counts[kind] >= 5, $sformatf("five barrier scenarios of kind %0d", kind));
    final_checks();
  endtask

  task automatic run_stray();
    workload_t load;
    logic [31:0] value;
    int          waiting_strays;
    load = default_workload();
    load.issue = 96;
    mmu.latency_max = 80;
    waiting_strays = 0;
    bring_up(load);
    set_run(1, 1);
    wait_cycles(1500);

    // Reset in mid-traffic while the MMU keeps returning
    core_reset();
    reference.agents_running(0);
    drain(4000);
    require(reference.strays_seen > 10, "stray returns after rst_n");
    read_register(REG_STRAYS, value);
    reference.check_counter(COUNT_STRAYS, "STRAYS after rst_n", value);

    // Back up, then strays of each kind with and without capture
    configure(load);
    initialize();
    wait_status(STATUS_READY, 1, 40000, "ready");
    set_capture_stray(1);
    set_run(1, 1);
    wait_cycles(1000);

    // Strays of tags that wait at a request port and are not yet outstanding
    for (int round = 0; round < 6; round++) begin
      mmu.request_ready_percent = 0;
      wait_cycles(8);
      #(period_ns * 0.5);
      if (mmu_req0_valid)
        mmu.queue_stray(int'(mmu_req0_data[9:0]));
      if (mmu_req1_valid)
        mmu.queue_stray(int'(mmu_req1_data[9:0]));
      waiting_strays += int'(mmu_req0_valid) + int'(mmu_req1_valid);
      wait_cycles(24);
      if (mmu.stray_tags.size() != 0)
        bench_error("stray returns of waiting tags not taken while the request ports were held");
      mmu.request_ready_percent = 100;
      wait_cycles(100);
    end
    require(waiting_strays >= 8, "strays of tags waiting at the request ports");
    quiesce();
    mmu.queue_stray(10'h155);
    mmu.queue_stray(10'h2AA);
    mmu.queue_stray(10'h001);
    memory.stray_id    = 2;
    memory.stray_armed = 1;
    wait_cycles(64);
    set_capture_stray(0);
    mmu.queue_stray(10'h3FE);
    memory.stray_id    = 1;
    memory.stray_armed = 1;
    wait_cycles(64);
    final_checks();
  endtask

  task automatic run_berr();
    workload_t load;
    load = default_workload();
    load.issue         = 64;
    load.barrier       = 0;
    load.page_mask     = 11'h03F;
    load.gen_page_mask = 11'h03F;
    bring_up(load);
    set_run(1, 1);
    wait_cycles(1000);
    memory.error_armed = 1;
    wait_cycles(4000);
    require(memory.errors_sent == 1, "one write answered SLVERR");
    require(reference.unchecked_seen >= 5, "returns of the withdrawn page");
    quiesce();
    final_checks();

    // A new initialization brings the page back into checking
    initialize();
    set_run(1, 0);
    wait_cycles(1500);
    quiesce();
    final_checks();
  endtask

  task automatic run_dropped();
    workload_t load;
    longint    start;
    load = default_workload();
    load.issue   = 24;
    load.barrier = 0;
    load.gap     = 4;
    bring_up(load);
    set_run(1, 1);
    wait_cycles(500);
    mmu.drop_armed          = 1;
    mmu.drop_generator      = 2;
    mmu.timeout_hold_cycles = REQUEST_TIMEOUT + 2 * 4096 + 1024 + 512;
    start = cycle;

    // A second request held from the next window starts a table scan that
    // passes the first one again after it was reported
    wait_cycles(4096 + 64);
    require(mmu.timeout_tag >= 0, "a request held past its timeout");
    mmu.timeout_tag         = -1;
    mmu.timeout_hold_cycles = REQUEST_TIMEOUT + 4096 + 1024 + 512;
    wait_cycles(SHOOTDOWN_TIMEOUT + 1000 - (cycle - start));
    require(mmu.dropped_page >= 0, "a dropped completion");
    clear_trigger();
    wait_cycles(REQUEST_TIMEOUT + 2 * 4096 + 1024 + 1024 + 1024 - (cycle - start));
    require(mmu.timeout_tag >= 0, "a second request held past its timeout");
    quiesce(0);
    final_checks();
  endtask

  typedef struct {
    logic [11:0] address;
    logic [31:0] mask;
    string       name;
  } register_field_t;

  task automatic check_register_file();
    register_field_t fields[10];
    logic [11:0] unmapped[7];
    logic [31:0] pattern;
    logic [31:0] value;
    unmapped = '{12'h030, 12'h064, 12'h07C, 12'h098, 12'h100, 12'h800, 12'hFFC};
    fields = '{
      '{REG_PT_BASE_LO, 32'hFFFF_FFF8,             "PT_BASE_LO"},
      '{REG_PT_BASE_HI, 32'h0000_00FF,             "PT_BASE_HI"},
      '{REG_ASID,       32'h0000_FFFF,             "ASID"},
      '{REG_VPN_HI,     32'h01FF_FFFF,             "VPN_HI"},
      '{REG_AGENT_EN,   (1 << NUM_AGENTS) - 1,     "AGENT_EN"},
      '{REG_AGENT_CFG,  32'h7FFF_FFFF,             "AGENT_CFG"},
      '{REG_GEN_CFG,    32'h007F_FFFF,             "GEN_CFG"},
      '{REG_SEED,       32'hFFFF_FFFF,             "SEED"},
      '{REG_CAP_INDEX,  32'h0000_00FF,             "CAP_INDEX"},
      '{REG_CTRL,       32'h0000_001E,             "CTRL"}
    };

    // Reset values
    expect_register(REG_ID, TLBX_ID, '1, "ID");
    foreach (fields[i])
      expect_register(fields[i].address, 0, '1, fields[i].name);
    expect_register(REG_STATUS, 32'h0000_0060, 32'h0000_00FF, "STATUS after reset");
    for (int address = REG_CHECKS; address <= REG_ISSUED; address += 4)
      expect_register(12'(address), 0, '1, "counter after reset");
    expect_register(REG_CAP_COUNT, 0, '1, "CAP_COUNT after reset");

    // Read-write fields hold what was written, and nothing else
    foreach (fields[i]) begin
      for (int round = 0; round < 3; round++) begin
        pattern = round == 0 ? 32'hFFFF_FFFF : round == 1 ? 32'h5555_5555 : $urandom();
        if (fields[i].address == REG_CTRL)
          pattern &= 32'h0000_001E;
        write_register(fields[i].address, pattern);
        expect_register(fields[i].address, pattern & fields[i].mask, '1, fields[i].name);
      end
      write_register(fields[i].address, 0);
    end

    // Only the bytes with their strobe set change
    write_register(REG_SEED, 32'hFFFF_FFFF);
    begin
      int id;
      id = lite.push(1, REG_SEED, 32'h1234_5678, 4'b0101);
      while (!lite.finished(id))
        @(posedge core_clk);
    end
    expect_register(REG_SEED, 32'hFF34_FF78, '1, "SEED after a write with strobes 0101");
    write_register(REG_SEED, 0);

    // Read-only and unmapped addresses ignore writes
    write_register(REG_ID, 32'hFFFF_FFFF);
    expect_register(REG_ID, TLBX_ID, '1, "ID after a write");
    for (int address = REG_CHECKS; address <= REG_ISSUED; address += 4) begin
      write_register(12'(address), 32'hFFFF_FFFF);
      expect_register(12'(address), 0, '1, "counter after a write");
    end
    write_register(REG_CAP_COUNT, 32'hFF);
    expect_register(REG_CAP_COUNT, 0, '1, "CAP_COUNT after a write");
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 0, '1, "unmapped address");
    end

    // NOW counts core cycles
    read_register(REG_NOW, pattern);
    wait_cycles(100);
    read_register(REG_NOW, value);
    if (16'(value - pattern) < 90 || 16'(value - pattern) > 140)
      bench_error($sformatf("NOW moved by %0d over about 100 cycles", 16'(value - pattern)));
  endtask

  task automatic pulse_xtrig_in();
    @(posedge core_clk);
    #(period_ns * 0.2);
    xtrig_in = 1;
    wait_cycles(2);
    #(period_ns * 0.2);
    xtrig_in = 0;
  endtask

  task automatic run_regs();
    workload_t   load;
    share_t      issued;
    logic [31:0] previous;
    logic [31:0] after;
    logic [31:0] status;
    load = default_workload();
    load.issue = 32;

    power_on_reset();
    check_register_file();

    configure(load);
    initialize();
    wait_status(STATUS_READY, 1, 40000, "ready");
    set_run(1, 1);
    wait_cycles(1000);

    // Register writes racing traffic
    reference.agent_enable_changed(32'h0000_00F3);
    write_register(REG_AGENT_EN, 32'h0000_00F3);
    write_register(REG_AGENT_CFG, {1'b0, 4'd2, 11'h3FF, 8'd8, 8'd48});
    reference.agent_page_mask = 11'h3FF;
    reference.agent_limit     = 16;
    reference.gen_page_mask_changed(11'h1FF);
    write_register(REG_GEN_CFG, {9'b0, 11'h1FF, 8'd1, 4'h5});
    wait_cycles(1500);

    // One agent alone on each lane, every pair in turn. Each lone agent sits
    // two places before the one granted last, so the round robin must wrap
    // to reach it, and on a lane with one agent the same agent must be
    // granted again.
    foreach (LONE_PAIRS[i]) begin
      logic [31:0] alone;
      alone = 32'h3 << (2 * LONE_PAIRS[i]);
      reference.agent_enable_changed(alone);
      write_register(REG_AGENT_EN, alone);
      wait_cycles(300);
      issued = issue_snapshot();
      wait_cycles(1000);
      check_agent_shares(issued, alone, 40, $sformatf("agents %0d and %0d alone", 2 * LONE_PAIRS[i],
                                                      2 * LONE_PAIRS[i] + 1));
    end
    reference.agent_enable_changed(32'h0000_00F3);
    write_register(REG_AGENT_EN, 32'h0000_00F3);
    wait_cycles(300);

    reference.counters_clear_begin();
    write_ctrl(CTRL_COUNTERS_CLEAR);
    wait_cycles(48);
    reference.counters_clear_end();
    wait_cycles(1000);

    // xtrig_in without the stop bit leaves traffic running
    pulse_xtrig_in();
    wait_cycles(32);
    read_status(status);
    if (!status[STATUS_XTRIG_IN_SEEN])
      bench_error("STATUS.xtrig_in_seen clear after an xtrig_in pulse");
    read_register(REG_ISSUED, previous);
    wait_cycles(500);
    read_register(REG_ISSUED, after);
    if (after == previous)
      bench_error("agents stopped on xtrig_in without CTRL.xtrig_stop");
    clear_trigger();
    read_status(status);
    if (status[STATUS_XTRIG_IN_SEEN])
      bench_error("STATUS.xtrig_in_seen still set after CTRL.xtrig_clear");

    // xtrig_in with the stop bit parks agents and generators
    ctrl_shadow |= CTRL_XTRIG_STOP;
    write_ctrl(0);
    pulse_xtrig_in();
    reference.agents_running(0);
    reference.generators_running(0);
    wait_status(STATUS_AGENTS_PARKED, 1, 4000, "agents_parked after xtrig_in");
    wait_status(STATUS_GENS_PARKED, 1, 20000, "gens_parked after xtrig_in");
    drain(4000);
    read_register(REG_ISSUED, previous);
    read_register(REG_MUTATIONS, after);
    wait_cycles(1000);
    expect_register(REG_ISSUED, previous, '1, "ISSUED while stopped");
    expect_register(REG_MUTATIONS, after, '1, "MUTATIONS while stopped");
    reference.agents_running(1);
    reference.generators_running(1);
    clear_trigger();
    wait_cycles(500);
    read_register(REG_ISSUED, after);
    if (after == previous)
      bench_error("agents did not resume after CTRL.xtrig_clear");
    ctrl_shadow &= ~CTRL_XTRIG_STOP;
    write_ctrl(0);

    // ASID and VPN_HI written while parked wait for the next initialization
    quiesce();
    write_register(REG_ASID, 32'h0000_0F0F);
    write_register(REG_VPN_HI, 32'h0155_5555);
    reference.asid_written   = 16'h0F0F;
    reference.vpn_hi_written = 25'h155_5555;
    set_run(1, 1);
    wait_cycles(1000);
    quiesce();
    initialize();
    set_run(1, 1);
    wait_cycles(1000);

    // Failures fill a few capture records and raise the trigger
    reference.strict_trigger = 1;
    for (int i = 0; i < 3; i++) begin
      mmu.arm_injection(i == 1 ? INJECT_ERROR : INJECT_BOGUS);
      while (mmu.injection_busy())
        wait_cycles(1);
      wait_cycles(16);
    end
    read_status(status);
    if (!status[STATUS_XTRIG_OUT] || xtrig_out !== 1'b1)
      bench_error("xtrig_out not set by the injected failures");
    clear_trigger();
    read_status(status);
    if (status[STATUS_XTRIG_OUT])
      bench_error("STATUS.xtrig_out still set after CTRL.xtrig_clear");

    quiesce();
    final_checks();

    // Counters clear while quiet
    reference.counters_clear_begin();
    write_ctrl(CTRL_COUNTERS_CLEAR);
    wait_cycles(48);
    reference.counters_clear_end();
    for (int address = REG_CHECKS; address <= REG_ISSUED; address += 4)
      expect_register(12'(address), 0, '1, "counter after CTRL.counters_clear");
    expect_register(REG_CTRL, ctrl_shadow, '1, "CTRL after its pulses");
  endtask


  // Records first to last, with every transfer queued at once. A read that
  // follows the CAP_INDEX write's B handshake returns the new record. Bits
  // 127:96 are left to the final check and read as zero here.
  task automatic read_records(int first, int last, output capture_t records[$]);
    int ids[$];
    for (int index = first; index <= last; index++) begin
      ids.push_back(lite.push(1, REG_CAP_INDEX, index));
      for (int word = 0; word < 3; word++)
        ids.push_back(lite.push(0, REG_CAP_DATA0 + 12'(4 * word), 0));
    end
    records.delete();
    if (ids.size() == 0)
      return;
    while (!lite.finished(ids[$]))
      @(posedge core_clk);
    foreach (ids[i])
      if (lite.results[ids[i]].aborted || lite.results[ids[i]].response != 2'b00)
        bench_error($sformatf("capture readout transfer %0d of records %0d to %0d failed", i, first, last));
    for (int i = 0; i < ids.size(); i += 4)
      records.push_back(capture_t'({32'd0, lite.results[ids[i + 3]].data, lite.results[ids[i + 2]].data,
                                    lite.results[ids[i + 1]].data}));
  endtask

  // Only the first count above the limit is reported
  int              count_over = 0;

  task automatic read_count(output int count);
    logic [31:0] value;
    read_register(REG_CAP_COUNT, value);
    if (value > FULL_RECORDS && count_over == 0)
      bench_error($sformatf("CAP_COUNT reads %0d, above %0d", value, FULL_RECORDS));
    if (value > FULL_RECORDS)
      count_over++;
    count = int'(value);
  endtask

  task automatic expect_full(bit full, int count);
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_CAPTURE_FULL] !== full)
      bench_error($sformatf("STATUS.capture_full is %0d with %0d records", status[STATUS_CAPTURE_FULL], count));
  endtask

  // One order step, with the CAP_INDEX write pushed at a fixed lite phase
  // and the returns lead cycles later
  task automatic order_step(int gap, int lead);
    longint start;
    int     id;
    do begin
      wait_cycles(1);
      #(period_ns * 0.5);
    end while (core_lite_phase !== 1'b1);
    start = cycle + lead;
    mmu.arm_order(start, 1, gap);
    wait_cycles(ORDER_PUSH);
    id = lite.push(1, REG_CAP_INDEX, 0);
    while (mmu.order_busy() || !lite.finished(id))
      wait_cycles(1);
    expect_arrival_order();
  endtask

  // The buffer is filled to one record short with nothing held, and every
  // record is read back as it arrives. The next step returns two failures
  // in the same cycle and holds both in their lane slots with a CAP_INDEX
  // write, so one of them is the 256th record while the other still waits.
  task automatic run_capture_full();
    workload_t   load;
    capture_t    first_read[$];
    capture_t    records[$];
    logic [31:0] fails;
    logic [31:0] fails_before;
    int          count;
    int          steps;
    load = default_workload();
    load.issue         = 64;
    load.barrier       = 0;
    load.page_mask     = 11'h0FF;
    mmu.latency_max    = 20;
    bring_up(load);
    set_run(1, 0);
    wait_cycles(1000);

    // Fill to 255 records
    count = 0;
    steps = 0;
    while (count < FULL_RECORDS - 3) begin
      mmu.arm_order(cycle + 8, 1, FULL_FILL_GAP);
      do
        wait_cycles(1);
      while (mmu.order_busy());
      read_count(count);
      read_records(first_read.size(), count - 1, records);
      first_read = {first_read, records};
      steps++;
      if (steps > FULL_RECORDS)
        break;
    end
    while (count < FULL_RECORDS - 1 && steps <= FULL_RECORDS) begin
      steps++;
      mmu.arm_injection(INJECT_BOGUS);
      while (mmu.injection_busy())
        wait_cycles(1);
      wait_cycles(16);
      read_count(count);
    end
    read_records(first_read.size(), count - 1, records);
    first_read = {first_read, records};
    expect_full(0, count);
    require(count == FULL_RECORDS - 1, "capture buffer one record short of full");
    $display("capture buffer at %0d records after %0d steps, cycle %0d", count, steps, cycle);

    // Two records wait together for the last place
    order_step(0, FULL_LEAD);
    read_count(count);
    expect_full(1, count);
    if (count < FULL_RECORDS)
      bench_error($sformatf("CAP_COUNT reads %0d after the filling step, expected %0d", count, FULL_RECORDS));
    read_records(FULL_RECORDS - 1, FULL_RECORDS - 1, records);
    first_read = {first_read, records};

    // Full buffer: holds around the returns of every gap, each step from a
    // cleared trigger
    clear_trigger();
    read_register(REG_FAILS, fails);
    for (int gap = 0; gap < ORDER_GAPS; gap++)
      for (int lead = FULL_LEAD_FIRST; lead <= FULL_LEAD_LAST; lead++) begin
        fails_before = fails;
        order_step(gap, lead);
        if (xtrig_out !== 1'b1)
          bench_error($sformatf("xtrig_out low after failures on a full buffer, gap %0d lead %0d", gap, lead));
        read_register(REG_FAILS, fails);
        if (fails - fails_before != 3)
          bench_error($sformatf("FAILS rose by %0d in a step of three failures on a full buffer", fails - fails_before));
        read_count(count);
        expect_full(1, count);
        clear_trigger();
      end

    quiesce();
    final_checks();

    // Every record as first read, all in order of return
    if (buffer_records.size() != FULL_RECORDS)
      bench_error($sformatf("%0d records read back from the full buffer", buffer_records.size()));
    foreach (first_read[index])
      if (index < buffer_records.size() && buffer_records[index][95:0] !== first_read[index][95:0])
        bench_error($sformatf("capture record %0d changed after the fill: tag %0d lane %0d stamp %04h, first read tag %0d lane %0d stamp %04h",
                              index, buffer_records[index].tag, buffer_records[index].lane,
                              buffer_records[index].return_stamp, first_read[index].tag,
                              first_read[index].lane, first_read[index].return_stamp));
    for (int index = 1; index < buffer_records.size(); index++) begin
      logic [15:0] later;
      later = buffer_records[index].return_stamp - buffer_records[index - 1].return_stamp;
      if (later[15] || later == 0 && !(buffer_records[index - 1].lane == 0 && buffer_records[index].lane == 1))
        bench_error($sformatf("capture record %0d (tag %0d, stamp %04h) written after record %0d (tag %0d, stamp %04h)",
                              index, buffer_records[index].tag, buffer_records[index].return_stamp,
                              index - 1, buffer_records[index - 1].tag, buffer_records[index - 1].return_stamp));
    end
    require(first_read.size() == FULL_RECORDS, "every record read as it arrived");
  endtask

  // ---- Kind bits of the returns ------------------------------------------------

  // Shares of returns with the other kind bit
  localparam int          KIND_FLIP_PERCENT          = 10;
  localparam int          KIND_FLIP_SCENARIO_PERCENT = 50;
  localparam int          RATE_FLIP_PERCENT          = 5;
  localparam int          PEAK_WINDOW                = 8192;
  localparam int          RATE_WINDOW                = 4096;

  // Barrier slots of the late translations, in cycles after the first return
  localparam int          LATE_OFFSET_FIRST          = 3;
  localparam int          LATE_OFFSET_LAST           = 7;

  // Barriers that return with kind bit 0 ahead of a translation of their
  // agent, each of which must fail, then the barrier scenarios with the other
  // kind bit on half of their returns and on a tenth of the rest. The order
  // and the verdicts follow the kinds in the table.
  task automatic run_barrier_kind();
    workload_t   load;
    logic [31:0] fails;
    logic [31:0] fails_before;
    load = default_workload();
    load.issue      = 40;
    load.barrier    = 64;
    load.limit      = 1;
    load.gap        = 8;
    mmu.latency_max = 12;
    bring_up(load);
    set_run(1, 1);
    wait_cycles(1000);

    // Late translations, every barrier slot and delay on both lanes
    read_register(REG_FAILS, fails_before);
    for (int lane = 0; lane < 2; lane++)
      for (int offset = LATE_OFFSET_FIRST; offset <= LATE_OFFSET_LAST; offset++)
        for (int delay = 1; delay <= 2; delay++) begin
          mmu.arm_late(cycle + 16, lane, offset, delay);
          do
            wait_cycles(1);
          while (mmu.late_busy());
          wait_cycles(16);
        end
    read_register(REG_FAILS, fails);
    $display("%0d barriers returned ahead of a translation of their agent, FAILS rose by %0d",
             mmu.late_barriers, fails - fails_before);
    require(mmu.late_barriers >= 16, "barriers returned ahead of a translation of their agent");
    if (fails - fails_before != mmu.late_barriers)
      bench_error($sformatf("FAILS rose by %0d over %0d barriers with kind bit 0 that returned ahead of a translation of their agent",
                            fails - fails_before, mmu.late_barriers));
    reference.check_counter(COUNT_FAILS, "FAILS after the late translations", fails);

    // Scenarios
    mmu.policy                     = POLICY_BARRIER;
    mmu.kind_flip_percent          = KIND_FLIP_PERCENT;
    mmu.kind_flip_scenario_percent = KIND_FLIP_SCENARIO_PERCENT;
    wait_cycles(2000);
    quiesce();
    $display("barrier scenarios %0d %0d %0d %0d, returns with the other kind bit %0d, %0d of them in scenarios",
             mmu.scenario_counts[0], mmu.scenario_counts[1], mmu.scenario_counts[2], mmu.scenario_counts[3],
             mmu.kind_flips, mmu.kind_flips_in_scenarios);
    for (int kind = 0; kind < 4; kind++)
      require(mmu.scenario_counts[kind] >= 5, $sformatf("five barrier scenarios of kind %0d", kind));
    require(mmu.kind_flips_in_scenarios >= 20, "scenario returns with the other kind bit");
    final_checks();
  endtask

  // Both rates of the throughput requirement with a share of the returns
  // carrying the other kind bit, first with no bank conflict and then on the
  // uniform workload with the generators at gap 12
  task automatic run_rate_kind();
    workload_t load;
    int        rate;
    load = default_workload();
    load.barrier            = 0;
    load.gen_enable         = 0;
    mmu.policy              = POLICY_PEAK;
    mmu.latency_min         = 12;
    mmu.latency_max         = 12;
    mmu.kind_flip_percent   = RATE_FLIP_PERCENT;
    bring_up(load);
    set_run(1, 0);
    wait_cycles(1000);
    measure_checks(PEAK_WINDOW, rate);
    $display("FIGURE peak_kind_checks_per_kcycle %0d", rate);
    if (rate < 2000)
      bench_error($sformatf("%0d checks per kcycle with no bank conflict and %0d%% other kind bits, below 2000",
                            rate, RATE_FLIP_PERCENT));

    // Uniform workload
    load = default_workload();
    load.gap                     = 8'd12;
    memory.address_ready_percent = 80;
    memory.data_ready_percent    = 80;
    memory.response_delay_max    = 8;
    mmu.policy                   = POLICY_RANDOM;
    mmu.latency_min              = 2;
    mmu.latency_max              = 40;
    mmu.completion_delay_max     = 40;
    write_register(REG_AGENT_CFG, {1'b0, load.limit, load.page_mask, load.barrier, load.issue});
    write_register(REG_GEN_CFG, {9'b0, load.gen_page_mask, load.gap, load.gen_enable});
    set_run(1, 1);
    wait_cycles(1000);
    measure_checks(RATE_WINDOW, rate);
    $display("FIGURE workload_kind_checks_per_kcycle %0d", rate);
    if (rate < 1500)
      bench_error($sformatf("%0d checks per kcycle on the random workload with %0d%% other kind bits, below 1500",
                            rate, RATE_FLIP_PERCENT));
    quiesce();
    require(mmu.kind_flips > 500, "returns with the other kind bit");
    final_checks();
  endtask

  // ---- Stopped agents ----------------------------------------------------------

  // Stops of test=stop_withdraw, in cycles
  localparam int          STOP_TRAFFIC               = 300;
  localparam int          STOP_HOLD                  = 50;
  localparam int          STOP_SETTLE                = 20;
  localparam int          STOP_AFTER                 = 100;
  localparam int          STOP_WATCH                 = 300;
  localparam int          PARTIAL_LEAST              = 8;
  localparam int          PARTIAL_DRAIN              = 2000;

  // Handshakes on both request lanes over a number of cycles. Only the
  // request shown at a port before the stop may be taken, once.
  task automatic watch_withdrawn(longint cycles, logic [95:0] shown[2], string way);
    int taken[2];
    taken = '{0, 0};
    repeat (cycles) begin
      wait_cycles(1);
      #(period_ns * 0.5);
      for (int lane = 0; lane < 2; lane++)
        if ((lane == 0 ? mmu_req0_valid && mmu_req0_ready : mmu_req1_valid && mmu_req1_ready) === 1'b1) begin
          logic [95:0] data;
          data = lane == 0 ? mmu_req0_data : mmu_req1_data;
          taken[lane]++;
          if (data !== shown[lane] || taken[lane] > 1)
            bench_error($sformatf("stop by %s: lane %0d handshook tag %0d agent %0d after the stop, only tag %0d was at the port",
                                  way, lane, data[9:0], data[15:11], shown[lane][9:0]));
        end
    end
  endtask

  // The ports are held until each shows a request, the agents are stopped
  // one of three ways, and the ports are held for a while longer
  task automatic stop_round(int way);
    string       names[3];
    logic [95:0] shown[2];
    logic [31:0] status;
    longint      stopped;
    names = '{"CTRL.agents_run", "AGENT_EN", "xtrig_stop"};
    if (way == 2) begin
      ctrl_shadow |= CTRL_XTRIG_STOP;
      write_ctrl(0);
    end
    wait_cycles(STOP_TRAFFIC);

    mmu.port_held = '{1, 1};
    wait_cycles(STOP_HOLD);
    #(period_ns * 0.5);
    require(mmu_req0_valid === 1'b1 && mmu_req1_valid === 1'b1, {"a request at both ports before the stop by ", names[way]});
    shown = '{mmu_req0_data, mmu_req1_data};

    case (way)
      0: set_run(0, 0);
      1: begin
        reference.agent_enable_changed(0);
        write_register(REG_AGENT_EN, 0);
      end
      default: begin
        pulse_xtrig_in();
        reference.agents_running(0);
      end
    endcase
    stopped = cycle;

    // The shown requests wait at the ports, so the agents are not parked
    wait_cycles(STOP_SETTLE);
    #(period_ns * 0.5);
    if (mmu_req0_valid !== 1'b1 || mmu_req1_valid !== 1'b1 || mmu_req0_data !== shown[0] || mmu_req1_data !== shown[1])
      bench_error($sformatf("stop by %s: a held request left its port before its handshake", names[way]));
    read_status(status);
    if (status[STATUS_AGENTS_PARKED] !== 1'b0)
      bench_error($sformatf("stop by %s: STATUS.agents_parked set while both ports still show a request", names[way]));
    wait_cycles(STOP_AFTER - (cycle - stopped));
    read_status(status);
    if (status[STATUS_AGENTS_PARKED] !== 1'b0)
      bench_error($sformatf("stop by %s: STATUS.agents_parked set %0d cycles after the stop with both requests at the ports",
                            names[way], cycle - stopped));

    mmu.port_held = '{0, 0};
    watch_withdrawn(STOP_WATCH, shown, names[way]);
    wait_status(STATUS_AGENTS_PARKED, 1, 2000, {"agents_parked after the stop by ", names[way]});

    // Running again
    case (way)
      0: set_run(1, 0);
      1: begin
        reference.agent_enable_changed((1 << NUM_AGENTS) - 1);
        write_register(REG_AGENT_EN, (1 << NUM_AGENTS) - 1);
      end
      default: begin
        ctrl_shadow &= ~CTRL_XTRIG_STOP;
        write_ctrl(0);
        reference.agents_running(1);
        clear_trigger();
      end
    endcase
  endtask

  // Stop of half the agents on each lane while both ports are held and the
  // port queues are full. The shown request of a stopped agent may still be
  // taken once, and no other request of a stopped agent is issued. The
  // running agents go on issuing, and once they are told to make no more
  // requests and every return is in, each must read as having nothing
  // outstanding in STATUS.agents_parked. A queued request of a running agent
  // that was dropped with the stopped ones would stay outstanding for good.
  task automatic partial_stop_round(workload_t load);
    logic [31:0] running;
    logic [31:0] status;
    logic [95:0] shown[2];
    int          taken[2];
    share_t      earlier;
    longint      start;
    running = '0;
    for (int agent = 0; agent < NUM_AGENTS; agent++)
      running[agent] = (agent % 4) inside {1, 2};
    wait_cycles(STOP_TRAFFIC);

    // Full queues behind held ports
    mmu.port_held = '{1, 1};
    wait_cycles(STOP_HOLD);
    #(period_ns * 0.5);
    require(mmu_req0_valid === 1'b1 && mmu_req1_valid === 1'b1, "a request at both ports before the partial stop");
    shown = '{mmu_req0_data, mmu_req1_data};
    reference.agent_enable_changed(running);
    write_register(REG_AGENT_EN, running);
    wait_cycles(STOP_SETTLE);

    // Released ports
    earlier = issue_snapshot();
    mmu.port_held = '{0, 0};
    taken = '{0, 0};
    repeat (STOP_WATCH) begin
      wait_cycles(1);
      #(period_ns * 0.5);
      for (int lane = 0; lane < 2; lane++)
        if ((lane == 0 ? mmu_req0_valid && mmu_req0_ready : mmu_req1_valid && mmu_req1_ready) === 1'b1) begin
          logic [95:0] data;
          data = lane == 0 ? mmu_req0_data : mmu_req1_data;
          if (!running[data[15:11]]) begin
            taken[lane]++;
            if (data !== shown[lane] || taken[lane] > 1)
              bench_error($sformatf("partial stop: lane %0d handshook tag %0d of stopped agent %0d, only tag %0d was at the port",
                                    lane, data[9:0], data[15:11], shown[lane][9:0]));
          end
        end
    end
    check_agent_shares(earlier, running, PARTIAL_LEAST, "after the partial stop");

    // No new requests, and every request of a running agent returns
    write_register(REG_AGENT_CFG, {1'b0, load.limit, load.page_mask, load.barrier, 8'd0});
    start = cycle;
    do begin
      wait_cycles(16);
      read_status(status);
    end while (status[STATUS_AGENTS_PARKED] !== 1'b1 && cycle - start < PARTIAL_DRAIN);
    if (status[STATUS_AGENTS_PARKED] !== 1'b1)
      bench_error($sformatf("partial stop: STATUS.agents_parked clear %0d cycles after AGENT_CFG stopped new requests, %0d requests outstanding in the bench",
                            cycle - start, reference.live_tags()));

    // Every agent again
    write_register(REG_AGENT_CFG, {1'b0, load.limit, load.page_mask, load.barrier, load.issue});
    reference.agent_enable_changed((1 << NUM_AGENTS) - 1);
    write_register(REG_AGENT_EN, (1 << NUM_AGENTS) - 1);
    earlier = issue_snapshot();
    wait_cycles(STOP_TRAFFIC);
    check_agent_shares(earlier, (1 << NUM_AGENTS) - 1, 1, "after the partial stop was lifted");
  endtask

  task automatic run_stop_withdraw();
    workload_t load;
    load = default_workload();
    load.barrier    = 0;
    load.gen_enable = 0;
    mmu.latency_max = 20;
    bring_up(load);
    set_run(1, 0);
    for (int way = 0; way < 3; way++)
      stop_round(way);
    partial_stop_round(load);
    quiesce(0);
    final_checks();
  endtask

  // ---- One agent stopped alone ---------------------------------------------------

  // Agents of test=stop_lone, three on each request lane, and the order in
  // which each is stopped alone
  localparam logic [31:0] LONE_ENABLE                = 32'h0000_003F;
  localparam int          LONE_ORDER[6]              = '{3, 2, 1, 5, 0, 4};
  localparam int          LONE_LEAST                 = 20;

  // One agent is stopped by its AGENT_EN bit while its lane's port is held
  // and the port queue is full. With three agents on the lane taking grants
  // in turn, the queue holds requests of the stopped agent and of both
  // others. Only the request at the port may still be taken for the stopped
  // agent, and it must be the first handshake after the port is released.
  // The others keep their queued requests, so once new requests stop and
  // every return is in, STATUS.agents_parked must read 1.
  task automatic lone_stop_round(workload_t load, int agent);
    logic [31:0] running;
    logic [31:0] status;
    logic [95:0] shown;
    int          lane;
    int          handshakes;
    int          taken;
    share_t      earlier;
    longint      start;
    lane    = agent % 2;
    running = LONE_ENABLE & ~(32'd1 << agent);
    wait_cycles(STOP_TRAFFIC);

    // Full queue behind the held port
    mmu.port_held[lane] = 1;
    wait_cycles(STOP_HOLD);
    #(period_ns * 0.5);
    require((lane == 0 ? mmu_req0_valid : mmu_req1_valid) === 1'b1,
            $sformatf("a request at port %0d before agent %0d stops", lane, agent));
    shown = lane == 0 ? mmu_req0_data : mmu_req1_data;
    reference.agent_enable_changed(running);
    write_register(REG_AGENT_EN, running);
    wait_cycles(STOP_SETTLE);
    #(period_ns * 0.5);
    if ((lane == 0 ? mmu_req0_valid : mmu_req1_valid) !== 1'b1
        || (lane == 0 ? mmu_req0_data : mmu_req1_data) !== shown)
      bench_error($sformatf("stop of agent %0d: the request held at port %0d left before its handshake", agent, lane));

    // Released port
    earlier = issue_snapshot();
    mmu.port_held[lane] = 0;
    handshakes = 0;
    taken      = 0;
    repeat (STOP_WATCH) begin
      wait_cycles(1);
      #(period_ns * 0.5);
      if ((lane == 0 ? mmu_req0_valid && mmu_req0_ready : mmu_req1_valid && mmu_req1_ready) === 1'b1) begin
        logic [95:0] data;
        data = lane == 0 ? mmu_req0_data : mmu_req1_data;
        handshakes++;
        if (handshakes == 1 && data !== shown)
          bench_error($sformatf("stop of agent %0d: port %0d handshook tag %0d first, tag %0d was held there",
                                agent, lane, data[9:0], shown[9:0]));
        if (int'(data[15:11]) == agent) begin
          taken++;
          if (data !== shown || taken > 1)
            bench_error($sformatf("stop of agent %0d: port %0d handshook its tag %0d after the stop, only tag %0d was at the port",
                                  agent, lane, data[9:0], shown[9:0]));
        end
      end
    end
    check_agent_shares(earlier, running, LONE_LEAST, $sformatf("after agent %0d stopped alone", agent));

    // No new requests, and every queued request of a running agent returns
    write_register(REG_AGENT_CFG, {1'b0, load.limit, load.page_mask, load.barrier, 8'd0});
    start = cycle;
    do begin
      wait_cycles(16);
      read_status(status);
    end while (status[STATUS_AGENTS_PARKED] !== 1'b1 && cycle - start < PARTIAL_DRAIN);
    if (status[STATUS_AGENTS_PARKED] !== 1'b1)
      bench_error($sformatf("stop of agent %0d: STATUS.agents_parked clear %0d cycles after AGENT_CFG stopped new requests, %0d requests outstanding in the bench",
                            agent, cycle - start, reference.live_tags()));

    // Every agent of the run again
    write_register(REG_AGENT_CFG, {1'b0, load.limit, load.page_mask, load.barrier, load.issue});
    reference.agent_enable_changed(LONE_ENABLE);
    write_register(REG_AGENT_EN, LONE_ENABLE);
  endtask

  task automatic run_stop_lone();
    workload_t load;
    load = default_workload();
    load.barrier      = 0;
    load.gen_enable   = 0;
    load.agent_enable = LONE_ENABLE;
    mmu.latency_max   = 20;
    bring_up(load);
    set_run(1, 0);
    foreach (LONE_ORDER[i])
      lone_stop_round(load, LONE_ORDER[i]);
    quiesce(0);
    final_checks();
  endtask

  // ---- Records of one lane -------------------------------------------------------

  // Bursts of test=capture_lane
  localparam int          BURST_SIZE                 = 4;
  localparam int          BURST_GAP_LAST             = 3;

  // Failing returns on one lane, BURST_SIZE of them at each gap, with the
  // other lane quiet and no CAP_INDEX write near them. Every record must be
  // kept, in the order of the returns.
  task automatic run_capture_lane();
    workload_t   load;
    capture_t    records[$];
    logic [31:0] fails;
    logic [31:0] fails_before;
    int          count;
    int          count_before;
    load = default_workload();
    load.issue      = 64;
    load.barrier    = 0;
    load.page_mask  = 11'h0FF;
    mmu.latency_max = 20;
    bring_up(load);
    set_run(1, 0);
    wait_cycles(1000);

    read_register(REG_FAILS, fails);
    read_count(count);
    for (int lane = 0; lane < 2; lane++)
      for (int gap = 1; gap <= BURST_GAP_LAST; gap++) begin
        fails_before = fails;
        count_before = count;
        mmu.arm_burst(cycle + 8, lane, gap, BURST_SIZE);
        do
          wait_cycles(1);
        while (mmu.burst_busy());
        wait_cycles(16);
        require(mmu.burst_tags.size() == BURST_SIZE, $sformatf("a burst of %0d on lane %0d at gap %0d", BURST_SIZE, lane, gap));
        for (int i = 1; i < mmu.burst_returned.size(); i++)
          require(mmu.burst_returned[i] == mmu.burst_returned[i - 1] + gap,
                  $sformatf("burst returns on lane %0d taken %0d cycles apart", lane, gap));

        read_register(REG_FAILS, fails);
        read_count(count);
        if (fails - fails_before != BURST_SIZE)
          bench_error($sformatf("FAILS rose by %0d in a burst of %0d failures on lane %0d at gap %0d",
                                fails - fails_before, BURST_SIZE, lane, gap));
        if (count - count_before != BURST_SIZE)
          bench_error($sformatf("CAP_COUNT rose by %0d in a burst of %0d failures on lane %0d at gap %0d",
                                count - count_before, BURST_SIZE, lane, gap));
        read_records(count_before, count - 1, records);
        foreach (records[i])
          if (i < mmu.burst_tags.size()
              && (records[i].tag != mmu.burst_tags[i] || records[i].lane != lane
                  || records[i].return_stamp != 16'(reference.stamp(mmu.burst_returned[i]))))
            bench_error($sformatf("capture record %0d is tag %0d lane %0d stamp %04h, expected return %0d of the burst on lane %0d at gap %0d (tag %0d stamp %04h)",
                                  count_before + i, records[i].tag, records[i].lane, records[i].return_stamp, i, lane, gap,
                                  mmu.burst_tags[i], 16'(reference.stamp(mmu.burst_returned[i]))));
        for (int i = 1; i < mmu.burst_tags.size(); i++)
          reference.expect_order(mmu.burst_tags[i - 1], lane, mmu.burst_returned[i - 1],
                                 mmu.burst_tags[i], lane, mmu.burst_returned[i]);
      end
    clear_trigger();

    quiesce(0);
    final_checks();
    require(reference.orders_seen >= 2 * BURST_GAP_LAST * (BURST_SIZE - 1), "records of every burst in the buffer");
  endtask

  // ---- Barriers with no bank conflict --------------------------------------------

  // Traffic of test=barrier_rate and test=barrier_latency, in cycles
  localparam int          FLOW_DEPTH                 = 400;
  localparam int          FLOW_FILL_LIMIT            = 4000;
  localparam int          FLOW_SETTLE                = 200;
  localparam int          FLOW_WINDOW                = 1000;
  localparam int          FLOW_FAILURES              = 16;
  localparam int          FLOW_FAILURE_GAP           = 80;
  localparam int          FLOW_FAILURE_WAIT          = 40;
  localparam int          FLOW_TRIGGER_BUDGET        = 7;

  // Every request is held until each request lane has FLOW_DEPTH waiting,
  // and from then on both return lanes take one in every cycle
  task automatic flow_bring_up();
    workload_t load;
    longint    start;
    load = default_workload();
    load.issue        = 8'd255;
    load.barrier      = 8'd16;
    load.page_mask    = 11'h7FF;
    load.limit        = 4'd0;
    load.gen_enable   = 4'h0;
    load.agent_enable = 32'h0000_0FFF;
    bring_up(load);
    mmu.start_flow(FLOW_DEPTH);
    set_run(1, 0);
    start = cycle;
    while (!mmu.flow_running && cycle - start < FLOW_FILL_LIMIT)
      wait_cycles(1);
    require(mmu.flow_running, $sformatf("%0d requests waiting on each request lane", FLOW_DEPTH));
    $display("flow: %0d and %0d requests held on request lanes 0 and 1 after %0d cycles",
             mmu.flow_waiting[0], mmu.flow_waiting[1], cycle - start);
    wait_cycles(FLOW_SETTLE);
  endtask

  task automatic run_barrier_rate();
    logic [31:0] fails_before;
    logic [31:0] fails;
    int          rate;
    flow_bring_up();
    read_register(REG_FAILS, fails_before);

    mmu.measure_flow(cycle + 1, cycle + FLOW_WINDOW);
    wait_cycles(FLOW_WINDOW + 2);
    rate = int'((mmu.flow_taken[0] + mmu.flow_taken[1]) * 1000 / FLOW_WINDOW);
    $display("FIGURE barrier_rate_checks_per_kcycle %0d", rate);
    $display("barrier_rate: lanes 0 and 1 took %0d and %0d returns in %0d cycles, %0d of them barriers, with %0d and %0d requests still held",
             mmu.flow_taken[0], mmu.flow_taken[1], FLOW_WINDOW, mmu.flow_barriers, mmu.flow_waiting[0], mmu.flow_waiting[1]);
    require(mmu.flow_presented[0] == FLOW_WINDOW && mmu.flow_presented[1] == FLOW_WINDOW,
            $sformatf("a return presented on both lanes in every cycle, %0d and %0d of %0d",
                      mmu.flow_presented[0], mmu.flow_presented[1], FLOW_WINDOW));
    require(mmu.flow_barriers > 0, "barriers among the returns");
    if (rate < 2000)
      bench_error($sformatf("barrier_rate: %0d returns taken per kcycle with %0d barriers and no bank conflict, below 2000 (lane 0 %0d, lane 1 %0d)",
                            rate, mmu.flow_barriers, mmu.flow_taken[0], mmu.flow_taken[1]));

    wait_cycles(32);
    read_register(REG_FAILS, fails);
    if (fails != fails_before)
      bench_error($sformatf("barrier_rate: FAILS rose by %0d with every return legal", fails - fails_before));
    quiesce(0);
    final_checks();
  endtask

  // A translation with an entry of no version of its page every
  // FLOW_FAILURE_GAP cycles on alternate lanes, in the traffic of
  // test=barrier_rate, with xtrig_out cleared after each
  task automatic run_barrier_latency();
    int     latencies[$];
    int     worst;
    int     over;
    longint armed;
    flow_bring_up();
    mmu.measure_flow(cycle + 1, cycle + FLOW_FAILURES * FLOW_FAILURE_GAP);

    for (int k = 0; k < FLOW_FAILURES; k++) begin
      armed = cycle;
      mmu.arm_flow_failure(k % 2);
      while (cycle - armed < FLOW_FAILURE_GAP
             && !(mmu.flow_failure_returned >= 0
                  && (mmu.flow_failure_rise >= 0 || cycle > mmu.flow_failure_returned + FLOW_FAILURE_WAIT)))
        wait_cycles(1);
      if (mmu.flow_failure_returned < 0) begin
        bench_error($sformatf("barrier_latency: failing translation %0d on lane %0d not taken", k, k % 2));
        continue;
      end
      require(mmu.flow_failure_quiet, $sformatf("xtrig_out low at the return of failing translation %0d", k));
      if (mmu.flow_failure_rise < 0)
        bench_error($sformatf("barrier_latency: xtrig_out still low %0d cycles after failing translation %0d (tag %0d, lane %0d)",
                              FLOW_FAILURE_WAIT, k, mmu.flow_failure_tag, k % 2));
      else begin
        latencies.push_back(int'(mmu.flow_failure_rise - mmu.flow_failure_returned));
        $display("barrier_latency: failure %0d tag %0d on lane %0d returned at stamp %0d, xtrig_out %0d cycles later",
                 k, mmu.flow_failure_tag, k % 2, reference.stamp(mmu.flow_failure_returned), latencies[$]);
      end
      clear_trigger();
      if (armed + FLOW_FAILURE_GAP > cycle)
        wait_cycles(armed + FLOW_FAILURE_GAP - cycle);
    end

    worst = -1;
    over  = 0;
    foreach (latencies[k]) begin
      if (latencies[k] > worst)
        worst = latencies[k];
      if (latencies[k] > FLOW_TRIGGER_BUDGET)
        over++;
    end
    $display("FIGURE barrier_trigger_latency_cycles %0d", worst);
    $display("barrier_latency: lanes 0 and 1 took %0d and %0d returns in %0d cycles, %0d of them barriers",
             mmu.flow_taken[0], mmu.flow_taken[1], FLOW_FAILURES * FLOW_FAILURE_GAP, mmu.flow_barriers);
    require(latencies.size() == FLOW_FAILURES, "a trigger latency for every failing translation");
    require(mmu.flow_barriers > 0, "barriers among the returns");
    if (over > 0)
      bench_error($sformatf("barrier_latency: xtrig_out rose up to %0d cycles after a failing translation with no bank conflict, above %0d, in %0d of %0d failures",
                            worst, FLOW_TRIGGER_BUDGET, over, latencies.size()));
    quiesce(0);
    final_checks();
  endtask

  // ---- Return at the bound in the intake queue -------------------------------------

  // Stamps of test=timeout_queue. The probe is issued in the last cycle of
  // timeout window 7 and returns at R - I = 2^14 - 1, and the scan of window
  // 7 starts with window 4 at stamp 49152.
  localparam longint      PROBE_ISSUE_STAMP          = 32767;
  localparam longint      PROBE_WATCH_CYCLES         = 3000;
  localparam longint      PROBE_COLLECT_STAMP        = 48400;
  localparam longint      PROBE_BURST_STAMP          = 49138;
  localparam longint      PROBE_RETURN_STAMP         = 49150;
  localparam longint      PROBE_SCAN_STAMP           = 49152;
  localparam longint      PROBE_VERDICT_CYCLES       = 200;

  task automatic read_outcome(output logic [31:0] values[6]);
    logic [11:0] addresses[6];
    addresses = '{REG_CHECKS, REG_FAILS, REG_STRAYS, REG_TIMEOUTS, REG_CAP_COUNT, REG_STATUS};
    foreach (addresses[i])
      read_register(addresses[i], values[i]);
  endtask

  task automatic run_timeout_queue();
    workload_t   load;
    logic [31:0] opening[6];
    logic [31:0] closing[6];
    capture_t    records[$];
    longint      issue_at;
    longint      burst_at;
    longint      return_at;
    longint      start;
    longint      settle_at;
    int          burst;
    load = default_workload();
    load.issue      = 8'd64;
    load.barrier    = 8'd0;
    load.page_mask  = 11'h7F8;
    load.gen_enable = 4'h0;
    mmu.latency_max = 20;
    bring_up(load);

    // Probe held at port 0 until the last cycle of its window
    issue_at  = reference.origin() + PROBE_ISSUE_STAMP;
    burst_at  = reference.origin() + PROBE_BURST_STAMP;
    return_at = reference.origin() + PROBE_RETURN_STAMP;
    mmu.arm_scan_probe(issue_at - PROBE_WATCH_CYCLES, issue_at, burst_at, return_at);
    wait_cycles(issue_at - PROBE_WATCH_CYCLES - cycle);
    set_run(1, 0);
    wait_cycles(issue_at + 2 - cycle);
    require(mmu.scan_probe_issued == issue_at, $sformatf("tag 0 issued on request lane 0 at stamp %0d", PROBE_ISSUE_STAMP));
    reference.return_in_bound[0] = 1;
    set_run(0, 0);

    // Barriers of the lane 1 agents, then their translations
    wait_cycles(reference.origin() + PROBE_COLLECT_STAMP - cycle);
    reference.agent_enable_changed(32'h0000_0AAA);
    write_register(REG_AGENT_EN, 32'h0000_0AAA);
    write_register(REG_AGENT_CFG, {1'b0, load.limit, load.page_mask, 8'd255, 8'd255});
    mmu.scan_probe_collecting = 1;
    set_run(1, 0);
    start = cycle;
    while (!mmu.scan_probe_collected() && cycle < burst_at - 400)
      wait_cycles(1);
    set_run(0, 0);
    mmu.scan_probe_collecting = 0;
    $display("timeout_queue: burst of %0d translations collected in %0d cycles",
             mmu.scan_probe_translations.size(), cycle - start);
    require(mmu.scan_probe_collected(), "a barrier of every lane 1 agent and the burst's translations");
    burst = NUM_AGENTS / 2 + mmu.scan_probe_translations.size();
    while (mmu.live_count > burst + 1 && cycle < burst_at - 200)
      wait_cycles(1);
    require(mmu.live_count == burst + 1, "nothing held but the burst and the probe");

    // Opening counts. A return counts in CHECKS at its verdict, several
    // cycles after its handshake, so CHECKS is read again until it holds
    // every earlier return the reference has judged.
    require(reference.counts[COUNT_CHECKS].may == 0, "every earlier return judged for certain");
    settle_at = cycle;
    do
      read_outcome(opening);
    while (opening[0] != 32'(reference.counts[COUNT_CHECKS].must) && cycle < burst_at - 100);
    $display("timeout_queue: earlier returns judged by stamp %0d, CHECKS %0d",
             reference.stamp(cycle), opening[0]);
    if (opening[0] != 32'(reference.counts[COUNT_CHECKS].must))
      bench_error($sformatf("timeout_queue: CHECKS reads %0d %0d cycles after the last return before the burst, expected %0d",
                            opening[0], cycle - settle_at, reference.counts[COUNT_CHECKS].must));

    wait_cycles(return_at + PROBE_VERDICT_CYCLES - cycle);
    read_outcome(closing);
    foreach (mmu.scan_probe_trace[i])
      $display("timeout_queue: stamp %0d%s", reference.stamp(mmu.scan_probe_trace_cycle[i]), mmu.scan_probe_trace[i]);
    require(mmu.scan_probe_taken.exists(0) && mmu.scan_probe_taken[0] == return_at,
            $sformatf("tag 0 taken on return lane 0 at stamp %0d, R - I = %0d", PROBE_RETURN_STAMP,
                      PROBE_RETURN_STAMP - PROBE_ISSUE_STAMP));
    require(mmu.scan_probe_taken.size() == burst + 1, "every return of the burst taken");
    $display("timeout_queue: probe issued at stamp %0d and taken at stamp %0d, scan from stamp %0d",
             reference.stamp(mmu.scan_probe_issued), reference.stamp(mmu.scan_probe_taken[0]), PROBE_SCAN_STAMP);
    $display("timeout_queue: CHECKS +%0d, FAILS +%0d, STRAYS +%0d, TIMEOUTS +%0d, CAP_COUNT +%0d, xtrig_out %0d",
             closing[0] - opening[0], closing[1] - opening[1], closing[2] - opening[2], closing[3] - opening[3],
             closing[4] - opening[4], closing[5][STATUS_XTRIG_OUT]);
    if (closing[4] > opening[4]) begin
      read_records(opening[4], closing[4] - 1, records);
      foreach (records[i])
        $display("timeout_queue: record reason %0d tag %0d lane %0d issue stamp %0d, stamp %0d",
                 records[i].reason, records[i].tag, records[i].lane, records[i].issue_stamp, records[i].return_stamp);
    end

    // The probe returned in bound, so it is judged and passes
    if (closing[3] != opening[3] || closing[1] != opening[1])
      bench_error($sformatf("timeout_queue: tag 0 returned at R - I = %0d was reported as a request timeout: TIMEOUTS +%0d, FAILS +%0d",
                            PROBE_RETURN_STAMP - PROBE_ISSUE_STAMP, closing[3] - opening[3], closing[1] - opening[1]));
    if (closing[2] != opening[2])
      bench_error($sformatf("timeout_queue: STRAYS rose by %0d, the return of tag 0 in bound was not judged",
                            closing[2] - opening[2]));
    if (closing[0] - opening[0] != burst + 1)
      bench_error($sformatf("timeout_queue: CHECKS rose by %0d over %0d returns", closing[0] - opening[0], burst + 1));
    if (closing[4] != opening[4])
      bench_error($sformatf("timeout_queue: %0d capture records written by legal returns", closing[4] - opening[4]));
    if (closing[5][STATUS_XTRIG_OUT] !== 1'b0)
      bench_error("timeout_queue: xtrig_out set by legal returns");
    quiesce(0);
    final_checks();
  endtask

  // ---- Barrier checked after a later translation's timeout ------------------------

  // Agent and stamps of test=barrier_timeout, relative to the start of the
  // timeout window in which the three kept requests are issued. The scan
  // that reports them starts five windows later. Requests of the other lane
  // are kept from shortly before the scan as its fillers.
  localparam int          ACROSS_AGENT               = 7;
  localparam logic [31:0] ACROSS_FILL_ENABLE         = 32'h0000_0555;
  localparam int          ACROSS_WINDOW              = 4096;
  localparam longint      ACROSS_COLLECT_FROM        = 64;
  localparam longint      ACROSS_COLLECT_LAST        = 3000;
  localparam longint      ACROSS_SCAN                = 5 * ACROSS_WINDOW;
  localparam longint      ACROSS_FILL_FROM           = ACROSS_SCAN - 700;
  localparam longint      ACROSS_FILL_TO             = ACROSS_SCAN - 300;
  localparam int          ACROSS_FILL_LEAST          = 16;
  localparam longint      ACROSS_SCAN_LAST           = ACROSS_SCAN + 3000;
  localparam int          ACROSS_VERDICT_CYCLES      = 64;

  function automatic bit stamp_before(logic [15:0] earlier, logic [15:0] later);
    logic [15:0] difference;
    difference = later - earlier;
    return difference != 0 && !difference[15];
  endfunction

  // An agent issues a translation, a barrier and a translation after the
  // barrier, and the MMU keeps all three past 2^14 cycles. The scan reports
  // the later translation first, and the barrier then returns ahead of the
  // earlier translation, before the scan reaches either of them, so both are
  // judged. The earlier translation is still outstanding when the barrier is
  // checked, and the barrier must fail, because the timeout of a translation
  // issued after it takes nothing off its count (TLBX Specification,
  // sections 8.6 and 8.9).
  //
  // The order in which the scan visits the tags is not specified. The tags
  // are chosen for a scan that goes up through the OAT banks, and the run
  // checks from the capture records that it reached its case.
  task automatic run_barrier_timeout();
    workload_t   load;
    capture_t    records[$];
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [15:0] reported_at;
    logic [15:0] barrier_at;
    longint      window;
    int          fillers_between;
    int          earlier;
    int          barrier;
    int          later;
    bit          later_reported;
    bit          kept_reported;
    bit          barrier_failed;
    load = default_workload();
    load.barrier      = 8'd32;
    load.limit        = 4'd2;
    load.gen_enable   = 4'h0;
    load.agent_enable = 32'd1 << ACROSS_AGENT;
    mmu.latency_max   = 20;
    bring_up(load);

    // Three requests kept early in a timeout window
    window = (reference.stamp(cycle) / ACROSS_WINDOW + 1) * ACROSS_WINDOW;
    wait_cycles(reference.origin() + window + ACROSS_COLLECT_FROM - cycle);
    mmu.arm_across(ACROSS_AGENT);
    set_run(1, 0);
    while (!mmu.across_held() && reference.stamp(cycle) < window + ACROSS_COLLECT_LAST)
      wait_cycles(1);
    set_run(0, 0);
    require(mmu.across_held(), $sformatf("a translation, a barrier and a later translation of agent %0d kept", ACROSS_AGENT));
    earlier = mmu.across_earlier;
    barrier = mmu.across_barrier;
    later   = mmu.across_later;
    reference.return_before_scan[earlier] = 1;
    reference.return_before_scan[barrier] = 1;
    $display("barrier_timeout: agent %0d kept tags %0d, barrier %0d and %0d, issued at stamps %0d, %0d and %0d",
             ACROSS_AGENT, earlier, barrier, later, reference.stamp(reference.oat[earlier].issued),
             reference.stamp(reference.oat[barrier].issued), reference.stamp(reference.oat[later].issued));
    require(reference.stamp(reference.oat[later].issued) < window + ACROSS_WINDOW, "the three requests in one timeout window");

    // Fillers of the other lane ahead of the scan
    wait_cycles(reference.origin() + window + ACROSS_FILL_FROM - cycle);
    reference.agent_enable_changed(ACROSS_FILL_ENABLE);
    write_register(REG_AGENT_EN, ACROSS_FILL_ENABLE);
    mmu.across_fill = 1;
    set_run(1, 0);
    wait_cycles(reference.origin() + window + ACROSS_FILL_TO - cycle);
    set_run(0, 0);
    fillers_between = 0;
    foreach (mmu.across_fillers[i])
      if (mmu.across_fillers[i] % 4 == ACROSS_AGENT % 2 + 1)
        fillers_between++;
    $display("barrier_timeout: %0d fillers kept, %0d of them in OAT bank %0d", mmu.across_fillers.size(),
             fillers_between, ACROSS_AGENT % 2 + 1);
    require(fillers_between >= ACROSS_FILL_LEAST, "fillers in the OAT bank between the kept tags");

    // Scan, then the barrier and the earlier translation
    read_register(REG_CAP_COUNT, count_before);
    while (!mmu.across_done() && reference.stamp(cycle) < window + ACROSS_SCAN_LAST)
      wait_cycles(1);
    require(mmu.across_done(), "xtrig_out raised by the scan, then the barrier and the earlier translation returned");
    wait_cycles(ACROSS_VERDICT_CYCLES);
    mmu.across_release();
    read_register(REG_CAP_COUNT, count_after);
    if (count_after > count_before)
      read_records(count_before, count_after - 1, records);

    barrier_at     = 16'(reference.stamp(mmu.across_returned[barrier]));
    later_reported = 0;
    kept_reported  = 0;
    barrier_failed = 0;
    foreach (records[i]) begin
      $display("barrier_timeout: record reason %0d tag %0d lane %0d issue stamp %0d, stamp %0d",
               records[i].reason, records[i].tag, records[i].lane, records[i].issue_stamp, records[i].return_stamp);
      if (records[i].reason == REASON_REQUEST_TIMEOUT && records[i].tag == later) begin
        later_reported = 1;
        reported_at    = records[i].return_stamp;
      end
      if (records[i].reason == REASON_REQUEST_TIMEOUT && (records[i].tag == barrier || records[i].tag == earlier))
        kept_reported = 1;
      if (records[i].reason == REASON_BARRIER_ORDER && records[i].tag == barrier)
        barrier_failed = 1;
    end
    require(later_reported && stamp_before(reported_at, barrier_at),
            $sformatf("the timeout of tag %0d reported before the barrier returned at stamp %0d", later, barrier_at));
    require(!kept_reported, "the barrier and the earlier translation returned before the scan reached them");
    if (!barrier_failed)
      bench_error($sformatf("barrier tag %0d of agent %0d returned ahead of tag %0d, issued before it, and passed after the timeout of tag %0d, issued after it",
                            barrier, ACROSS_AGENT, earlier, later));
    quiesce(0);
    final_checks();
  endtask

  // ---- Stray B responses close together ------------------------------------------

  // Stray returns of test=stray_burst that hold both lane slots, the cycle
  // of that stream in which the responses start, and the wait for the last
  // record
  localparam int          STRAY_LANE_TAGS            = 32;
  localparam int          STRAY_LANE_LEAD            = 10;
  localparam int          STRAY_SETTLE               = 64;

  // What becomes of the record of each response in a round
  typedef enum int {
    RECORD_KEPT,
    RECORD_DROPPED,
    RECORD_OPEN
  } record_fate_t;

  // The position of the first record of the given reason and detection stamp
  function automatic int record_position(capture_t records[$], logic [3:0] reason, logic [15:0] stamp);
    foreach (records[i])
      if (records[i].reason == reason && records[i].return_stamp == stamp)
        return i;
    return -1;
  endfunction

  // One round of stray B responses, one per ID, with their handshakes
  // spacing cycles apart and the fate of each record given. Every record
  // that is written must match its response, in handshake order and once.
  task automatic stray_round(string name, int ids[$], int spacing, record_fate_t fates[$], int lane_tags);
    memory_response_t taken[$];
    capture_t         records[$];
    bit               kept[$];
    logic [31:0]      strays_before;
    logic [31:0]      strays_after;
    logic [15:0]      detected[$];
    int               count_before;
    int               count_after;
    int               least;
    int               most;
    int               expected_before;
    int               lanes_before;
    int               lane_returns;
    int               written;
    int               next;
    longint           start;

    read_register(REG_STRAYS, strays_before);
    read_count(count_before);
    expected_before = reference.captures.size();
    lanes_before    = mmu.stray_returns.size();
    memory.strays_taken.delete();

    // Stray returns from the next cycle, then the responses
    wait_cycles(1);
    for (int i = 0; i < lane_tags; i++)
      mmu.queue_stray(10'h200 + i);
    start = cycle + (lane_tags > 0 ? 1 + STRAY_LANE_LEAD : 8);
    foreach (ids[i]) begin
      memory_response_t response;
      response = '{id: ids[i], response: 2'b00, due: start + i * spacing, handshake: -1};
      memory.stray_schedule.push_back(response);
    end
    while (memory.stray_schedule.size() > 0 || mmu.stray_tags.size() > 0 || mmu.presenting[0] || mmu.presenting[1])
      wait_cycles(1);
    wait_cycles(STRAY_SETTLE);

    // Handshakes in the planned cycles, with axi_bready high. A record's
    // stamp is that of its handshake plus 1 (TLBX Interface, section 3.5).
    taken        = memory.strays_taken;
    lane_returns = mmu.stray_returns.size() - lanes_before;
    require(taken.size() == ids.size(), $sformatf("%s: %0d responses taken", name, ids.size()));
    foreach (taken[i]) begin
      require(taken[i].handshake == taken[i].due,
              $sformatf("%s: response %0d taken in the cycle it was presented", name, i));
      detected.push_back(16'(reference.stamp(taken[i].handshake) + 1));
      kept.push_back(0);
    end
    require(lane_returns == lane_tags, $sformatf("%s: %0d stray returns taken", name, lane_tags));

    // Counts
    least = 0;
    most  = lane_tags;
    foreach (fates[i]) begin
      least += int'(fates[i] == RECORD_KEPT);
      most  += int'(fates[i] != RECORD_DROPPED);
    end
    read_register(REG_STRAYS, strays_after);
    read_count(count_after);
    if (strays_after - strays_before != ids.size() + lane_tags)
      bench_error($sformatf("%s: STRAYS rose by %0d, expected %0d", name, strays_after - strays_before,
                            ids.size() + lane_tags));
    if (count_after - count_before < least || count_after - count_before > most)
      bench_error($sformatf("%s: CAP_COUNT rose by %0d, expected %0d%s", name, count_after - count_before,
                            least, most > least ? $sformatf(" to %0d", most) : ""));

    // Records of the responses in handshake order, each at most once
    read_records(count_before, count_after - 1, records);
    next    = 0;
    written = 0;
    foreach (records[i]) begin
      int    match;
      string text;
      text = $sformatf("%s: capture %0d (reason %0d generator %0d stamp %04h)", name, count_before + i,
                       records[i].reason, records[i].generator, records[i].return_stamp);
      if (records[i].reason == REASON_STRAY_RETURN && lane_tags > 0)
        continue;
      if (records[i].reason != REASON_STRAY_RESPONSE) begin
        bench_error({text, ": not a record of a stray B response"});
        continue;
      end
      match = -1;
      for (int j = next; j < taken.size() && match < 0; j++)
        if (records[i].generator == 2'(taken[j].id) && records[i].return_stamp == detected[j])
          match = j;
      if (match < 0) begin
        string wanted;
        wanted = "";
        for (int j = next; j < taken.size(); j++)
          wanted = {wanted, $sformatf(" %0d/%04h", taken[j].id, detected[j])};
        bench_error({text, ": matches no later response, ID/stamp expected among", wanted});
        continue;
      end
      if (records[i].lane != 0 || records[i].tag != 0 || records[i].page != 0 || records[i].agent != 0
          || records[i].kind != 0 || records[i].status != 2'b00 || records[i].issue_stamp != 0
          || records[i].entry != 0)
        bench_error($sformatf("%s: lane %0d tag %0d page %0d agent %0d kind %0d status %0d issue %04h entry %07h, expected status OKAY and the rest zero",
                              text, records[i].lane, records[i].tag, records[i].page, records[i].agent,
                              records[i].kind, records[i].status, records[i].issue_stamp, records[i].entry));
      kept[match] = 1;
      next        = match + 1;
      written++;
    end
    foreach (taken[j]) begin
      if (!kept[j] && fates[j] == RECORD_KEPT)
        bench_error($sformatf("%s: no record of response %0d, ID %0d taken at stamp %04h, expected stamp %04h",
                              name, j, taken[j].id, 16'(reference.stamp(taken[j].handshake)), detected[j]));
      if (kept[j] && fates[j] == RECORD_DROPPED)
        bench_error($sformatf("%s: record of response %0d written, expected dropped behind the record of response %0d",
                              name, j, j - 1));
    end
    $display("- %s: %0d of %0d stray B responses captured", name, written, taken.size());

    // The first record must be written behind a lane record taken after the
    // second response, or the stream did not hold the shared input.
    if (lane_tags > 0 && kept[0]) begin
      int  first;
      bit  behind;
      first  = record_position(records, REASON_STRAY_RESPONSE, detected[0]);
      behind = 0;
      for (int i = 0; i < first; i++) begin
        logic [15:0] after;
        after = records[i].return_stamp - detected[1];
        if (records[i].reason == REASON_STRAY_RETURN && !after[15])
          behind = 1;
      end
      require(behind, $sformatf("%s: first record written behind a return taken after the second response", name));
    end

    // The scoreboard takes the exact stamps, and every record not bound to
    // be kept as optional
    next = 0;
    for (int i = expected_before; i < reference.captures.size(); i++)
      if (reference.captures[i].reason == REASON_STRAY_RESPONSE && next < taken.size()) begin
        reference.captures[i].stamp_low  = longint'(detected[next]);
        reference.captures[i].stamp_high = longint'(detected[next]);
        reference.captures[i].optional   = fates[next] != RECORD_KEPT;
        next++;
      end
  endtask

  // Initialized, parked and quiet, with stray returns and B responses captured
  task automatic stray_bring_up();
    workload_t load;
    load = default_workload();
    bring_up(load);
    wait_status(STATUS_GENS_PARKED, 1, 2000, "gens_parked");
    wait_status(STATUS_AGENTS_PARKED, 1, 2000, "agents_parked");
    require(memory.quiet(), "no write outstanding after initialization");
    set_capture_stray(1);
    expect_idle = 1;
  endtask

  // Stray B responses with nothing else going on, from a lone one to a burst
  // of four, then a pair that arrives while stray returns hold the lanes.
  // The writer holds one record and takes the next as the shared input takes
  // it (TLBX Interface, section 5.6), so the third of a burst finds the
  // second still held and is dropped. The fourth depends on the exact cycle
  // in which the shared input takes the second, and the second behind lane
  // records on how long they hold the input, so both are left open.
  task automatic run_stray_burst();
    stray_bring_up();
    stray_round("lone response",        '{2},          1, '{RECORD_KEPT}, 0);
    stray_round("back to back",         '{2, 1},       1, '{RECORD_KEPT, RECORD_KEPT}, 0);
    stray_round("back to back, one ID", '{3, 3},       1, '{RECORD_KEPT, RECORD_KEPT}, 0);
    stray_round("2 cycles apart",       '{0, 3},       2, '{RECORD_KEPT, RECORD_KEPT}, 0);
    stray_round("3 cycles apart",       '{1, 2},       3, '{RECORD_KEPT, RECORD_KEPT}, 0);
    stray_round("4 cycles apart",       '{2, 0},       4, '{RECORD_KEPT, RECORD_KEPT}, 0);
    stray_round("5 cycles apart",       '{3, 1},       5, '{RECORD_KEPT, RECORD_KEPT}, 0);
    stray_round("burst of 3",           '{0, 1, 2},    1, '{RECORD_KEPT, RECORD_KEPT, RECORD_DROPPED}, 0);
    stray_round("burst of 4",           '{3, 2, 1, 0}, 1, '{RECORD_KEPT, RECORD_KEPT, RECORD_DROPPED, RECORD_OPEN}, 0);
    stray_round("behind stray returns", '{1, 2},       1, '{RECORD_KEPT, RECORD_OPEN}, STRAY_LANE_TAGS);
    expect_idle = 0;
    final_checks();
  endtask

  // Four stray B responses two and then three cycles apart. With no record
  // of a return waiting, responses two or more cycles apart are all captured
  // (TLBX Interface, section 5.6).
  task automatic run_stray_train();
    stray_bring_up();
    stray_round("four 2 cycles apart",  '{0, 1, 2, 3}, 2, '{RECORD_KEPT, RECORD_KEPT, RECORD_KEPT, RECORD_KEPT}, 0);
    stray_round("four 3 cycles apart",  '{3, 2, 1, 0}, 3, '{RECORD_KEPT, RECORD_KEPT, RECORD_KEPT, RECORD_KEPT}, 0);
    expect_idle = 0;
    final_checks();
  endtask

  // ---- Turns of the update engine --------------------------------------------------

  // Completions of test=update_turn are held well inside the shootdown
  // timeout of 2^13 cycles. The gap lets all three retires of a round be
  // written before the first of the next history updates is asked for.
  localparam int          TURN_HOLD                  = 4000;
  localparam logic [7:0]  TURN_GAP                   = 8'd2;
  localparam int          TURN_LIMIT                 = 1000;
  localparam int          TURN_LEAD                  = 4;

  // Rounds as lead, early and late generator. The early one always comes
  // last in turn, and in the first four rounds it has the lower number.
  localparam int          TURN_ROUNDS[6][3]          = '{'{1, 0, 2}, '{2, 1, 3}, '{1, 0, 3},
                                                         '{2, 0, 3}, '{3, 2, 0}, '{0, 2, 1}};

  // The first waiting generator counted from the one above the last started
  function automatic int next_in_turn(int last, logic [3:0] waiting);
    for (int step = 1; step <= 4; step++)
      if (waiting[(last + step) % 4])
        return (last + step) % 4;
    return -1;
  endfunction

  task automatic wait_all_held(string phase);
    longint start;
    bit     held;
    start = cycle;
    do begin
      wait_cycles(1);
      held = memory.quiet();
      for (int g = 0; g < 4; g++)
        held &= mmu.shootdown_waiting(g);
    end while (!held && cycle - start < TURN_LIMIT);
    require(held, $sformatf("%s: every generator waiting for its completion", phase));
  endtask

  // All four generators wait for their completions. The lead's completion
  // comes first, and the early and the late one three and four cycles after
  // it. A retire is offered three cycles after its completion (TLBX
  // Specification, section 8.5), so the lead's finds the update engine idle
  // and the other two arrive while its read-modify-write runs. The engine
  // must take those two in turn from the one above the lead (section 9.2).
  // Every sequence ends with its retire and then the same gap, so the next
  // writes of the three generators reach AW in the order of their retires.
  // The fourth generator is completed after the writes.
  task automatic turn_round(int lead, int early, int late);
    string            name;
    int               ids[3];
    int               expected[3];
    longint           due[3];
    memory_address_t  writes[$];
    longint           start;
    string            seen;
    bit               wrong;
    int               rest;

    name = $sformatf("lead %0d, then %0d and %0d", lead, early, late);
    rest = 6 - lead - early - late;
    wait_all_held(name);

    ids         = '{lead, early, late};
    expected[0] = lead;
    expected[1] = next_in_turn(lead, 4'(1 << early) | 4'(1 << late));
    expected[2] = expected[1] == early ? late : early;

    // Completions in the planned cycles
    memory.addresses_taken.delete();
    memory.log_addresses = 1;
    foreach (ids[i]) begin
      due[i] = cycle + TURN_LEAD + (i == 0 ? 0 : i + 2);
      mmu.complete_from(ids[i], due[i]);
    end
    start = cycle;
    while (memory.addresses_taken.size() < 3 && cycle - start < TURN_LIMIT)
      wait_cycles(1);
    memory.log_addresses = 0;
    writes = memory.addresses_taken;
    foreach (ids[i])
      require(mmu.completion_taken[ids[i]] == due[i],
              $sformatf("%s: completion of generator %0d taken at cycle %0d", name, ids[i], due[i]));
    require(writes.size() >= 3, $sformatf("%s: three writes after the completions", name));

    // Writes in turn
    seen  = "";
    wrong = 0;
    foreach (writes[i]) begin
      seen = {seen, $sformatf(" %0d (page %0d)", writes[i].id, writes[i].page)};
      if (i < 3 && writes[i].id != expected[i])
        wrong = 1;
    end
    if (wrong)
      bench_error($sformatf("%s: writes from generators%s, expected %0d, %0d, %0d",
                            name, seen, expected[0], expected[1], expected[2]));
    else
      $display("- %s: writes from generators%s", name, seen);

    mmu.complete_from(rest, cycle + 1);
  endtask

  task automatic run_update_turn();
    workload_t load;
    load = default_workload();
    load.gap = TURN_GAP;
    bring_up(load);
    mmu.completion_delay_min = TURN_HOLD;
    mmu.completion_delay_max = TURN_HOLD;
    set_run(0, 1);
    foreach (TURN_ROUNDS[i])
      turn_round(TURN_ROUNDS[i][0], TURN_ROUNDS[i][1], TURN_ROUNDS[i][2]);

    // Everything held is let go
    wait_all_held("end");
    mmu.completion_delay_min = 2;
    mmu.completion_delay_max = 12;
    for (int g = 0; g < 4; g++)
      mmu.complete_from(g, cycle + 1);
    quiesce();
    final_checks();
  endtask

  // ---- Sequencer ---------------------------------------------------------------

  initial begin
    wait (lite != null);
    while (watchdog_cycles == 0 || cycle <= watchdog_cycles)
      wait_cycles(1000);
    bench_error($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    wait (lite != null);

    case (test_name)
      "aging":   watchdog_cycles = 150000;
      "expiry_bound":  watchdog_cycles = 60000;
      "scrub_load":    watchdog_cycles = 80000;
      "slot_expiry":   watchdog_cycles = 60000;
      "resets":  watchdog_cycles = 120000;
      "dropped": watchdog_cycles = 80000;
      "stall":   watchdog_cycles = 120000;
      "capture_full": watchdog_cycles = 120000;
      "barrier_kind":  watchdog_cycles = 60000;
      "rate_kind":     watchdog_cycles = 70000;
      "stop_withdraw": watchdog_cycles = 50000;
      "stop_lone":     watchdog_cycles = 60000;
      "barrier_timeout": watchdog_cycles = 80000;
      "capture_lane":  watchdog_cycles = 50000;
      default:   watchdog_cycles = 70000;
    endcase

    case (test_name)
      "cap_high_word": run_cap_high_word();
      "expiry_bound":  run_expiry_bound();
      "scrub_load":    run_scrub_load();
      "slot_expiry":   run_slot_expiry();
      "lite_cut":      run_lite_cut();
      "workload": run_workload();
      "peak":     run_peak();
      "stale":    run_stale();
      "parked":   run_parked();
      "resets":   run_resets();
      "aging":    run_aging();
      "bypass":   run_bypass();
      "barrier":  run_barrier();
      "stray":    run_stray();
      "berr":     run_berr();
      "dropped":  run_dropped();
      "regs":     run_regs();
      "stall":    run_stall();
      "capture_order": run_capture_order();
      "capture_full":  run_capture_full();
      "barrier_kind":  run_barrier_kind();
      "rate_kind":     run_rate_kind();
      "stop_withdraw": run_stop_withdraw();
      "stop_lone":     run_stop_lone();
      "capture_lane":  run_capture_lane();
      "barrier_rate":  run_barrier_rate();
      "barrier_latency": run_barrier_latency();
      "timeout_queue": run_timeout_queue();
      "barrier_timeout": run_barrier_timeout();
      "stray_burst":   run_stray_burst();
      "stray_train":   run_stray_train();
      "update_turn":   run_update_turn();
      default:    bench_error({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
