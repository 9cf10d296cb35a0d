// ============================================================================
// tlbx_tb_mmu.sv  MMU model with TLB, returns and shootdowns
// ============================================================================

`timescale 1ns/1ps

package tlbx_tb_mmu_pkg;

  import tlbx_pkg::*;
  import tlbx_tb_pkg::*;

  typedef enum int {
    POLICY_RANDOM,
    POLICY_PEAK,
    POLICY_BARRIER,
    POLICY_BYPASS
  } return_policy_t;

  typedef enum int {
    HOLD_NONE,
    HOLD_LATEST,
    HOLD_SCENARIO,
    HOLD_SCHEDULED
  } hold_t;

  typedef enum int {
    SCENARIO_SPLIT,
    SCENARIO_SAME,
    SCENARIO_ILLEGAL,
    SCENARIO_PLAIN
  } scenario_kind_t;

  typedef struct {
    bit           live;
    int           tag;
    bit           kind;
    int           agent;
    int           page;
    longint       issued;
    longint       order_number;
    longint       return_at;
    hold_t        hold;
    logic [1:0]   status;
    entry_t       entry;
    logic [3:0]   reason;
  } held_request_t;

  // A TLB entry that memory no longer holds. It stays returnable until the
  // completion of a shootdown requested after it left memory.
  typedef struct {
    entry_t       entry;
    int           shootdown;
    longint       invalidated;
  } tlb_entry_t;

  typedef struct {
    int           id;
    int           page;
    int           serial;
    longint       due;
    bit           drop;
  } pending_shootdown_t;

  typedef struct {
    scenario_kind_t kind;
    int           agent;
    int           barrier_tag;
    int           translation_tag;
    longint       start;
    int           step;
    int           lane;
    longint       next_at;
  } barrier_scenario_t;

  typedef struct {
    int           page;
    int           serial;
    entry_t       old_entry;
    bit           has_old;
    longint       due;
    longint       completed;
    int           offset;
  } bypass_episode_t;

  typedef enum int {
    INJECTION_IDLE,
    INJECTION_QUIET,
    INJECTION_PRESENTED,
    INJECTION_TAIL,
    INJECTION_WAIT
  } injection_state_t;

  typedef enum int {
    ORDER_IDLE,
    ORDER_QUIET,
    ORDER_PRESENTING
  } order_state_t;

  class mmu_model;

    // ---- Returns at the bound ------------------------------------------------

    // A request of the probe page is held at its port until its issue cycle,
    // the page's shootdown completes in the next cycle, and the request
    // returns the version retired by that completion 2^14 - 1 cycles after
    // its issue. In the three cycles before, both lanes return translations
    // of one other history bank, so the lanes clash at every history read and
    // the probe reaches its row read several cycles after its handshake.
    typedef struct {
      int         page;
      longint     issue_at;
      longint     return_at;
      int         lane;
      int         tag;
      longint     issued;
      longint     completed;
      longint     returned;
      entry_t     entry;
      int         filler_count;
    } bound_probe_t;

    localparam int BOUND_FILLERS     = 6;
    localparam int BOUND_FILLER_BANK = 1;
    localparam int BOUND_HOLD_CYCLES = 512;
    localparam int BOUND_QUIET       = 40;

    bound_probe_t  bound_probes[$];
    int            bound_fillers[int];

    function void arm_bound_probe(int page, longint issue_at);
      bound_probe_t probe;
      probe.page         = page;
      probe.issue_at     = issue_at;
      probe.return_at    = issue_at + REQUEST_TIMEOUT - 1;
      probe.lane         = -1;
      probe.tag          = -1;
      probe.issued       = -1;
      probe.completed    = -1;
      probe.returned     = -1;
      probe.entry        = '0;
      probe.filler_count = 0;
      bound_probes.push_back(probe);
    endfunction

    // The first request of the page to reach a port in the hold window waits
    // there until the issue cycle
    function void bound_hold_requests(port_sample_t s);
      foreach (bound_probes[i]) begin
        if (bound_probes[i].issued >= 0 || cycle > bound_probes[i].issue_at
            || cycle < bound_probes[i].issue_at - BOUND_HOLD_CYCLES)
          continue;
        if (bound_probes[i].lane >= 0 && !s.req_valid[bound_probes[i].lane])
          bound_probes[i].lane = -1;
        for (int lane = 0; lane < 2 && bound_probes[i].lane < 0; lane++)
          if (s.req_valid[lane] && s.req_data[lane][10] == KIND_TRANSLATION
              && int'(s.req_data[lane][44:34]) == bound_probes[i].page)
            bound_probes[i].lane = lane;
        if (bound_probes[i].lane >= 0)
          req_ready[bound_probes[i].lane] = cycle == bound_probes[i].issue_at;
      end
    endfunction

    // The probe takes the version that memory no longer holds and that the
    // pending shootdown will retire. Translations of the filler bank taken
    // shortly before a probe returns are kept for its lead-in. Both leave the
    // issue order, which they were just put at the end of, because the
    // ordinary returns scan it every cycle and a probe would hold it for 2^14
    // cycles.
    function void bound_request(int lane, int tag);
      int index;
      foreach (bound_probes[i]) begin
        if (bound_probes[i].issued < 0 && cycle == bound_probes[i].issue_at && lane == bound_probes[i].lane) begin
          int page;
          page = bound_probes[i].page;
          bound_probes[i].tag    = tag;
          bound_probes[i].issued = cycle;
          if (stale_list[page].size() > 0 && stale_list[page][$].shootdown >= 0
              && stale_list[page][$].invalidated < 0)
            bound_probes[i].entry = stale_list[page][$].entry;
          held[tag].hold   = HOLD_SCENARIO;
          held[tag].entry  = bound_probes[i].entry;
          held[tag].status = bound_probes[i].entry.valid ? STATUS_OK : STATUS_FAULT;
          void'(order.pop_back());
          void'(order_numbers.pop_back());
          return;
        end
        if (held[tag].kind == KIND_TRANSLATION && held[tag].page[2:0] == BOUND_FILLER_BANK
            && held[tag].hold == HOLD_NONE && bound_probes[i].filler_count < BOUND_FILLERS
            && cycle < bound_probes[i].return_at - 8 && cycle > bound_probes[i].return_at - 1000) begin
          held[tag].hold = HOLD_SCENARIO;
          index = bound_probes[i].filler_count;
          bound_fillers[8 * i + index] = tag;
          bound_probes[i].filler_count = index + 1;
          void'(order.pop_back());
          void'(order_numbers.pop_back());
          return;
        end
      end
    endfunction

    // The completion of the page waits for the cycle after the issue of the
    // next probe that has not seen its completion
    function bit bound_completion_held(int page);
      foreach (bound_probes[i])
        if (bound_probes[i].page == page && bound_probes[i].completed < 0)
          return cycle <= bound_probes[i].issue_at;
      return 0;
    endfunction

    function void bound_completed(int page);
      foreach (bound_probes[i])
        if (bound_probes[i].page == page && bound_probes[i].completed < 0) begin
          if (cycle >= bound_probes[i].issue_at)
            bound_probes[i].completed = cycle;
          return;
        end
    endfunction

    function void bound_returned(int lane, int tag);
      foreach (bound_probes[i])
        if (bound_probes[i].tag == tag && bound_probes[i].returned < 0 && lane == 0)
          bound_probes[i].returned = cycle;
    endfunction

    // Fillers on both lanes in the three cycles before the probe, which
    // returns alone on lane 0. Nothing else returns around them.
    function void drive_bound(ref bit claimed[2]);
      foreach (bound_probes[i]) begin
        longint offset;
        offset = cycle - bound_probes[i].return_at;
        if (offset < -BOUND_QUIET || offset > BOUND_QUIET)
          continue;
        for (int lane = 0; lane < 2; lane++) begin
          int index;
          index = 2 * int'(offset + 3) + lane;
          if (offset >= -3 && offset < 0 && !presenting[lane] && bound_fillers.exists(8 * i + index))
            present_item(lane, bound_fillers[8 * i + index]);
        end
        if (offset == 0 && !presenting[0] && bound_probes[i].tag >= 0)
          present_item(0, bound_probes[i].tag);
        claimed = '{1, 1};
      end
    endfunction

    // ---- Outputs -------------------------------------------------------------

    logic [1:0]        req_ready  = 0;
    logic [1:0]        rsp_valid  = 0;
    logic [1:0][79:0]  rsp_data   = 0;
    logic              inv_ready  = 0;
    logic              done_valid = 0;
    logic [1:0]        done_id    = 0;

    // ---- Settings ------------------------------------------------------------

    return_policy_t policy                = POLICY_RANDOM;
    int             request_ready_percent = 100;
    int             latency_min           = 2;
    int             latency_max           = 24;
    int             stale_choice_percent  = 30;
    int             inv_ready_percent     = 100;
    int             completion_delay_min  = 2;
    int             completion_delay_max  = 12;
    bit             drop_armed            = 0;
    int             drop_generator        = -1;
    int             timeout_hold_cycles   = 0;
    bit             port_held[2]          = '{0, 0};

    // ---- State ---------------------------------------------------------------

    held_request_t      held[1024];
    int                 order[$];
    longint             order_numbers[$];
    int                 scheduled[$];
    int                 agent_translations[32][$];
    int                 latest_held[32];
    longint             order_count = 0;
    int                 live_count     = 0;

    entry_t             memory_entry[2048];
    bit                 memory_known[2048];
    tlb_entry_t         stale_list[2048][$];
    longint             page_paused_until[2048];

    pending_shootdown_t shootdowns[$];
    int                 shootdown_serial = 0;
    bit                 presenting_done  = 0;
    int                 done_serial      = 0;
    int                 done_page        = 0;
    longint             completion_taken[4] = '{-1, -1, -1, -1};

    bit                 presenting[2];
    int                 presented_tag[2];
    bit                 presented_fake[2];
    logic [3:0]         presented_reason[2];

    int                 stray_tags[$];
    injection_record_t  injections[$];
    injection_record_t  stray_returns[$];
    longint             last_reset_cycle = -1;
    int                 returns_after_reset = 0;

    barrier_scenario_t  scenarios[$];
    int                 scenario_counts[4];
    bypass_episode_t    episodes[$];
    int                 bypass_legal = 0;
    int                 bypass_stale = 0;

    injection_state_t   injection_state = INJECTION_IDLE;
    injection_t         injection_kind;
    longint             injection_until;
    int                 injection_tries;
    int                 injections_done = 0;

    int                 dropped_page = -1;
    int                 timeout_tag  = -1;

    int                 pinned_tag = -1;
    entry_t             pinned_entry;
    logic [3:0]         pinned_reason;
    longint             pinned_issued = -1;

    order_state_t       order_state = ORDER_IDLE;
    longint             order_start;
    int                 order_tags[3];
    longint             order_returned[3];
    int                 order_lanes[3];
    int                 order_offsets[3];

    function new();
      foreach (held[tag])
        held[tag].live = 0;
      foreach (memory_known[page]) begin
        memory_known[page]      = 0;
        page_paused_until[page] = 0;
      end
      foreach (latest_held[agent])
        latest_held[agent] = -1;
      presenting     = '{0, 0};
      presented_fake = '{0, 0};
      scenario_counts = '{0, 0, 0, 0};
    endfunction

    // An entry of the issue order stays valid only while its tag has not
    // been returned and issued again
    function bit order_valid(int i);
      return held[order[i]].live && held[order[i]].order_number == order_numbers[i];
    endfunction

    function bit quiet();
      return live_count == 0 && !presenting[0] && !presenting[1] && stray_tags.size() == 0;
    endfunction

    function string held_summary();
      string text;
      int    shown;
      text  = $sformatf("%0d held", live_count);
      shown = 0;
      foreach (order[i]) begin
        int tag;
        tag = order[i];
        if (!order_valid(i) || shown >= 6)
          continue;
        shown++;
        text = {text, $sformatf("; tag %0d agent %0d kind %0d hold %0d due %0d%s", tag, held[tag].agent,
                                held[tag].kind, held[tag].hold, held[tag].return_at,
                                held[tag].kind == KIND_BARRIER && !barrier_ready(tag) ? " waiting" : "")};
      end
      return text;
    endfunction

    function bit shootdowns_quiet();
      return shootdowns.size() == 0 && !presenting_done;
    endfunction

    // ---- Memory writes, as the page table walker sees them --------------------

    function void memory_write(int page, entry_t entry);
      tlb_entry_t old;
      if (page < 0)
        return;
      if (memory_known[page]) begin
        old.entry       = memory_entry[page];
        old.shootdown   = -1;
        old.invalidated = -1;
        stale_list[page].push_back(old);
        if (stale_list[page].size() > 24)
          void'(stale_list[page].pop_front());
      end
      memory_entry[page] = entry;
      memory_known[page] = 1;
    endfunction

    // Entries a walk for a request issued at this cycle may legally return
    function bit legal_for(int page, longint issued, entry_t entry, bit invalid_only);
      if (memory_known[page] && (invalid_only ? !memory_entry[page].valid : memory_entry[page] == entry))
        return 1;
      foreach (stale_list[page][i])
        if (stale_list[page][i].invalidated < 0 || stale_list[page][i].invalidated > issued)
          if (invalid_only ? !stale_list[page][i].entry.valid : stale_list[page][i].entry == entry)
            return 1;
      return 0;
    endfunction

    // ---- Drive ---------------------------------------------------------------

    function void drive(port_sample_t s);
      bit claimed[2];

      for (int lane = 0; lane < 2; lane++)
        req_ready[lane] = !port_held[lane] && chance(request_ready_percent);
      inv_ready = chance(inv_ready_percent);
      bound_hold_requests(s);
      scan_probe_hold(s);

      drive_completion();

      // Return lanes, most urgent first
      claimed = '{presenting[0], presenting[1]};
      drive_bound(claimed);
      drive_scan_probe(claimed);
      drive_across(claimed);
      drive_flow(claimed);
      drive_injection(s, claimed);
      drive_order(claimed);
      drive_burst(claimed);
      drive_late(claimed);
      if (policy == POLICY_BARRIER)
        drive_scenario(s, claimed);
      drive_scheduled(claimed);
      drive_strays(claimed);
      if ((injection_state == INJECTION_IDLE || injection_state == INJECTION_WAIT) && order_state == ORDER_IDLE
          && burst_state == ORDER_IDLE && late_state == ORDER_IDLE)
        for (int lane = 0; lane < 2; lane++)
          if (!claimed[lane])
            claimed[lane] = pick_and_present(lane);

      for (int lane = 0; lane < 2; lane++)
        rsp_valid[lane] = presenting[lane];
    endfunction

    function void drive_completion();
      if (presenting_done)
        return;
      for (int i = 0; i < shootdowns.size(); i++) begin
        if (shootdowns[i].due > cycle || bound_completion_held(shootdowns[i].page))
          continue;
        if (shootdowns[i].drop) begin
          invalidate(shootdowns[i].page, shootdowns[i].serial, cycle);
          shootdowns.delete(i);
          i--;
          continue;
        end
        presenting_done = 1;
        done_serial     = shootdowns[i].serial;
        done_page       = shootdowns[i].page;
        done_id         = shootdowns[i].id[1:0];
        break;
      end
      done_valid = presenting_done;
    endfunction

    function void present(int lane, int tag, bit fake, logic [1:0] status, entry_t entry, bit kind,
                          logic [3:0] reason);
      logic [38:0] ignored;
      ignored = {$urandom(), 7'($urandom())};
      rsp_data[lane]         = {ignored, entry, status, kind, tag[9:0]};
      presenting[lane]       = 1;
      presented_tag[lane]    = tag;
      presented_fake[lane]   = fake;
      presented_reason[lane] = reason;
    endfunction

    function void present_item(int lane, int tag);
      entry_t entry;
      entry = held[tag].entry;
      // Fields that the block must ignore carry noise
      if (held[tag].kind == KIND_BARRIER || held[tag].status == STATUS_FAULT)
        entry = entry_t'($urandom());
      present(lane, tag, 0, held[tag].status, entry, held[tag].kind ^ kind_flipped(tag), held[tag].reason);
    endfunction

    // ---- Ordinary returns ------------------------------------------------------

    function bit barrier_ready(int tag);
      int agent;
      agent = held[tag].agent;
      if (agent_translations[agent].size() == 0)
        return 1;
      return held[agent_translations[agent][0]].order_number > held[tag].order_number;
    endfunction

    // The OAT banks of last cycle's requests take their table writes now, so
    // peak returns keep to the other two banks
    logic [3:0]         banks_written     = 0;
    logic [3:0]         banks_issued_now  = 0;

    function bit banks_apart(int tag, int other);
      if (banks_written[held[tag].tag[1:0]])
        return 0;
      if (other < 0)
        return 1;
      return held[tag].tag[1:0] != held[other].tag[1:0]
          && held[tag].page[2:0] != held[other].page[2:0];
    endfunction

    function bit pick_and_present(int lane);
      int candidates[$];
      int other;
      int scanned;
      int tag;

      other = (presenting[1 - lane] && !presented_fake[1 - lane]) ? presented_tag[1 - lane] : -1;
      while (order.size() > 0 && !order_valid(0)) begin
        void'(order.pop_front());
        void'(order_numbers.pop_front());
      end
      if (order.size() > 4 * live_count + 256)
        compact_order();

      scanned = 0;
      foreach (order[i]) begin
        tag = order[i];
        if (scanned >= 128 || candidates.size() >= 8)
          break;
        if (!order_valid(i) || held[tag].hold != HOLD_NONE)
          continue;
        scanned++;
        if (held[tag].return_at > cycle || tag == other)
          continue;
        if (page_paused_until[held[tag].page] > cycle)
          continue;
        if (held[tag].kind == KIND_BARRIER && !barrier_ready(tag))
          continue;
        if (policy == POLICY_PEAK && !banks_apart(tag, other))
          continue;
        candidates.push_back(tag);
        if (policy == POLICY_PEAK)
          break;
      end
      if (candidates.size() == 0)
        return 0;
      present_item(lane, candidates[$urandom_range(candidates.size() - 1)]);
      return 1;
    endfunction

    function void compact_order();
      int     kept[$];
      longint kept_numbers[$];
      foreach (order[i])
        if (order_valid(i)) begin
          kept.push_back(order[i]);
          kept_numbers.push_back(order_numbers[i]);
        end
      order         = kept;
      order_numbers = kept_numbers;
    endfunction

    function void drive_scheduled(ref bit claimed[2]);
      int tag;
      for (int i = 0; i < scheduled.size(); i++) begin
        tag = scheduled[i];
        if (!held[tag].live || held[tag].hold != HOLD_SCHEDULED) begin
          scheduled.delete(i);
          i--;
          continue;
        end
        if (held[tag].return_at > cycle)
          continue;
        if (presenting[0] && presented_tag[0] == tag || presenting[1] && presented_tag[1] == tag)
          continue;
        for (int lane = 0; lane < 2; lane++) begin
          int pick_lane;
          pick_lane = ($urandom_range(1) == 0) ? lane : 1 - lane;
          if (!claimed[pick_lane]) begin
            claimed[pick_lane] = 1;
            present_item(pick_lane, tag);
            break;
          end
        end
      end
    endfunction

    function void drive_strays(ref bit claimed[2]);
      for (int lane = 0; lane < 2 && stray_tags.size() > 0; lane++) begin
        if (claimed[lane])
          continue;
        claimed[lane] = 1;
        present(lane, stray_tags.pop_front(), 1, STATUS_OK, entry_t'($urandom()), KIND_TRANSLATION,
                REASON_STRAY_RETURN);
      end
    endfunction

    // ---- Sample --------------------------------------------------------------

    function void sample(port_sample_t s);
      // Completions before requests, so that a request handshaken in the
      // cycle of a completion already misses the invalidated entry.
      if (done_valid && s.done_ready) begin
        for (int i = 0; i < shootdowns.size(); i++)
          if (shootdowns[i].serial == done_serial) begin
            shootdowns.delete(i);
            break;
          end
        invalidate(done_page, done_serial, cycle);
        bound_completed(done_page);
        completion_taken[done_id] = cycle;
        presenting_done = 0;
        done_valid      = 0;
      end

      if (s.inv_valid && inv_ready)
        accept_shootdown(s.inv_data);

      flow_sample(s);
      scan_probe_sample(s);
      across_sample(s);
      for (int lane = 0; lane < 2; lane++)
        if (rsp_valid[lane] && s.rsp_ready[lane])
          returned(lane);

      banks_issued_now = 0;
      for (int lane = 0; lane < 2; lane++)
        if (s.req_valid[lane] && req_ready[lane]) begin
          accept_request(lane, s.req_data[lane]);
          banks_issued_now[s.req_data[lane][1:0]] = 1;
        end
      banks_written = banks_issued_now;
    endfunction

    function void returned(int lane);
      injection_record_t record;
      int tag;
      tag = presented_tag[lane];
      presenting[lane] = 0;
      rsp_valid[lane]  = 0;
      record.tag      = tag;
      record.lane     = lane;
      record.returned = cycle;
      record.reason   = presented_reason[lane];
      if (last_reset_cycle >= 0 && cycle > last_reset_cycle)
        returns_after_reset++;
      if (presented_fake[lane]) begin
        stray_returns.push_back(record);
        return;
      end
      if (presented_reason[lane] != 0)
        injections.push_back(record);
      foreach (order_tags[i])
        if (order_state != ORDER_IDLE && order_tags[i] == tag)
          order_returned[i] = cycle;
      foreach (burst_tags[i])
        if (burst_state != ORDER_IDLE && burst_tags[i] == tag)
          burst_returned[i] = cycle;
      bound_returned(lane, tag);
      if (scan_probe_presented.exists(tag))
        scan_probe_taken[tag] = cycle;
      if (injection_state == INJECTION_PRESENTED) begin
        injection_state = INJECTION_TAIL;
        injection_until = cycle + 12;
        injections_done++;
      end
      retire_item(tag);
    endfunction

    function void retire_item(int tag);
      int agent;
      if (!held[tag].live)
        return;
      held[tag].live = 0;
      live_count--;
      agent = held[tag].agent;
      if (held[tag].kind == KIND_TRANSLATION)
        foreach (agent_translations[agent][i])
          if (agent_translations[agent][i] == tag) begin
            agent_translations[agent].delete(i);
            break;
          end
      if (latest_held[agent] == tag)
        latest_held[agent] = -1;
    endfunction

    // ---- Shootdowns ----------------------------------------------------------

    function void accept_shootdown(logic [63:0] data);
      pending_shootdown_t shootdown;
      shootdown_t         payload;
      payload          = shootdown_t'(data);
      shootdown.id     = int'(payload.id);
      shootdown.page   = int'(payload.vpn[10:0]);
      shootdown.serial = ++shootdown_serial;
      shootdown.due    = cycle + random_range(completion_delay_min, completion_delay_max);
      shootdown.drop   = 0;
      foreach (stale_list[shootdown.page][i])
        if (stale_list[shootdown.page][i].shootdown < 0)
          stale_list[shootdown.page][i].shootdown = shootdown.serial;
      if (drop_armed && (drop_generator < 0 || drop_generator == shootdown.id)) begin
        drop_armed     = 0;
        shootdown.drop = 1;
        dropped_page   = shootdown.page;
      end
      if (policy == POLICY_BYPASS && open_episode(shootdown.page, shootdown.serial))
        shootdown.due = episodes[$].due;
      shootdowns.push_back(shootdown);
    endfunction

    function bit shootdown_waiting(int id);
      foreach (shootdowns[i])
        if (shootdowns[i].id == id)
          return 1;
      return 0;
    endfunction

    // The shootdown outstanding under the id completes from the given cycle
    function void complete_from(int id, longint when);
      foreach (shootdowns[i])
        if (shootdowns[i].id == id)
          shootdowns[i].due = when;
    endfunction

    function void invalidate(int page, int serial, longint when);
      foreach (stale_list[page][i])
        if (stale_list[page][i].shootdown == serial && stale_list[page][i].invalidated < 0)
          stale_list[page][i].invalidated = when;
      foreach (episodes[i])
        if (episodes[i].serial == serial)
          episodes[i].completed = when;
    endfunction

    // ---- Requests ------------------------------------------------------------

    function void accept_request(int lane, logic [95:0] data);
      request_t      payload;
      held_request_t item;
      int            tag;
      int            choices[$];

      payload = request_t'(data);
      tag     = int'(payload.tag);
      if (held[tag].live) begin
        if (held[tag].issued > last_reset_cycle)
          bench_error($sformatf("tag %0d issued again while the MMU still holds it", tag));
        retire_item(tag);
      end

      item.live      = 1;
      item.tag       = tag;
      item.kind      = payload.kind;
      item.agent     = int'(payload.agent);
      item.page      = int'(payload.vpn[10:0]);
      item.issued    = cycle;
      item.order_number  = ++order_count;
      item.return_at = cycle + random_range(latency_min, latency_max);
      item.hold      = HOLD_NONE;
      item.reason    = 0;
      item.status    = STATUS_OK;
      item.entry     = '0;

      // Walk now, or hit an entry the TLB still holds
      if (item.kind == KIND_TRANSLATION) begin
        if (memory_known[item.page])
          item.entry = memory_entry[item.page];
        foreach (stale_list[item.page][i])
          if (stale_list[item.page][i].invalidated < 0)
            choices.push_back(i);
        if (choices.size() > 0 && (chance(stale_choice_percent) || !memory_known[item.page]))
          item.entry = stale_list[item.page][choices[$urandom_range(choices.size() - 1)]].entry;
        item.status = item.entry.valid ? STATUS_OK : STATUS_FAULT;
      end

      // Bookkeeping
      held[tag] = item;
      live_count++;
      order.push_back(tag);
      order_numbers.push_back(item.order_number);
      if (item.kind == KIND_TRANSLATION)
        agent_translations[item.agent].push_back(tag);

      // Holds of the run's policy
      if (item.kind == KIND_TRANSLATION && timeout_hold_cycles > 0) begin
        hold_for(tag, timeout_hold_cycles);
        timeout_tag         = tag;
        timeout_hold_cycles = 0;
      end else if (policy == POLICY_BARRIER) begin
        barrier_request(tag);
      end else if (policy == POLICY_BYPASS) begin
        bypass_request(tag);
      end
      if (tag == pinned_tag)
        answer_pinned(tag);
      bound_request(lane, tag);
      scan_probe_request(lane, tag);
      across_request(tag);
      flow_request(tag);
    endfunction

    function void hold_for(int tag, int cycles);
      held[tag].hold      = HOLD_SCHEDULED;
      held[tag].return_at = cycle + cycles;
      scheduled.push_back(tag);
    endfunction

    // ---- Stray returns and resets ----------------------------------------------

    function void queue_stray(int tag);
      stray_tags.push_back(tag);
    endfunction

    // The MMU is not reset with the block, so what it holds keeps coming back
    function void block_reset(int spread, int completion_spread);
      last_reset_cycle = cycle;
      returns_after_reset = 0;
      scenarios.delete();
      episodes.delete();
      foreach (latest_held[agent])
        latest_held[agent] = -1;
      for (int tag = 0; tag < 1024; tag++)
        if (held[tag].live) begin
          held[tag].hold      = HOLD_NONE;
          held[tag].reason    = 0;
          held[tag].return_at = cycle + random_range(0, spread);
        end
      foreach (shootdowns[i])
        shootdowns[i].due = cycle + random_range(0, completion_spread);
      injection_state = INJECTION_IDLE;
    endfunction

    function void release_holds();
      foreach (latest_held[agent])
        if (latest_held[agent] >= 0) begin
          if (held[latest_held[agent]].hold == HOLD_LATEST)
            held[latest_held[agent]].hold = HOLD_NONE;
          latest_held[agent] = -1;
        end
    endfunction

    // ---- Pinned answer of a held request ----------------------------------------

    // The request waiting at a held port is answered with a chosen entry a
    // few cycles after its handshake, whatever the TLB holds by then. The
    // answer is judged against the handshake cycle as the issue.
    function void pin_answer(int tag, entry_t entry);
      pinned_tag    = tag;
      pinned_entry  = entry;
      pinned_issued = -1;
    endfunction

    function void answer_pinned(int tag);
      bit legal;
      legal = legal_for(held[tag].page, cycle, pinned_entry, !pinned_entry.valid);
      held[tag].entry  = pinned_entry;
      held[tag].status = pinned_entry.valid ? STATUS_OK : STATUS_FAULT;
      held[tag].reason = legal ? 4'd0 : pinned_entry.valid ? REASON_ILLEGAL_TRANSLATION : REASON_ILLEGAL_FAULT;
      hold_for(tag, 4);
      pinned_reason = held[tag].reason;
      pinned_issued = cycle;
      pinned_tag    = -1;
    endfunction

    // ---- Stale and illegal injections ------------------------------------------

    function void arm_injection(injection_t kind);
      injection_kind  = kind;
      injection_state = INJECTION_QUIET;
      injection_until = cycle + 16;
      injection_tries = 0;
    endfunction

    function bit injection_busy();
      return injection_state != INJECTION_IDLE;
    endfunction

    function bit known_entry(int page, entry_t entry);
      if (memory_known[page] && memory_entry[page] == entry)
        return 1;
      foreach (stale_list[page][i])
        if (stale_list[page][i].entry == entry)
          return 1;
      return 0;
    endfunction

    function bit make_injection(int tag);
      int     page;
      longint issued;
      entry_t entry;
      page   = held[tag].page;
      issued = held[tag].issued;
      case (injection_kind)
        INJECT_STALE: begin
          foreach (stale_list[page][i]) begin
            entry = stale_list[page][i].entry;
            if (stale_list[page][i].invalidated < 0 || stale_list[page][i].invalidated > issued)
              continue;
            if (!entry.valid || legal_for(page, issued, entry, 0))
              continue;
            held[tag].entry  = entry;
            held[tag].status = STATUS_OK;
            held[tag].reason = REASON_ILLEGAL_TRANSLATION;
            return 1;
          end
          return 0;
        end
        INJECT_BOGUS: begin
          for (int attempt = 0; attempt < 8; attempt++) begin
            entry       = entry_t'($urandom());
            entry.valid = 1;
            if (known_entry(page, entry))
              continue;
            held[tag].entry  = entry;
            held[tag].status = STATUS_OK;
            held[tag].reason = REASON_ILLEGAL_TRANSLATION;
            return 1;
          end
          return 0;
        end
        INJECT_FAULT: begin
          if (legal_for(page, issued, '0, 1))
            return 0;
          held[tag].status = STATUS_FAULT;
          held[tag].reason = REASON_ILLEGAL_FAULT;
          return 1;
        end
        INJECT_ERROR: begin
          held[tag].status = 2'd2 + 2'($urandom_range(1));
          held[tag].reason = REASON_ERROR_STATUS;
          return 1;
        end
        default: return 0;
      endcase
    endfunction

    // Park other returns for a while, then present the injected one alone, so
    // that its lane meets no bank conflict and the trigger latency is clean.
    function void drive_injection(port_sample_t s, ref bit claimed[2]);
      int lane;
      case (injection_state)
        INJECTION_QUIET: begin
          if (cycle < injection_until || claimed[0] || claimed[1])
            return;
          foreach (order[i]) begin
            int tag;
            tag = order[i];
            if (!order_valid(i) || held[tag].hold != HOLD_NONE || held[tag].kind != KIND_TRANSLATION)
              continue;
            if (!make_injection(tag))
              continue;
            lane = $urandom_range(1);
            claimed[lane] = 1;
            present_item(lane, tag);
            injection_state = INJECTION_PRESENTED;
            return;
          end
          // Nothing suitable yet, so let traffic run and look again later
          injection_tries++;
          injection_state = INJECTION_WAIT;
          injection_until = cycle + 200;
          if (injection_tries > 50) begin
            bench_error("no request suitable for the armed injection");
            injection_state = INJECTION_IDLE;
          end
        end
        INJECTION_TAIL: begin
          if (cycle >= injection_until && !claimed[0] && !claimed[1])
            injection_state = INJECTION_IDLE;
        end
        INJECTION_WAIT: begin
          if (cycle >= injection_until) begin
            injection_state = INJECTION_QUIET;
            injection_until = cycle + 16;
          end
        end
        default: ;
      endcase
    endfunction

    // ---- Capture order ---------------------------------------------------------

    // Three failing returns: one on the first lane, then after the gap one
    // on the other lane, and in the next cycle one on the first lane again.
    // Returns that land within a cycle of each other meet in neither an OAT
    // bank nor a history bank, so they reach the capture buffer in return
    // order, or together when the gap is 0.
    function void arm_order(longint start, int first_lane = 0, int gap = 4);
      order_state    = ORDER_QUIET;
      order_start    = start;
      order_tags     = '{-1, -1, -1};
      order_returned = '{-1, -1, -1};
      order_lanes    = '{first_lane, 1 - first_lane, first_lane};
      order_offsets  = '{0, gap, gap + 1};
      injection_kind = INJECT_BOGUS;
    endfunction

    function bit order_busy();
      return order_state != ORDER_IDLE;
    endfunction

    function bit pick_order_tags();
      int found;
      found = 0;
      foreach (order[i]) begin
        int tag;
        bit near;
        tag = order[i];
        if (found == 3)
          break;
        if (!order_valid(i) || held[tag].hold != HOLD_NONE || held[tag].kind != KIND_TRANSLATION)
          continue;
        near = 0;
        for (int earlier = 0; earlier < found; earlier++)
          if (order_offsets[found] - order_offsets[earlier] <= 1
              && (held[tag].tag[1:0] == held[order_tags[earlier]].tag[1:0]
                  || held[tag].page[2:0] == held[order_tags[earlier]].page[2:0]))
            near = 1;
        if (near || !make_injection(tag))
          continue;
        order_tags[found] = tag;
        found++;
      end
      return found == 3;
    endfunction

    function void drive_order(ref bit claimed[2]);
      if (order_state == ORDER_QUIET) begin
        if (cycle < order_start)
          return;
        if (claimed[0] || claimed[1] || !pick_order_tags()) begin
          order_state = ORDER_IDLE;
          return;
        end
        order_state = ORDER_PRESENTING;
      end
      if (order_state != ORDER_PRESENTING)
        return;

      for (int step = 0; step < 3; step++)
        if (cycle == order_start + order_offsets[step] && !claimed[order_lanes[step]]) begin
          claimed[order_lanes[step]] = 1;
          present_item(order_lanes[step], order_tags[step]);
        end
      if (cycle >= order_start + order_offsets[2] + 19 && !presenting[0] && !presenting[1])
        order_state = ORDER_IDLE;
    endfunction

    // ---- Barrier scenarios -----------------------------------------------------

    // The latest translation of every agent is held back, so that each
    // barrier finds an earlier translation to play its scenario with.
    function void barrier_request(int tag);
      int agent;
      barrier_scenario_t scenario;
      agent = held[tag].agent;
      if (held[tag].kind == KIND_TRANSLATION) begin
        if (latest_held[agent] >= 0 && held[latest_held[agent]].hold == HOLD_LATEST)
          held[latest_held[agent]].hold = HOLD_NONE;
        held[tag].hold     = HOLD_LATEST;
        latest_held[agent] = tag;
        return;
      end
      if (latest_held[agent] < 0 || !held[latest_held[agent]].live)
        return;
      scenario.kind            = scenario_kind_t'($urandom_range(3));
      scenario.agent           = agent;
      scenario.barrier_tag     = tag;
      scenario.translation_tag = latest_held[agent];
      scenario.start           = cycle + 4;
      scenario.step            = 0;
      scenario.lane            = $urandom_range(1);
      scenario.next_at         = 0;
      held[tag].hold                         = HOLD_SCENARIO;
      held[scenario.translation_tag].hold    = HOLD_SCENARIO;
      latest_held[agent]                     = -1;
      if (scenario.kind == SCENARIO_ILLEGAL)
        held[tag].reason = REASON_BARRIER_ORDER;
      scenarios.push_back(scenario);
    endfunction

    function bit only_translation_left(barrier_scenario_t scenario);
      foreach (agent_translations[scenario.agent][i]) begin
        int tag;
        tag = agent_translations[scenario.agent][i];
        if (held[tag].order_number < held[scenario.barrier_tag].order_number && tag != scenario.translation_tag)
          return 0;
      end
      return 1;
    endfunction

    function int conflict_partner(int first);
      foreach (order[i]) begin
        int tag;
        tag = order[i];
        if (tag == first || !order_valid(i) || held[tag].hold != HOLD_NONE || held[tag].kind != KIND_TRANSLATION)
          continue;
        if (first < 0)
          return tag;
        if (held[tag].tag[1:0] == held[first].tag[1:0])
          return tag;
      end
      return -1;
    endfunction

    function void drive_scenario(port_sample_t s, ref bit claimed[2]);
      int first;
      int second;
      int lane;
      int barrier;
      int translation;

      if (scenarios.size() == 0)
        return;
      lane        = scenarios[0].lane;
      barrier     = scenarios[0].barrier_tag;
      translation = scenarios[0].translation_tag;
      if (cycle < scenarios[0].start || cycle < scenarios[0].next_at || !only_translation_left(scenarios[0]))
        return;

      case (scenarios[0].kind)
        SCENARIO_SPLIT: begin
          case (scenarios[0].step)
            0, 1: begin
              // Two returns on one OAT bank, so that the lane of the
              // translation is still stalled when it arrives
              if (claimed[0] || claimed[1])
                return;
              first  = conflict_partner(-1);
              second = first < 0 ? -1 : conflict_partner(first);
              if (first >= 0 && second >= 0) begin
                claimed = '{1, 1};
                present_item(0, first);
                present_item(1, second);
              end
              scenarios[0].step++;
            end
            2: begin
              if (claimed[lane])
                return;
              claimed[lane] = 1;
              present_item(lane, translation);
              scenarios[0].step++;
            end
            default: begin
              if (claimed[1 - lane] || held[translation].live)
                return;
              claimed[1 - lane] = 1;
              present_item(1 - lane, barrier);
              finish_scenario();
            end
          endcase
        end
        SCENARIO_SAME: begin
          if (claimed[0] || claimed[1] || s.rsp_ready != 2'b11)
            return;
          claimed = '{1, 1};
          present_item(lane, translation);
          present_item(1 - lane, barrier);
          finish_scenario();
        end
        SCENARIO_ILLEGAL: begin
          if (scenarios[0].step == 0) begin
            if (claimed[lane])
              return;
            claimed[lane] = 1;
            present_item(lane, barrier);
            scenarios[0].step    = 1;
            scenarios[0].next_at = cycle + random_range(1, 3);
          end else begin
            if (held[barrier].live || claimed[1 - lane])
              return;
            claimed[1 - lane] = 1;
            present_item(1 - lane, translation);
            finish_scenario();
          end
        end
        default: begin
          if (scenarios[0].step == 0) begin
            if (claimed[lane])
              return;
            claimed[lane] = 1;
            present_item(lane, translation);
            scenarios[0].step    = 1;
            scenarios[0].next_at = cycle + random_range(1, 4);
          end else begin
            if (held[translation].live || claimed[lane])
              return;
            claimed[lane] = 1;
            present_item(lane, barrier);
            finish_scenario();
          end
        end
      endcase
    endfunction

    function void finish_scenario();
      scenario_counts[scenarios[0].kind]++;
      void'(scenarios.pop_front());
    endfunction

    // ---- Returns around a retire -----------------------------------------------

    function bit open_episode(int page, int serial);
      bypass_episode_t episode;
      episode.page      = page;
      episode.serial    = serial;
      episode.has_old   = 0;
      episode.old_entry = '0;
      episode.completed = -1;
      episode.offset    = -4;
      foreach (stale_list[page][i])
        if (stale_list[page][i].shootdown == serial) begin
          episode.old_entry = stale_list[page][i].entry;
          episode.has_old   = 1;
        end
      if (!episode.has_old)
        return 0;
      episode.due = cycle + random_range(24, 40);
      episodes.push_back(episode);
      return 1;
    endfunction

    // Requests issued before the completion return the old entry on each
    // cycle around it, which must pass. Requests issued in the twenty cycles
    // after it return the old entry too, which must fail.
    function void bypass_request(int tag);
      int page;
      page = held[tag].page;
      if (held[tag].kind != KIND_TRANSLATION)
        return;
      for (int i = 0; i < episodes.size(); i++) begin
        if (episodes[i].completed >= 0 && cycle > episodes[i].completed + 20) begin
          episodes.delete(i);
          i--;
          continue;
        end
        if (episodes[i].page != page)
          continue;
        held[tag].entry  = episodes[i].old_entry;
        held[tag].status = episodes[i].old_entry.valid ? STATUS_OK : STATUS_FAULT;
        if (episodes[i].completed < 0) begin
          hold_for(tag, int'(episodes[i].due - cycle) + episodes[i].offset);
          episodes[i].offset = episodes[i].offset >= 16 ? -4 : episodes[i].offset + 1;
          bypass_legal++;
        end else if (!legal_for(page, cycle, episodes[i].old_entry, 0)
                     && (episodes[i].old_entry.valid || !legal_for(page, cycle, '0, 1))) begin
          held[tag].reason = episodes[i].old_entry.valid ? REASON_ILLEGAL_TRANSLATION : REASON_ILLEGAL_FAULT;
          hold_for(tag, random_range(1, 3));
          bypass_stale++;
        end else begin
          held[tag].entry  = memory_entry[page];
          held[tag].status = memory_entry[page].valid ? STATUS_OK : STATUS_FAULT;
        end
        break;
      end
    endfunction

    // ---- Kind bits of the returns ------------------------------------------------

    // The block takes the kind from its own table, so a return may carry the
    // other kind bit. Chosen tags always do, the returns of the barrier
    // scenarios and the others each at their own rate.
    int                 kind_flip_percent          = 0;
    int                 kind_flip_scenario_percent = 0;
    bit                 kind_flip_tags[int];
    int                 kind_flips                 = 0;
    int                 kind_flips_in_scenarios    = 0;

    function bit kind_flipped(int tag);
      bit flip;
      if (held[tag].hold == HOLD_SCENARIO)
        flip = chance(kind_flip_scenario_percent);
      else
        flip = chance(kind_flip_percent);
      if (kind_flip_tags.exists(tag))
        flip = 1;
      kind_flips += flip;
      if (held[tag].hold == HOLD_SCENARIO)
        kind_flips_in_scenarios += flip;
      return flip;
    endfunction

    // ---- Bursts on one lane ------------------------------------------------------

    // Failing returns on one lane, one every gap cycles, with the other lane
    // quiet. Each is presented in its own cycle, so the lane takes them as
    // they come, whatever the bank of each.
    order_state_t       burst_state = ORDER_IDLE;
    longint             burst_start;
    int                 burst_lane;
    int                 burst_gap;
    int                 burst_size;
    int                 burst_tags[$];
    longint             burst_returned[$];

    function void arm_burst(longint start, int lane, int gap, int size);
      burst_state    = ORDER_QUIET;
      burst_start    = start;
      burst_lane     = lane;
      burst_gap      = gap;
      burst_size     = size;
      burst_tags.delete();
      burst_returned.delete();
      injection_kind = INJECT_BOGUS;
    endfunction

    function bit burst_busy();
      return burst_state != ORDER_IDLE;
    endfunction

    function bit pick_burst_tags();
      foreach (order[i]) begin
        int tag;
        tag = order[i];
        if (burst_tags.size() == burst_size)
          break;
        if (!order_valid(i) || held[tag].hold != HOLD_NONE || held[tag].kind != KIND_TRANSLATION)
          continue;
        if (!make_injection(tag))
          continue;
        burst_tags.push_back(tag);
        burst_returned.push_back(-1);
      end
      return burst_tags.size() == burst_size;
    endfunction

    function void drive_burst(ref bit claimed[2]);
      int step;
      if (burst_state == ORDER_QUIET) begin
        if (cycle < burst_start)
          return;
        if (claimed[0] || claimed[1] || !pick_burst_tags()) begin
          burst_state = ORDER_IDLE;
          return;
        end
        burst_state = ORDER_PRESENTING;
      end
      if (burst_state != ORDER_PRESENTING)
        return;

      step = int'(cycle - burst_start) / burst_gap;
      if (cycle == burst_start + step * burst_gap && step < burst_size && !claimed[burst_lane]) begin
        claimed[burst_lane] = 1;
        present_item(burst_lane, burst_tags[step]);
      end
      if (cycle >= burst_start + burst_size * burst_gap + 19 && !presenting[0] && !presenting[1])
        burst_state = ORDER_IDLE;
    endfunction

    // ---- Barrier ahead of its translation, with the other kind bits ----------------

    // A barrier returns on the first lane with kind bit 0, and the last
    // translation that its agent issued before it returns on the other lane
    // one or two cycles later. Ahead of them the other lane lags behind translations
    // that carry kind bit 1, one of them waiting beside a translation of the
    // same cycle. Translations of the agent issued before the barrier fill
    // the first slots, so the late one is the only one left.
    order_state_t       late_state = ORDER_IDLE;
    longint             late_start;
    int                 late_tags[$];
    int                 late_lanes[$];
    int                 late_offsets[$];
    bit                 late_presented[7];
    int                 late_barriers = 0;

    function void arm_late(longint start, int first_lane, int barrier_offset, int translation_delay);
      late_state   = ORDER_QUIET;
      late_start   = start;
      late_tags.delete();
      late_lanes   = '{first_lane, 1 - first_lane, first_lane, 1 - first_lane, 1 - first_lane,
                       first_lane, 1 - first_lane};
      late_offsets = '{0, 0, 1, 1, 2, barrier_offset, barrier_offset + translation_delay};
      late_presented = '{default: 0};
    endfunction

    function bit late_busy();
      return late_state != ORDER_IDLE;
    endfunction

    // Slots 1 and 4 carry kind bit 1, slot 5 is the barrier and slot 6 its
    // late translation
    function bit pick_late_tags();
      int earlier[$];
      int fillers[$];
      foreach (order[i]) begin
        int barrier;
        int agent;
        barrier = order[i];
        if (!order_valid(i) || held[barrier].hold != HOLD_NONE || held[barrier].kind != KIND_BARRIER)
          continue;
        agent = held[barrier].agent;
        earlier.delete();
        foreach (agent_translations[agent][j])
          if (held[agent_translations[agent][j]].order_number < held[barrier].order_number
              && held[agent_translations[agent][j]].hold == HOLD_NONE)
            earlier.push_back(agent_translations[agent][j]);
        if (earlier.size() == 0 || earlier.size() > 6)
          continue;
        fillers.delete();
        for (int j = 0; j < earlier.size() - 1; j++)
          fillers.push_back(earlier[j]);
        foreach (order[j])
          if (fillers.size() < 5 && order_valid(j) && held[order[j]].hold == HOLD_NONE
              && held[order[j]].kind == KIND_TRANSLATION && held[order[j]].agent != agent)
            fillers.push_back(order[j]);
        if (fillers.size() < 5)
          return 0;
        late_tags = '{fillers[0], fillers[1], fillers[2], fillers[3], fillers[4], barrier, earlier[$]};
        foreach (late_tags[j])
          held[late_tags[j]].hold = HOLD_SCENARIO;
        held[barrier].reason = REASON_BARRIER_ORDER;
        kind_flip_tags[fillers[1]] = 1;
        kind_flip_tags[fillers[4]] = 1;
        kind_flip_tags[barrier]    = 1;
        return 1;
      end
      return 0;
    endfunction

    function void drive_late(ref bit claimed[2]);
      if (late_state == ORDER_QUIET) begin
        if (cycle < late_start)
          return;
        if (claimed[0] || claimed[1] || !pick_late_tags()) begin
          late_state = ORDER_IDLE;
          return;
        end
        late_state = ORDER_PRESENTING;
      end
      if (late_state != ORDER_PRESENTING)
        return;

      foreach (late_tags[step])
        if (cycle >= late_start + late_offsets[step] && !late_presented[step] && !claimed[late_lanes[step]]) begin
          claimed[late_lanes[step]] = 1;
          late_presented[step]      = 1;
          present_item(late_lanes[step], late_tags[step]);
        end
      if (cycle >= late_start + late_offsets[6] + 19 && late_presented[6] && !presenting[0] && !presenting[1]) begin
        foreach (late_tags[step])
          kind_flip_tags.delete(late_tags[step]);
        late_barriers++;
        late_state = ORDER_IDLE;
      end
    endfunction

    // ---- Returns of each request lane in issue order -----------------------------

    // Every request is held until each request lane has flow_depth of them
    // waiting. Then return lane r presents a request of the agents of request
    // lane r in every cycle, each agent's in its issue order, so a barrier
    // always follows its agent's earlier requests. Request lane r takes its
    // tags from OAT banks r and r+2, so the two returns of a cycle never share
    // an OAT bank, and a translation never goes beside one of its own history
    // bank. The oldest agent head goes first, and a head whose OAT bank takes
    // a table write in this cycle waits if another head can go.
    bit                 flow_on               = 0;
    bit                 flow_running          = 0;
    int                 flow_depth            = 0;
    int                 flow_queue[32][$];
    int                 flow_waiting[2]       = '{0, 0};

    longint             flow_window_from      = -1;
    longint             flow_window_to        = -1;
    int                 flow_presented[2]     = '{0, 0};
    int                 flow_taken[2]         = '{0, 0};
    int                 flow_barriers         = 0;

    int                 flow_failure_lane     = -1;
    int                 flow_failure_tag      = -1;
    longint             flow_failure_returned = -1;
    longint             flow_failure_rise     = -1;
    bit                 flow_failure_quiet    = 0;

    function void start_flow(int depth);
      flow_on      = 1;
      flow_running = 0;
      flow_depth   = depth;
    endfunction

    function void measure_flow(longint from, longint to);
      flow_window_from = from;
      flow_window_to   = to;
      flow_presented   = '{0, 0};
      flow_taken       = '{0, 0};
      flow_barriers    = 0;
    endfunction

    // The next translation presented on the lane carries an entry that no
    // version of its page holds
    function void arm_flow_failure(int lane);
      flow_failure_lane     = lane;
      flow_failure_tag      = -1;
      flow_failure_returned = -1;
      flow_failure_rise     = -1;
      flow_failure_quiet    = 0;
      injection_kind        = INJECT_BOGUS;
    endfunction

    function void flow_request(int tag);
      if (!flow_on)
        return;
      held[tag].hold = HOLD_SCENARIO;
      flow_queue[held[tag].agent].push_back(tag);
      flow_waiting[held[tag].agent % 2]++;
      void'(order.pop_back());
      void'(order_numbers.pop_back());
    endfunction

    function int flow_pick(int lane);
      int other;
      int chosen;
      int spare;
      other  = -1;
      chosen = -1;
      spare  = -1;
      if (presenting[1 - lane] && !presented_fake[1 - lane] && held[presented_tag[1 - lane]].kind == KIND_TRANSLATION)
        other = presented_tag[1 - lane];
      for (int agent = lane; agent < NUM_AGENTS; agent += 2) begin
        int tag;
        if (flow_queue[agent].size() == 0)
          continue;
        tag = flow_queue[agent][0];
        if (held[tag].kind == KIND_TRANSLATION && other >= 0 && held[tag].page[2:0] == held[other].page[2:0])
          continue;
        if (spare < 0 || held[tag].order_number < held[spare].order_number)
          spare = tag;
        if (!banks_written[held[tag].tag[1:0]] && (chosen < 0 || held[tag].order_number < held[chosen].order_number))
          chosen = tag;
      end
      return chosen >= 0 ? chosen : spare;
    endfunction

    function void drive_flow(ref bit claimed[2]);
      if (!flow_on)
        return;
      if (!flow_running && flow_waiting[0] >= flow_depth && flow_waiting[1] >= flow_depth)
        flow_running = 1;
      for (int lane = 0; lane < 2 && flow_running; lane++) begin
        int tag;
        if (presenting[lane])
          continue;
        tag = flow_pick(lane);
        if (tag < 0)
          continue;
        void'(flow_queue[held[tag].agent].pop_front());
        flow_waiting[lane]--;
        if (flow_failure_lane == lane && held[tag].kind == KIND_TRANSLATION && make_injection(tag)) begin
          flow_failure_tag  = tag;
          flow_failure_lane = -1;
        end
        present_item(lane, tag);
      end
      claimed = '{1, 1};
    endfunction

    function void flow_sample(port_sample_t s);
      if (!flow_on)
        return;
      if (flow_failure_returned >= 0 && flow_failure_rise < 0 && s.xtrig_out)
        flow_failure_rise = cycle;
      for (int lane = 0; lane < 2; lane++) begin
        if (!rsp_valid[lane])
          continue;
        if (s.rsp_ready[lane] && flow_failure_tag >= 0 && presented_tag[lane] == flow_failure_tag
            && flow_failure_returned < 0) begin
          flow_failure_returned = cycle;
          flow_failure_quiet    = !s.xtrig_out;
        end
        if (cycle < flow_window_from || cycle > flow_window_to)
          continue;
        flow_presented[lane]++;
        if (!s.rsp_ready[lane])
          continue;
        flow_taken[lane]++;
        if (held[presented_tag[lane]].kind == KIND_BARRIER)
          flow_barriers++;
      end
    endfunction

    // ---- Return at the bound while the timeout scan starts -------------------------

    // A translation with tag 0 waits at request port 0 until its issue cycle,
    // the last of its timeout window, and returns on lane 0 2^14 - 1 cycles
    // later, two cycles before the scan of that window starts. In the twelve
    // cycles before, return lane 1 presents a barrier of each agent of
    // request lane 1 and then translations, and return lane 0 presents
    // translations for eight cycles and then nothing. The earlier requests
    // of each barrier's agent have returned, and its later translations wait.
    // The translations are all of history bank 0 with tags of OAT bank 1, so
    // the lanes meet bank conflicts and barrier waits, and lane 0 still holds
    // earlier returns when the probe arrives.
    localparam int      SCAN_LANE0_TRANSLATIONS = 8;
    localparam int      SCAN_LANE1_TRANSLATIONS = 6;
    localparam int      SCAN_TRANSLATIONS       = SCAN_LANE0_TRANSLATIONS + SCAN_LANE1_TRANSLATIONS;
    localparam int      SCAN_QUIET              = 40;

    longint             scan_probe_hold_from  = -1;
    longint             scan_probe_issue_at   = -1;
    longint             scan_probe_burst_at   = -1;
    longint             scan_probe_return_at  = -1;
    int                 scan_probe_tag        = -1;
    longint             scan_probe_issued     = -1;
    bit                 scan_probe_collecting = 0;
    bit                 scan_probe_started    = 0;
    int                 scan_probe_barrier_of[32];
    int                 scan_probe_translations[$];
    int                 scan_probe_items[2][$];
    int                 scan_probe_next[2];
    longint             scan_probe_presented[int];
    longint             scan_probe_taken[int];
    string              scan_probe_trace[$];
    longint             scan_probe_trace_cycle[$];

    function void arm_scan_probe(longint hold_from, longint issue_at, longint burst_at, longint return_at);
      scan_probe_hold_from  = hold_from;
      scan_probe_issue_at   = issue_at;
      scan_probe_burst_at   = burst_at;
      scan_probe_return_at  = return_at;
      scan_probe_tag        = -1;
      scan_probe_issued     = -1;
      scan_probe_collecting = 0;
      scan_probe_started    = 0;
      foreach (scan_probe_barrier_of[agent])
        scan_probe_barrier_of[agent] = -1;
      scan_probe_translations.delete();
      scan_probe_items[0].delete();
      scan_probe_items[1].delete();
      scan_probe_next = '{0, 0};
      scan_probe_presented.delete();
      scan_probe_taken.delete();
      scan_probe_trace.delete();
      scan_probe_trace_cycle.delete();
    endfunction

    // Tag 0 waits at port 0 until the issue cycle
    function void scan_probe_hold(port_sample_t s);
      if (scan_probe_issued >= 0 || cycle < scan_probe_hold_from || cycle > scan_probe_issue_at)
        return;
      if (s.req_valid[0] && s.req_data[0][9:0] == 10'd0 && s.req_data[0][10] == KIND_TRANSLATION)
        req_ready[0] = cycle == scan_probe_issue_at;
    endfunction

    function void scan_probe_keep(int tag);
      held[tag].hold = HOLD_SCENARIO;
      void'(order.pop_back());
      void'(order_numbers.pop_back());
    endfunction

    // The first barrier of each agent of request lane 1, and its agent's
    // later translations of history bank 0 with tags of OAT bank 1
    function void scan_probe_request(int lane, int tag);
      int agent;
      if (lane == 0 && tag == 0 && cycle == scan_probe_issue_at && scan_probe_issued < 0) begin
        scan_probe_tag    = tag;
        scan_probe_issued = cycle;
        scan_probe_keep(tag);
        return;
      end
      if (!scan_probe_collecting || lane != 1)
        return;
      agent = held[tag].agent;
      if (held[tag].kind == KIND_BARRIER && scan_probe_barrier_of[agent] < 0) begin
        scan_probe_barrier_of[agent] = tag;
        scan_probe_keep(tag);
      end else if (held[tag].kind == KIND_TRANSLATION && scan_probe_barrier_of[agent] >= 0
                   && held[tag].tag[1:0] == 2'd1 && held[tag].page[2:0] == 3'd0
                   && scan_probe_translations.size() < SCAN_TRANSLATIONS) begin
        scan_probe_translations.push_back(tag);
        scan_probe_keep(tag);
      end
    endfunction

    function bit scan_probe_collected();
      for (int agent = 1; agent < NUM_AGENTS; agent += 2)
        if (scan_probe_barrier_of[agent] < 0)
          return 0;
      return scan_probe_translations.size() == SCAN_TRANSLATIONS;
    endfunction

    // Lane 1 takes the barriers and the first translations, lane 0 the rest
    function void scan_probe_start();
      scan_probe_started = 1;
      for (int agent = 1; agent < NUM_AGENTS; agent += 2)
        if (scan_probe_barrier_of[agent] >= 0) begin
          if (!barrier_ready(scan_probe_barrier_of[agent]))
            bench_error($sformatf("barrier of agent %0d still has an earlier translation held", agent));
          scan_probe_items[1].push_back(scan_probe_barrier_of[agent]);
        end
      foreach (scan_probe_translations[i])
        scan_probe_items[i < SCAN_LANE1_TRANSLATIONS ? 1 : 0].push_back(scan_probe_translations[i]);
    endfunction

    // Nothing else returns around the burst
    function void drive_scan_probe(ref bit claimed[2]);
      if (scan_probe_burst_at < 0 || cycle < scan_probe_burst_at - SCAN_QUIET
          || cycle > scan_probe_return_at + SCAN_QUIET)
        return;
      claimed = '{1, 1};
      if (cycle < scan_probe_burst_at)
        return;
      if (!scan_probe_started)
        scan_probe_start();
      for (int lane = 0; lane < 2; lane++) begin
        int tag;
        if (presenting[lane] || scan_probe_next[lane] >= scan_probe_items[lane].size()
            || cycle < scan_probe_burst_at + scan_probe_next[lane])
          continue;
        tag = scan_probe_items[lane][scan_probe_next[lane]];
        scan_probe_next[lane]++;
        scan_probe_presented[tag] = cycle;
        present_item(lane, tag);
      end
      if (cycle == scan_probe_return_at && !presenting[0] && scan_probe_tag >= 0) begin
        scan_probe_presented[scan_probe_tag] = cycle;
        present_item(0, scan_probe_tag);
      end
    endfunction

    // Port view of the burst, one line per cycle
    function void scan_probe_sample(port_sample_t s);
      string text;
      if (scan_probe_burst_at < 0 || cycle < scan_probe_burst_at || cycle > scan_probe_return_at + 12)
        return;
      text = "";
      for (int lane = 0; lane < 2; lane++) begin
        int tag;
        tag = presented_tag[lane];
        if (!rsp_valid[lane])
          text = {text, $sformatf(" | lane %0d idle, ready %0d", lane, s.rsp_ready[lane])};
        else
          text = {text, $sformatf(" | lane %0d %s tag %0d bank %0d%s", lane,
                                  tag == scan_probe_tag ? "probe" : held[tag].kind == KIND_BARRIER ? "barrier" : "translation",
                                  tag, held[tag].tag[1:0], s.rsp_ready[lane] ? " taken" : " waits")};
      end
      scan_probe_trace.push_back({text, s.xtrig_out ? " | xtrig_out" : ""});
      scan_probe_trace_cycle.push_back(cycle);
    endfunction

    // ---- Barrier across a timeout report -------------------------------------------

    // Three requests of one agent are kept, a translation, the agent's next
    // barrier and a translation issued after that barrier. For an agent of
    // request lane r the first two take tags of OAT bank r + 2 and the last
    // one a tag of bank r. Requests of the other lane taken while fill is
    // set are kept too. When xtrig_out rises, the barrier returns alone, and
    // the earlier translation follows on the same return lane in the next
    // cycle.
    typedef enum int {
      ACROSS_EARLIER,
      ACROSS_BARRIER,
      ACROSS_LATER,
      ACROSS_HELD,
      ACROSS_RETURNING,
      ACROSS_DONE
    } across_step_t;

    localparam int      ACROSS_LANE = 1;

    int                 across_agent     = -1;
    across_step_t       across_step      = ACROSS_EARLIER;
    int                 across_earlier   = -1;
    int                 across_barrier   = -1;
    int                 across_later     = -1;
    bit                 across_fill      = 0;
    int                 across_fillers[$];
    longint             across_rise      = -1;
    longint             across_returned[int];

    function void arm_across(int agent);
      across_agent   = agent;
      across_step    = ACROSS_EARLIER;
      across_earlier = -1;
      across_barrier = -1;
      across_later   = -1;
      across_fill    = 0;
      across_fillers.delete();
      across_rise    = -1;
      across_returned.delete();
    endfunction

    function bit across_held();
      return across_step >= ACROSS_HELD;
    endfunction

    function bit across_done();
      return across_step == ACROSS_DONE;
    endfunction

    function void across_keep(int tag);
      held[tag].hold = HOLD_SCENARIO;
      void'(order.pop_back());
      void'(order_numbers.pop_back());
    endfunction

    // A barrier of the wrong bank lets the kept translation go and starts over
    function void across_request(int tag);
      int near_bank;
      int far_bank;
      if (across_agent < 0)
        return;
      near_bank = across_agent % 2;
      far_bank  = near_bank + 2;
      if (across_fill && held[tag].agent % 2 != near_bank) begin
        across_fillers.push_back(tag);
        across_keep(tag);
        return;
      end
      if (held[tag].agent != across_agent)
        return;
      case (across_step)
        ACROSS_EARLIER: begin
          if (held[tag].kind == KIND_TRANSLATION && held[tag].tag[1:0] == 2'(far_bank)) begin
            across_earlier = tag;
            held[tag].hold = HOLD_SCENARIO;
            across_step    = ACROSS_BARRIER;
          end
        end
        ACROSS_BARRIER: begin
          if (held[tag].kind != KIND_BARRIER)
            return;
          if (held[tag].tag[1:0] == 2'(far_bank)) begin
            across_barrier     = tag;
            held[tag].reason   = REASON_BARRIER_ORDER;
            across_keep(tag);
            across_step        = ACROSS_LATER;
          end else begin
            held[across_earlier].hold = HOLD_NONE;
            across_earlier            = -1;
            across_step               = ACROSS_EARLIER;
          end
        end
        ACROSS_LATER: begin
          if (held[tag].kind == KIND_TRANSLATION && held[tag].tag[1:0] == 2'(near_bank)) begin
            across_later = tag;
            across_keep(tag);
            across_step  = ACROSS_HELD;
          end
        end
        default: ;
      endcase
    endfunction

    function void across_sample(port_sample_t s);
      if (across_step == ACROSS_HELD && across_rise < 0 && s.xtrig_out) begin
        across_rise = cycle;
        across_step = ACROSS_RETURNING;
      end
      for (int lane = 0; lane < 2; lane++)
        if (rsp_valid[lane] && s.rsp_ready[lane] && !presented_fake[lane]
            && (presented_tag[lane] == across_barrier || presented_tag[lane] == across_earlier
                || presented_tag[lane] == across_later))
          across_returned[presented_tag[lane]] = cycle;
    endfunction

    function void drive_across(ref bit claimed[2]);
      if (across_step != ACROSS_RETURNING)
        return;
      claimed = '{1, 1};
      if (presenting[0] || presenting[1])
        return;
      if (!across_returned.exists(across_barrier))
        present_item(ACROSS_LANE, across_barrier);
      else if (!across_returned.exists(across_earlier))
        present_item(ACROSS_LANE, across_earlier);
      else
        across_step = ACROSS_DONE;
    endfunction

    // The later translation and the fillers return as usual from now on
    function void across_release();
      across_fill = 0;
      if (across_later >= 0 && held[across_later].live) begin
        held[across_later].hold = HOLD_SCHEDULED;
        held[across_later].return_at = cycle;
        scheduled.push_back(across_later);
      end
      foreach (across_fillers[i])
        if (held[across_fillers[i]].live) begin
          held[across_fillers[i]].hold      = HOLD_SCHEDULED;
          held[across_fillers[i]].return_at = cycle + i / 2;
          scheduled.push_back(across_fillers[i]);
        end
    endfunction

  endclass

endpackage
