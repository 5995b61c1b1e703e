-- Link failover protocol between two dies, at message level

-- sizes
const
  DIES: 2;
  MODULES: 2;
  MASKS: 3;
  CHANNELS: 2;
  FLIT: 2;
  BANK_FLITS: 2;
  BANK: FLIT * BANK_FLITS;
  WINDOW: BANK;
  FLIT_NUMBERS: 4;
  ENTRIES: 2;
  GENERATIONS: 4;
  ADAPTER_DEPTH: 2;
  MAX_REQUESTS: 2;
  MAX_NULLS: 0;
  MAX_STREAM: 2;
  REARMS: 0;

-- traffic: die 0 sends requests on channel 0, die 1 on channel 1
const
  REQUESTS_0: 2;
  REQUESTS_1: 2;
  NULLS_0: 0;
  NULLS_1: 0;

-- rule switches; false gives the earlier rule that a hazard run checks
const
  WHOLE_FLIT_BANK: true;
  FILTER_ON_INDEX: true;
  ORPHAN_SENT: true;

-- rejected rule: a re-armed module takes its home channel back
const
  HOME_BACK: false;

type
  die_t: 0..DIES - 1;
  module_t: 0..MODULES - 1;
  channel_t: 0..CHANNELS - 1;
  position_t: 0..MAX_STREAM;
  slot_t: 0..BANK - 1;
  flit_slot_t: 0..BANK_FLITS - 1;
  flit_t: 0..FLIT_NUMBERS - 1;
  index_t: 0..FLIT - 1;
  seq_t: 0..WINDOW - 1;
  window_t: 0..WINDOW;
  entry_t: 0..ENTRIES - 1;
  generation_t: 0..GENERATIONS - 1;
  request_t: 0..MAX_REQUESTS - 1;
  count_t: 0..MAX_REQUESTS;
  nulls_t: 0..MAX_NULLS;
  depth_t: 0..ADAPTER_DEPTH;
  mask_t: 1..MASKS;
  rearm_count_t: 0..REARMS;
  kind_t: enum { null_beat, request_beat, response_beat };
  health_t: enum { healthy, faulted };
  state_t: enum { free, sent, acknowledged, orphan };
  pending_t: enum { none, waiting, replied };

  -- request and position are bookkeeping for the checks, not link bits
  content_t: record
    kind: kind_t;
    entry: entry_t;
    generation: generation_t;
    request: request_t;
    position: position_t;
  end;

  -- the receiver never reads seq, so beats on the link carry none
  beat_t: record
    origin: channel_t;
    flit: flit_t;
    index: index_t;
    body: content_t;
  end;

  -- Beat positions count from reset: taken from the fabric, beat 0 of the
  -- oldest unretired flit, written to the bank, and next to send.
  transmit_t: record
    taken: position_t;
    retired: position_t;
    high: position_t;
    next: position_t;
    carrier: module_t;
    queue: content_t;
    bank: array [slot_t] of content_t;
    last_module: array [flit_slot_t] of module_t;
    last_seq: array [flit_slot_t] of seq_t;
    requests: count_t;
    nulls: nulls_t;
    last_entry: entry_t;
  end;

  egress_t: record
    health: health_t;
    next_seq: seq_t;
    unacked: window_t;
  end;

  -- beats on the wire and in the remote adapter, oldest first
  link_t: record
    beats: array [0..ADAPTER_DEPTH - 1] of beat_t;
    count: depth_t;
  end;

  receive_t: record
    last_flit: flit_t;
    last_index: index_t;
    delivered: position_t;
    any_delivered: boolean;
    -- bookkeeping, kept only in runs with re-arms
    seen: array [position_t] of boolean;
  end;

  tracker_t: record
    state: state_t;
    generation: generation_t;
    position: position_t;
    request: request_t;
  end;

  responder_t: record
    state: pending_t;
    entry: entry_t;
    generation: generation_t;
  end;

var
  transmit: array [die_t] of array [channel_t] of transmit_t;
  egress: array [die_t] of array [module_t] of egress_t;
  link: array [die_t] of array [module_t] of link_t;
  dead: array [module_t] of boolean;
  receive: array [die_t] of array [channel_t] of receive_t;
  tracker: array [die_t] of array [channel_t] of array [entry_t] of tracker_t;
  answered: array [die_t] of array [channel_t] of array [request_t] of boolean;
  responder: array [die_t] of array [channel_t] of array [request_t] of responder_t;
  all_down: array [die_t] of boolean;
  faults_closed: boolean;
  rearms: rearm_count_t;

-- traffic plan
function request_budget(d: die_t; c: channel_t): count_t;
begin
  if d != c then
    return 0;
  elsif d = 0 then
    return REQUESTS_0;
  end;
  return REQUESTS_1;
end;

function null_budget(d: die_t; c: channel_t): nulls_t;
begin
  if d != c then
    return 0;
  elsif d = 0 then
    return NULLS_0;
  end;
  return NULLS_1;
end;

function in_mask(mask: mask_t; m: module_t): boolean;
var
  rest: 0..MASKS;
begin
  rest := mask;
  for i: module_t do
    if i = m then
      return rest % 2 = 1;
    end;
    rest := rest / 2;
  end;
  return false;
end;

function flit_slot(p: position_t): flit_slot_t;
begin
  return (p / FLIT) % BANK_FLITS;
end;

function outstanding(d: die_t; c: channel_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for r: request_t do
    if r < transmit[d][c].requests & !answered[d][c][r] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- duplicate filter
function ahead(f: flit_t; i: index_t; r: receive_t): boolean;
var
  step: 0..FLIT_NUMBERS - 1;
begin
  step := (f + FLIT_NUMBERS - r.last_flit) % FLIT_NUMBERS;
  if FILTER_ON_INDEX then
    return (step >= 1 & step <= FLIT_NUMBERS - BANK_FLITS) | (step = 0 & i > r.last_index);
  end;
  return step >= 1 & step <= FLIT_NUMBERS - BANK_FLITS;
end;

procedure take(d: die_t; c: channel_t; body: content_t);
begin
  transmit[d][c].queue := body;
  transmit[d][c].taken := transmit[d][c].taken + 1;
end;

procedure pop_link(d: die_t; m: module_t);
begin
  alias l: link[d][m] do
    for i: 0..ADAPTER_DEPTH - 1 do
      if i + 1 < l.count then
        l.beats[i] := l.beats[i + 1];
      end;
    end;
    undefine l.beats[l.count - 1];
    l.count := l.count - 1;
  end;
end;

-- fabric: requests, responses and nulls into the send queue
ruleset d: die_t; c: channel_t do
  rule "issue request"
    transmit[d][c].requests < request_budget(d, c) &
    outstanding(d, c) < ENTRIES &
    transmit[d][c].taken = transmit[d][c].high &
    transmit[d][c].taken < MAX_STREAM
  ==>
  var
    e: entry_t;
    found: boolean;
    body: content_t;
  begin
    alias t: transmit[d][c] do
      -- next free entry after the one taken last
      found := false;
      e := t.last_entry;
      for step: 1..ENTRIES do
        if !found then
          e := (t.last_entry + step) % ENTRIES;
          found := tracker[d][c][e].state = free;
        end;
      end;
      assert found "no free tracker entry within the end-to-end limit";

      -- with no healthy module left, a request taken on an old credit is an orphan at once
      if all_down[d] then
        tracker[d][c][e].state := orphan;
      else
        tracker[d][c][e].state := sent;
      end;
      tracker[d][c][e].position := t.taken;
      tracker[d][c][e].request := t.requests;
      body.kind := request_beat;
      body.entry := e;
      body.generation := tracker[d][c][e].generation;
      body.request := t.requests;
      body.position := t.taken;
      t.last_entry := e;
      t.requests := t.requests + 1;
      take(d, c, body);
    end;
  end;

  rule "issue null"
    !all_down[d] &
    transmit[d][c].nulls < null_budget(d, c) &
    transmit[d][c].taken = transmit[d][c].high &
    transmit[d][c].taken < MAX_STREAM
  ==>
  var
    body: content_t;
  begin
    body.kind := null_beat;
    body.position := transmit[d][c].taken;
    transmit[d][c].nulls := transmit[d][c].nulls + 1;
    take(d, c, body);
  end;
end;

ruleset d: die_t; c: channel_t; r: request_t do
  rule "issue response"
    !all_down[d] &
    responder[d][c][r].state = waiting &
    transmit[d][c].taken = transmit[d][c].high &
    transmit[d][c].taken < MAX_STREAM
  ==>
  var
    body: content_t;
  begin
    body.kind := response_beat;
    body.entry := responder[d][c][r].entry;
    body.generation := responder[d][c][r].generation;
    body.request := r;
    body.position := transmit[d][c].taken;
    responder[d][c][r].state := replied;
    undefine responder[d][c][r].entry;
    undefine responder[d][c][r].generation;
    take(d, c, body);
  end;
end;

-- egress: send the beat at the replay pointer on the channel's carrier
ruleset d: die_t; c: channel_t do
  rule "send"
    !all_down[d] &
    transmit[d][c].next < transmit[d][c].taken &
    egress[d][transmit[d][c].carrier].health = healthy &
    egress[d][transmit[d][c].carrier].unacked < WINDOW &
    (dead[transmit[d][c].carrier] | link[d][transmit[d][c].carrier].count < ADAPTER_DEPTH) &
    (transmit[d][c].next < transmit[d][c].high |
     !WHOLE_FLIT_BANK |
     transmit[d][c].high - transmit[d][c].retired < BANK)
  ==>
  var
    m: module_t;
    beat: beat_t;
  begin
    alias t: transmit[d][c] do
      m := t.carrier;

      -- a new beat leaves the send queue and is written to the bank
      if t.next = t.high then
        t.bank[t.high % BANK] := t.queue;
        undefine t.queue;
        t.high := t.high + 1;
      end;

      beat.origin := c;
      beat.flit := (t.next / FLIT) % FLIT_NUMBERS;
      beat.index := t.next % FLIT;
      beat.body := t.bank[t.next % BANK];
      if beat.index = FLIT - 1 then
        t.last_module[flit_slot(t.next)] := m;
        t.last_seq[flit_slot(t.next)] := egress[d][m].next_seq;
      end;
      t.next := t.next + 1;
      egress[d][m].next_seq := (egress[d][m].next_seq + 1) % WINDOW;
      egress[d][m].unacked := egress[d][m].unacked + 1;

      -- a beat sent into a dead link is lost
      if !dead[m] then
        link[d][m].beats[link[d][m].count] := beat;
        link[d][m].count := link[d][m].count + 1;
      end;
    end;
  end;
end;

-- remote adapter acknowledges the newest beat it holds
ruleset d: die_t; m: module_t; step: 1..WINDOW do
  rule "acknowledge"
    !dead[m] &
    egress[d][m].health = healthy &
    step <= egress[d][m].unacked
  ==>
  var
    first: seq_t;
    covered: boolean;
    slot: flit_slot_t;
  begin
    first := (egress[d][m].next_seq + WINDOW - egress[d][m].unacked) % WINDOW;
    egress[d][m].unacked := egress[d][m].unacked - step;

    -- retire whole flits, oldest first
    for c: channel_t do
      alias t: transmit[d][c] do
        covered := true;
        while covered & t.retired + FLIT <= t.next do
          slot := flit_slot(t.retired);
          covered := t.last_module[slot] = m &
                     (t.last_seq[slot] + WINDOW - first) % WINDOW < step;
          if covered then
            for e: entry_t do
              if tracker[d][c][e].state = sent &
                 tracker[d][c][e].position >= t.retired &
                 tracker[d][c][e].position < t.retired + FLIT then
                tracker[d][c][e].state := acknowledged;
              end;
            end;
            for i: index_t do
              undefine t.bank[(t.retired + i) % BANK];
            end;
            undefine t.last_module[slot];
            undefine t.last_seq[slot];
            t.retired := t.retired + FLIT;
          end;
        end;
      end;
    end;
  end;
end;

-- remote adapter passes its oldest beat to the receive stage of the other die
ruleset d: die_t; m: module_t do
  rule "receive"
    !dead[m] &
    link[d][m].count > 0
  ==>
  var
    beat: beat_t;
    e: die_t;
  begin
    beat := link[d][m].beats[0];
    e := 1 - d;
    pop_link(d, m);

    alias r: receive[e][beat.origin] do
      if !ahead(beat.flit, beat.index, r) then
        assert r.any_delivered & beat.body.position <= r.delivered
               "new beat dropped as a duplicate";
        assert REARMS = 0 | r.seen[beat.body.position]
               "undelivered beat dropped as a duplicate";
        cover "replayed beat dropped as a duplicate" true;
      else
        assert beat.flit = (beat.body.position / FLIT) % FLIT_NUMBERS &
               beat.index = beat.body.position % FLIT
               "beat delivered with the contents of another beat";
        assert !r.any_delivered | beat.body.position > r.delivered
               "beat delivered twice or out of order";
        -- the flit-only filter records a flit once its last beat is delivered
        if FILTER_ON_INDEX | beat.index = FLIT - 1 then
          r.last_flit := beat.flit;
          r.last_index := beat.index;
        end;
        r.delivered := beat.body.position;
        r.any_delivered := true;
        if REARMS > 0 then
          r.seen[beat.body.position] := true;
        end;

        switch beat.body.kind
        case request_beat:
          assert responder[e][beat.origin][beat.body.request].state = none
                 "request delivered twice";
          responder[e][beat.origin][beat.body.request].state := waiting;
          responder[e][beat.origin][beat.body.request].entry := beat.body.entry;
          responder[e][beat.origin][beat.body.request].generation := beat.body.generation;

        case response_beat:
          alias k: tracker[e][beat.origin][beat.body.entry] do
            if k.state != free & k.generation = beat.body.generation then
              assert k.request = beat.body.request "stale response accepted";
              cover "response retires an orphan" k.state = orphan;
              assert !answered[e][beat.origin][k.request] "request answered twice";
              answered[e][beat.origin][k.request] := true;
              k.state := free;
              undefine k.position;
              undefine k.request;
            else
              cover "late response dropped as stale" true;
            end;
          end;

        else
        end;
      end;
    end;
  end;
end;

-- poison responder, oldest orphan first
ruleset d: die_t; c: channel_t do
  rule "poison"
    exists e: entry_t do tracker[d][c][e].state = orphan end
  ==>
  var
    oldest: entry_t;
    found: boolean;
  begin
    found := false;
    for e: entry_t do
      if tracker[d][c][e].state = orphan &
         (!found | tracker[d][c][e].request < tracker[d][c][oldest].request) then
        oldest := e;
        found := true;
      end;
    end;

    alias k: tracker[d][c][oldest] do
      assert !answered[d][c][k.request] "request answered twice";
      answered[d][c][k.request] := true;
      k.state := free;
      k.generation := (k.generation + 1) % GENERATIONS;
      undefine k.position;
      undefine k.request;
    end;
  end;
end;

-- module link fails; both adapters lose what they hold
ruleset m: module_t do
  rule "link fails"
    !faults_closed & !dead[m]
  ==>
  begin
    dead[m] := true;
    for d: die_t do
      alias l: link[d][m] do
        cover "acknowledged beat lost in an adapter"
          egress[d][m].health = healthy & l.count > egress[d][m].unacked;
        for i: 0..ADAPTER_DEPTH - 1 do
          undefine l.beats[i];
        end;
        l.count := 0;
      end;
    end;
  end;
end;

-- a die registers the faults of one cycle together
ruleset e: die_t; mask: mask_t do
  rule "register faults"
    !all_down[e] &
    (forall m: module_t do in_mask(mask, m) -> (dead[m] & egress[e][m].health = healthy) end)
  ==>
  var
    healthy_list: array [module_t] of module_t;
    healthy_count: 0..MODULES;
    target: array [module_t] of module_t;
    k: 0..MODULES;
  begin
    cover "faults of two modules registered together"
      exists a: module_t do exists b: module_t do
        a < b & in_mask(mask, a) & in_mask(mask, b)
      end end;
    cover "fault on a replay target in mid-replay"
      exists c: channel_t do
        in_mask(mask, transmit[e][c].carrier) &
        transmit[e][c].carrier != c &
        transmit[e][c].next < transmit[e][c].high
      end;
    for m: module_t do
      if in_mask(mask, m) then
        egress[e][m].health := faulted;
        undefine egress[e][m].next_seq;
        undefine egress[e][m].unacked;
      end;
    end;

    healthy_count := 0;
    for m: module_t do
      if egress[e][m].health = healthy then
        healthy_list[healthy_count] := m;
        healthy_count := healthy_count + 1;
      end;
    end;

    if healthy_count = 0 then
      -- no healthy module left
      cover "no healthy module left" true;
      all_down[e] := true;
      for c: channel_t do
        for i: entry_t do
          if tracker[e][c][i].state = sent | tracker[e][c][i].state = acknowledged then
            tracker[e][c][i].state := orphan;
          end;
        end;
      end;
    else
      -- targets and rewind
      k := 0;
      for m: module_t do
        if in_mask(mask, m) then
          target[m] := healthy_list[k % healthy_count];
          k := k + 1;
        end;
      end;
      for c: channel_t do
        alias t: transmit[e][c] do
          if in_mask(mask, t.carrier) then
            t.carrier := target[t.carrier];
            t.next := t.retired;
          end;
        end;
      end;

      -- Orphans in every channel, since the two dies may register one set of
      -- faults in different steps and carry a channel on different modules.
      for c: channel_t do
        for i: entry_t do
          alias k: tracker[e][c][i] do
            cover "sent request with its beat out made an orphan"
              ORPHAN_SENT & k.state = sent & k.position < transmit[e][c].high;
            if (k.state = acknowledged |
                (ORPHAN_SENT & k.state = sent & k.position < transmit[e][c].high)) then
              k.state := orphan;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- Re-arm of a module whose link has retrained. Both units are re-armed in
-- one step, because a unit with no healthy module left waits for reset, and
-- a module re-armed on one side only would carry requests nobody answers.
ruleset m: module_t do
  rule "re-arm"
    rearms < REARMS &
    dead[m] &
    (forall d: die_t do egress[d][m].health = faulted & !all_down[d] end)
  ==>
  begin
    dead[m] := false;
    rearms := rearms + 1;
    for e: die_t do
      egress[e][m].health := healthy;
      egress[e][m].next_seq := 0;
      egress[e][m].unacked := 0;

      -- Home channel back: the old carrier sends none of its beats from now
      -- on, and the home module replays from the oldest unretired flit.
      if HOME_BACK & m < CHANNELS then
        alias t: transmit[e][m] do
          if t.carrier != m then
            t.carrier := m;
            t.next := t.retired;
          end;
        end;
      end;
    end;
  end;
end;

rule "close faults"
  !faults_closed
==>
begin
  faults_closed := true;
end;

rule "finished"
  forall d: die_t do forall c: channel_t do
    (all_down[d] | transmit[d][c].requests = request_budget(d, c)) &
    outstanding(d, c) = 0
  end end
==>
begin
end;

startstate
begin
  for d: die_t do
    for c: channel_t do
      alias t: transmit[d][c] do
        t.taken := 0;
        t.retired := 0;
        t.high := 0;
        t.next := 0;
        t.carrier := c;
        t.requests := 0;
        t.nulls := 0;
        t.last_entry := ENTRIES - 1;
      end;
      alias r: receive[d][c] do
        r.last_flit := FLIT_NUMBERS - 1;
        r.last_index := FLIT - 1;
        r.any_delivered := false;
        if REARMS > 0 then
          for p: position_t do
            r.seen[p] := false;
          end;
        end;
      end;
      for e: entry_t do
        tracker[d][c][e].state := free;
        tracker[d][c][e].generation := 0;
      end;
      for r: request_t do
        answered[d][c][r] := false;
        responder[d][c][r].state := none;
      end;
    end;
    for m: module_t do
      egress[d][m].health := healthy;
      egress[d][m].next_seq := 0;
      egress[d][m].unacked := 0;
      link[d][m].count := 0;
    end;
    all_down[d] := false;
  end;
  for m: module_t do
    dead[m] := false;
  end;
  faults_closed := false;
  rearms := 0;
end;
