// ============================================================================
// scan_shift_tb.sv  Shift test through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 12;
  localparam int EXTRA      = 256;
  localparam int MAX_CYCLES = 8192;

  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int length   [CHAINS];
  bit inverted [CHAINS];
  bit sent     [CHAINS][MAX_CYCLES];
  int compared [CHAINS];
  int failed   [CHAINS];

  // ---- Design in shift ------------------------------------------------------

  tlbx dut (
    .core_clk           (1'b0),
    .rst_n              (1'b0),
    .rst_lite_n         (1'b0),
    .mmu_req0_ready     (1'b0),
    .mmu_req1_ready     (1'b0),
    .mmu_rsp0_valid     (1'b0),
    .mmu_rsp1_valid     (1'b0),
    .mmu_rsp0_data      ('0),
    .mmu_rsp1_data      ('0),
    .mmu_inv_ready      (1'b0),
    .mmu_inv_done_valid (1'b0),
    .mmu_inv_done_id    ('0),
    .xtrig_in           (1'b0),
    .axi_awready        (1'b0),
    .axi_wready         (1'b0),
    .axi_bvalid         (1'b0),
    .axi_bid            ('0),
    .axi_bresp          ('0),
    .lite_awvalid       (1'b0),
    .lite_awaddr        ('0),
    .lite_wvalid        (1'b0),
    .lite_wdata         ('0),
    .lite_wstrb         ('0),
    .lite_bready        (1'b0),
    .lite_arvalid       (1'b0),
    .lite_araddr        ('0),
    .lite_rready        (1'b0),
    .scan_clk           (scan_clk),
    .scan_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ---- Scan clock, 100 MHz --------------------------------------------------

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
  end

  // ---- Chain description ----------------------------------------------------

  task automatic read_chains(input string path);
    int    handle;
    string line;
    string port_in;
    string port_out;
    int    chain;
    int    chain_length;
    int    lockups;
    int    chain_inverted;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN FAIL: cannot read %s", path);
      $finish;
    end
    while ($fgets(line, handle) > 0) begin
      if ($sscanf(line, "chain %d %s %s %d %d %d", chain, port_in, port_out,
                  chain_length, lockups, chain_inverted) == 6 && chain >= 0 && chain < CHAINS) begin
        length[chain]   = chain_length;
        inverted[chain] = chain_inverted[0];
      end
    end
    $fclose(handle);
  endtask

  // ---- Shift and compare ----------------------------------------------------

  initial begin
    string path;
    int    seed;
    int    longest;
    int    cycles;
    int    total_compared;
    int    total_failed;

    scan_in = '0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    read_chains(path);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] <= 0) begin
        $display("SCAN FAIL: chain %0d missing from %s", i, path);
        $finish;
      end
      longest = (length[i] > longest) ? length[i] : longest;
    end
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // After n rising edges, scan_out[i] holds the bit sent length[i] edges
    // earlier, inverted once for each flop.
    for (int n = 0; n < cycles; n++) begin
      if (n > 0) begin
        @(negedge scan_clk);
      end
      for (int i = 0; i < CHAINS; i++) begin
        if (n >= length[i]) begin
          compared[i]++;
          if (scan_out[i] !== (sent[i][n - length[i]] ^ inverted[i])) begin
            failed[i]++;
          end
        end
        sent[i][n] = 1'($urandom);
      end
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = sent[i][n];
      end
    end

    // ---- Verdict ------------------------------------------------------------

    total_compared = 0;
    total_failed   = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %2d  length %4d  inverted %0d  compared %4d  mismatches %4d",
               i, length[i], inverted[i], compared[i], failed[i]);
      total_compared += compared[i];
      total_failed   += failed[i];
    end
    if (total_failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d cycles, %0d bits compared", CHAINS, cycles, total_compared);
    end else begin
      $display("SCAN FAIL: %0d of %0d bits mismatched", total_failed, total_compared);
    end
    $finish;
  end

endmodule
