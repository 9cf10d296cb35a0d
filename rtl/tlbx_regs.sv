// ============================================================================
// tlbx_regs.sv  Register file, counters and status
// ============================================================================

module tlbx_regs
  import tlbx_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic [STAMP_BITS-1:0]      now,

  // Requests from the AXI4-Lite front end
  input  logic                       core_lite_reset,
  input  logic                       write_request,
  input  logic [11:2]                write_addr,
  input  logic [31:0]                write_data,
  input  logic [3:0]                 write_strb,
  output logic                       write_ack,
  input  logic                       read_request,
  input  logic [11:2]                read_addr,
  output logic                       read_ack,
  output logic [31:0]                read_data,

  // Control
  output logic                       agents_run,
  output logic                       gens_run,
  output logic                       xtrig_stop,
  output logic                       capture_stray,
  output logic                       xtrig_clear,
  output logic [AXI_ADDR_BITS-1:3]   pt_base,
  output logic [ASID_BITS-1:0]       asid,
  output logic [VPN_HI_BITS-1:0]     vpn_hi,
  output logic [NUM_AGENTS-1:0]      agent_enable,
  output logic [31:0]                agent_cfg,
  output logic [NUM_GENERATORS-1:0]  gen_enable,
  output logic [7:0]                 gen_gap,
  output logic [PAGE_BITS-1:0]       gen_page_mask,
  output logic [31:0]                seed,
  output logic                       seed_load,

  // Initialization
  output logic [NUM_GENERATORS-1:0]  init_request,
  input  logic [NUM_GENERATORS-1:0]  gen_init_busy,
  input  logic [NUM_GENERATORS-1:0]  gen_init_done,
  output logic                       init_done,

  // Status
  input  logic                       xtrig_out,
  input  logic                       xtrig_in_seen,
  input  logic                       ready,
  input  logic                       agents_parked,
  input  logic                       gens_parked,

  // Capture readout
  output logic [7:0]                 cap_index,
  output logic                       cap_index_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  capture_t                   cap_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]                 cap_count,
  input  logic                       cap_full,

  // Events
  input  logic [NUM_LANES-1:0]       ev_check,
  input  logic [NUM_LANES-1:0]       ev_fail,
  input  logic [NUM_LANES-1:0]       ev_stray_return,
  input  logic                       ev_stray_response,
  input  logic                       ev_stray_completion,
  input  logic [NUM_LANES-1:0]       ev_unchecked,
  input  logic [NUM_GENERATORS-1:0]  ev_berr,
  input  logic                       ev_request_timeout,
  input  logic [NUM_GENERATORS-1:0]  ev_shootdown_timeout,
  input  logic [NUM_GENERATORS-1:0]  ev_mutation,
  input  logic [NUM_LANES-1:0]       ev_issued
);

  localparam int NUM_COUNTERS = 8;

  localparam int CHECKS    = 0;
  localparam int FAILS     = 1;
  localparam int STRAYS    = 2;
  localparam int UNCHECKED = 3;
  localparam int BERR      = 4;
  localparam int TIMEOUTS  = 5;
  localparam int MUTATIONS = 6;
  localparam int ISSUED    = 7;

  localparam logic [11:0] REG_CAP_DATA1 = REG_CAP_DATA0 + 12'h004;
  localparam logic [11:0] REG_CAP_DATA2 = REG_CAP_DATA0 + 12'h008;
  localparam logic [11:0] REG_CAP_DATA3 = REG_CAP_DATA0 + 12'h00C;

  // ---- Write decode -------------------------------------------------------

  // A request is a toggle from the lite_clk domain, and the front end holds
  // its payload until the toggle comes back. Toggles are ignored while the
  // core_clk copy of the AXI4-Lite reset is asserted, during which the front
  // end copies the acknowledge. Both sides then agree from any start state.
  logic        write_seen;
  logic        write_now;
  logic [31:0] byte_mask;

  assign write_now = !core_lite_reset && (write_request != write_seen);
  assign byte_mask = {{8{write_strb[3]}}, {8{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};

  function automatic logic [31:0] merge(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [31:0] mask
  );
    merge = (old_value & ~mask) | (new_value & mask);
  endfunction

  logic write_ctrl;
  logic pulse_bits;

  assign write_ctrl = write_now && ({write_addr, 2'b00} == REG_CTRL);
  assign pulse_bits = write_ctrl && write_strb[0];

  // ---- Control registers --------------------------------------------------

  logic [31:0] ctrl_word;
  logic [31:0] pt_base_lo_word;
  logic [31:0] pt_base_hi_word;
  logic [31:0] asid_word;
  logic [31:0] vpn_hi_word;
  logic [31:0] agent_enable_word;
  logic [31:0] gen_cfg_word;
  logic [31:0] cap_index_word;
  logic        init_start;
  logic        counters_clear;

  logic [AXI_ADDR_BITS-1:3] pt_base_written;
  logic [ASID_BITS-1:0]     asid_written;
  logic [VPN_HI_BITS-1:0]   vpn_hi_written;

  assign ctrl_word         = {27'b0, capture_stray, xtrig_stop, gens_run, agents_run, 1'b0};
  assign pt_base_lo_word   = {pt_base_written[31:3], 3'b000};
  assign pt_base_hi_word   = {24'b0, pt_base_written[39:32]};
  assign asid_word         = {16'b0, asid_written};
  assign vpn_hi_word       = {7'b0, vpn_hi_written};
  assign agent_enable_word = 32'(agent_enable);
  assign gen_cfg_word      = {9'b0, gen_page_mask, gen_gap, gen_enable};
  assign cap_index_word    = {24'b0, cap_index};

  // Register fields after the byte strobes
  logic [3:0]                ctrl_next;
  logic [31:3]               pt_base_lo_next;
  logic [39:32]              pt_base_hi_next;
  logic [ASID_BITS-1:0]      asid_next;
  logic [VPN_HI_BITS-1:0]    vpn_hi_next;
  logic [NUM_AGENTS-1:0]     agent_enable_next;
  logic [30:0]               agent_cfg_next;
  logic [22:0]               gen_cfg_next;
  logic [31:0]               seed_next;
  logic [7:0]                cap_index_next;

  assign ctrl_next         = 4'(merge(ctrl_word, write_data, byte_mask) >> 1);
  assign pt_base_lo_next   = 29'(merge(pt_base_lo_word, write_data, byte_mask) >> 3);
  assign pt_base_hi_next   = 8'(merge(pt_base_hi_word, write_data, byte_mask));
  assign asid_next         = ASID_BITS'(merge(asid_word, write_data, byte_mask));
  assign vpn_hi_next       = VPN_HI_BITS'(merge(vpn_hi_word, write_data, byte_mask));
  assign agent_enable_next = NUM_AGENTS'(merge(agent_enable_word, write_data, byte_mask));
  assign agent_cfg_next    = 31'(merge(agent_cfg, write_data, byte_mask));
  assign gen_cfg_next      = 23'(merge(gen_cfg_word, write_data, byte_mask));
  assign seed_next         = merge(seed, write_data, byte_mask);
  assign cap_index_next    = 8'(merge(cap_index_word, write_data, byte_mask));

  always_ff @(posedge clk) begin
    if (reset) begin
      write_seen      <= 1'b0;
      init_start      <= 1'b0;
      xtrig_clear     <= 1'b0;
      counters_clear  <= 1'b0;
      cap_index_write <= 1'b0;
    end else begin
      write_seen      <= write_seen ^ write_now;
      init_start      <= pulse_bits && write_data[0];
      xtrig_clear     <= pulse_bits && write_data[5];
      counters_clear  <= pulse_bits && write_data[6];
      cap_index_write <= write_now && ({write_addr, 2'b00} == REG_CAP_INDEX);
    end
  end

  // Each field loads on its write or on reset, so it can sit behind a clock
  // gate that stays closed between writes. The reset is part of the load
  // enable, because a reset that only overrode the enable would not reach the
  // registers through a closed gate.
  function automatic logic load(input logic [11:0] addr);
    load = reset || (write_now && ({write_addr, 2'b00} == addr));
  endfunction

  always_ff @(posedge clk) begin
    if (load(REG_CTRL)) begin
      {capture_stray, xtrig_stop, gens_run, agents_run} <= reset ? 4'b0 : ctrl_next;
    end
    if (load(REG_PT_BASE_LO)) begin
      pt_base_written[31:3] <= reset ? '0 : pt_base_lo_next;
    end
    if (load(REG_PT_BASE_HI)) begin
      pt_base_written[39:32] <= reset ? '0 : pt_base_hi_next;
    end
    if (load(REG_ASID)) begin
      asid_written <= reset ? '0 : asid_next;
    end
    if (load(REG_VPN_HI)) begin
      vpn_hi_written <= reset ? '0 : vpn_hi_next;
    end
    if (load(REG_AGENT_EN)) begin
      agent_enable <= reset ? '0 : agent_enable_next;
    end
    if (load(REG_AGENT_CFG)) begin
      agent_cfg <= reset ? '0 : {1'b0, agent_cfg_next};
    end
    if (load(REG_GEN_CFG)) begin
      {gen_page_mask, gen_gap, gen_enable} <= reset ? '0 : gen_cfg_next;
    end
    if (load(REG_SEED)) begin
      seed <= reset ? '0 : seed_next;
    end
    if (load(REG_CAP_INDEX)) begin
      cap_index <= reset ? '0 : cap_index_next;
    end
  end

  // ---- Initialization -----------------------------------------------------

  // A request per generator stays up until that generator starts its pass,
  // because a closed clock gate would drop a one-cycle pulse. The seed load
  // lasts two cycles for the same reason.
  logic [NUM_GENERATORS-1:0] init_busy_last;
  logic [1:0]                seed_pulse;
  logic                      init_busy;

  // ---- Active page-table settings ------------------------------------------

  // The units see the values taken at init_start, so a write while traffic
  // runs cannot mix two page tables.
  always_ff @(posedge clk) begin
    if (reset || init_start) begin
      pt_base <= reset ? '0 : pt_base_written;
      asid    <= reset ? '0 : asid_written;
      vpn_hi  <= reset ? '0 : vpn_hi_written;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      init_request   <= '0;
      init_busy_last <= '0;
      seed_pulse     <= '0;
      init_busy      <= 1'b0;
      init_done      <= 1'b0;
    end else begin
      init_request   <= {NUM_GENERATORS{init_start}} | (init_request & ~(gen_init_busy & ~init_busy_last));
      init_busy_last <= gen_init_busy;
      seed_pulse     <= {seed_pulse[0], init_start};
      init_busy      <= init_start || (|init_request) || (|gen_init_busy);
      init_done      <= !init_start && !(|init_request) && !(|gen_init_busy) && (&gen_init_done);
    end
  end

  assign seed_load = |seed_pulse;

  // ---- Event counters -----------------------------------------------------

  logic [NUM_LANES-1:0]                check_events;
  logic [NUM_LANES+NUM_GENERATORS:0]   fail_events;
  logic [NUM_LANES+1:0]                stray_events;
  logic [NUM_LANES-1:0]                unchecked_events;
  logic [NUM_GENERATORS-1:0]           berr_events;
  logic [NUM_GENERATORS:0]             timeout_events;
  logic [NUM_GENERATORS-1:0]           mutation_events;
  logic [NUM_LANES-1:0]                issued_events;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_events     <= '0;
      fail_events      <= '0;
      stray_events     <= '0;
      unchecked_events <= '0;
      berr_events      <= '0;
      timeout_events   <= '0;
      mutation_events  <= '0;
      issued_events    <= '0;
    end else begin
      check_events     <= ev_check;
      fail_events      <= {ev_shootdown_timeout, ev_request_timeout, ev_fail};
      stray_events     <= {ev_stray_completion, ev_stray_response, ev_stray_return};
      unchecked_events <= ev_unchecked;
      berr_events      <= ev_berr;
      timeout_events   <= {ev_shootdown_timeout, ev_request_timeout};
      mutation_events  <= ev_mutation;
      issued_events    <= ev_issued;
    end
  end

  logic [NUM_COUNTERS-1:0][2:0]  increment;
  logic [NUM_COUNTERS-1:0][31:0] counter;

  assign increment[CHECKS]    = 3'($countones(check_events));
  assign increment[FAILS]     = 3'($countones(fail_events));
  assign increment[STRAYS]    = 3'($countones(stray_events));
  assign increment[UNCHECKED] = 3'($countones(unchecked_events));
  assign increment[BERR]      = 3'($countones(berr_events));
  assign increment[TIMEOUTS]  = 3'($countones(timeout_events));
  assign increment[MUTATIONS] = 3'($countones(mutation_events));
  assign increment[ISSUED]    = 3'($countones(issued_events));

  // A counter loads only on an event or a clear, so its gate is closed in
  // idle. The clear and the reset join the enable for the same reason as
  // the fields above.
  logic counter_zero;

  assign counter_zero = reset || counters_clear;

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      if (counter_zero || increment[c] != 3'd0) begin
        counter[c] <= counter_zero ? '0 : counter[c] + 32'(increment[c]);
      end
    end
  end

  // ---- Read ---------------------------------------------------------------

  logic        read_seen;
  logic        read_now;
  logic [31:0] status_word;

  assign read_now    = !core_lite_reset && (read_request != read_seen);
  assign status_word = {24'b0, cap_full, gens_parked, agents_parked, xtrig_in_seen, xtrig_out, ready, init_done, init_busy};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_seen <= 1'b0;
    end else begin
      read_seen <= read_seen ^ read_now;
    end
  end

  // CAP_DATA3 is a constant rather than the record's top word, which the
  // readout register holds without a reset until the first CAP_INDEX write.
  always_ff @(posedge clk) begin
    if (read_now) begin
      case ({read_addr, 2'b00})
        REG_ID:          read_data <= TLBX_ID;
        REG_CTRL:        read_data <= ctrl_word;
        REG_STATUS:      read_data <= status_word;
        REG_PT_BASE_LO:  read_data <= pt_base_lo_word;
        REG_PT_BASE_HI:  read_data <= pt_base_hi_word;
        REG_ASID:        read_data <= asid_word;
        REG_VPN_HI:      read_data <= vpn_hi_word;
        REG_AGENT_EN:    read_data <= agent_enable_word;
        REG_AGENT_CFG:   read_data <= agent_cfg;
        REG_GEN_CFG:     read_data <= gen_cfg_word;
        REG_SEED:        read_data <= seed;
        REG_CHECKS:      read_data <= counter[CHECKS];
        REG_FAILS:       read_data <= counter[FAILS];
        REG_STRAYS:      read_data <= counter[STRAYS];
        REG_UNCHECKED:   read_data <= counter[UNCHECKED];
        REG_BERR:        read_data <= counter[BERR];
        REG_TIMEOUTS:    read_data <= counter[TIMEOUTS];
        REG_MUTATIONS:   read_data <= counter[MUTATIONS];
        REG_ISSUED:      read_data <= counter[ISSUED];
        REG_NOW:         read_data <= 32'(now);
        REG_CAP_COUNT:   read_data <= 32'(cap_count);
        REG_CAP_INDEX:   read_data <= cap_index_word;
        REG_CAP_DATA0:   read_data <= cap_data[31:0];
        REG_CAP_DATA1:   read_data <= cap_data[63:32];
        REG_CAP_DATA2:   read_data <= cap_data[95:64];
        REG_CAP_DATA3:   read_data <= '0;
        default:         read_data <= '0;
      endcase
    end
  end

  assign write_ack = write_seen;
  assign read_ack  = read_seen;

endmodule
