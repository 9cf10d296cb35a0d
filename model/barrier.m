-- ============================================================================
-- barrier.m  Check lanes and agents on barrier order by cycle
-- ============================================================================

-- ---- Sizes and switches ----------------------------------------------------

const
  AGENT_COUNT         : 2;
  FIRST_TRANSLATIONS  : 2;
  SECOND_TRANSLATIONS : 0;
  BARRIERS            : 1;
  QUEUE_DEPTH         : 4;
  BUFFER_DEPTH        : 3;
  STAMP_MAX           : 15;

  -- Set any of these to false to take one part of the mechanism out
  OTHER_LANE_WAIT : true;
  LATE_STAMPS     : true;
  PARK_RECHECK    : true;

  FIRST_REQUESTS  : FIRST_TRANSLATIONS + BARRIERS;
  REQUEST_COUNT   : FIRST_REQUESTS + (AGENT_COUNT - 1) * (SECOND_TRANSLATIONS + BARRIERS);
  NO_REQUEST      : REQUEST_COUNT;
  NO_LOSER        : 2;

type
  Lane         : 0..1;
  Agent        : 0..AGENT_COUNT-1;
  Request      : 0..REQUEST_COUNT-1;
  Choice       : 0..REQUEST_COUNT;
  Loser        : 0..2;
  Stamp        : 0..STAMP_MAX;
  QueueIndex   : 0..QUEUE_DEPTH-1;
  QueueCount   : 0..QUEUE_DEPTH;
  BufferIndex  : 0..BUFFER_DEPTH-1;
  BufferCount  : 0..BUFFER_DEPTH;
  IssueCount   : 0..REQUEST_COUNT;
  BarrierCount : 0..BARRIERS;
  Outstanding  : 0..FIRST_TRANSLATIONS + SECOND_TRANSLATIONS;
  EventCount   : 0..2;

  Kind   : enum { Translation, Barrier };
  Issue  : enum { NoIssue, IssueTranslation, IssueBarrier };
  Phase  : enum { Unissued, Waiting, Returned, Looked, Counted, Checked, Done };

  -- Intake queue and lookup register entry
  Intake : record
    request : Request;
    stamp   : Stamp;
  end;

  -- Lookup buffer, park and read stage entry, with the kind of the OAT
  -- entry. Only a barrier keeps its tag and return stamp, because nothing
  -- reads a translation's past its count.
  Entry : record
    kind    : Kind;
    request : Request;
    stamp   : Stamp;
  end;

  CountRecord : record
    request : Request;
    agent   : Agent;
    kind    : Kind;
    issue   : Stamp;
    back    : Stamp;
  end;

  LaneState : record
    queue        : array [QueueIndex] of Intake;
    queued       : QueueCount;
    table_read   : boolean;
    lookup_valid : boolean;
    lookup       : Intake;
    buffer       : array [BufferIndex] of Entry;
    buffered     : BufferCount;
    wait_barrier : boolean;
    park_valid   : boolean;
    park_wait    : boolean;
    park         : Entry;
    replay       : boolean;
    row_read     : boolean;
    check_valid  : boolean;
    reading      : Entry;
    row_valid    : boolean;
    row          : Request;
    count_valid  : boolean;
    count        : CountRecord;
  end;

  AgentState : record
    issued             : IssueCount;
    translations_left  : Outstanding;
    barriers_left      : BarrierCount;
    issued_valid       : boolean;
    issued_kind        : Kind;
    issued_stamp       : Stamp;
    issued_translation : boolean;
    issued_barrier     : boolean;
    barrier_stamp      : Stamp;
    barrier_busy       : boolean;
    barrier_returned   : boolean;
    translation_count  : EventCount;
    older_count        : EventCount;
    translations_out   : Outstanding;
    older              : Outstanding;
    late_valid         : array [Lane] of boolean;
    late_stamp         : array [Lane] of Stamp;
    order_fail         : boolean;
  end;

  -- Ghost record of one request, from its handshake to its count or verdict
  RequestState : record
    phase    : Phase;
    kind     : Kind;
    issue    : Stamp;
    back     : Stamp;
    expected : boolean;
  end;

var
  now      : Stamp;
  lanes    : array [Lane] of LaneState;
  agents   : array [Agent] of AgentState;
  requests : array [Request] of RequestState;

-- ---- Helpers ---------------------------------------------------------------

function AgentOf(r : Request) : Agent;
begin
  if r < FIRST_REQUESTS then
    return 0;
  end;
  return AGENT_COUNT - 1;
end;

function Translations(a : Agent) : Outstanding;
begin
  if a = 0 then
    return FIRST_TRANSLATIONS;
  end;
  return SECOND_TRANSLATIONS;
end;

function ParkGo(lane : LaneState) : boolean;
begin
  return lane.park_valid & !lane.park_wait & !lane.replay;
end;

-- A refused read offered again, or a translation at the buffer head
-- unless the parked barrier takes the read stage
function RowRead(lane : LaneState) : boolean;
begin
  return lane.replay
       | (lane.buffered > 0 & lane.buffer[0].kind = Translation & !ParkGo(lane));
end;

function Drained() : boolean;
begin
  return (forall l : Lane do
            lanes[l].queued = 0 & !lanes[l].table_read & !lanes[l].lookup_valid
            & lanes[l].buffered = 0 & !lanes[l].park_valid & !lanes[l].replay
            & !lanes[l].check_valid & !lanes[l].row_valid & !lanes[l].count_valid
          end)
       & (forall r : Request do
            requests[r].phase = Unissued | requests[r].phase = Done
          end)
       & (forall a : Agent do !agents[a].barrier_busy end);
end;

procedure ClearIntake(var intake : Intake);
begin
  undefine intake.request;
  undefine intake.stamp;
end;

procedure ClearEntry(var entry : Entry);
begin
  undefine entry.kind;
  undefine entry.request;
  undefine entry.stamp;
end;

-- ---- Stamp compaction ------------------------------------------------------

-- Issue stamps are compared only with issue stamps, and return stamps only
-- with return stamps, by order or equality. Each set is renumbered from 0
-- after every cycle, and now is moved to just past the larger set, so a new
-- stamp is still later than every held stamp of its set.

procedure Mark(var used : array [Stamp] of boolean; x : Stamp);
begin
  if !isundefined(x) then
    used[x] := true;
  end;
end;

procedure Renumber(var x : Stamp; rank : array [Stamp] of Stamp);
begin
  if !isundefined(x) then
    x := rank[x];
  end;
end;

procedure Ranks(used : array [Stamp] of boolean; var rank : array [Stamp] of Stamp;
                var count : Stamp);
begin
  undefine rank;
  count := 0;
  for v : Stamp do
    if used[v] then
      rank[v] := count;
      count := count + 1;
    end;
  end;
end;

procedure Compact();
var
  issue_used  : array [Stamp] of boolean;
  back_used   : array [Stamp] of boolean;
  rank        : array [Stamp] of Stamp;
  issue_count : Stamp;
  back_count  : Stamp;
begin
  for v : Stamp do
    issue_used[v] := false;
    back_used[v] := false;
  end;
  for l : Lane do
    for i : QueueIndex do
      Mark(back_used, lanes[l].queue[i].stamp);
    end;
    for i : BufferIndex do
      Mark(back_used, lanes[l].buffer[i].stamp);
    end;
    Mark(back_used, lanes[l].lookup.stamp);
    Mark(back_used, lanes[l].park.stamp);
    Mark(back_used, lanes[l].reading.stamp);
    Mark(back_used, lanes[l].count.back);
    Mark(issue_used, lanes[l].count.issue);
  end;
  for a : Agent do
    Mark(issue_used, agents[a].issued_stamp);
    Mark(issue_used, agents[a].barrier_stamp);
    Mark(back_used, agents[a].late_stamp[0]);
    Mark(back_used, agents[a].late_stamp[1]);
  end;
  for r : Request do
    Mark(issue_used, requests[r].issue);
    Mark(back_used, requests[r].back);
  end;

  Ranks(issue_used, rank, issue_count);
  for l : Lane do
    Renumber(lanes[l].count.issue, rank);
  end;
  for a : Agent do
    Renumber(agents[a].issued_stamp, rank);
    Renumber(agents[a].barrier_stamp, rank);
  end;
  for r : Request do
    Renumber(requests[r].issue, rank);
  end;

  Ranks(back_used, rank, back_count);
  for l : Lane do
    for i : QueueIndex do
      Renumber(lanes[l].queue[i].stamp, rank);
    end;
    for i : BufferIndex do
      Renumber(lanes[l].buffer[i].stamp, rank);
    end;
    Renumber(lanes[l].lookup.stamp, rank);
    Renumber(lanes[l].park.stamp, rank);
    Renumber(lanes[l].reading.stamp, rank);
    Renumber(lanes[l].count.back, rank);
  end;
  for a : Agent do
    Renumber(agents[a].late_stamp[0], rank);
    Renumber(agents[a].late_stamp[1], rank);
  end;
  for r : Request do
    Renumber(requests[r].back, rank);
  end;

  if issue_count > back_count then
    now := issue_count;
  else
    now := back_count;
  end;
end;

-- ---- Reset -----------------------------------------------------------------

procedure Reset();
begin
  now := 0;

  for l : Lane do
    for i : QueueIndex do
      ClearIntake(lanes[l].queue[i]);
    end;
    lanes[l].queued := 0;
    lanes[l].table_read := false;
    lanes[l].lookup_valid := false;
    ClearIntake(lanes[l].lookup);
    for i : BufferIndex do
      ClearEntry(lanes[l].buffer[i]);
    end;
    lanes[l].buffered := 0;
    lanes[l].wait_barrier := false;
    lanes[l].park_valid := false;
    lanes[l].park_wait := false;
    ClearEntry(lanes[l].park);
    lanes[l].replay := false;
    lanes[l].row_read := false;
    lanes[l].check_valid := false;
    ClearEntry(lanes[l].reading);
    lanes[l].row_valid := false;
    undefine lanes[l].row;
    lanes[l].count_valid := false;
    undefine lanes[l].count;
  end;

  for a : Agent do
    agents[a].issued := 0;
    agents[a].translations_left := Translations(a);
    agents[a].barriers_left := BARRIERS;
    agents[a].issued_valid := false;
    undefine agents[a].issued_kind;
    undefine agents[a].issued_stamp;
    agents[a].issued_translation := false;
    agents[a].issued_barrier := false;
    undefine agents[a].barrier_stamp;
    agents[a].barrier_busy := false;
    agents[a].barrier_returned := false;
    agents[a].translation_count := 0;
    agents[a].older_count := 0;
    agents[a].translations_out := 0;
    agents[a].older := 0;
    for l : Lane do
      agents[a].late_valid[l] := false;
      undefine agents[a].late_stamp[l];
    end;
    agents[a].order_fail := false;
  end;

  for r : Request do
    requests[r].phase := Unissued;
    undefine requests[r].kind;
    undefine requests[r].issue;
    undefine requests[r].back;
    undefine requests[r].expected;
  end;
end;

startstate "after reset"
begin
  Reset();
end;

-- Every request is judged and no agent has one left. The deadlock check
-- would take this state for a lock, so it goes back to the start.
rule "all requests judged"
  Drained()
  & forall a : Agent do
      agents[a].translations_left = 0 & agents[a].barriers_left = 0
    end
==>
begin
  Reset();
end;

-- ---- Clock -----------------------------------------------------------------

-- One firing is one core_clk cycle, and its parameters are the inputs of
-- the cycle: the return on each lane (NO_REQUEST for none), the lane that
-- loses an OAT read to the other lane (NO_LOSER for neither), the lanes
-- whose history read is refused, and the request handshake of each agent.
-- Agent a issues on request lane a.
ruleset row_lost0 : boolean do
ruleset row_lost1 : boolean do
ruleset table_loser : Loser do
ruleset issue0 : Issue do
ruleset issue1 : Issue do
ruleset return0 : Choice do
ruleset return1 : Choice do
rule "cycle"
  (!row_lost0 | lanes[0].row_read)
  & (!row_lost1 | lanes[1].row_read)
  & (table_loser = NO_LOSER | (lanes[0].table_read & lanes[1].table_read))
  & (issue1 = NoIssue | AGENT_COUNT = 2)
  & (issue0 != IssueTranslation | agents[0].translations_left > 0)
  & (issue0 != IssueBarrier | (agents[0].barriers_left > 0 & !agents[0].barrier_busy))
  & (issue1 != IssueTranslation | agents[AGENT_COUNT-1].translations_left > 0)
  & (issue1 != IssueBarrier
     | (agents[AGENT_COUNT-1].barriers_left > 0 & !agents[AGENT_COUNT-1].barrier_busy))
  & (return0 = NO_REQUEST
     | (requests[return0].phase = Waiting & lanes[0].queued < QUEUE_DEPTH))
  & (return1 = NO_REQUEST
     | (requests[return1].phase = Waiting & lanes[1].queued < QUEUE_DEPTH
        & return1 != return0))
==>
var
  lanes_before       : array [Lane] of LaneState;
  agents_before      : array [Agent] of AgentState;
  lane               : LaneState;
  returned           : array [Lane] of Choice;
  table_lost         : array [Lane] of boolean;
  row_lost           : array [Lane] of boolean;
  issue              : array [Lane] of Issue;

  other_valid        : boolean;
  other_stamp        : Stamp;
  pop                : boolean;
  head_barrier       : boolean;
  head_parks         : boolean;
  park_go            : boolean;
  park_load          : boolean;
  take               : boolean;
  advance            : boolean;
  row_read           : boolean;
  row_grant          : boolean;
  arriving           : Entry;
  next_head          : Entry;
  has_next_head      : boolean;
  room_next          : boolean;
  r                  : Request;
  b                  : Request;

  mine               : array [Lane] of boolean;
  translation        : array [Lane] of boolean;
  before_barrier     : array [Lane] of boolean;
  checked            : array [Lane] of boolean;
  returned_after     : array [Lane] of boolean;
  check_stamp        : Stamp;
  older_nonzero      : boolean;
  translation_events : EventCount;
  older_events       : EventCount;
begin
  returned[0] := return0;
  returned[1] := return1;
  table_lost[0] := table_loser = 0;
  table_lost[1] := table_loser = 1;
  row_lost[0] := row_lost0;
  row_lost[1] := row_lost1;
  issue[0] := issue0;
  issue[1] := issue1;

  lanes_before := lanes;
  agents_before := agents;

  -- Row stage: the lane takes its barrier's order from the agent
  for l : Lane do
    if lanes_before[l].row_valid then
      b := lanes_before[l].row;
      assert requests[b].phase = Checked "barrier judged twice or never checked";
      assert agents_before[AgentOf(b)].order_fail = requests[b].expected
        "barrier verdict differs from the order rule";
      requests[b].phase := Done;
      undefine requests[b].kind;
      undefine requests[b].expected;
    end;
  end;

  -- Check at the agent
  for l : Lane do
    if lanes_before[l].check_valid then
      b := lanes_before[l].reading.request;
      assert requests[b].phase = Counted "barrier checked twice or before its count";
      for q : Request do
        if requests[q].phase = Returned | requests[q].phase = Looked then
          assert requests[q].back > lanes_before[l].reading.stamp
            "barrier checked before an earlier return was counted";
        end;
      end;
      requests[b].phase := Checked;
    end;
  end;

  -- Counts taken by the agents at this edge
  for l : Lane do
    if lanes_before[l].count_valid then
      r := lanes_before[l].count.request;
      assert requests[r].phase = Looked "count with no table read";
      if requests[r].kind = Translation then
        requests[r].phase := Done;
        undefine requests[r].kind;
      else
        requests[r].phase := Counted;
      end;
      undefine requests[r].back;
    end;
  end;

  -- ==========================================================================
  -- Lanes
  -- ==========================================================================

  for l : Lane do
    lane := lanes_before[l];

    -- Oldest return in the other intake queue
    other_valid := lanes_before[1-l].queued > 0;
    if other_valid then
      other_stamp := lanes_before[1-l].queue[0].stamp;
    else
      undefine other_stamp;
    end;

    -- Read stage order: refused row read, parked barrier, buffer head
    pop := lanes_before[l].table_read & !table_lost[l];
    head_barrier := lanes_before[l].buffered > 0 & lanes_before[l].buffer[0].kind = Barrier;
    head_parks := head_barrier & lanes_before[l].wait_barrier;
    park_go := ParkGo(lanes_before[l]);
    park_load := head_parks & (!lanes_before[l].park_valid | park_go);
    take := !lanes_before[l].replay & !park_go & lanes_before[l].buffered > 0 & !head_parks;
    advance := take | park_load;
    row_read := RowRead(lanes_before[l]);
    row_grant := row_read & !row_lost[l];
    assert row_read = lanes_before[l].row_read "row read flag out of step";

    -- Intake queue
    if pop then
      for i := 0 to QUEUE_DEPTH - 2 do
        lane.queue[i] := lane.queue[i+1];
      end;
      ClearIntake(lane.queue[QUEUE_DEPTH-1]);
      lane.queued := lane.queued - 1;
    end;
    if returned[l] != NO_REQUEST then
      assert requests[returned[l]].issue < now "return in its own handshake cycle";
      lane.queue[lane.queued].request := returned[l];
      lane.queue[lane.queued].stamp := now;
      lane.queued := lane.queued + 1;
    end;

    -- Table read: kind, agent and issue stamp from the OAT entry
    if lanes_before[l].lookup_valid then
      r := lanes_before[l].lookup.request;
      assert requests[r].phase = Returned "table read of a request not returned";
      arriving.kind := requests[r].kind;
      if requests[r].kind = Barrier then
        arriving.request := r;
        arriving.stamp := lanes_before[l].lookup.stamp;
      else
        undefine arriving.request;
        undefine arriving.stamp;
      end;

      lane.count_valid := true;
      lane.count.request := r;
      lane.count.agent := AgentOf(r);
      lane.count.kind := requests[r].kind;
      lane.count.issue := requests[r].issue;
      lane.count.back := lanes_before[l].lookup.stamp;
      requests[r].phase := Looked;
      undefine requests[r].issue;
    else
      ClearEntry(arriving);
      lane.count_valid := false;
      undefine lane.count;
    end;

    -- Lookup buffer
    if advance then
      for i := 0 to BUFFER_DEPTH - 2 do
        lane.buffer[i] := lane.buffer[i+1];
      end;
      ClearEntry(lane.buffer[BUFFER_DEPTH-1]);
      lane.buffered := lane.buffered - 1;
    end;
    if lanes_before[l].lookup_valid then
      assert lane.buffered < BUFFER_DEPTH "table read lost with the lookup buffer full";
      lane.buffer[lane.buffered] := arriving;
      lane.buffered := lane.buffered + 1;
    end;

    -- Wait flags, a cycle ahead. The RTL works one out for a translation
    -- at the head too, which nothing reads, so only a barrier's is kept.
    has_next_head := true;
    if advance | lanes_before[l].buffered = 0 then
      if lanes_before[l].buffered > 1 then
        next_head := lanes_before[l].buffer[1];
      elsif lanes_before[l].lookup_valid then
        next_head := arriving;
      else
        has_next_head := false;
        ClearEntry(next_head);
      end;
    else
      next_head := lanes_before[l].buffer[0];
    end;
    lane.wait_barrier := false;
    if has_next_head & OTHER_LANE_WAIT & other_valid then
      if next_head.kind = Barrier then
        lane.wait_barrier := other_stamp <= next_head.stamp;
      end;
    end;

    -- Park
    lane.park_valid := park_load | (lanes_before[l].park_valid & !park_go);
    if park_load then
      lane.park := lanes_before[l].buffer[0];
      lane.park_wait := OTHER_LANE_WAIT & other_valid;
      if lane.park_wait then
        lane.park_wait := other_stamp <= lanes_before[l].buffer[0].stamp;
      end;
    elsif lane.park_valid then
      if PARK_RECHECK then
        lane.park_wait := OTHER_LANE_WAIT & other_valid;
        if lane.park_wait then
          lane.park_wait := other_stamp <= lanes_before[l].park.stamp;
        end;
      end;
    else
      ClearEntry(lane.park);
      lane.park_wait := false;
    end;

    -- Read stage and row stage
    lane.replay := row_read & !row_grant;
    lane.check_valid := (take & head_barrier) | park_go;
    if park_go then
      lane.reading := lanes_before[l].park;
    elsif take & head_barrier then
      lane.reading := lanes_before[l].buffer[0];
    else
      ClearEntry(lane.reading);
    end;
    lane.row_valid := lanes_before[l].check_valid;
    if lanes_before[l].check_valid then
      lane.row := lanes_before[l].reading.request;
    else
      undefine lane.row;
    end;

    -- Table read request for the next cycle
    room_next := !(lane.buffered = BUFFER_DEPTH) & !(lane.buffered >= BUFFER_DEPTH - 1 & pop);
    lane.table_read := lane.queued > 0 & room_next;
    lane.lookup_valid := pop;
    if pop then
      lane.lookup := lanes_before[l].queue[0];
    else
      ClearIntake(lane.lookup);
    end;

    lane.row_read := RowRead(lane);
    lanes[l] := lane;
  end;

  -- ==========================================================================
  -- Agents
  -- ==========================================================================

  for a : Agent do
    for l : Lane do
      mine[l] := lanes_before[l].count_valid;
      if mine[l] then
        mine[l] := lanes_before[l].count.agent = a;
      end;
      translation[l] := mine[l];
      if translation[l] then
        translation[l] := lanes_before[l].count.kind = Translation;
      end;
      -- No barrier stamp is held before the first barrier or after a
      -- barrier's check, and what a count would set then is cleared by the
      -- next barrier's issue record before anything reads it.
      before_barrier[l] := translation[l] & !isundefined(agents_before[a].barrier_stamp);
      if before_barrier[l] then
        before_barrier[l] := lanes_before[l].count.issue < agents_before[a].barrier_stamp;
      end;
      checked[l] := lanes_before[l].check_valid;
      if checked[l] then
        checked[l] := AgentOf(lanes_before[l].reading.request) = a;
      end;
    end;

    -- Order
    if checked[1] then
      check_stamp := lanes_before[1].reading.stamp;
    elsif checked[0] then
      check_stamp := lanes_before[0].reading.stamp;
    else
      undefine check_stamp;
    end;
    if agents_before[a].issued_barrier then
      older_nonzero := agents_before[a].translations_out != agents_before[a].translation_count;
    elsif agents_before[a].barrier_returned then
      older_nonzero := false;
    else
      older_nonzero := agents_before[a].older > agents_before[a].older_count;
    end;
    for l : Lane do
      returned_after[l] := false;
      if (checked[0] | checked[1]) & agents_before[a].late_valid[l] & LATE_STAMPS then
        returned_after[l] := agents_before[a].late_stamp[l] > check_stamp;
      end;
    end;
    if checked[0] | checked[1] then
      assert agents_before[a].barrier_busy "check with no barrier outstanding";
      agents[a].order_fail := older_nonzero | returned_after[0] | returned_after[1];
    end;

    -- Older translations still to count
    if agents_before[a].issued_barrier then
      agents[a].older := agents_before[a].translations_out - agents_before[a].translation_count;
    elsif agents_before[a].barrier_returned then
      agents[a].older := 0;
    elsif agents_before[a].older > agents_before[a].older_count then
      agents[a].older := agents_before[a].older - agents_before[a].older_count;
    else
      agents[a].older := 0;
    end;
    agents[a].translations_out := agents_before[a].translations_out
                                + (agents_before[a].issued_translation ? 1 : 0)
                                - agents_before[a].translation_count;

    -- Event registers
    translation_events := 0;
    older_events := 0;
    for l : Lane do
      if translation[l] then
        translation_events := translation_events + 1;
      end;
      if before_barrier[l] then
        older_events := older_events + 1;
      end;
    end;
    agents[a].translation_count := translation_events;
    agents[a].older_count := older_events;
    agents[a].barrier_returned := checked[0] | checked[1];
    agents[a].issued_translation := agents_before[a].issued_valid & agents_before[a].issued_kind = Translation;
    agents[a].issued_barrier := agents_before[a].issued_valid & agents_before[a].issued_kind = Barrier;

    -- Barrier stamp and the late return stamp of each lane
    if agents[a].issued_barrier then
      agents[a].barrier_stamp := agents_before[a].issued_stamp;
    end;
    for l : Lane do
      if agents[a].issued_barrier then
        agents[a].late_valid[l] := false;
        undefine agents[a].late_stamp[l];
      elsif before_barrier[l] then
        agents[a].late_valid[l] := true;
        agents[a].late_stamp[l] := lanes_before[l].count.back;
      end;
    end;

    if agents_before[a].barrier_returned then
      agents[a].barrier_busy := false;
    end;

    -- Request handshake, and the issue record a cycle later
    if issue[a] = NoIssue then
      agents[a].issued_valid := false;
      undefine agents[a].issued_kind;
      undefine agents[a].issued_stamp;
    else
      r := a * FIRST_REQUESTS + agents_before[a].issued;
      agents[a].issued := agents_before[a].issued + 1;
      requests[r].phase := Waiting;
      requests[r].issue := now;
      agents[a].issued_valid := true;
      if issue[a] = IssueBarrier then
        requests[r].kind := Barrier;
        agents[a].issued_kind := Barrier;
        agents[a].issued_stamp := now;
        agents[a].barriers_left := agents_before[a].barriers_left - 1;
        agents[a].barrier_busy := true;
      else
        requests[r].kind := Translation;
        agents[a].issued_kind := Translation;
        undefine agents[a].issued_stamp;
        agents[a].translations_left := agents_before[a].translations_left - 1;
      end;
    end;

    -- Dead registers
    -- The order is read only in the cycle after its check, and the barrier
    -- and late stamps only while a barrier is outstanding. After the last
    -- barrier nothing reads the counts. Each is cleared while nothing can
    -- read it, so that states differ only in live values.
    if !(checked[0] | checked[1]) then
      agents[a].order_fail := false;
    end;
    if !agents[a].barrier_busy then
      undefine agents[a].barrier_stamp;
      for l : Lane do
        agents[a].late_valid[l] := false;
        undefine agents[a].late_stamp[l];
      end;
    end;
    if agents[a].barriers_left = 0 & !agents[a].barrier_busy then
      agents[a].older := 0;
      agents[a].older_count := 0;
      agents[a].translations_out := 0;
      agents[a].translation_count := 0;
      agents[a].issued_translation := false;
    end;
  end;

  -- ==========================================================================
  -- MMU returns and the order rule
  -- ==========================================================================

  for l : Lane do
    if returned[l] != NO_REQUEST then
      requests[returned[l]].phase := Returned;
      requests[returned[l]].back := now;
    end;
  end;

  -- Taken at the end of the cycle, so a translation returned in the same
  -- cycle as its barrier counts as first
  for l : Lane do
    if returned[l] != NO_REQUEST then
      b := returned[l];
      if requests[b].kind = Barrier then
        requests[b].expected := exists t : Request do
          AgentOf(t) = AgentOf(b) & requests[t].phase = Waiting
          & requests[t].kind = Translation & requests[t].issue < requests[b].issue
        end;
      end;
    end;
  end;

  assert now < STAMP_MAX "stamp range too small";
  now := now + 1;
  Compact();
end;
end; end; end; end; end; end; end;

-- ---- Properties ------------------------------------------------------------

invariant "intake queue in stamp order"
  forall l : Lane do
    forall i : QueueIndex do
      i + 1 < lanes[l].queued -> lanes[l].queue[i].stamp < lanes[l].queue[i+1].stamp
    end
  end;

cover "barrier parked"
  exists l : Lane do lanes[l].park_valid end;

cover "second barrier held behind a full park"
  exists l : Lane do
    lanes[l].buffered > 0 & lanes[l].buffer[0].kind = Barrier & lanes[l].wait_barrier
    & lanes[l].park_valid & lanes[l].park_wait
  end;

cover "barrier failed"
  exists l : Lane do lanes[l].row_valid & requests[lanes[l].row].expected end;

cover "barrier passed"
  exists l : Lane do lanes[l].row_valid & !requests[lanes[l].row].expected end;
