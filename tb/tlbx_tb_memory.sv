// ============================================================================
// tlbx_tb_memory.sv  Page table memory on the AXI4 write port
// ============================================================================

`timescale 1ns/1ps

package tlbx_tb_memory_pkg;

  import tlbx_pkg::*;
  import tlbx_tb_pkg::*;

  typedef struct {
    int           page;
    int           id;
    entry_t       entry;
    bit           error;
    longint       written;
  } memory_commit_t;

  typedef struct {
    int           id;
    logic [1:0]   response;
    longint       due;
    longint       handshake;
  } memory_response_t;

  typedef struct {
    int           id;
    int           page;
    longint       handshake;
  } memory_address_t;

  class memory_model;

    // ---- Outputs -------------------------------------------------------------

    logic         awready = 0;
    logic         wready  = 0;
    logic         bvalid  = 0;
    logic [1:0]   bid     = 0;
    logic [1:0]   bresp   = 0;

    // ---- Settings ------------------------------------------------------------

    int           address_ready_percent = 100;
    int           data_ready_percent    = 100;
    int           response_delay_min    = 1;
    int           response_delay_max    = 3;
    logic [39:0]  pt_base               = 0;

    // One write answered SLVERR when armed, optionally only for one page
    bit           error_armed           = 0;
    int           error_page            = -1;
    bit           stray_armed           = 0;
    int           stray_id              = 0;

    // ---- State ---------------------------------------------------------------

    entry_t             table_entry[2048];
    bit                 table_known[2048];
    logic [39:0]        address_queue_addr[$];
    int                 address_queue_id[$];
    logic [127:0]       data_queue[$];
    logic [15:0]        strobe_queue[$];
    memory_response_t   responses[$];
    memory_commit_t     commits[$];
    bit                 presenting_stray     = 0;
    bit                 presenting_scheduled = 0;
    bit                 aw_waiting           = 0;
    bit                 w_waiting            = 0;
    logic [41:0]        aw_held;
    logic [127:0]       w_held;
    int                 errors_sent          = 0;

    // Stray B responses presented from set cycles, and their handshakes
    memory_response_t   stray_schedule[$];
    memory_response_t   strays_taken[$];

    // Address handshakes in order, kept while logging is on
    bit                 log_addresses = 0;
    memory_address_t    addresses_taken[$];

    function new();
      foreach (table_known[page])
        table_known[page] = 0;
    endfunction

    function bit quiet();
      return address_queue_addr.size() == 0 && data_queue.size() == 0
          && responses.size() == 0 && stray_schedule.size() == 0 && !bvalid;
    endfunction

    // ---- Drive ---------------------------------------------------------------

    function void drive(port_sample_t s);
      if (!s.rst_n) begin
        awready = 0;
        wready  = 0;
        bvalid  = 0;
        return;
      end

      awready = chance(address_ready_percent);
      wready  = chance(data_ready_percent);

      if (bvalid)
        return;
      if (stray_armed) begin
        stray_armed      = 0;
        presenting_stray = 1;
        bvalid           = 1;
        bid              = stray_id[1:0];
        bresp            = 2'b00;
      end else if (stray_schedule.size() > 0 && stray_schedule[0].due <= cycle) begin
        presenting_stray     = 1;
        presenting_scheduled = 1;
        bvalid               = 1;
        bid                  = stray_schedule[0].id[1:0];
        bresp                = stray_schedule[0].response;
      end else if (responses.size() > 0 && responses[0].due <= cycle) begin
        bvalid = 1;
        bid    = responses[0].id[1:0];
        bresp  = responses[0].response;
      end
    endfunction

    // ---- Sample --------------------------------------------------------------

    function void sample(port_sample_t s);
      logic [41:0] aw_now;

      // The mesh stop leaves reset with nothing accepted
      if (!s.rst_n) begin
        address_queue_addr.delete();
        address_queue_id.delete();
        data_queue.delete();
        strobe_queue.delete();
        responses.delete();
        stray_schedule.delete();
        presenting_stray     = 0;
        presenting_scheduled = 0;
        aw_waiting           = 0;
        w_waiting            = 0;
        return;
      end

      // Valid held with a stable payload until the handshake
      aw_now = {s.awid, s.awaddr};
      if (aw_waiting && !(s.awvalid && aw_now == aw_held))
        bench_error("axi_awvalid or its payload changed before the handshake");
      if (w_waiting && !(s.wvalid && s.wdata == w_held))
        bench_error("axi_wvalid or its payload changed before the handshake");
      if (s.awvalid && !aw_waiting && !w_waiting && !s.wvalid && data_queue.size() == 0)
        bench_error("axi_awvalid presented without axi_wvalid");
      if (s.wvalid && !w_waiting && !aw_waiting && !s.awvalid && address_queue_addr.size() == 0)
        bench_error("axi_wvalid presented without axi_awvalid");
      aw_waiting = s.awvalid && !awready;
      w_waiting  = s.wvalid && !wready;
      aw_held    = aw_now;
      w_held     = s.wdata;

      // Handshakes
      if (s.awvalid && awready) begin
        if (s.awlen !== 8'd0 || s.awsize !== 3'd3 || s.awburst !== 2'b01)
          bench_error($sformatf("AW len %0d size %0d burst %0d, expected 0, 3, INCR",
                                s.awlen, s.awsize, s.awburst));
        address_queue_addr.push_back(s.awaddr);
        address_queue_id.push_back(int'(s.awid));
        if (log_addresses) begin
          logic [39:0] offset;
          offset = s.awaddr - pt_base;
          addresses_taken.push_back('{id: int'(s.awid), page: int'(offset[13:3]), handshake: cycle});
        end
      end
      if (s.wvalid && wready) begin
        if (s.wlast !== 1'b1)
          bench_error("axi_wlast low on a single-beat write");
        data_queue.push_back(s.wdata);
        strobe_queue.push_back(s.wstrb);
      end

      while (address_queue_addr.size() > 0 && data_queue.size() > 0)
        commit(address_queue_addr.pop_front(), address_queue_id.pop_front(),
               data_queue.pop_front(), strobe_queue.pop_front());

      if (bvalid && s.bready) begin
        if (presenting_scheduled) begin
          memory_response_t taken;
          taken           = stray_schedule.pop_front();
          taken.handshake = cycle;
          strays_taken.push_back(taken);
          presenting_scheduled = 0;
          presenting_stray     = 0;
        end else if (presenting_stray)
          presenting_stray = 0;
        else
          void'(responses.pop_front());
        bvalid = 0;
      end
    endfunction

    // ---- Write ---------------------------------------------------------------

    function void commit(logic [39:0] address, int id, logic [127:0] data, logic [15:0] strobe);
      memory_commit_t   record;
      memory_response_t response;
      logic [39:0]      offset;
      logic [63:0]      pte;
      logic [15:0]      expected_strobe;

      offset = address - pt_base;
      pte    = address[3] ? data[127:64] : data[63:0];
      expected_strobe = address[3] ? 16'hFF00 : 16'h00FF;
      if (address[2:0] != 0 || offset >= 40'd16384) begin
        bench_error($sformatf("AXI write to %010h outside the page table at %010h", address, pt_base));
        record.page = -1;
      end else begin
        record.page = int'(offset[13:3]);
      end
      if (strobe !== expected_strobe)
        bench_error($sformatf("axi_wstrb %04h for address %010h, expected %04h", strobe, address, expected_strobe));
      if (pte[63:28] != 0)
        bench_error($sformatf("PTE bits 63:28 not zero: %016h", pte));

      record.id      = id;
      record.entry   = entry_t'(pte[27:0]);
      record.written = cycle;
      record.error   = error_armed && (error_page < 0 || error_page == record.page);
      if (record.error) begin
        error_armed = 0;
        errors_sent++;
      end else if (record.page >= 0) begin
        table_entry[record.page] = record.entry;
        table_known[record.page] = 1;
      end
      commits.push_back(record);

      response.id        = id;
      response.response  = record.error ? 2'b10 : 2'b00;
      response.due       = cycle + random_range(response_delay_min, response_delay_max);
      response.handshake = -1;
      responses.push_back(response);
    endfunction

  endclass

endpackage
