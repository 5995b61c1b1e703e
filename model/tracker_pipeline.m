-- Request tracker of one channel, cycle by cycle

-- sizes
const
  ENTRIES: 3;
  LAPS: 3;
  GENERATIONS: 2;
  SETTLE: 5;
  IDLE_LIMIT: 4;
  LAST_FAULT: true;

-- rule switches, each set to the rule of the specification
const
  LAP_ALIAS_STALL: true;
  WALK_BY_LAP: true;
  SQUASH_RETIRED: true;
  WALK_LEAVES_TAKEN_LAP: true;

type
  entry_t: 0..ENTRIES - 1;
  floor_t: 0..ENTRIES;
  lap_t: 0..LAPS - 1;
  generation_t: 0..GENERATIONS - 1;
  rank_t: 0..ENTRIES - 1;
  settle_t: 0..SETTLE;
  idle_t: 0..IDLE_LIMIT;
  state_t: enum { free, sent, orphan };

  -- rank is bookkeeping for the checks, not a flop
  tracker_t: record
    state: state_t;
    departed: boolean;
    lap: lap_t;
    generation: generation_t;
    rank: rank_t;
  end;

  -- answered marks a stage whose request already has its response
  stage_t: record
    valid: boolean;
    entry: entry_t;
    lap: lap_t;
    generation: generation_t;
    answered: boolean;
  end;

  -- an allocation or retirement that the lap flags count a cycle late
  update_t: record
    valid: boolean;
    entry: entry_t;
    lap: lap_t;
  end;

var
  entries: array [entry_t] of tracker_t;
  late: array [entry_t] of boolean;

  -- allocation pointer and the entry prepared for the next request
  last_entry: entry_t;
  current_lap: lap_t;
  next_entry: entry_t;
  next_valid: boolean;
  next_wraps: boolean;
  allocated: update_t;
  retired: update_t;

  -- walk position and the pipeline of pick, RAM read and beat register
  walk_lap: lap_t;
  walk_floor: floor_t;
  ahead_lap: lap_t;
  ahead_valid: boolean;
  first: stage_t;
  second: stage_t;
  beat: stage_t;
  kill_last: update_t;
  settle: settle_t;
  idle: idle_t;

  -- receive hold, and the hold of the last two cycles that gated the grants
  receive_hold: boolean;
  hold_1: boolean;
  hold_2: boolean;
  all_down: boolean;

-- request order: a larger lap distance from the allocation lap is older
function older(a: entry_t; b: entry_t): boolean;
var
  distance_a: lap_t;
  distance_b: lap_t;
begin
  if !WALK_BY_LAP then
    return a < b;
  end;
  distance_a := (current_lap + LAPS - entries[a].lap) % LAPS;
  distance_b := (current_lap + LAPS - entries[b].lap) % LAPS;
  return distance_a > distance_b | (distance_a = distance_b & a < b);
end;

function live(e: entry_t): boolean;
begin
  return entries[e].state != free;
end;

function in_pipeline(e: entry_t): boolean;
begin
  return (first.valid & first.entry = e) |
         (second.valid & second.entry = e) |
         (beat.valid & beat.entry = e);
end;

function any_orphan(): boolean;
begin
  return exists e: entry_t do entries[e].state = orphan end;
end;

function live_count(): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if live(e) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- lap flag: responses and allocations are counted a cycle late
function lap_live(l: lap_t): boolean;
var
  n: 0..ENTRIES + 1;
begin
  n := 0;
  for e: entry_t do
    if live(e) & entries[e].lap = l then
      n := n + 1;
    end;
  end;
  if retired.valid & retired.lap = l then
    n := n + 1;
  end;
  if allocated.valid & allocated.lap = l then
    n := n - 1;
  end;
  return n != 0;
end;

function allocation_lap(): lap_t;
begin
  if next_wraps then
    return (current_lap + 1) % LAPS;
  end;
  return current_lap;
end;

-- allocation ready, from registered state only
function allocation_ready(): boolean;
begin
  if !next_valid then
    return false;
  end;
  return !(next_wraps & LAP_ALIAS_STALL & lap_live(allocation_lap()));
end;

function free_above(position: entry_t; var found: boolean): entry_t;
begin
  for e: entry_t do
    if e > position & !live(e) then
      found := true;
      return e;
    end;
  end;
  found := false;
  return 0;
end;

function lowest_free(var found: boolean): entry_t;
begin
  for e: entry_t do
    if !live(e) then
      found := true;
      return e;
    end;
  end;
  found := false;
  return 0;
end;

-- first lap after `from`, up to the newest, whose flag is set
function lap_after(from: lap_t; var found: boolean): lap_t;
var
  span: lap_t;
  l: lap_t;
begin
  span := (current_lap + LAPS - from) % LAPS;
  for k: 1..LAPS - 1 do
    l := (from + k) % LAPS;
    if k <= span & lap_live(l) then
      found := true;
      return l;
    end;
  end;
  found := false;
  return 0;
end;

-- oldest lap whose flag is set, or the newest lap
function oldest_lap(): lap_t;
var
  l: lap_t;
begin
  for k: 1..LAPS - 1 do
    l := (current_lap + k) % LAPS;
    if lap_live(l) then
      return l;
    end;
  end;
  return current_lap;
end;

-- lowest orphan of a lap from a floor
function lowest_orphan(l: lap_t; floor: floor_t; var found: boolean): entry_t;
begin
  for e: entry_t do
    if entries[e].state = orphan & entries[e].lap = l & e >= floor then
      found := true;
      return e;
    end;
  end;
  found := false;
  return 0;
end;

-- an orphan outside the pipeline that the walk can still reach, from its
-- position or from the lap ahead
function ahead_of_walk(e: entry_t): boolean;
var
  distance: lap_t;
  span: lap_t;
begin
  distance := (entries[e].lap + LAPS - walk_lap) % LAPS;
  span := (current_lap + LAPS - walk_lap) % LAPS;
  if (distance = 0 & e >= walk_floor) | (distance != 0 & distance <= span) then
    return true;
  end;
  if !ahead_valid then
    return false;
  end;
  distance := (entries[e].lap + LAPS - ahead_lap) % LAPS;
  span := (current_lap + LAPS - ahead_lap) % LAPS;
  return distance <= span;
end;

procedure release(e: entry_t);
begin
  for i: entry_t do
    if live(i) & entries[i].rank > entries[e].rank then
      entries[i].rank := entries[i].rank - 1;
    end;
  end;
  entries[e].state := free;
  undefine entries[e].rank;
  undefine entries[e].lap;
  undefine entries[e].departed;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

-- response: 0 none, 1..ENTRIES the live request of an entry,
-- ENTRIES + 1..2 * ENTRIES the late response of a poisoned request
-- mark: 0 none, 1 marking of a fault, 2 marking of the fault that leaves no
-- healthy module, after which every sent entry becomes an orphan each cycle
ruleset request: boolean; response: 0..2 * ENTRIES; credit: boolean;
        depart: boolean; mark: 0..2 do
  rule "cycle"
    (!request | allocation_ready()) &
    (!credit | (beat.valid & settle = 0 & response = 0)) &
    (mark = 0 | !all_down) &
    (mark != 2 | LAST_FAULT) &
    (!depart | (mark = 0 & !all_down &
                exists e: entry_t do entries[e].state = sent & !entries[e].departed &
                  !(allocated.valid & allocated.entry = e) end)) &
    (response = 0 |
     (!hold_2 & response <= ENTRIES & live(response - 1) & entries[response - 1].departed) |
     (!hold_2 & response > ENTRIES & late[response - ENTRIES - 1]))
  ==>
  var
    ready: boolean;
    fire: boolean;
    fresh: entry_t;
    fresh_lap: lap_t;
    marking: boolean;
    orphan_live: boolean;
    busy: boolean;
    active: boolean;
    orphans: boolean;
    restart: boolean;
    found: boolean;
    found_current: boolean;
    found_ahead: boolean;
    current_pick: entry_t;
    ahead_pick: entry_t;
    pick: entry_t;
    pick_lap: lap_t;
    pick_accept: boolean;
    leaves: boolean;
    beat_ready: boolean;
    second_ready: boolean;
    first_ready: boolean;
    taken: boolean;
    matched: boolean;
    target: entry_t;
    field_lap: lap_t;
    field_generation: generation_t;
    kill: boolean;
    first_killed: boolean;
    second_killed: boolean;
    beat_killed: boolean;
    new_first: stage_t;
    new_second: stage_t;
    new_beat: stage_t;
    new_walk_lap: lap_t;
    new_floor: floor_t;
    new_ahead_lap: lap_t;
    new_ahead_valid: boolean;
    new_next: entry_t;
    new_next_valid: boolean;
    new_next_wraps: boolean;
    oldest: entry_t;
    hold_now: boolean;
  begin
    -- decisions from registered state
    ready := allocation_ready();
    fire := request & ready;
    fresh := next_entry;
    fresh_lap := allocation_lap();
    marking := mark != 0;
    orphan_live := all_down | mark = 2;
    orphans := any_orphan();
    active := orphans | first.valid | second.valid | beat.valid;
    busy := marking | orphan_live | active;
    restart := (marking | orphan_live) & !orphans;
    hold_now := marking | receive_hold;
    cover "allocation waits on a lap alias"
      next_valid & next_wraps & lap_live(allocation_lap());
    cover "walk restarts on a lap that is already empty"
      restart & !exists e: entry_t do live(e) & entries[e].lap = oldest_lap() end;
    cover "allocation wraps into the lap of the walk"
      fire & next_wraps & orphans & walk_lap = fresh_lap;

    -- walk candidates: the current lap above the floor, then the lap ahead
    found_current := false;
    found_ahead := false;
    if orphans then
      current_pick := lowest_orphan(walk_lap, walk_floor, found_current);
      if ahead_valid then
        ahead_pick := lowest_orphan(ahead_lap, 0, found_ahead);
      end;
    end;
    found := found_current | found_ahead;
    if found_current then
      pick := current_pick;
      pick_lap := walk_lap;
    elsif found_ahead then
      pick := ahead_pick;
      pick_lap := ahead_lap;
    end;

    -- pipeline handshake, from the registers before any kill
    leaves := credit;
    beat_ready := !beat.valid | leaves;
    second_ready := !second.valid | beat_ready;
    first_ready := !first.valid | second_ready;
    pick_accept := found & first_ready;

    -- cycles in a row with room in the pipeline, a waiting orphan and no pick
    if first_ready & !pick_accept &
       exists e: entry_t do entries[e].state = orphan & !in_pipeline(e) end then
      assert idle + 1 < IDLE_LIMIT "walk idle with orphans waiting";
      idle := idle + 1;
    else
      idle := 0;
    end;

    if pick_accept then
      assert !in_pipeline(pick) "walk picks an entry twice";
      for e: entry_t do
        if entries[e].state = orphan & !in_pipeline(e) & e != pick then
          assert entries[pick].rank < entries[e].rank "orphan walk out of request order";
        end;
      end;
    end;

    -- response check
    taken := response != 0;
    matched := false;
    if taken then
      if response <= ENTRIES then
        target := response - 1;
        field_lap := entries[target].lap;
        field_generation := entries[target].generation;
      else
        target := response - ENTRIES - 1;
        field_generation := (entries[target].generation + GENERATIONS - 1) % GENERATIONS;
        if live(target) then
          field_lap := entries[target].lap;
        end;
        late[target] := false;
      end;
      matched := live(target) &
                 entries[target].lap = field_lap &
                 entries[target].generation = field_generation;
      cover "late response dropped as stale" !matched;
      assert response > ENTRIES | matched "response of a live request dropped as stale";
      assert response <= ENTRIES | !matched "stale response accepted";
    end;
    kill := matched & SQUASH_RETIRED;
    cover "response retires the entry the walk picks" matched & pick_accept & pick = target;

    first_killed := first.valid &
                    ((kill & first.entry = target) |
                     (SQUASH_RETIRED & kill_last.valid & kill_last.entry = first.entry));
    second_killed := second.valid & kill & second.entry = target;
    beat_killed := beat.valid & kill & beat.entry = target;

    -- pipeline registers
    new_beat := beat;
    if beat_ready then
      if second.valid & !second_killed then
        new_beat := second;
      else
        clear_stage(new_beat);
      end;
    elsif beat_killed then
      clear_stage(new_beat);
    end;
    new_second := second;
    if second_ready then
      if first.valid & !first_killed then
        new_second := first;
      else
        clear_stage(new_second);
      end;
    elsif second_killed then
      clear_stage(new_second);
    end;
    new_first := first;
    if first_ready then
      if pick_accept then
        new_first.valid := true;
        new_first.entry := pick;
        new_first.lap := pick_lap;
        new_first.generation := entries[pick].generation;
        new_first.answered := false;
      else
        clear_stage(new_first);
      end;
    elsif first_killed then
      clear_stage(new_first);
    end;

    -- without the squash a retired entry runs on through the pipeline
    if matched & !SQUASH_RETIRED then
      if new_first.valid & new_first.entry = target then
        new_first.answered := true;
      end;
      if new_second.valid & new_second.entry = target then
        new_second.answered := true;
      end;
      if new_beat.valid & new_beat.entry = target then
        new_beat.answered := true;
      end;
    end;

    -- walk position, clocked only while busy
    if busy & (restart | orphans) then
      if !restart then
        new_walk_lap := walk_lap;
        new_floor := walk_floor;
      end;
      if restart then
        new_walk_lap := oldest_lap();
        new_floor := 0;
        new_ahead_valid := false;
      else
        if pick_accept & !found_current then
          new_ahead_lap := lap_after(ahead_lap, new_ahead_valid);
        else
          new_ahead_lap := lap_after(walk_lap, new_ahead_valid);
        end;
        if pick_accept then
          new_walk_lap := pick_lap;
          new_floor := pick + 1;
        elsif WALK_LEAVES_TAKEN_LAP & fire & next_wraps & fresh_lap = walk_lap then
          -- the lap is empty, or the wrap would have waited
          new_walk_lap := (walk_lap + 1) % LAPS;
          new_floor := 0;
        end;
      end;
    end;

    -- next free entry, from the state at the start of the cycle
    if fire then
      new_next := free_above(next_entry, found);
      new_next_valid := found;
      new_next_wraps := !found;
      if !found then
        new_next := lowest_free(found);
        new_next_valid := exists e: entry_t do !live(e) & e < next_entry end;
      end;
    else
      new_next := free_above(last_entry, found);
      new_next_wraps := !found;
      if !found then
        new_next := lowest_free(found);
      end;
      new_next_valid := exists e: entry_t do !live(e) end;
    end;

    -- poisoned response leaves and frees its entry
    if leaves then
      alias k: entries[beat.entry] do
        assert !beat.answered "poisoned response for a request that already has its answer";
        late[beat.entry] := true;
        k.generation := (k.generation + 1) % GENERATIONS;
        release(beat.entry);
      end;
    end;

    -- response retirement, counted a cycle late
    undefine retired;
    retired.valid := matched;
    if matched then
      retired.lap := entries[target].lap;
      release(target);
    end;

    -- departure of the oldest request still in the send queue
    if depart then
      found := false;
      for e: entry_t do
        if entries[e].state = sent & !entries[e].departed &
           !(allocated.valid & allocated.entry = e) then
          if !found | entries[e].rank < entries[oldest].rank then
            oldest := e;
            found := true;
          end;
        end;
      end;
      entries[oldest].departed := true;
    end;

    -- orphan marking
    for e: entry_t do
      if entries[e].state = sent & (orphan_live | (marking & entries[e].departed)) then
        entries[e].state := orphan;
      end;
    end;

    -- allocation
    undefine allocated;
    allocated.valid := fire;
    if fire then
      assert !live(fresh) "entry given to two requests";
      current_lap := fresh_lap;
      entries[fresh].rank := live_count();
      entries[fresh].state := sent;
      entries[fresh].departed := false;
      entries[fresh].lap := fresh_lap;
      last_entry := fresh;
      allocated.entry := fresh;
      allocated.lap := fresh_lap;
    end;
    next_entry := new_next;
    next_valid := new_next_valid;
    next_wraps := new_next_wraps;
    if !next_valid then
      next_entry := 0;
      next_wraps := false;
    end;

    -- registers of the poison responder
    first := new_first;
    second := new_second;
    beat := new_beat;
    undefine kill_last;
    kill_last.valid := false;
    if busy & first.valid & kill then
      kill_last.valid := true;
      kill_last.entry := target;
    end;
    if busy & (restart | orphans) then
      walk_lap := new_walk_lap;
      walk_floor := new_floor;
      ahead_valid := new_ahead_valid;
      if ahead_valid then
        ahead_lap := new_ahead_lap;
      else
        undefine ahead_lap;
      end;
    end;
    if !any_orphan() then
      undefine walk_lap;
      undefine walk_floor;
      undefine ahead_lap;
      ahead_valid := false;
    end;

    if marking & !active then
      settle := SETTLE;
    elsif settle != 0 then
      settle := settle - 1;
    end;

    -- receive hold
    receive_hold := marking | active;
    hold_2 := hold_1;
    hold_1 := hold_now;
    if mark = 2 then
      all_down := true;
    end;
  end;
end;

startstate
begin
  for e: entry_t do
    entries[e].state := free;
    entries[e].generation := 0;
    late[e] := false;
  end;
  last_entry := ENTRIES - 1;
  current_lap := LAPS - 1;
  next_entry := 0;
  next_valid := true;
  next_wraps := true;
  allocated.valid := false;
  retired.valid := false;
  ahead_valid := false;
  first.valid := false;
  second.valid := false;
  beat.valid := false;
  kill_last.valid := false;
  settle := 0;
  idle := 0;
  receive_hold := false;
  hold_1 := false;
  hold_2 := false;
  all_down := false;
end;

-- request order matches allocation order
invariant "live entries ordered by lap and index"
  forall a: entry_t do forall b: entry_t do
    (a != b & live(a) & live(b)) -> (older(a, b) = (entries[a].rank < entries[b].rank))
  end end;

invariant "ranks distinct"
  forall a: entry_t do forall b: entry_t do
    (a != b & live(a) & live(b)) -> entries[a].rank != entries[b].rank
  end end;

-- a pick of the cycle in which a response retired its entry is cancelled a
-- cycle later
invariant "pipeline holds orphans only"
  (!first.valid | first.answered | entries[first.entry].state = orphan |
   (kill_last.valid & kill_last.entry = first.entry)) &
  (!second.valid | second.answered | entries[second.entry].state = orphan) &
  (!beat.valid | beat.answered | entries[beat.entry].state = orphan);

invariant "walk can reach every waiting orphan"
  forall e: entry_t do
    (entries[e].state = orphan & !in_pipeline(e)) -> ahead_of_walk(e)
  end;

