-- ============================================================================
-- pipeline.m  History update, scrubber and check lanes by cycle
-- ============================================================================

-- ---- Sizes and switches ----------------------------------------------------

const
  SLOT_COUNT      : 2;
  AGE_MAX         : 7;
  FIRST_STALE_AGE : 4;

  RETURN_BUDGET   : 3;
  SEQUENCE_BUDGET : 2;
  SCRUB_BUDGET    : 2;
  BUSY_BUDGET     : 4;

  -- Set any of these to false to get the behaviour from before the fix
  BANK_OWNERSHIP      : true;
  PENDING_HOLD        : true;
  PENDING_AT_COMPLETE : true;

type
  Lane     : 0..1;
  Slot     : 0..SLOT_COUNT-1;
  Age      : 0..AGE_MAX;

  State    : enum { Empty, Current, Superseded, Retired, Expired };
  Owner    : enum { Nobody, Update, Scrub };
  Engine   : enum { EngineIdle, EngineRead, EngineData, EngineWrite };
  Scrubber : enum { ScrubIdle, ScrubRead, ScrubData, ScrubWrite };
  GenPhase : enum { GenIdle, GenNew, GenOutside, GenRetire };
  Op       : enum { OpNew, OpRetire };

  Version : record
    state   : State;
    settled : boolean;
  end;

  Row : array [Slot] of Version;

  -- A return in a lane, known by the version its entry matches and by
  -- whether that version's retire completed no later than its issue
  Check : record
    valid : boolean;
    slot  : Slot;
    older : boolean;
    held  : boolean;
    state : State;
  end;

var
  stored          : Row;
  logical         : Row;
  retire_age      : array [Slot] of Age;

  waiting         : array [Lane] of Check;
  reading         : array [Lane] of Check;
  comparing        : array [Lane] of Check;
  lane_loser      : Lane;

  owner           : Owner;
  engine          : Engine;
  engine_op       : Op;
  engine_row      : Row;
  engine_seen     : Row;
  engine_busy     : boolean;
  scrubber        : Scrubber;
  scrub_row       : Row;
  scrub_seen      : Row;

  pending_valid   : boolean;
  pending_slot    : Slot;
  pending_written : boolean;

  generator       : GenPhase;
  retire_slot     : Slot;
  new_slot        : Slot;
  retire_ready    : boolean;

  arrived         : array [Lane] of boolean;
  returns_left    : 0..RETURN_BUDGET;
  sequences_left  : 0..SEQUENCE_BUDGET;
  scrubs_left     : 0..SCRUB_BUDGET;
  busy_left       : 0..BUSY_BUDGET;

-- ---- Helpers ---------------------------------------------------------------

procedure ClearCheck(var check : Check);
begin
  check.valid := false;
  undefine check.slot;
  undefine check.older;
  undefine check.held;
  undefine check.state;
end;

function Live(state : State) : boolean;
begin
  return state = Current | state = Superseded | state = Retired;
end;

function Expected(check : Check) : boolean;
begin
  switch logical[check.slot].state
  case Current, Superseded:
    return true;
  case Retired:
    return !check.older;
  else
    return false;
  end;
end;

-- A retire that every check in flight already treats as older than its issue
function Expirable(s : Slot) : boolean;
begin
  return logical[s].state = Retired & retire_age[s] = AGE_MAX
    & forall l : Lane do
        (!waiting[l].valid | waiting[l].slot != s | waiting[l].older)
        & (!reading[l].valid | reading[l].slot != s | reading[l].older)
        & (!comparing[l].valid | comparing[l].slot != s | comparing[l].older)
      end;
end;

function Referenced(s : Slot) : boolean;
begin
  return exists l : Lane do
    (waiting[l].valid & waiting[l].slot = s)
    | (reading[l].valid & reading[l].slot = s)
    | (comparing[l].valid & comparing[l].slot = s)
  end;
end;

-- ---- Start -----------------------------------------------------------------

startstate "initialized row"
begin
  for s : Slot do
    stored[s].state := Empty;
    stored[s].settled := false;
    retire_age[s] := 0;
  end;
  stored[0].state := Current;
  logical := stored;

  for l : Lane do
    ClearCheck(waiting[l]);
    ClearCheck(reading[l]);
    ClearCheck(comparing[l]);
    arrived[l] := false;
  end;
  lane_loser := 0;

  owner := Nobody;
  engine := EngineIdle;
  undefine engine_op;
  undefine engine_row;
  undefine engine_seen;
  engine_busy := false;
  scrubber := ScrubIdle;
  undefine scrub_row;
  undefine scrub_seen;

  pending_valid := false;
  undefine pending_slot;
  undefine pending_written;

  generator := GenIdle;
  undefine retire_slot;
  undefine new_slot;
  retire_ready := false;

  returns_left := RETURN_BUDGET;
  sequences_left := SEQUENCE_BUDGET;
  scrubs_left := SCRUB_BUDGET;
  busy_left := BUSY_BUDGET;
end;

-- ---- Inputs for the next edge ----------------------------------------------

-- A return reaches edge 3 with its OAT entry. A return whose issue follows a
-- completion needs at least four cycles after it: one to issue, one to
-- return and three to reach the history arbiter. Age AGE_MAX stands for the
-- expiry age, by which every request issued before the retire has returned
-- and read its row.
ruleset l : Lane do
ruleset s : Slot do
ruleset older : boolean do
rule "return enters lane"
  returns_left > 0 & !arrived[l] & !waiting[l].valid & Live(logical[s].state)
  & (!older | (logical[s].state = Retired & retire_age[s] >= FIRST_STALE_AGE))
  & (older | logical[s].state != Retired | retire_age[s] < AGE_MAX)
==>
begin
  returns_left := returns_left - 1;
  arrived[l] := true;
  waiting[l].valid := true;
  waiting[l].slot := s;
  waiting[l].older := older;
  waiting[l].held := false;
end;
end;
end;
end;

rule "generator starts"
  generator = GenIdle & sequences_left > 0
  & exists s : Slot do !Live(logical[s].state) & !Referenced(s) end
==>
begin
  sequences_left := sequences_left - 1;
  generator := GenNew;
end;

rule "shootdown completes"
  generator = GenOutside
==>
begin
  logical[retire_slot].state := Retired;
  retire_age[retire_slot] := 0;
  generator := GenRetire;
  retire_ready := false;
end;

rule "engine busy elsewhere"
  !engine_busy & busy_left > 0
==>
begin
  busy_left := busy_left - 1;
  engine_busy := true;
end;

rule "scrub visit"
  scrubber = ScrubIdle & scrubs_left > 0
==>
begin
  scrubs_left := scrubs_left - 1;
  scrubber := ScrubRead;
end;

-- ---- Clock edge ------------------------------------------------------------

ruleset expire : boolean do
ruleset settle : boolean do
ruleset forced : boolean do
ruleset scrub_first : boolean do
rule "edge"
  true
==>
var
  lane_grant   : array [Lane] of boolean;
  bank_used    : boolean;
  engine_grant : boolean;
  scrub_grant  : boolean;
  retire_write : boolean;
  old_stored   : Row;
  pass         : boolean;
begin
  -- Read-modify-write port, which takes no lane signal. A scrubber
  -- write-back goes first, then an engine write-back, then the two reads
  -- in either order, since a late scrubber reads before the engine.
  engine_grant := false;
  scrub_grant := false;
  retire_write := false;

  if scrubber = ScrubWrite & (owner = Scrub | !BANK_OWNERSHIP) then
    scrub_grant := true;
  elsif engine = EngineWrite & (owner = Update | !BANK_OWNERSHIP) then
    engine_grant := true;
  elsif scrub_first & scrubber = ScrubRead & (owner = Nobody | !BANK_OWNERSHIP) then
    scrub_grant := true;
  elsif engine = EngineRead & (owner = Nobody | !BANK_OWNERSHIP) then
    engine_grant := true;
  elsif scrubber = ScrubRead & (owner = Nobody | !BANK_OWNERSHIP) then
    scrub_grant := true;
  end;

  -- Bank arbitration, lanes first, except that a forced access (an engine
  -- refused eight times, or a scrubber behind its pace) takes the bank
  for l : Lane do
    lane_grant[l] := waiting[l].valid & !(forced & (engine_grant | scrub_grant));
  end;
  if lane_grant[0] & lane_grant[1] then
    lane_grant[lane_loser] := false;
  end;
  if waiting[0].valid & waiting[1].valid then
    lane_loser := 1 - lane_loser;
  end;
  bank_used := lane_grant[0] | lane_grant[1];
  if bank_used then
    engine_grant := false;
    scrub_grant := false;
  end;
  old_stored := stored;

  -- Edge 6: compare with the pending retire applied
  for l : Lane do
    if comparing[l].valid then
      if pending_valid & pending_slot = comparing[l].slot then
        comparing[l].state := Retired;
      end;
      switch comparing[l].state
      case Current, Superseded:
        pass := true;
      case Retired:
        pass := !comparing[l].older;
      else
        pass := false;
      end;
      assert !(comparing[l].older & pass) "stale retire stamp comparing";
      assert pass = Expected(comparing[l]) "verdict differs from history";
      ClearCheck(comparing[l]);
    end;
  end;

  -- Update engine
  switch engine
  case EngineRead:
    if engine_grant then
      engine_row := stored;
      engine_seen := stored;
      engine := EngineData;
      if BANK_OWNERSHIP then
        owner := Update;
      end;
    end;
  case EngineData:
    if engine_op = OpNew then
      for s : Slot do
        if engine_row[s].state = Current then
          engine_row[s].state := Superseded;
          retire_slot := s;
        end;
      end;
      for s := SLOT_COUNT - 1 to 0 by -1 do
        if !Live(engine_row[s].state) & !Referenced(s) then
          new_slot := s;
        end;
      end;
      engine_row[new_slot].state := Current;
      engine_row[new_slot].settled := false;
    else
      engine_row[retire_slot].state := Retired;
    end;
    engine := EngineWrite;
  case EngineWrite:
    if engine_grant then
      assert stored = engine_seen "row written under the update engine";
      stored := engine_row;
      if engine_op = OpNew then
        logical[retire_slot].state := Superseded;
        logical[new_slot].state := Current;
        logical[new_slot].settled := false;
        undefine new_slot;
        generator := GenOutside;
      else
        retire_write := true;
        generator := GenIdle;
        undefine retire_slot;
      end;
      undefine engine_row;
      undefine engine_seen;
      undefine engine_op;
      engine := EngineIdle;
      if owner = Update then
        owner := Nobody;
      end;
    end;
  else
  end;

  -- Scrubber
  switch scrubber
  case ScrubRead:
    if scrub_grant then
      scrub_row := stored;
      scrub_seen := stored;
      scrubber := ScrubData;
      if BANK_OWNERSHIP then
        owner := Scrub;
      end;
    end;
  case ScrubData:
    for s : Slot do
      if expire & scrub_row[s].state = Retired & Expirable(s) then
        scrub_row[s].state := Expired;
      end;
      if settle & Live(scrub_row[s].state) then
        scrub_row[s].settled := true;
      end;
    end;
    -- A row that aging left unchanged is not written back
    if scrub_row = scrub_seen then
      undefine scrub_row;
      undefine scrub_seen;
      scrubber := ScrubIdle;
      if owner = Scrub then
        owner := Nobody;
      end;
    else
      scrubber := ScrubWrite;
    end;
  case ScrubWrite:
    if scrub_grant then
      for s : Slot do
        if scrub_row[s].state = Expired & logical[s].state = Retired then
          logical[s].state := Expired;
        end;
        logical[s].settled := logical[s].settled | scrub_row[s].settled;
      end;
      assert stored = scrub_seen "row written under the scrubber";
      stored := scrub_row;
      undefine scrub_row;
      undefine scrub_seen;
      scrubber := ScrubIdle;
      if owner = Scrub then
        owner := Nobody;
      end;
    end;
  else
  end;

  -- Update requests from the generator
  if engine = EngineIdle & !engine_busy then
    if generator = GenNew & isundefined(engine_op) then
      engine_op := OpNew;
      engine := EngineRead;
    elsif generator = GenRetire & (PENDING_AT_COMPLETE -> retire_ready) then
      engine_op := OpRetire;
      engine := EngineRead;
      if !PENDING_AT_COMPLETE then
        pending_valid := true;
        pending_slot := retire_slot;
        pending_written := false;
      end;
    end;
  end;
  engine_busy := false;

  -- Pending retire loaded one edge after the completion handshake
  if generator = GenRetire & !retire_ready & PENDING_AT_COMPLETE then
    retire_ready := true;
    pending_valid := true;
    pending_slot := retire_slot;
    pending_written := false;
  end;

  -- Edge 5: row into the lane
  for l : Lane do
    if reading[l].valid then
      comparing[l] := reading[l];
      comparing[l].state := old_stored[reading[l].slot].state;
      if retire_write then
        comparing[l].held := true;
      end;
    end;
  end;

  -- Edge 4: address into the bank
  for l : Lane do
    if lane_grant[l] then
      reading[l] := waiting[l];
      ClearCheck(waiting[l]);
    else
      ClearCheck(reading[l]);
    end;
  end;

  -- Pending release
  if retire_write then
    pending_written := true;
  end;
  if pending_valid & pending_written then
    if !PENDING_HOLD | !exists l : Lane do comparing[l].valid & comparing[l].held end then
      pending_valid := false;
      undefine pending_slot;
      undefine pending_written;
    end;
  end;

  -- Ages and inputs
  for s : Slot do
    if logical[s].state = Retired & retire_age[s] < AGE_MAX then
      retire_age[s] := retire_age[s] + 1;
    end;
    if logical[s].state != Retired then
      retire_age[s] := 0;
    end;
  end;
  for l : Lane do
    arrived[l] := false;
  end;
end;
end;
end;
end;
end;

-- ---- Properties ------------------------------------------------------------

invariant "one read-modify-write per bank"
  BANK_OWNERSHIP -> !(engine != EngineIdle & engine != EngineRead
                      & scrubber != ScrubIdle & scrubber != ScrubRead);

liveness "lanes drain"
  forall l : Lane do !waiting[l].valid & !reading[l].valid & !comparing[l].valid end;

liveness "updates finish"
  engine = EngineIdle & scrubber = ScrubIdle & !pending_valid;
