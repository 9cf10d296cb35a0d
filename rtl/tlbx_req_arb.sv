// ============================================================================
// tlbx_req_arb.sv  Agent arbitration and request port registers
// ============================================================================

module tlbx_req_arb
  import tlbx_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic [STAMP_BITS-1:0]                now,
  input  logic [ASID_BITS-1:0]                 asid,
  input  logic [VPN_HI_BITS-1:0]               vpn_hi,
  input  logic                                 run,
  input  logic [NUM_AGENTS-1:0]                agent_enable,

  input  logic [NUM_AGENTS-1:0]                agent_req_valid,
  input  logic [NUM_AGENTS-1:0]                agent_req_kind,
  input  logic [NUM_AGENTS-1:0][PAGE_BITS-1:0] agent_req_page,
  input  logic [NUM_AGENTS-1:0][1:0]           agent_req_access,
  output logic [NUM_AGENTS-1:0]                agent_req_grant,
  output logic [NUM_AGENTS-1:0]                agent_waiting,
  output logic [NUM_AGENTS-1:0][2:0]           agent_withdrawn,
  output logic [NUM_AGENTS-1:0]                agent_withdrawn_barrier,

  output logic [1:0]                           alloc_req,
  input  logic [1:0]                           alloc_grant,
  input  logic [1:0][TAG_BITS-1:0]             alloc_tag,
  output logic [1:0]                           refund_req,
  input  logic [1:0]                           refund_grant,
  input  logic [3:0]                           bank_room,
  input  logic [3:0]                           bank_empty,
  output logic                                 requests_pending,

  output logic                                 mmu_req0_valid,
  output logic [REQ_BITS-1:0]                  mmu_req0_data,
  input  logic                                 mmu_req0_ready,
  output logic                                 mmu_req1_valid,
  output logic [REQ_BITS-1:0]                  mmu_req1_data,
  input  logic                                 mmu_req1_ready,

  output logic [1:0]                           issued_valid,
  output logic [1:0][TAG_BITS-1:0]             issued_tag,
  output oat_entry_t [1:0]                     issued_entry
);

  // ---- Lane sizes ------------------------------------------------------------

  // Agent a sits on lane a[0], as lane member a/2. The credits cover the
  // slice, the relay and the queue. A credit is away for five cycles from
  // its grant, so five keep a lane granting in every cycle. A lane takes at
  // most two tags ahead of its port, and the third slot takes back the tag
  // of a withdrawn port request.
  localparam int LANE_AGENTS  = (NUM_AGENTS + 1) / 2;
  localparam int MEMBER_BITS  = $clog2(LANE_AGENTS);
  localparam int CREDITS      = 5;
  localparam int CREDIT_BITS  = $clog2(CREDITS + 1);
  localparam int QUEUE_DEPTH  = CREDITS;
  localparam int COUNT_BITS   = $clog2(QUEUE_DEPTH + 1);
  localparam int TAG_SLOTS    = 3;

  typedef struct packed {
    logic                  kind;
    logic [AGENT_BITS-1:0] agent;
    logic [1:0]            access;
    logic [PAGE_BITS-1:0]  page;
  } slice_t;

  logic [1:0]                 mmu_ready;
  logic [1:0]                 port_valid;
  request_t [1:0]             port_data;
  logic [1:0][NUM_AGENTS-1:0] lane_grant;
  logic [1:0]                 lane_pending;

  assign mmu_ready = {mmu_req1_ready, mmu_req0_ready};

  assign mmu_req0_valid = port_valid[0];
  assign mmu_req0_data  = port_data[0];
  assign mmu_req1_valid = port_valid[1];
  assign mmu_req1_data  = port_data[1];

  assign agent_req_grant  = lane_grant[0] | lane_grant[1];
  assign requests_pending = |lane_pending;

  // ---- Stopped agents --------------------------------------------------------

  // The arbiter sees a stop one cycle after the agent does, so an agent is
  // never granted while it reads as halted here. The relay takes the slice
  // without a check, so it also honours the halt of the cycle before.
  logic [NUM_AGENTS-1:0] halted;
  logic [NUM_AGENTS-1:0] halted_before;

  always_ff @(posedge clk) begin
    if (reset) begin
      halted        <= '1;
      halted_before <= '1;
    end else begin
      halted        <= ~({NUM_AGENTS{run}} & agent_enable);
      halted_before <= halted;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    localparam int MEMBERS = (NUM_AGENTS + 1 - lane) / 2;

    // ---- Round-robin grant ---------------------------------------------------

    // The grant reaches the agent a cycle late, so its request is still up
    // in that cycle and is masked here to avoid a second grant.
    logic [LANE_AGENTS-1:0]   member_valid;
    logic [LANE_AGENTS-1:0]   member_granted;
    logic [MEMBER_BITS-1:0]   last_member;
    logic [MEMBER_BITS-1:0]   pick;
    logic                     any_valid;
    logic [CREDIT_BITS-1:0]   credits;
    logic                     credit_return;
    logic [COUNT_BITS-1:0]    dropped;
    logic                     go;

    always_comb begin
      member_valid = '0;
      for (int m = 0; m < MEMBERS; m++) begin
        member_valid[m] = agent_req_valid[2 * m + lane] & ~member_granted[m];
      end
    end

    always_comb begin
      logic [MEMBER_BITS:0] index;
      pick      = '0;
      any_valid = 1'b0;
      for (int step = MEMBERS; step >= 1; step--) begin
        index = (MEMBER_BITS + 1)'(last_member) + (MEMBER_BITS + 1)'(step);
        if (index >= (MEMBER_BITS + 1)'(MEMBERS)) begin
          index = index - (MEMBER_BITS + 1)'(MEMBERS);
        end
        if (member_valid[index[MEMBER_BITS-1:0]]) begin
          pick      = index[MEMBER_BITS-1:0];
          any_valid = 1'b1;
        end
      end
    end

    assign go = any_valid & (credits != '0);

    always_ff @(posedge clk) begin
      if (reset) begin
        member_granted <= '0;
      end else begin
        for (int m = 0; m < LANE_AGENTS; m++) begin
          member_granted[m] <= go & (pick == MEMBER_BITS'(m));
        end
      end
    end

    always_comb begin
      lane_grant[lane] = '0;
      for (int m = 0; m < MEMBERS; m++) begin
        lane_grant[lane][2 * m + lane] = member_granted[m];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        last_member <= '0;
      end else if (go) begin
        last_member <= pick;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        credits <= CREDIT_BITS'(CREDITS);
      end else begin
        credits <= credits - CREDIT_BITS'(go) + CREDIT_BITS'(credit_return) + CREDIT_BITS'(dropped);
      end
    end

    // ---- Slice and relay -------------------------------------------------------

    // The slice sits with the agents at the east end and the relay with the
    // port registers, so the wire between them carries no logic.
    logic   slice_valid;
    slice_t slice;
    logic   relay_valid;
    slice_t relay;

    always_ff @(posedge clk) begin
      if (reset) begin
        slice_valid <= 1'b0;
        relay_valid <= 1'b0;
      end else begin
        slice_valid <= go;
        relay_valid <= slice_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (go) begin
        slice.kind   <= agent_req_kind[2 * pick + lane];
        slice.agent  <= AGENT_BITS'(2 * pick + lane);
        slice.access <= agent_req_access[2 * pick + lane];
        slice.page   <= agent_req_page[2 * pick + lane];
      end
    end

    always_ff @(posedge clk) begin
      if (slice_valid) begin
        relay <= slice;
      end
    end

    // ---- Halted members ------------------------------------------------------

    logic [LANE_AGENTS-1:0] member_halted;
    logic [LANE_AGENTS-1:0] member_halted_recent;

    always_comb begin
      member_halted        = '0;
      member_halted_recent = '0;
      for (int m = 0; m < MEMBERS; m++) begin
        member_halted[m]        = halted[2 * m + lane];
        member_halted_recent[m] = halted[2 * m + lane] | halted_before[2 * m + lane];
      end
    end

    function automatic logic [LANE_AGENTS-1:0] member_of(input logic [AGENT_BITS-1:0] agent);
      member_of = '0;
      for (int m = 0; m < MEMBERS; m++) begin
        member_of[m] = (agent == AGENT_BITS'(2 * m + lane));
      end
    endfunction

    // ---- Port queue ----------------------------------------------------------

    slice_t [QUEUE_DEPTH-1:0] queue;
    logic   [COUNT_BITS-1:0]  queue_count;
    logic                     queue_any;
    logic                     port_full;
    logic                     handshake;
    logic                     port_free;
    logic                     load;
    slice_t                   incoming;
    logic                     push;
    logic                     pop;
    logic   [1:0]             tag_count;
    logic                     withdraw;
    logic                     relay_drop;
    logic                     port_drop;
    slice_t [QUEUE_DEPTH-1:0] packed_queue;
    logic   [COUNT_BITS-1:0]  packed_count;

    assign queue_any = (queue_count != '0);
    assign handshake = port_valid[lane] & mmu_ready[lane];
    assign port_free = ~port_full | handshake;
    assign load      = port_free & (tag_count != 2'd0) & (queue_any | relay_valid) & ~withdraw;
    assign incoming  = queue_any ? queue[0] : relay;
    assign pop       = load & queue_any;
    assign push      = relay_valid & ~(load & ~queue_any);

    // A withdrawal takes a cycle of its own, in which the port loads nothing
    // and no tag is taken. The survivors of the queue and the relay close up
    // in their order.
    always_comb begin
      slice_t [QUEUE_DEPTH:0]                source;
      logic   [QUEUE_DEPTH:0]                survives;
      logic   [QUEUE_DEPTH:0][COUNT_BITS-1:0] ahead;
      logic   [COUNT_BITS-1:0]               filled;
      source[QUEUE_DEPTH]   = relay;
      survives[QUEUE_DEPTH] = relay_valid & ~relay_drop;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        source[i]   = queue[i];
        survives[i] = (COUNT_BITS'(i) < queue_count) & ~|(member_of(queue[i].agent) & member_halted);
      end
      filled = '0;
      for (int i = 0; i <= QUEUE_DEPTH; i++) begin
        ahead[i] = filled;
        filled   = filled + COUNT_BITS'(survives[i]);
      end
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        packed_queue[j] = queue[j];
        for (int i = QUEUE_DEPTH; i >= j; i--) begin
          if (survives[i] & (ahead[i] == COUNT_BITS'(j))) begin
            packed_queue[j] = source[i];
          end
        end
      end
      packed_count = filled;
    end

    assign dropped = withdraw ? queue_count + COUNT_BITS'(relay_valid) - packed_count : '0;

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_count <= '0;
      end else if (withdraw) begin
        queue_count <= packed_count;
      end else begin
        queue_count <= queue_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (pop) begin
          if (push & (COUNT_BITS'(i) == queue_count - COUNT_BITS'(1))) begin
            queue[i] <= relay;
          end else if (i < QUEUE_DEPTH - 1) begin
            queue[i] <= queue[i + 1];
          end
        end else if (withdraw) begin
          queue[i] <= packed_queue[i];
        end else if (push & (COUNT_BITS'(i) == queue_count)) begin
          queue[i] <= relay;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        credit_return <= 1'b0;
      end else begin
        credit_return <= load;
      end
    end

    assign lane_pending[lane] = slice_valid | relay_valid | queue_any;

    // ---- Member requests -----------------------------------------------------

    // Each member's requests in the queue and the port register are counted
    // until their handshake, with the barrier among them. The slice is left
    // out, because its request shows as the agent's grant, and the relay is
    // checked on its own. A halted member keeps only the request that the
    // port presents.
    logic [LANE_AGENTS-1:0][2:0] member_count;
    logic [LANE_AGENTS-1:0]      member_barrier;
    logic [LANE_AGENTS-1:0]      relay_member;
    logic [LANE_AGENTS-1:0]      port_member;
    logic [LANE_AGENTS-1:0]      presented;
    logic [LANE_AGENTS-1:0]      entering;
    logic [LANE_AGENTS-1:0]      leaving;
    logic [LANE_AGENTS-1:0]      member_drop;
    logic [LANE_AGENTS-1:0]      relay_member_drop;

    assign relay_member      = relay_valid ? member_of(relay.agent) : '0;
    assign port_member       = member_of(port_data[lane].agent);
    assign presented         = port_valid[lane] ? port_member : '0;
    assign relay_member_drop = relay_member & member_halted_recent;
    assign entering          = relay_member & ~member_halted_recent;
    assign leaving           = handshake ? port_member : '0;

    always_comb begin
      for (int m = 0; m < LANE_AGENTS; m++) begin
        member_drop[m] = member_halted[m] & (member_count[m] > 3'(presented[m]));
      end
    end

    assign relay_drop = |relay_member_drop;
    assign port_drop  = port_full & ~port_valid[lane] & |(port_member & member_halted);
    assign withdraw   = relay_drop | (|member_drop);

    always_ff @(posedge clk) begin
      for (int m = 0; m < LANE_AGENTS; m++) begin
        if (reset) begin
          member_count[m]   <= '0;
          member_barrier[m] <= 1'b0;
        end else if (member_halted[m]) begin
          member_count[m]   <= {2'b00, presented[m] & ~mmu_ready[lane]};
          member_barrier[m] <= presented[m] & ~mmu_ready[lane] & port_data[lane].kind;
        end else begin
          member_count[m] <= member_count[m] + 3'(entering[m]) - 3'(leaving[m]);
          if (entering[m] & relay.kind) begin
            member_barrier[m] <= 1'b1;
          end else if (leaving[m] & port_data[lane].kind) begin
            member_barrier[m] <= 1'b0;
          end
        end
      end
    end

    // The withdrawn requests go back to their agents as a count, registered
    // here because the agents sit at the far end of the die.
    for (genvar m = 0; m < MEMBERS; m++) begin : g_member
      logic [2:0] withdrawn_now;
      logic       barrier_now;

      assign withdrawn_now = (member_halted[m] ? member_count[m] - 3'(presented[m]) : 3'd0) +
                             3'(relay_member_drop[m]);
      assign barrier_now   = (member_halted[m] & member_barrier[m] & ~(presented[m] & port_data[lane].kind)) |
                             (relay_member_drop[m] & relay.kind);

      assign agent_waiting[2 * m + lane] = (member_count[m] != 3'd0) | relay_member[m];

      always_ff @(posedge clk) begin
        if (reset) begin
          agent_withdrawn[2 * m + lane]         <= '0;
          agent_withdrawn_barrier[2 * m + lane] <= 1'b0;
        end else begin
          agent_withdrawn[2 * m + lane]         <= withdrawn_now;
          agent_withdrawn_barrier[2 * m + lane] <= barrier_now;
        end
      end
    end

    // ---- Tag allocation ------------------------------------------------------

    // Tags are taken from the OAT here, beside its pools, and only for
    // requests already waiting, so no tag is held while the lane is idle.
    // The request is decided from registers alone, to keep the ready input
    // out of the allocator. A withdrawn port request puts its tag back at
    // the head, which keeps the tags in the OAT's order, and tags beyond the
    // waiting requests are refunded from the tail.
    logic [TAG_SLOTS-1:0][TAG_BITS-1:0] tags;
    logic                               take;
    logic                               refund;
    logic                               waiting_one;
    logic                               waiting_two;
    logic                               waiting_three;

    assign waiting_one      = queue_any | relay_valid;
    assign waiting_two      = (queue_count > COUNT_BITS'(1)) | (queue_any & relay_valid);
    assign waiting_three    = (queue_count > COUNT_BITS'(2)) | ((queue_count == COUNT_BITS'(2)) & relay_valid);
    assign alloc_req[lane]  = ~withdraw & (((tag_count == 2'd0) & waiting_one) | ((tag_count == 2'd1) & waiting_two));
    assign refund_req[lane] = ((tag_count == 2'd1) & ~waiting_one) |
                              ((tag_count == 2'd2) & ~waiting_two) |
                              ((tag_count == 2'd3) & ~waiting_three);
    assign take             = alloc_req[lane] & alloc_grant[lane];
    assign refund           = refund_req[lane] & refund_grant[lane];

    always_ff @(posedge clk) begin
      if (reset) begin
        tag_count <= '0;
      end else begin
        tag_count <= tag_count + 2'(take) + 2'(port_drop) - 2'(load) - 2'(refund);
      end
    end

    always_ff @(posedge clk) begin
      if (port_drop) begin
        tags[0] <= port_data[lane].tag;
        tags[1] <= tags[0];
        tags[2] <= tags[1];
      end else if (load) begin
        tags[0] <= (take & (tag_count == 2'd1)) ? alloc_tag[lane] : tags[1];
        tags[1] <= tags[2];
      end else if (take & (tag_count == 2'd0)) begin
        tags[0] <= alloc_tag[lane];
      end else if (take) begin
        tags[1] <= alloc_tag[lane];
      end
    end

    // ---- Port register -------------------------------------------------------

    // The issue record of a handshake lands in the bank buffer one cycle
    // later, so a request to the same bank then needs the buffer empty. A
    // raised valid is held to its handshake, because no record of this lane
    // can reach the bank in the meantime. A request of a halted agent that
    // still waits for room is withdrawn instead.
    logic [1:0] port_bank;
    logic [1:0] next_bank;
    logic       keep;
    logic       same_bank;
    logic       room;

    assign port_bank = port_data[lane].tag[1:0];
    assign next_bank = load ? tags[0][1:0] : port_bank;
    assign keep      = port_full & ~handshake & ~port_drop;
    assign same_bank = handshake & (next_bank == port_bank);
    assign room      = same_bank ? bank_empty[next_bank] : bank_room[next_bank];

    always_ff @(posedge clk) begin
      if (reset) begin
        port_full        <= 1'b0;
        port_valid[lane] <= 1'b0;
      end else begin
        port_full        <= load | keep;
        port_valid[lane] <= load ? room : (keep & (port_valid[lane] | room));
      end
    end

    // Only the fields that vary are held. The zero field and the agent's low
    // bit, which is the lane number, are constants at the port.
    logic [35:0]            port_vpn;
    logic [ASID_BITS-1:0]   port_asid;
    logic [1:0]             port_access;
    logic [AGENT_BITS-1:1]  port_pair;
    logic                   port_kind;
    logic [TAG_BITS-1:0]    port_tag;

    always_ff @(posedge clk) begin
      if (load) begin
        port_vpn    <= incoming.kind ? '0 : {vpn_hi, incoming.page};
        port_asid   <= asid;
        port_access <= incoming.access;
        port_pair   <= incoming.agent[AGENT_BITS-1:1];
        port_kind   <= incoming.kind;
        port_tag    <= tags[0];
      end
    end

    assign port_data[lane].zero   = '0;
    assign port_data[lane].vpn    = port_vpn;
    assign port_data[lane].asid   = port_asid;
    assign port_data[lane].access = port_access;
    assign port_data[lane].agent  = {port_pair, 1'(lane)};
    assign port_data[lane].kind   = port_kind;
    assign port_data[lane].tag    = port_tag;

    // ---- Issue record --------------------------------------------------------

    always_ff @(posedge clk) begin
      if (reset) begin
        issued_valid[lane] <= 1'b0;
      end else begin
        issued_valid[lane] <= handshake;
      end
    end

    always_ff @(posedge clk) begin
      if (handshake) begin
        issued_tag[lane]               <= port_data[lane].tag;
        issued_entry[lane].zero        <= '0;
        issued_entry[lane].kind        <= port_data[lane].kind;
        issued_entry[lane].agent       <= port_data[lane].agent;
        issued_entry[lane].issue_stamp <= now;
        issued_entry[lane].page        <= port_data[lane].vpn[PAGE_BITS-1:0];
      end
    end

  end

endmodule
