// ============================================================================
// tlbx_tb_reference.sv  Legality reference model and scoreboard
// ============================================================================

`timescale 1ns/1ps

package tlbx_tb_reference_pkg;

  import tlbx_pkg::*;
  import tlbx_tb_pkg::*;

  typedef enum int {
    COUNT_CHECKS,
    COUNT_FAILS,
    COUNT_STRAYS,
    COUNT_UNCHECKED,
    COUNT_BERR,
    COUNT_TIMEOUTS,
    COUNT_MUTATIONS,
    COUNT_ISSUED
  } counter_t;

  localparam int    COUNTERS        = 8;
  localparam int    WITHDRAW_WINDOW = 256;
  localparam int    HISTORY_DEPTH   = 64;

  typedef struct {
    entry_t       entry;
    longint       written;
    longint       retired;
  } version_record_t;

  typedef struct {
    bit           live;
    bit           timed_out;
    int           page;
    int           agent;
    bit           kind;
    int           lane;
    longint       issued;
  } outstanding_t;

  typedef struct {
    bit           busy;
    int           page;
    bit           mutation;
    int           retire_index;
    bit           response_due;
    bit           shootdown_due;
    bit           shootdown_live;
    bit           timed_out;
    longint       shootdown_start;
  } generator_track_t;

  // A counter must read within [must, must + may]
  typedef struct {
    longint       must;
    longint       may;
  } count_t;

  // Every field is checked, against zero where the reason does not name it.
  // A value of -1 leaves a field unchecked.
  typedef struct {
    logic [3:0]   reason;
    int           lane;
    int           tag;
    int           page;
    int           agent;
    int           kind;
    int           status;
    longint       issued;
    longint       stamp_low;
    longint       stamp_high;
    longint       entry;
    int           generator;
    bit           optional;
    bit           matched;
    int           position;
  } expected_capture_t;

  // Two lane records that must be written in this order
  typedef struct {
    int           first_tag;
    int           first_lane;
    longint       first_stamp;
    int           second_tag;
    int           second_lane;
    longint       second_stamp;
  } capture_order_t;

  typedef struct {
    longint       earliest;
    longint       latest;
    bit           required;
    longint       returned;
  } trigger_event_t;

  typedef struct {
    int           tag;
    int           lane;
    longint       returned;
    logic [3:0]   reason;
    bit           optional;
  } verdict_t;

  typedef enum int {
    VERDICT_PASS,
    VERDICT_FAIL,
    VERDICT_EITHER
  } verdict_kind_t;

  class reference_model;

    // ---- Returns close to the timeout ------------------------------------------

    // A tag that the MMU returns within its bound of 2^14 cycles is not
    // reported early as a timeout
    bit                 return_in_bound[1024];

    // A tag that the MMU returns late, but before the timeout scan reaches
    // it, is judged and never reported
    bit                 return_before_scan[1024];

    // ---- Register view, kept up to date by the sequencer -----------------------

    logic [39:0]  pt_base;
    logic [15:0]  asid;
    logic [15:0]  asid_before;
    logic [24:0]  vpn_hi;
    logic [24:0]  vpn_hi_before;
    logic [15:0]  asid_written;
    logic [24:0]  vpn_hi_written;
    longint       register_settle = 0;
    logic [10:0]  agent_page_mask = 11'h7FF;
    logic [10:0]  gen_page_mask   = 11'h7FF;
    logic [10:0]  gen_page_mask_before = 11'h7FF;
    int           agent_limit     = 128;
    logic [31:0]  agent_enable    = '1;
    logic [31:0]  agent_enable_before = '1;
    bit           agents_allowed  = 0;
    longint       agents_stop     = 0;
    bit           generators_allowed = 0;
    longint       generators_stop    = 0;
    bit           capture_stray   = 0;
    bit           strict_trigger  = 0;

    // ---- State ---------------------------------------------------------------

    bit                 in_reset      = 1;
    longint             release_cycle = 0;
    outstanding_t       oat[1024];
    int                 agent_live[32];
    int                 agent_issued[32];
    int                 generator_mutations[4];
    int                 agent_barriers[32];
    longint             last_lane_record = -1000;
    version_record_t    versions[2048][$];
    longint             withdrawn[2048];
    bit                 initialized[2048];
    int                 pages_initialized = 0;
    bit                 init_active       = 0;
    generator_track_t   generators[4];
    logic [41:0]        address_queue[$];
    logic [127:0]       data_queue[$];

    count_t             counts[COUNTERS];
    count_t             count_history[HISTORY_DEPTH][COUNTERS];
    count_t             clear_start[COUNTERS];
    expected_capture_t  captures[$];
    trigger_event_t     triggers[$];
    verdict_t           failures[$];
    capture_order_t     capture_orders[$];
    int                 orders_seen = 0;

    bit                 xtrig_previous   = 0;
    longint             xtrig_low_since  = 0;
    longint             clear_from       = -1;
    longint             clear_until      = -1;
    longint             last_event       = -1000000;
    int                 max_latency      = -1;
    int                 latency_samples  = 0;

    // Coverage of the cases the runs are meant to reach
    int                 judged_old_legal   = 0;
    int                 judged_fault_legal = 0;
    int                 judged_barriers    = 0;
    int                 unchecked_seen     = 0;
    int                 strays_seen        = 0;

    function new();
      reset_state();
    endfunction

    function void reset_state();
      foreach (oat[tag]) begin
        oat[tag]                = '{default: 0};
        return_in_bound[tag]    = 0;
        return_before_scan[tag] = 0;
      end
      foreach (agent_live[agent]) begin
        agent_live[agent]     = 0;
        agent_barriers[agent] = 0;
        agent_issued[agent]   = 0;
      end
      foreach (generator_mutations[g])
        generator_mutations[g] = 0;
      for (int page = 0; page < 2048; page++) begin
        versions[page].delete();
        withdrawn[page]   = -1;
        initialized[page] = 0;
      end
      foreach (generators[g])
        generators[g] = '{default: 0};
      address_queue.delete();
      data_queue.delete();
      foreach (counts[i])
        counts[i] = '{0, 0};
      foreach (count_history[h])
        foreach (count_history[h][i])
          count_history[h][i] = '{0, 0};
      captures.delete();
      triggers.delete();
      pages_initialized = 0;
      init_active       = 0;
      xtrig_previous    = 0;
      agents_allowed    = 0;
      generators_allowed = 0;
      capture_stray     = 0;
    endfunction

    // now is zero in the second cycle after the one in which rst_n rose
    function longint origin();
      return release_cycle + 2;
    endfunction

    function longint stamp(longint when);
      return when - origin();
    endfunction

    // ---- Notices from the sequencer --------------------------------------------

    function void init_started();
      asid_before       = asid;
      vpn_hi_before     = vpn_hi;
      asid              = asid_written;
      vpn_hi            = vpn_hi_written;
      register_settle   = cycle + 64;
      init_active       = 1;
      pages_initialized = 0;
      foreach (initialized[page])
        initialized[page] = 0;
    endfunction

    function void gen_page_mask_changed(logic [10:0] new_mask);
      gen_page_mask_before = gen_page_mask;
      gen_page_mask        = new_mask;
      register_settle      = cycle + 1024;
    endfunction

    function void agent_enable_changed(logic [31:0] new_enable);
      agent_enable_before = agent_enable;
      agent_enable        = new_enable;
      register_settle     = cycle + 256;
    endfunction

    function void agents_running(bit run);
      if (!run && agents_allowed)
        agents_stop = cycle + 256;
      agents_allowed = run;
    endfunction

    // A generator finishes the sequence it has started, whose write may still
    // wait for its handshake
    function void generators_running(bit run);
      if (!run && generators_allowed)
        generators_stop = cycle + 1024;
      generators_allowed = run;
    endfunction

    function void xtrig_clear_requested();
      clear_from  = cycle;
      clear_until = cycle + 256;
    endfunction

    function void counters_clear_begin();
      clear_start = count_history[(cycle - 48) % HISTORY_DEPTH];
    endfunction

    // Events that the block counted before the clear took effect are unknown
    // within the span of the write, so they become a range.
    function void counters_clear_end();
      foreach (counts[i]) begin
        longint span;
        span = counts[i].must + counts[i].may - clear_start[i].must;
        counts[i].must = 0;
        counts[i].may  = span < 0 ? 0 : span;
      end
    endfunction

    function void count(counter_t which, bit optional = 0);
      if (optional)
        counts[which].may++;
      else
        counts[which].must++;
    endfunction

    // ---- Sample --------------------------------------------------------------

    function void sample(port_sample_t s);
      bit barrier_now[2];
      if (!s.rst_n) begin
        if (!in_reset)
          reset_state();
        in_reset = 1;
        return;
      end
      if (in_reset) begin
        in_reset        = 0;
        release_cycle   = cycle;
        xtrig_low_since = cycle;
        xtrig_previous  = 0;
      end

      monitor_trigger(s);

      // Shootdowns and memory writes
      if (s.done_valid && s.done_ready)
        completion(int'(s.done_id));
      if (s.inv_valid && s.inv_ready)
        shootdown(s.inv_data);

      if (s.awvalid && s.awready)
        address_queue.push_back({s.awid, s.awaddr});
      if (s.wvalid && s.wready)
        data_queue.push_back(s.wdata);
      while (address_queue.size() > 0 && data_queue.size() > 0)
        write_committed(address_queue.pop_front(), data_queue.pop_front());
      if (s.bvalid && s.bready)
        write_response(int'(s.bid), s.bresp);

      // Translations of a cycle count as returned before its barriers, by the
      // kind in the table rather than the kind bit of the return
      for (int lane = 0; lane < 2; lane++)
        barrier_now[lane] = returns_barrier(s.rsp_data[lane]);
      for (int lane = 0; lane < 2; lane++)
        if (s.rsp_valid[lane] && s.rsp_ready[lane] && !barrier_now[lane])
          returned(lane, s.rsp_data[lane]);
      for (int lane = 0; lane < 2; lane++)
        if (s.rsp_valid[lane] && s.rsp_ready[lane] && barrier_now[lane])
          returned(lane, s.rsp_data[lane]);

      // Requests
      for (int lane = 0; lane < 2; lane++)
        if (s.req_valid[lane] && s.req_ready[lane])
          requested(lane, s.req_data[lane]);

      timeouts(cycle % 16 == 0);

      count_history[cycle % HISTORY_DEPTH] = counts;
    endfunction

    // ---- Cross-trigger -------------------------------------------------------

    function void expect_trigger(longint earliest, longint latest, bit required, longint returned);
      trigger_event_t event_record;
      event_record.earliest = earliest;
      event_record.latest   = latest;
      event_record.required = required;
      event_record.returned = returned;
      triggers.push_back(event_record);
    endfunction

    function void monitor_trigger(port_sample_t s);
      bit rose;
      bit fell;
      bit cause;

      rose = s.xtrig_out && !xtrig_previous;
      fell = !s.xtrig_out && xtrig_previous;
      if (fell && !(cycle >= clear_from && cycle <= clear_until))
        bench_error("xtrig_out fell without CTRL.xtrig_clear");
      if (fell)
        xtrig_low_since = cycle;

      if (s.xtrig_out) begin
        cause = cycle <= last_event + 64;
        for (int i = 0; i < triggers.size(); i++) begin
          if (triggers[i].earliest > cycle)
            continue;
          cause = 1;
          if (rose && triggers[i].returned >= xtrig_low_since) begin
            int latency;
            latency = int'(cycle - triggers[i].returned);
            latency_samples++;
            if (latency > max_latency)
              max_latency = latency;
          end
          last_event = cycle;
          triggers.delete(i);
          i--;
        end
        if (rose && !cause)
          bench_error("xtrig_out rose with no failure to explain it");
      end else begin
        for (int i = 0; i < triggers.size(); i++) begin
          if (triggers[i].latest >= cycle)
            continue;
          if (triggers[i].required)
            bench_error($sformatf("xtrig_out still low %0d cycles after the failure of cycle %0d",
                                  cycle - triggers[i].returned, triggers[i].returned));
          triggers.delete(i);
          i--;
        end
      end
      xtrig_previous = s.xtrig_out;
    endfunction

    // ---- Expected capture records ----------------------------------------------

    function void expect_capture(expected_capture_t record);
      record.matched = 0;
      captures.push_back(record);
    endfunction

    function expected_capture_t blank_capture(logic [3:0] reason, bit optional);
      expected_capture_t record;
      record          = '{default: 0};
      record.reason   = reason;
      record.optional = optional;
      return record;
    endfunction

    // A lane has one slot into the capture buffer and drops a record that
    // finds it occupied, so a record close behind another may be missing.
    function bit lane_record_doubtful();
      bit doubtful;
      doubtful         = cycle - last_lane_record < 16;
      last_lane_record = cycle;
      return doubtful;
    endfunction

    function void failure(expected_capture_t record, longint returned, bit optional, bit doubtful);
      longint latest;
      bit     timed;
      timed = returned >= 0;
      count(COUNT_FAILS, optional);
      if (doubtful)
        record.optional = 1;
      expect_capture(record);
      latest = (strict_trigger && timed) ? returned + 9 : record.stamp_high + origin() + 64;
      expect_trigger(timed ? returned + 1 : record.stamp_low + origin(), latest, !optional,
                     timed ? returned : -1);
    endfunction

    // ---- Generators, memory and shootdowns ---------------------------------------

    function void write_committed(logic [41:0] address_and_id, logic [127:0] data);
      logic [39:0] address;
      logic [39:0] offset;
      logic [63:0] pte;
      entry_t      entry;
      int          g;
      int          page;
      int          current;

      address = address_and_id[39:0];
      g       = int'(address_and_id[41:40]);
      offset  = address - pt_base;
      if (offset >= 40'd16384)
        return;
      page  = int'(offset[13:3]);
      pte   = address[3] ? data[127:64] : data[63:0];
      entry = entry_t'(pte[27:0]);

      if (page[1:0] != g[1:0])
        bench_error($sformatf("generator %0d wrote page %0d, which belongs to generator %0d", g, page, page % 4));
      if (generators[g].busy)
        bench_error($sformatf("generator %0d wrote page %0d before finishing page %0d", g, page, generators[g].page));

      // Initialization
      if (init_active && !initialized[page]) begin
        if (entry != version0_entry(page))
          bench_error($sformatf("initialization wrote %s to page %0d", entry_text(entry), page));
        versions[page].delete();
        versions[page].push_back('{entry, cycle, -1});
        withdrawn[page]   = -1;
        initialized[page] = 1;
        pages_initialized++;
        if (pages_initialized == 2048)
          init_active = 0;
        generators[g] = '{busy: 1, page: page, mutation: 0, retire_index: -1, response_due: 1, default: 0};
        return;
      end

      // Mutation
      if (!initialized[page])
        bench_error($sformatf("page %0d written before its initialization", page));
      if (!generators_allowed && cycle > generators_stop)
        bench_error($sformatf("generator %0d mutated page %0d while generators are stopped", g, page));
      if (((page & ~int'(gen_page_mask)) & 32'h7FC) != 0
          && !(cycle < register_settle && ((page & ~int'(gen_page_mask_before)) & 32'h7FC) == 0))
        bench_error($sformatf("generator %0d mutated page %0d outside its page mask %03h", g, page, gen_page_mask));
      if (withdrawn[page] >= 0)
        bench_error($sformatf("withdrawn page %0d mutated", page));
      foreach (versions[page][i])
        if (versions[page][i].entry == entry
            && (versions[page][i].retired < 0 || cycle - versions[page][i].retired < STAMP_EXPIRE_AGE))
          bench_error($sformatf("new entry %s of page %0d equals a live version", entry_text(entry), page));

      current = versions[page].size() - 1;
      versions[page].push_back('{entry, cycle, -1});
      if (versions[page].size() > 64) begin
        void'(versions[page].pop_front());
        current--;
      end
      generators[g] = '{busy: 1, page: page, mutation: 1, retire_index: current, response_due: 1, default: 0};
    endfunction

    function void write_response(int g, logic [1:0] response);
      expected_capture_t record;
      if (!generators[g].response_due) begin
        count(COUNT_STRAYS);
        strays_seen++;
        if (capture_stray) begin
          record = blank_capture(REASON_STRAY_RESPONSE, 0);
          record.generator  = g;
          record.status     = response;
          record.stamp_low  = stamp(cycle);
          record.stamp_high = stamp(cycle) + 64;
          expect_capture(record);
        end
        return;
      end
      generators[g].response_due = 0;
      if (response[1] == 1'b0) begin
        generators[g].shootdown_due = 1;
        return;
      end

      count(COUNT_BERR);
      record = blank_capture(REASON_WRITE_ERROR, 0);
      record.page       = generators[g].page;
      record.generator  = g;
      record.status     = response;
      record.entry      = versions[generators[g].page][$].entry;
      record.stamp_low  = stamp(cycle);
      record.stamp_high = stamp(cycle) + 64;
      expect_capture(record);
      withdrawn[generators[g].page] = cycle;
      generators[g].busy = 0;
    endfunction

    function void shootdown(logic [63:0] data);
      shootdown_t payload;
      int         g;
      int         page;
      payload = shootdown_t'(data);
      g       = int'(payload.id);
      page    = int'(payload.vpn[10:0]);
      if (payload.zero != 0)
        bench_error("shootdown bits 63:54 not zero");
      if (!(payload.asid == asid || cycle < register_settle && payload.asid == asid_before))
        bench_error($sformatf("shootdown ASID %04h, register holds %04h", payload.asid, asid));
      if (!(payload.vpn[35:11] == vpn_hi || cycle < register_settle && payload.vpn[35:11] == vpn_hi_before))
        bench_error($sformatf("shootdown VPN_HI %07h, register holds %07h", payload.vpn[35:11], vpn_hi));
      if (!generators[g].shootdown_due || generators[g].page != page) begin
        bench_error($sformatf("shootdown of page %0d by generator %0d with no finished write of it", page, g));
        return;
      end
      generators[g].shootdown_due   = 0;
      generators[g].shootdown_live  = 1;
      generators[g].shootdown_start = cycle;
    endfunction

    function void completion(int g);
      int page;
      if (!generators[g].shootdown_live) begin
        count(COUNT_STRAYS);
        strays_seen++;
        return;
      end
      page = generators[g].page;
      if (generators[g].mutation) begin
        if (generators[g].retire_index >= 0)
          versions[page][generators[g].retire_index].retired = cycle;
        count(COUNT_MUTATIONS);
        generator_mutations[g]++;
      end
      generators[g] = '{default: 0};
    endfunction

    // ---- Requests --------------------------------------------------------------

    function void requested(int lane, logic [95:0] data);
      request_t payload;
      int       tag;
      int       agent;
      int       page;

      payload = request_t'(data);
      tag     = int'(payload.tag);
      agent   = int'(payload.agent);
      page    = int'(payload.vpn[10:0]);
      count(COUNT_ISSUED);

      if (agent >= NUM_AGENTS || agent % 2 != lane)
        bench_error($sformatf("agent %0d issued on request lane %0d", agent, lane));
      if (!agents_allowed && cycle > agents_stop)
        bench_error($sformatf("agent %0d issued tag %0d while agents are parked", agent, tag));
      if (!agent_enable[agent] && !(cycle < register_settle && agent_enable_before[agent]))
        bench_error($sformatf("agent %0d issued while its AGENT_EN bit is clear", agent));
      if (payload.zero != 0)
        bench_error("request bits 95:70 not zero");
      if (payload.access == 2'd3)
        bench_error("request with the reserved access type");
      if (!(payload.asid == asid || cycle < register_settle && payload.asid == asid_before))
        bench_error($sformatf("request ASID %04h, register holds %04h", payload.asid, asid));
      if (payload.kind == KIND_BARRIER && payload.vpn != 0)
        bench_error("barrier request with a nonzero VPN");
      if (payload.kind == KIND_TRANSLATION) begin
        if (!(payload.vpn[35:11] == vpn_hi || cycle < register_settle && payload.vpn[35:11] == vpn_hi_before))
          bench_error($sformatf("request VPN_HI %07h, register holds %07h", payload.vpn[35:11], vpn_hi));
        if ((page & ~int'(agent_page_mask)) != 0 && cycle >= register_settle)
          bench_error($sformatf("agent %0d requested page %0d outside the page mask %03h", agent, page, agent_page_mask));
      end
      if (oat[tag].live) begin
        bench_error($sformatf("tag %0d issued while still outstanding", tag));
        return;
      end

      if (payload.kind == KIND_BARRIER && agent_barriers[agent] > 0)
        bench_error($sformatf("agent %0d issued a second barrier", agent));
      if (agent_live[agent] >= agent_limit && cycle >= register_settle)
        bench_error($sformatf("agent %0d exceeded its outstanding limit of %0d", agent, agent_limit));
      agent_live[agent]++;
      agent_issued[agent]++;
      if (payload.kind == KIND_BARRIER)
        agent_barriers[agent]++;

      oat[tag] = '{live: 1, timed_out: 0, page: page, agent: agent, kind: payload.kind, lane: lane, issued: cycle};
    endfunction

    // ---- Returns ---------------------------------------------------------------

    function bit returns_barrier(logic [79:0] data);
      int tag;
      tag = int'(data[9:0]);
      if (oat[tag].live && !oat[tag].timed_out)
        return oat[tag].kind == KIND_BARRIER;
      return data[10];
    endfunction

    function void release_tag(int tag);
      if (!oat[tag].live)
        return;
      oat[tag].live           = 0;
      return_in_bound[tag]    = 0;
      return_before_scan[tag] = 0;
      if (oat[tag].timed_out)
        return;
      agent_live[oat[tag].agent]--;
      if (oat[tag].kind == KIND_BARRIER)
        agent_barriers[oat[tag].agent]--;
    endfunction

    function bit window_open(version_record_t version, longint issued, output bit expiry_doubt);
      expiry_doubt = 0;
      if (version.written > cycle)
        return 0;
      if (version.retired < 0)
        return 1;
      if (version.retired <= issued)
        return 0;
      expiry_doubt = cycle - version.retired >= STAMP_EXPIRE_AGE;
      return 1;
    endfunction

    function void returned(int lane, logic [79:0] data);
      response_t         payload;
      outstanding_t      request;
      expected_capture_t record;
      verdict_kind_t     verdict;
      logic [3:0]        reason;
      bit                counted_maybe;
      bit                unchecked_maybe;
      bit                doubt;
      bit                doubtful;
      bit                match;
      int                tag;
      int                page;

      payload = response_t'(data);
      tag     = int'(payload.tag);
      request = oat[tag];

      // Stray: never issued, or quarantined after a timeout
      if (!request.live || request.timed_out) begin
        oat[tag].live = 0;
        count(COUNT_STRAYS);
        strays_seen++;
        if (capture_stray) begin
          record = blank_capture(REASON_STRAY_RETURN, 0);
          record.lane       = lane;
          record.tag        = tag;
          record.kind       = payload.kind;
          record.status     = payload.status;
          record.entry      = payload.entry;
          record.stamp_low  = stamp(cycle);
          record.stamp_high = stamp(cycle);
          if (request.timed_out) begin
            record.page   = -1;
            record.agent  = -1;
            record.issued = -1;
            record.kind   = -1;
          end
          record.optional   = lane_record_doubtful();
          expect_capture(record);
        end
        return;
      end

      page = request.page;
      release_tag(tag);

      // Withdrawn pages go unchecked, with a doubtful span after the B error
      unchecked_maybe = 0;
      counted_maybe   = 0;
      if (request.kind == KIND_TRANSLATION && withdrawn[page] >= 0) begin
        if (withdrawn[page] >= 0 && cycle > withdrawn[page] + WITHDRAW_WINDOW) begin
          count(COUNT_UNCHECKED);
          unchecked_seen++;
          return;
        end
        unchecked_maybe = 1;
        counted_maybe   = 1;
      end

      // Verdict
      verdict = VERDICT_PASS;
      reason  = 0;
      if (request.kind == KIND_BARRIER) begin
        judged_barriers++;
        foreach (oat[t])
          if (oat[t].live && !oat[t].timed_out && oat[t].agent == request.agent
              && oat[t].kind == KIND_TRANSLATION && oat[t].issued < request.issued) begin
            verdict = VERDICT_FAIL;
            reason  = REASON_BARRIER_ORDER;
          end
      end else if (payload.status >= 2) begin
        verdict = VERDICT_FAIL;
        reason  = REASON_ERROR_STATUS;
      end else begin
        match = 0;
        foreach (versions[page][i]) begin
          if (payload.status == STATUS_FAULT ? versions[page][i].entry.valid : versions[page][i].entry != payload.entry)
            continue;
          if (!window_open(versions[page][i], request.issued, doubt))
            continue;
          match = 1;
          if (doubt)
            verdict = VERDICT_EITHER;
          if (versions[page][i].retired >= 0)
            judged_old_legal++;
          if (payload.status == STATUS_FAULT)
            judged_fault_legal++;
        end
        if (!match) begin
          verdict = VERDICT_FAIL;
          reason  = payload.status == STATUS_FAULT ? REASON_ILLEGAL_FAULT : REASON_ILLEGAL_TRANSLATION;
        end
      end

      // Counters, record and trigger
      if (unchecked_maybe)
        count(COUNT_UNCHECKED, 1);
      count(COUNT_CHECKS, counted_maybe);
      if (verdict == VERDICT_PASS)
        return;

      record = blank_capture(reason, verdict == VERDICT_EITHER || counted_maybe);
      doubtful = lane_record_doubtful();
      record.lane       = lane;
      record.tag        = tag;
      record.page       = page;
      record.agent      = request.agent;
      record.kind       = request.kind;
      record.status     = payload.status;
      record.issued     = stamp(request.issued);
      record.stamp_low  = stamp(cycle);
      record.stamp_high = stamp(cycle);
      record.entry      = payload.entry;
      failures.push_back('{tag, lane, cycle, reason, record.optional});
      failure(record, cycle, record.optional, doubtful);
    endfunction

    // ---- Timeouts --------------------------------------------------------------

    // Each expectation is raised a little before its earliest cycle, so that
    // a trigger on time always finds it
    function void timeouts(bit scan_requests);
      expected_capture_t record;
      longint            start;

      foreach (oat[tag]) begin
        if (!scan_requests)
          break;
        if (!oat[tag].live || oat[tag].timed_out || cycle - oat[tag].issued < REQUEST_TIMEOUT - 32)
          continue;
        if (return_in_bound[tag] && cycle - oat[tag].issued < REQUEST_TIMEOUT)
          continue;
        if (return_before_scan[tag])
          continue;
        agent_live[oat[tag].agent]--;
        if (oat[tag].kind == KIND_BARRIER)
          agent_barriers[oat[tag].agent]--;
        oat[tag].timed_out = 1;
        count(COUNT_TIMEOUTS);
        record = blank_capture(REASON_REQUEST_TIMEOUT, 0);
        record.tag        = tag;
        record.page       = oat[tag].page;
        record.agent      = oat[tag].agent;
        record.kind       = oat[tag].kind;
        record.issued     = stamp(oat[tag].issued);
        record.stamp_low  = stamp(oat[tag].issued) + REQUEST_TIMEOUT - 2;
        record.stamp_high = stamp(oat[tag].issued) + REQUEST_TIMEOUT + 4096 + 1024;
        failure(record, -1, 0, 0);
      end

      // Shootdowns
      foreach (generators[g]) begin
        if (!generators[g].shootdown_live || generators[g].timed_out)
          continue;
        start = generators[g].shootdown_start;
        if (cycle - start < SHOOTDOWN_TIMEOUT - 4)
          continue;
        generators[g].timed_out = 1;
        count(COUNT_TIMEOUTS);
        record = blank_capture(REASON_SHOOTDOWN_TIMEOUT, 0);
        record.page       = generators[g].page;
        record.generator  = g;
        record.entry      = versions[generators[g].page][$].entry;
        record.issued     = stamp(start);
        record.stamp_low  = stamp(start) + SHOOTDOWN_TIMEOUT;
        record.stamp_high = stamp(start) + SHOOTDOWN_TIMEOUT + 64;
        failure(record, -1, 0, 0);
      end
    endfunction

    // ---- End of run ------------------------------------------------------------

    function int live_tags();
      int live;
      live = 0;
      foreach (oat[tag])
        if (oat[tag].live)
          live++;
      return live;
    endfunction

    function bit all_returned();
      foreach (oat[tag])
        if (oat[tag].live && !oat[tag].timed_out)
          return 0;
      return 1;
    endfunction

    function void check_counter(counter_t which, string name, logic [31:0] value);
      longint low;
      longint high;
      low  = counts[which].must;
      high = counts[which].must + counts[which].may;
      if (!(longint'(value) >= low && longint'(value) <= high))
        bench_error($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
    endfunction

    function int captures_required();
      int required;
      required = 0;
      foreach (captures[i])
        if (!captures[i].optional)
          required++;
      return required;
    endfunction

    function int captures_possible();
      return captures.size();
    endfunction

    function bit stamp_within(logic [15:0] value, longint low, longint high);
      longint relative;
      relative = longint'(16'(value - 16'(low)));
      return relative >= 0 && relative <= high - low;
    endfunction

    function void check_field(string text, string field, longint expected, longint value);
      if (expected >= 0 && expected != value)
        bench_error($sformatf("%s: %s is %0h, expected %0h", text, field, value, expected));
    endfunction

    function void check_capture(int index, capture_t record);
      int    found;
      string text;

      text = $sformatf("capture %0d (reason %0d lane %0d tag %0d page %0d agent %0d generator %0d stamps %04h %04h)",
                       index, record.reason, record.lane, record.tag, record.page, record.agent,
                       record.generator, record.issue_stamp, record.return_stamp);
      if (record.zero != 0)
        bench_error({text, ": bits 127:96 not zero"});

      // Lane records are found by tag, lane and return stamp, the others by
      // generator. A second pass without the stamp reports a wrong stamp as such.
      found = -1;
      for (int pass = 0; pass < 2 && found < 0; pass++)
        foreach (captures[i]) begin
          if (captures[i].matched || captures[i].reason != record.reason)
            continue;
          if (captures[i].tag != int'(record.tag) || captures[i].lane != int'(record.lane))
            continue;
          if (captures[i].generator != int'(record.generator))
            continue;
          if (pass == 0 && captures[i].stamp_low == captures[i].stamp_high
              && 16'(captures[i].stamp_low) != record.return_stamp)
            continue;
          found = i;
          break;
        end
      if (found < 0) begin
        bench_error({text, ": not expected"});
        return;
      end
      captures[found].matched  = 1;
      captures[found].position = index;

      check_field(text, "page",      captures[found].page,      record.page);
      check_field(text, "agent",     captures[found].agent,     record.agent);
      check_field(text, "kind",      captures[found].kind,      record.kind);
      check_field(text, "status",    captures[found].status,    record.status);
      check_field(text, "entry",     captures[found].entry,     record.entry);
      if (captures[found].issued >= 0 && record.issue_stamp != 16'(captures[found].issued))
        bench_error($sformatf("%s: issue stamp %04h, expected %04h", text, record.issue_stamp,
                              16'(captures[found].issued)));
      if (captures[found].issued == 0 && record.issue_stamp != 0)
        bench_error($sformatf("%s: issue stamp %04h, expected zero", text, record.issue_stamp));
      if (!stamp_within(record.return_stamp, captures[found].stamp_low, captures[found].stamp_high))
        bench_error($sformatf("%s: stamp %04h outside %04h to %04h", text, record.return_stamp,
                              16'(captures[found].stamp_low), 16'(captures[found].stamp_high)));
    endfunction

    function void begin_capture_check();
      foreach (captures[i])
        captures[i].matched = 0;
    endfunction

    // ---- Capture order -----------------------------------------------------------

    function void expect_order(int first_tag, int first_lane, longint first_returned,
                               int second_tag, int second_lane, longint second_returned);
      capture_order_t pair;
      pair.first_tag    = first_tag;
      pair.first_lane   = first_lane;
      pair.first_stamp  = stamp(first_returned);
      pair.second_tag   = second_tag;
      pair.second_lane  = second_lane;
      pair.second_stamp = stamp(second_returned);
      capture_orders.push_back(pair);
    endfunction

    function int capture_position(int tag, int lane, longint stamp_value);
      foreach (captures[i])
        if (captures[i].matched && captures[i].tag == tag && captures[i].lane == lane
            && captures[i].stamp_low == stamp_value)
          return captures[i].position;
      return -1;
    endfunction

    function void check_capture_order();
      foreach (capture_orders[i]) begin
        int first;
        int second;
        first  = capture_position(capture_orders[i].first_tag, capture_orders[i].first_lane,
                                  capture_orders[i].first_stamp);
        second = capture_position(capture_orders[i].second_tag, capture_orders[i].second_lane,
                                  capture_orders[i].second_stamp);
        if (first < 0 || second < 0)
          continue;
        orders_seen++;
        if (first > second)
          bench_error($sformatf("capture record %0d (tag %0d, lane %0d) written before record %0d (tag %0d, lane %0d), which arrived first",
                                second, capture_orders[i].second_tag, capture_orders[i].second_lane,
                                first, capture_orders[i].first_tag, capture_orders[i].first_lane));
      end
    endfunction

    function void check_captures_complete(int read_count);
      if (read_count >= 256)
        return;
      foreach (captures[i])
        if (!captures[i].optional && !captures[i].matched)
          bench_error($sformatf("no capture record for reason %0d tag %0d page %0d generator %0d at stamp %04h",
                                captures[i].reason, captures[i].tag, captures[i].page,
                                captures[i].generator, captures[i].stamp_low));
    endfunction

  endclass

endpackage
