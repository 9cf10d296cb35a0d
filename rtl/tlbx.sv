// ============================================================================
// tlbx.sv  TLB shootdown race exerciser, top level
// ============================================================================

module tlbx
  import tlbx_pkg::*;
(
  // Clock and resets
  input  logic           core_clk,
  input  logic           rst_n,
  input  logic           rst_lite_n,

  // MMU request lanes
  output logic           mmu_req0_valid,
  input  logic           mmu_req0_ready,
  output logic [95:0]    mmu_req0_data,
  output logic           mmu_req1_valid,
  input  logic           mmu_req1_ready,
  output logic [95:0]    mmu_req1_data,

  // MMU return lanes
  input  logic           mmu_rsp0_valid,
  output logic           mmu_rsp0_ready,
  input  logic [79:0]    mmu_rsp0_data,
  input  logic           mmu_rsp1_valid,
  output logic           mmu_rsp1_ready,
  input  logic [79:0]    mmu_rsp1_data,

  // MMU invalidation
  output logic           mmu_inv_valid,
  input  logic           mmu_inv_ready,
  output logic [63:0]    mmu_inv_data,
  input  logic           mmu_inv_done_valid,
  output logic           mmu_inv_done_ready,
  input  logic [1:0]     mmu_inv_done_id,

  // Cross-trigger
  output logic           xtrig_out,
  input  logic           xtrig_in,

  // AXI4 write master
  output logic           axi_awvalid,
  input  logic           axi_awready,
  output logic [1:0]     axi_awid,
  output logic [39:0]    axi_awaddr,
  output logic [7:0]     axi_awlen,
  output logic [2:0]     axi_awsize,
  output logic [1:0]     axi_awburst,
  output logic           axi_wvalid,
  input  logic           axi_wready,
  output logic [127:0]   axi_wdata,
  output logic [15:0]    axi_wstrb,
  output logic           axi_wlast,
  input  logic           axi_bvalid,
  output logic           axi_bready,
  input  logic [1:0]     axi_bid,
  input  logic [1:0]     axi_bresp,

  // AXI4-Lite slave
  input  logic           lite_awvalid,
  output logic           lite_awready,
  input  logic [11:0]    lite_awaddr,
  input  logic           lite_wvalid,
  output logic           lite_wready,
  input  logic [31:0]    lite_wdata,
  input  logic [3:0]     lite_wstrb,
  output logic           lite_bvalid,
  input  logic           lite_bready,
  output logic [1:0]     lite_bresp,
  input  logic           lite_arvalid,
  output logic           lite_arready,
  input  logic [11:0]    lite_araddr,
  output logic           lite_rvalid,
  input  logic           lite_rready,
  output logic [31:0]    lite_rdata,
  output logic [1:0]     lite_rresp,
  output logic           core_lite_phase,

  // Scan
  input  logic           scan_clk,
  input  logic           scan_mode,
  input  logic           scan_en,
  input  logic [11:0]    scan_in,
  output logic [11:0]    scan_out
);

  // ---- Clocks and resets --------------------------------------------------

  logic                      clk;
  logic                      reset;
  logic                      axi_port_reset;
  logic                      mmu_port_reset;
  logic                      inv_port_reset;
  logic                      lite_clk;
  logic                      lite_reset;
  logic                      core_lite_reset;
  logic [NUM_AGENTS-1:0]     agent_gclk;
  logic [NUM_GENERATORS-1:0] generator_gclk;
  logic                      check_gclk;
  logic                      update_gclk;
  logic                      capture_gclk;

  logic [NUM_AGENTS-1:0]     agent_wake;
  logic [NUM_GENERATORS-1:0] generator_wake;
  logic                      check_wake;
  logic [NUM_LANES-1:0]      lane_wake;
  logic                      oat_wake;
  logic                      agents_active;
  logic                      requests_pending;
  logic                      update_wake;
  logic                      capture_wake;

  assign check_wake = (|lane_wake) || oat_wake || agents_active;

  tlbx_clocks u_clocks (
    .core_clk        (core_clk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .rst_lite_n      (rst_lite_n),
    .agent_wake      (agent_wake),
    .generator_wake  (generator_wake),
    .check_wake      (check_wake),
    .update_wake     (update_wake),
    .capture_wake    (capture_wake),
    .clk             (clk),
    .reset           (reset),
    .lite_clk        (lite_clk),
    .lite_reset      (lite_reset),
    .core_lite_reset (core_lite_reset),
    .core_lite_phase (core_lite_phase),
    .axi_port_reset  (axi_port_reset),
    .mmu_port_reset  (mmu_port_reset),
    .inv_port_reset  (inv_port_reset),
    .agent_gclk      (agent_gclk),
    .generator_gclk  (generator_gclk),
    .check_gclk      (check_gclk),
    .update_gclk     (update_gclk),
    .capture_gclk    (capture_gclk)
  );

  // ---- Registers and control ----------------------------------------------

  logic                       write_request;
  logic [11:2]                write_addr;
  logic [31:0]                write_data;
  logic [3:0]                 write_strb;
  logic                       write_ack;
  logic                       read_request;
  logic [11:2]                read_addr;
  logic                       read_ack;
  logic [31:0]                read_data;

  logic                       lite_awready_q;
  logic                       lite_wready_q;
  logic                       lite_bvalid_q;
  logic                       lite_arready_q;
  logic                       lite_rvalid_q;

  tlbx_lite_slave u_lite_slave (
    .clk           (lite_clk),
    .reset         (lite_reset),
    .request_reset (core_lite_reset),
    .lite_awvalid  (lite_awvalid),
    .lite_awready  (lite_awready_q),
    .lite_awaddr   (lite_awaddr[11:2]),
    .lite_wvalid   (lite_wvalid),
    .lite_wready   (lite_wready_q),
    .lite_wdata    (lite_wdata),
    .lite_wstrb    (lite_wstrb),
    .lite_bvalid   (lite_bvalid_q),
    .lite_bready   (lite_bready),
    .lite_arvalid  (lite_arvalid),
    .lite_arready  (lite_arready_q),
    .lite_araddr   (lite_araddr[11:2]),
    .lite_rvalid   (lite_rvalid_q),
    .lite_rready   (lite_rready),
    .lite_rdata    (lite_rdata),
    .write_request (write_request),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_strb    (write_strb),
    .write_ack     (write_ack),
    .read_request  (read_request),
    .read_addr     (read_addr),
    .read_ack      (read_ack),
    .read_data     (read_data)
  );

  assign lite_awready = lite_awready_q && !lite_reset;
  assign lite_wready  = lite_wready_q && !lite_reset;
  assign lite_bvalid  = lite_bvalid_q && !lite_reset;
  assign lite_arready = lite_arready_q && !lite_reset;
  assign lite_rvalid  = lite_rvalid_q && !lite_reset;
  assign lite_bresp   = 2'b00;
  assign lite_rresp   = 2'b00;

  logic                       agents_run;
  logic                       gens_run;
  logic                       xtrig_stop;
  logic                       capture_stray;
  logic                       xtrig_clear;
  logic [AXI_ADDR_BITS-1:3]   pt_base;
  logic [ASID_BITS-1:0]       asid;
  logic [VPN_HI_BITS-1:0]     vpn_hi;
  logic [NUM_AGENTS-1:0]      agent_enable;
  logic [31:0]                agent_cfg;
  logic [NUM_GENERATORS-1:0]  gen_enable;
  logic [7:0]                 gen_gap;
  logic [PAGE_BITS-1:0]       gen_page_mask;
  logic [31:0]                seed;
  logic                       seed_load;
  logic [NUM_GENERATORS-1:0]  init_request;
  logic [NUM_GENERATORS-1:0]  gen_init_busy;
  logic [NUM_GENERATORS-1:0]  gen_init_done;
  logic                       init_done;

  logic [STAMP_BITS-1:0]      now;
  logic                       ready;
  logic                       xtrig_in_seen;
  logic                       agents_go;
  logic                       gens_go;
  logic                       agents_parked;
  logic                       gens_parked;
  logic [NUM_AGENTS-1:0]      agent_parked;
  logic [NUM_GENERATORS-1:0]  generator_parked;

  logic [7:0]                 cap_index;
  logic                       cap_index_write;
  capture_t                   cap_data;
  logic [8:0]                 cap_count;
  logic                       cap_full;

  logic [NUM_LANES-1:0]       ev_check;
  logic [NUM_LANES-1:0]       ev_fail;
  logic [NUM_LANES-1:0]       ev_stray_return;
  logic                       ev_stray_response;
  logic                       ev_stray_completion;
  logic [NUM_LANES-1:0]       ev_unchecked;
  logic [NUM_GENERATORS-1:0]  ev_berr;
  logic                       ev_request_timeout;
  logic [NUM_GENERATORS-1:0]  ev_shootdown_timeout;
  logic [NUM_GENERATORS-1:0]  ev_mutation;
  logic [NUM_LANES-1:0]       issued_valid;

  tlbx_regs u_regs (
    .clk                  (clk),
    .reset                (reset),
    .now                  (now),
    .core_lite_reset      (core_lite_reset),
    .write_request        (write_request),
    .write_addr           (write_addr),
    .write_data           (write_data),
    .write_strb           (write_strb),
    .write_ack            (write_ack),
    .read_request         (read_request),
    .read_addr            (read_addr),
    .read_ack             (read_ack),
    .read_data            (read_data),
    .agents_run           (agents_run),
    .gens_run             (gens_run),
    .xtrig_stop           (xtrig_stop),
    .capture_stray        (capture_stray),
    .xtrig_clear          (xtrig_clear),
    .pt_base              (pt_base),
    .asid                 (asid),
    .vpn_hi               (vpn_hi),
    .agent_enable         (agent_enable),
    .agent_cfg            (agent_cfg),
    .gen_enable           (gen_enable),
    .gen_gap              (gen_gap),
    .gen_page_mask        (gen_page_mask),
    .seed                 (seed),
    .seed_load            (seed_load),
    .init_request         (init_request),
    .gen_init_busy        (gen_init_busy),
    .gen_init_done        (gen_init_done),
    .init_done            (init_done),
    .xtrig_out            (xtrig_out),
    .xtrig_in_seen        (xtrig_in_seen),
    .ready                (ready),
    .agents_parked        (agents_parked),
    .gens_parked          (gens_parked),
    .cap_index            (cap_index),
    .cap_index_write      (cap_index_write),
    .cap_data             (cap_data),
    .cap_count            (cap_count),
    .cap_full             (cap_full),
    .ev_check             (ev_check),
    .ev_fail              (ev_fail),
    .ev_stray_return      (ev_stray_return),
    .ev_stray_response    (ev_stray_response),
    .ev_stray_completion  (ev_stray_completion),
    .ev_unchecked         (ev_unchecked),
    .ev_berr              (ev_berr),
    .ev_request_timeout   (ev_request_timeout),
    .ev_shootdown_timeout (ev_shootdown_timeout),
    .ev_mutation          (ev_mutation),
    .ev_issued            (issued_valid)
  );

  logic shootdowns_open;

  tlbx_idle u_idle (
    .clk              (clk),
    .reset            (reset),
    .agents_run       (agents_run),
    .gens_run         (gens_run),
    .xtrig_stop       (xtrig_stop),
    .xtrig_clear      (xtrig_clear),
    .init_done        (init_done),
    .xtrig_in         (xtrig_in),
    .agent_parked     (agent_parked),
    .generator_parked (generator_parked),
    .now              (now),
    .ready            (ready),
    .shootdowns_open  (shootdowns_open),
    .xtrig_in_seen    (xtrig_in_seen),
    .agents_go        (agents_go),
    .gens_go          (gens_go),
    .agents_parked    (agents_parked),
    .gens_parked      (gens_parked)
  );

  // ---- Request side -------------------------------------------------------

  logic [NUM_AGENTS-1:0]                agent_req_valid;
  logic [NUM_AGENTS-1:0]                agent_req_kind;
  logic [NUM_AGENTS-1:0][PAGE_BITS-1:0] agent_req_page;
  logic [NUM_AGENTS-1:0][1:0]           agent_req_access;
  logic [NUM_AGENTS-1:0]                agent_req_grant;
  logic [NUM_AGENTS-1:0]                agent_req_waiting;
  logic [NUM_AGENTS-1:0][2:0]           agent_withdrawn;
  logic [NUM_AGENTS-1:0]                agent_withdrawn_barrier;
  logic [NUM_AGENTS-1:0]                agent_order_fail;

  // The agents' claim on a tag goes straight to the check gate's wake, not
  // through the table's, because the agents sit far from the table. A request
  // that is valid, waiting in the arbiter untagged, or that a running agent
  // may raise, needs the pool clocked.
  assign agents_active = (agents_go && (|agent_enable)) || (|agent_req_valid) || requests_pending;

  logic [NUM_LANES-1:0][TAG_BITS-1:0]   issued_tag;
  oat_entry_t [NUM_LANES-1:0]           issued_entry;

  logic [NUM_LANES-1:0]                 count_valid;
  logic [NUM_LANES-1:0][AGENT_BITS-1:0] count_agent;
  logic [NUM_LANES-1:0]                 count_kind;
  logic [NUM_LANES-1:0][STAMP_BITS-1:0] count_issue_stamp;
  logic [NUM_LANES-1:0][STAMP_BITS-1:0] count_return_stamp;
  logic [NUM_LANES-1:0]                 check_valid;
  logic [NUM_LANES-1:0][AGENT_BITS-1:0] check_agent;
  logic [NUM_LANES-1:0][STAMP_BITS-1:0] check_return_stamp;

  logic     oat_cap_valid;
  capture_t oat_cap_record;
  logic     oat_cap_ready;

  logic [NUM_AGENTS-1:0] oat_timeout_agent;

  for (genvar a = 0; a < NUM_AGENTS; a++) begin : g_agent
    logic own_issue;
    logic own_timeout;

    // Agent a issues only on lane a[0]
    assign own_issue   = issued_valid[a % 2] && (issued_entry[a % 2].agent == AGENT_BITS'(a));
    assign own_timeout = oat_timeout_agent[a];

    tlbx_agent #(
      .AGENT (a)
    ) u_agent (
      .clk                 (agent_gclk[a]),
      .reset               (reset),
      .run                 (agents_go),
      .enable              (agent_enable[a]),
      .agent_cfg           (agent_cfg),
      .seed                (seed),
      .seed_load           (seed_load),
      .req_valid           (agent_req_valid[a]),
      .req_kind            (agent_req_kind[a]),
      .req_page            (agent_req_page[a]),
      .req_access          (agent_req_access[a]),
      .req_grant           (agent_req_grant[a]),
      .req_waiting         (agent_req_waiting[a]),
      .withdrawn           (agent_withdrawn[a]),
      .withdrawn_barrier   (agent_withdrawn_barrier[a]),
      .issued_valid        (own_issue),
      .issued_kind         (issued_entry[a % 2].kind),
      .issued_stamp        (issued_entry[a % 2].issue_stamp),
      .count_valid         (count_valid),
      .count_agent         (count_agent),
      .count_kind          (count_kind),
      .count_issue_stamp   (count_issue_stamp),
      .count_return_stamp  (count_return_stamp),
      .check_valid         (check_valid),
      .check_agent         (check_agent),
      .check_return_stamp  (check_return_stamp),
      .timeout_valid       (own_timeout),
      .timeout_kind        (oat_cap_record.kind),
      .timeout_issue_stamp (oat_cap_record.issue_stamp),
      .order_fail          (agent_order_fail[a]),
      .parked              (agent_parked[a]),
      .wake                (agent_wake[a])
    );
  end

  logic [NUM_LANES-1:0]               alloc_req;
  logic [NUM_LANES-1:0]               alloc_grant;
  logic [NUM_LANES-1:0][TAG_BITS-1:0] alloc_tag;
  logic [NUM_LANES-1:0]               refund_req;
  logic [NUM_LANES-1:0]               refund_grant;
  logic [3:0]                         bank_room;
  logic [3:0]                         bank_empty;
  logic                               mmu_req0_valid_q;
  logic                               mmu_req1_valid_q;

  tlbx_req_arb u_req_arb (
    .clk              (clk),
    .reset            (reset),
    .now              (now),
    .asid             (asid),
    .vpn_hi           (vpn_hi),
    .run              (agents_go),
    .agent_enable     (agent_enable),
    .agent_req_valid  (agent_req_valid),
    .agent_req_kind   (agent_req_kind),
    .agent_req_page   (agent_req_page),
    .agent_req_access (agent_req_access),
    .agent_req_grant  (agent_req_grant),
    .agent_waiting    (agent_req_waiting),
    .agent_withdrawn  (agent_withdrawn),
    .agent_withdrawn_barrier (agent_withdrawn_barrier),
    .alloc_req        (alloc_req),
    .alloc_grant      (alloc_grant),
    .alloc_tag        (alloc_tag),
    .refund_req       (refund_req),
    .refund_grant     (refund_grant),
    .bank_room        (bank_room),
    .bank_empty       (bank_empty),
    .requests_pending (requests_pending),
    .mmu_req0_valid   (mmu_req0_valid_q),
    .mmu_req0_data    (mmu_req0_data),
    .mmu_req0_ready   (mmu_req0_ready),
    .mmu_req1_valid   (mmu_req1_valid_q),
    .mmu_req1_data    (mmu_req1_data),
    .mmu_req1_ready   (mmu_req1_ready),
    .issued_valid     (issued_valid),
    .issued_tag       (issued_tag),
    .issued_entry     (issued_entry)
  );

  assign mmu_req0_valid = mmu_req0_valid_q && !mmu_port_reset;
  assign mmu_req1_valid = mmu_req1_valid_q && !mmu_port_reset;

  // ---- Check group --------------------------------------------------------

  logic [NUM_LANES-1:0]                 lane_rsp_ready;
  logic [NUM_LANES-1:0]                 oat_rd_valid;
  logic [NUM_LANES-1:0][TAG_BITS-1:0]   oat_rd_tag;
  logic [NUM_LANES-1:0]                 oat_rd_grant;
  logic [NUM_LANES-1:0]                 oat_rd_outstanding;
  logic [NUM_LANES-1:0]                 oat_rd_late;
  oat_entry_t [NUM_LANES-1:0]           oat_rd_entry;
  logic [NUM_LANES-1:0]                 hist_rd_valid;
  logic [NUM_LANES-1:0][PAGE_BITS-1:0]  hist_rd_page;
  logic [NUM_LANES-1:0]                 hist_rd_grant;
  history_row_t [NUM_LANES-1:0]         hist_rd_row;
  logic [NUM_LANES-1:0]                                   queued_valid;
  logic [NUM_LANES-1:0][STAMP_BITS-1:0]                   queued_stamp;
  logic [NUM_LANES-1:0][INTAKE_DEPTH-1:0]                 queue_live;
  logic [NUM_LANES-1:0][INTAKE_DEPTH-1:0][TAG_BITS-1:0]   queue_tag;
  logic [NUM_LANES-1:0]                 fail_now;
  logic [NUM_LANES-1:0]                 lane_cap_next;
  logic [NUM_LANES-1:0]                 lane_cap_valid;
  capture_t [NUM_LANES-1:0]             lane_cap_record;

  logic [NUM_GENERATORS-1:0]                 pend_valid;
  logic [NUM_GENERATORS-1:0][PAGE_BITS-1:0]  pend_page;
  logic [NUM_GENERATORS-1:0][1:0]            pend_slot;
  logic [NUM_GENERATORS-1:0][STAMP_BITS-1:0] pend_stamp;

  tlbx_check_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk                         (clk),
    .gclk                        (check_gclk),
    .reset                       (reset),
    .now                         (now),
    .mmu_rsp_valid               (mmu_rsp0_valid),
    .mmu_rsp_data                (mmu_rsp0_data),
    .mmu_rsp_ready               (lane_rsp_ready[0]),
    .oat_rd_valid                (oat_rd_valid[0]),
    .oat_rd_tag                  (oat_rd_tag[0]),
    .oat_rd_grant                (oat_rd_grant[0]),
    .oat_rd_outstanding          (oat_rd_outstanding[0]),
    .oat_rd_late                 (oat_rd_late[0]),
    .oat_rd_entry                (oat_rd_entry[0]),
    .hist_rd_valid               (hist_rd_valid[0]),
    .hist_rd_page                (hist_rd_page[0]),
    .hist_rd_grant               (hist_rd_grant[0]),
    .hist_rd_row                 (hist_rd_row[0]),
    .pend_valid                  (pend_valid),
    .pend_page                   (pend_page),
    .pend_slot                   (pend_slot),
    .pend_stamp                  (pend_stamp),
    .count_valid                 (count_valid[0]),
    .count_agent                 (count_agent[0]),
    .count_kind                  (count_kind[0]),
    .count_issue_stamp           (count_issue_stamp[0]),
    .count_return_stamp          (count_return_stamp[0]),
    .check_valid                 (check_valid[0]),
    .check_agent                 (check_agent[0]),
    .check_return_stamp          (check_return_stamp[0]),
    .agent_order_fail            (agent_order_fail),
    .queued_valid                (queued_valid[0]),
    .queued_stamp                (queued_stamp[0]),
    .other_queued_valid          (queued_valid[1]),
    .other_queued_stamp          (queued_stamp[1]),
    .queue_live                  (queue_live[0]),
    .queue_tag                   (queue_tag[0]),
    .fail_now                    (fail_now[0]),
    .cap_next                    (lane_cap_next[0]),
    .cap_valid                   (lane_cap_valid[0]),
    .cap_record                  (lane_cap_record[0]),
    .ev_check                    (ev_check[0]),
    .ev_fail                     (ev_fail[0]),
    .ev_stray                    (ev_stray_return[0]),
    .ev_unchecked                (ev_unchecked[0]),
    .wake                        (lane_wake[0])
  );

  tlbx_check_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk                         (clk),
    .gclk                        (check_gclk),
    .reset                       (reset),
    .now                         (now),
    .mmu_rsp_valid               (mmu_rsp1_valid),
    .mmu_rsp_data                (mmu_rsp1_data),
    .mmu_rsp_ready               (lane_rsp_ready[1]),
    .oat_rd_valid                (oat_rd_valid[1]),
    .oat_rd_tag                  (oat_rd_tag[1]),
    .oat_rd_grant                (oat_rd_grant[1]),
    .oat_rd_outstanding          (oat_rd_outstanding[1]),
    .oat_rd_late                 (oat_rd_late[1]),
    .oat_rd_entry                (oat_rd_entry[1]),
    .hist_rd_valid               (hist_rd_valid[1]),
    .hist_rd_page                (hist_rd_page[1]),
    .hist_rd_grant               (hist_rd_grant[1]),
    .hist_rd_row                 (hist_rd_row[1]),
    .pend_valid                  (pend_valid),
    .pend_page                   (pend_page),
    .pend_slot                   (pend_slot),
    .pend_stamp                  (pend_stamp),
    .count_valid                 (count_valid[1]),
    .count_agent                 (count_agent[1]),
    .count_kind                  (count_kind[1]),
    .count_issue_stamp           (count_issue_stamp[1]),
    .count_return_stamp          (count_return_stamp[1]),
    .check_valid                 (check_valid[1]),
    .check_agent                 (check_agent[1]),
    .check_return_stamp          (check_return_stamp[1]),
    .agent_order_fail            (agent_order_fail),
    .queued_valid                (queued_valid[1]),
    .queued_stamp                (queued_stamp[1]),
    .other_queued_valid          (queued_valid[0]),
    .other_queued_stamp          (queued_stamp[0]),
    .queue_live                  (queue_live[1]),
    .queue_tag                   (queue_tag[1]),
    .fail_now                    (fail_now[1]),
    .cap_next                    (lane_cap_next[1]),
    .cap_valid                   (lane_cap_valid[1]),
    .cap_record                  (lane_cap_record[1]),
    .ev_check                    (ev_check[1]),
    .ev_fail                     (ev_fail[1]),
    .ev_stray                    (ev_stray_return[1]),
    .ev_unchecked                (ev_unchecked[1]),
    .wake                        (lane_wake[1])
  );

  assign mmu_rsp0_ready = lane_rsp_ready[0] && !mmu_port_reset;
  assign mmu_rsp1_ready = lane_rsp_ready[1] && !mmu_port_reset;

  tlbx_oat u_oat (
    .clk                 (clk),
    .gclk                (check_gclk),
    .reset               (reset),
    .now                 (now),
    .agents_active       (1'b0),
    .lane_rd_valid       (oat_rd_valid),
    .lane_rd_tag         (oat_rd_tag),
    .lane_rd_grant       (oat_rd_grant),
    .lane_rd_outstanding (oat_rd_outstanding),
    .lane_rd_late        (oat_rd_late),
    .lane_rd_entry       (oat_rd_entry),
    .intake_live         (queue_live),
    .intake_tag          (queue_tag),
    .alloc_req           (alloc_req),
    .alloc_grant         (alloc_grant),
    .alloc_tag           (alloc_tag),
    .refund_req          (refund_req),
    .refund_grant        (refund_grant),
    .issue_valid         (issued_valid),
    .issue_tag           (issued_tag),
    .issue_entry         (issued_entry),
    .bank_room           (bank_room),
    .bank_empty          (bank_empty),
    .timeout_cap_valid   (oat_cap_valid),
    .timeout_cap_record  (oat_cap_record),
    .timeout_cap_ready   (oat_cap_ready),
    .ev_timeout          (ev_request_timeout),
    .timeout_agent       (oat_timeout_agent),
    .wake                (oat_wake)
  );

  logic                                 upd_valid;
  logic [PAGE_BITS-1:0]                 upd_page;
  logic                                 upd_write;
  history_row_t                         upd_row;
  logic [7:0]                           upd_hold;
  logic                                 upd_urgent;
  logic                                 upd_grant;
  history_row_t                         upd_rd_row;
  logic                                 scrub_valid;
  logic [PAGE_BITS-1:0]                 scrub_page;
  logic                                 scrub_write;
  history_row_t                         scrub_row;
  logic [7:0]                           scrub_hold;
  logic                                 scrub_late;
  logic                                 scrub_urgent;
  logic                                 scrub_grant;
  history_row_t                         scrub_rd_row;

  tlbx_history u_history (
    .clk           (clk),
    .reset         (reset),
    .lane_rd_valid (hist_rd_valid),
    .lane_rd_page  (hist_rd_page),
    .lane_rd_grant (hist_rd_grant),
    .lane_rd_row   (hist_rd_row),
    .upd_valid     (upd_valid),
    .upd_page      (upd_page),
    .upd_write     (upd_write),
    .upd_row       (upd_row),
    .upd_hold      (upd_hold),
    .upd_urgent    (upd_urgent),
    .upd_grant     (upd_grant),
    .upd_rd_row    (upd_rd_row),
    .scrub_valid   (scrub_valid),
    .scrub_page    (scrub_page),
    .scrub_write   (scrub_write),
    .scrub_row     (scrub_row),
    .scrub_hold    (scrub_hold),
    .scrub_late    (scrub_late),
    .scrub_urgent  (scrub_urgent),
    .scrub_grant   (scrub_grant),
    .scrub_rd_row  (scrub_rd_row)
  );

  logic   [NUM_GENERATORS-1:0]                 upd_req_valid;
  logic   [NUM_GENERATORS-1:0][1:0]            upd_req_op;
  logic   [NUM_GENERATORS-1:0][PAGE_BITS-1:0]  upd_req_page;
  entry_t [NUM_GENERATORS-1:0]                 upd_req_entry;
  logic   [NUM_GENERATORS-1:0][STAMP_BITS-1:0] upd_req_stamp;
  logic   [NUM_GENERATORS-1:0]                 upd_req_ready;
  logic   [NUM_GENERATORS-1:0]                 upd_done;
  logic   [NUM_GENERATORS-1:0]                 upd_done_ok;
  entry_t                                      upd_done_entry;

  tlbx_hist_update u_hist_update (
    .clk            (clk),
    .gclk           (update_gclk),
    .reset          (reset),
    .now            (now),
    .upd_req_valid  (upd_req_valid),
    .upd_req_op     (upd_req_op),
    .upd_req_page   (upd_req_page),
    .upd_req_entry  (upd_req_entry),
    .upd_req_stamp  (upd_req_stamp),
    .upd_req_ready  (upd_req_ready),
    .upd_done       (upd_done),
    .upd_done_ok    (upd_done_ok),
    .upd_done_entry (upd_done_entry),
    .upd_valid      (upd_valid),
    .upd_page       (upd_page),
    .upd_write      (upd_write),
    .upd_row        (upd_row),
    .upd_hold       (upd_hold),
    .upd_urgent     (upd_urgent),
    .upd_grant      (upd_grant),
    .upd_rd_row     (upd_rd_row),
    .pend_valid     (pend_valid),
    .pend_page      (pend_page),
    .pend_slot      (pend_slot),
    .pend_stamp     (pend_stamp),
    .wake           (update_wake)
  );

  // The scrubber paces its loop in every cycle, so it runs on the free clock
  tlbx_scrubber u_scrubber (
    .clk          (clk),
    .reset        (reset),
    .now          (now),
    .rows_known   (init_done),
    .scrub_valid  (scrub_valid),
    .scrub_page   (scrub_page),
    .scrub_write  (scrub_write),
    .scrub_row    (scrub_row),
    .scrub_hold   (scrub_hold),
    .scrub_late   (scrub_late),
    .scrub_urgent (scrub_urgent),
    .scrub_grant  (scrub_grant),
    .scrub_rd_row (scrub_rd_row)
  );

  // ---- Cross-trigger ------------------------------------------------------

  // Set on the edge that registers a failing verdict, beside the west pins
  logic xtrig_set;

  assign xtrig_set = (|fail_now) || (|ev_shootdown_timeout) || ev_request_timeout;

  always_ff @(posedge clk) begin
    if (reset) begin
      xtrig_out <= 1'b0;
    end else begin
      xtrig_out <= xtrig_set || (xtrig_out && !xtrig_clear);
    end
  end

  // ---- Generators ---------------------------------------------------------

  logic [NUM_GENERATORS-1:0]                    wr_valid;
  logic [NUM_GENERATORS-1:0][AXI_ADDR_BITS-1:0] wr_addr;
  entry_t [NUM_GENERATORS-1:0]                  wr_entry;
  logic [NUM_GENERATORS-1:0]                    wr_ready;
  logic [NUM_GENERATORS-1:0]                    b_valid;
  logic [1:0]                                   b_resp;
  logic [NUM_GENERATORS-1:0]                    inv_valid;
  shootdown_t [NUM_GENERATORS-1:0]              inv_data;
  logic [NUM_GENERATORS-1:0]                    inv_ready;
  logic [NUM_GENERATORS-1:0]                    start_valid;
  logic [STAMP_BITS-1:0]                        start_stamp;
  logic [NUM_GENERATORS-1:0]                    done_valid;
  logic [STAMP_BITS-1:0]                        done_stamp;
  logic [NUM_GENERATORS-1:0]                    gen_cap_valid;
  capture_t [NUM_GENERATORS-1:0]                gen_cap_record;
  logic [NUM_GENERATORS-1:0]                    gen_cap_ready;

  for (genvar g = 0; g < NUM_GENERATORS; g++) begin : g_generator
    tlbx_generator #(
      .GEN (g)
    ) u_generator (
      .clk            (generator_gclk[g]),
      .reset          (reset),
      .now            (now),
      .run            (gens_go && gen_enable[g]),
      .init_request   (init_request[g]),
      .gap            (gen_gap),
      .page_mask      (gen_page_mask[PAGE_BITS-1:2]),
      .pt_base        (pt_base),
      .asid           (asid),
      .vpn_hi         (vpn_hi),
      .seed           (seed),
      .seed_load      (seed_load),
      .init_busy      (gen_init_busy[g]),
      .init_done      (gen_init_done[g]),
      .upd_req_valid  (upd_req_valid[g]),
      .upd_req_op     (upd_req_op[g]),
      .upd_req_page   (upd_req_page[g]),
      .upd_req_entry  (upd_req_entry[g]),
      .upd_req_stamp  (upd_req_stamp[g]),
      .upd_req_ready  (upd_req_ready[g]),
      .upd_done       (upd_done[g]),
      .upd_done_ok    (upd_done_ok[g]),
      .upd_done_entry (upd_done_entry),
      .wr_valid       (wr_valid[g]),
      .wr_addr        (wr_addr[g]),
      .wr_entry       (wr_entry[g]),
      .wr_ready       (wr_ready[g]),
      .b_valid        (b_valid[g]),
      .b_resp         (b_resp),
      .inv_valid      (inv_valid[g]),
      .inv_data       (inv_data[g]),
      .inv_ready      (inv_ready[g]),
      .start_valid    (start_valid[g]),
      .start_stamp    (start_stamp),
      .done_valid     (done_valid[g]),
      .done_stamp     (done_stamp),
      .cap_valid      (gen_cap_valid[g]),
      .cap_record     (gen_cap_record[g]),
      .cap_ready      (gen_cap_ready[g]),
      .ev_mutation    (ev_mutation[g]),
      .ev_berr        (ev_berr[g]),
      .ev_timeout     (ev_shootdown_timeout[g]),
      .parked         (generator_parked[g]),
      .wake           (generator_wake[g])
    );
  end

  logic     writer_cap_valid;
  capture_t writer_cap_record;
  logic     writer_cap_ready;
  logic     axi_awvalid_q;
  logic     axi_wvalid_q;
  logic     axi_bready_q;

  tlbx_axi_writer u_axi_writer (
    .clk         (clk),
    .reset       (reset),
    .now         (now),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .wr_entry    (wr_entry),
    .wr_ready    (wr_ready),
    .b_valid     (b_valid),
    .b_resp      (b_resp),
    .axi_awvalid (axi_awvalid_q),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid_q),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready_q),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .cap_valid   (writer_cap_valid),
    .cap_record  (writer_cap_record),
    .cap_ready   (writer_cap_ready),
    .ev_stray    (ev_stray_response)
  );

  assign axi_awvalid = axi_awvalid_q && !axi_port_reset;
  assign axi_wvalid  = axi_wvalid_q && !axi_port_reset;
  assign axi_bready  = axi_bready_q && !axi_port_reset;
  assign axi_awlen   = 8'd0;
  assign axi_awsize  = 3'd3;
  assign axi_awburst = 2'b01;
  assign axi_wlast   = 1'b1;

  logic mmu_inv_valid_q;
  logic mmu_inv_done_ready_q;

  tlbx_inv_port u_inv_port (
    .clk                (clk),
    .reset              (reset),
    .now                (now),
    .shootdowns_open    (shootdowns_open),
    .inv_valid          (inv_valid),
    .inv_data           (inv_data),
    .inv_ready          (inv_ready),
    .start_valid        (start_valid),
    .start_stamp        (start_stamp),
    .done_valid         (done_valid),
    .done_stamp         (done_stamp),
    .mmu_inv_valid      (mmu_inv_valid_q),
    .mmu_inv_ready      (mmu_inv_ready),
    .mmu_inv_data       (mmu_inv_data),
    .mmu_inv_done_valid (mmu_inv_done_valid),
    .mmu_inv_done_ready (mmu_inv_done_ready_q),
    .mmu_inv_done_id    (mmu_inv_done_id),
    .ev_stray           (ev_stray_completion)
  );

  assign mmu_inv_valid      = mmu_inv_valid_q && !inv_port_reset;
  assign mmu_inv_done_ready = mmu_inv_done_ready_q && !inv_port_reset;

  // ---- Capture ------------------------------------------------------------

  // Generator, table and writer records meet in one holding register on the
  // free clock. A source is taken only while the register is empty, which
  // keeps the capture unit's ready off the paths back to the sources.
  localparam int NUM_SOURCES = NUM_GENERATORS + 2;

  logic     [NUM_SOURCES-1:0] source_valid;
  capture_t [NUM_SOURCES-1:0] source_record;
  logic     [NUM_SOURCES-1:0] source_ready;
  logic                       other_cap_next;
  logic                       other_cap_valid;
  capture_t                   other_cap_record;
  logic                       other_cap_ready;

  assign source_valid  = {writer_cap_valid, oat_cap_valid, gen_cap_valid};
  assign other_cap_next = |source_valid;
  assign source_record = {writer_cap_record, oat_cap_record, gen_cap_record};

  always_comb begin
    source_ready = '0;
    for (int s = NUM_SOURCES - 1; s >= 0; s--) begin
      if (source_valid[s]) begin
        source_ready    = '0;
        source_ready[s] = !other_cap_valid;
      end
    end
  end

  assign gen_cap_ready    = source_ready[NUM_GENERATORS-1:0];
  assign oat_cap_ready    = source_ready[NUM_GENERATORS];
  assign writer_cap_ready = source_ready[NUM_GENERATORS+1];

  always_ff @(posedge clk) begin
    if (reset) begin
      other_cap_valid <= 1'b0;
    end else begin
      other_cap_valid <= (|source_ready) || (other_cap_valid && !other_cap_ready);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SOURCES; s++) begin
      if (source_ready[s]) begin
        other_cap_record <= source_record[s];
      end
    end
  end

  tlbx_capture u_capture (
    .clk              (clk),
    .gclk             (capture_gclk),
    .reset            (reset),
    .lane_cap_next    (lane_cap_next),
    .lane_cap_valid   (lane_cap_valid),
    .lane_cap_record  (lane_cap_record),
    .other_cap_next   (other_cap_next),
    .other_cap_valid  (other_cap_valid),
    .other_cap_record (other_cap_record),
    .other_cap_ready  (other_cap_ready),
    .capture_stray    (capture_stray),
    .cap_index        (cap_index),
    .cap_index_write  (cap_index_write),
    .cap_data         (cap_data),
    .cap_count        (cap_count),
    .cap_full         (cap_full),
    .wake             (capture_wake)
  );

  // ---- Scan ---------------------------------------------------------------

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
