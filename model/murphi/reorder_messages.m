-- Reorder tracker, message level.
--
-- Two sessions share two held-frame records, and only a frame that waits in
-- a window takes one. Every arrival, timeout, forced release and output pop
-- is one atomic step here; the pipeline model covers the cycle-by-cycle
-- races. Fragments, A-MSDU splitting and unordered release are left out.

const
  TRANSMITTERS: 2;
  SESSIONS: 2;
  WINDOW: 4;            -- the least that leaves frames behind a forced gap
  SN_MODULO: 16;
  HALF: 8;              -- SN_MODULO / 2: at or beyond this the frame is old
  FRAMES: 4;            -- frames transmitter 0 sends
  OTHER_FRAMES: 2;      -- frames transmitter 1 sends, SN 0 and OTHER_STEP
  OTHER_STEP: 2;
  JUMP: 6;              -- SN jump of a sender that gave up frames, to reach wrap
  CHANNEL: 2;           -- frames in flight at once
  CHUNKS: 3;
  RECORDS: 2;           -- held-frame records
  DAMAGES: 1;           -- copies or bad FCS the channel may add
  QUEUE: CHUNKS;        -- every release record in flight owns a chunk

  -- fault switches for make model-fault
  FAULT_NO_PN_CHECK: false;
  FAULT_ERROR_UPDATES_WINDOW: false;
  FAULT_FORCED_FREES_SESSION: false;
  FAULT_NO_GENERATION: false;
  FAULT_GENERATION_ANY_CHANGE: false;

type
  transmitter_t: 0..TRANSMITTERS-1;
  session_t: 0..SESSIONS-1;
  position_t: 0..WINDOW-1;
  sn_t: 0..SN_MODULO-1;
  index_t: 0..FRAMES-1;
  count_t: 0..FRAMES;
  step_t: 0..1;
  generation_t: 0..1;
  channel_t: 0..CHANNEL-1;
  chunk_t: scalarset(CHUNKS);
  record_t: scalarset(RECORDS);
  queue_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  pn_t: 0..FRAMES;      -- 0 means no PN; a sender's PN starts at 1 with each key

  outcome_t: enum { DELIVER, REPLAY, DUPLICATE, OLD, FRAME_ERROR };

  frame_t: record
    transmitter: transmitter_t;
    index: index_t;     -- send order, for the checker only
    sn: sn_t;
    pn: pn_t;
    generation: generation_t;
    good: boolean;      -- FCS, and MIC once stored
  end;

  slot_entry_t: record
    held: boolean;
    entry: record_t;
  end;

  session_entry_t: record
    valid: boolean;
    owner: transmitter_t;
    head: sn_t;
    slot: array [position_t] of slot_entry_t;
    last_pn: pn_t;
    last_generation: generation_t;
    arrival_generation: generation_t;
  end;

  held_record_t: record
    used: boolean;
    chunk: chunk_t;
    sn: sn_t;
    pn: pn_t;
    generation: generation_t;
  end;

  release_t: record
    chunk: chunk_t;
    transmitter: transmitter_t;
    sn: sn_t;
    pn: pn_t;
    generation: generation_t;
    outcome: outcome_t;
  end;

  sent_t: record
    count: count_t;
    next_sn: sn_t;
    next_pn: pn_t;
    generation: generation_t;
  end;

  -- checker's own view of the last frame each session lifetime delivered
  delivered_t: record
    any: boolean;
    index: index_t;
    pn: pn_t;
    generation: generation_t;
  end;

var
  sent: array [transmitter_t] of sent_t;
  station_generation: array [transmitter_t] of generation_t;
  channel: array [channel_t] of record valid: boolean; frame: frame_t; end;
  damages_left: 0..DAMAGES;
  chunk_free: array [chunk_t] of boolean;
  chunk_data: array [chunk_t] of frame_t;
  waiting: record valid: boolean; chunk: chunk_t; end;
  session: array [session_t] of session_entry_t;
  held_records: array [record_t] of held_record_t;
  queue: array [queue_t] of release_t;
  queue_count: queue_count_t;
  delivered: array [transmitter_t] of delivered_t;

-- functions

function frames_of(t: transmitter_t): count_t;
begin
  return (t = 0) ? FRAMES : OTHER_FRAMES;
end;

function sn_add(a: sn_t; b: 0..SN_MODULO): sn_t;
begin
  return (a + b) % SN_MODULO;
end;

function sn_delta(sn: sn_t; head: sn_t): sn_t;
begin
  return (sn + SN_MODULO - head) % SN_MODULO;
end;

function free_chunk_exists(): boolean;
begin
  return exists c: chunk_t do chunk_free[c] end;
end;

function free_record_exists(): boolean;
begin
  return exists r: record_t do !held_records[r].used end;
end;

function channel_busy(): boolean;
begin
  return exists i: channel_t do channel[i].valid end;
end;

function session_held(s: session_t): boolean;
begin
  return exists p: position_t do session[s].slot[p].held end;
end;


function session_of(t: transmitter_t; var s: session_t): boolean;
var found: boolean;
begin
  found := false;
  for q: session_t do
    if !found & session[q].valid & session[q].owner = t then
      s := q;
      found := true;
    end;
  end;
  return found;
end;

-- The update refuses a frame it would hold when no record is free. A frame
-- beyond the window counts as held, since the record is picked before the
-- head moves.
function needs_record(f: frame_t): boolean;
var s: session_t; delta: sn_t;
begin
  if !f.good & !FAULT_ERROR_UPDATES_WINDOW then
    return false;
  end;
  if !session_of(f.transmitter, s) then
    return false;
  end;
  delta := sn_delta(f.sn, session[s].head);
  if delta = 0 | delta >= HALF then
    return false;
  end;
  return delta >= WINDOW | !session[s].slot[f.sn % WINDOW].held;
end;

function frame_waits(): boolean;
begin
  return waiting.valid & !free_record_exists();
end;

procedure free_record(r: record_t);
begin
  held_records[r].used := false;
  undefine held_records[r].chunk;
  undefine held_records[r].sn;
  undefine held_records[r].pn;
  undefine held_records[r].generation;
end;

procedure clear_session(s: session_t);
begin
  session[s].valid := false;
  undefine session[s].owner;
  undefine session[s].head;
  undefine session[s].last_pn;
  undefine session[s].last_generation;
  undefine session[s].arrival_generation;
  for p: position_t do
    session[s].slot[p].held := false;
    undefine session[s].slot[p].entry;
  end;
end;

-- a release record enters the output queue; order and replay are checked here
procedure send_release(chunk: chunk_t; t: transmitter_t; sn: sn_t; pn: pn_t;
                       generation: generation_t; outcome: outcome_t);
var index: index_t;
begin
  assert queue_count < QUEUE "release queue overflow";
  queue[queue_count].chunk := chunk;
  queue[queue_count].transmitter := t;
  queue[queue_count].sn := sn;
  queue[queue_count].pn := pn;
  queue[queue_count].generation := generation;
  queue[queue_count].outcome := outcome;
  queue_count := queue_count + 1;

  cover "replay discard" outcome = REPLAY;
  cover "duplicate discard" outcome = DUPLICATE;
  cover "old discard" outcome = OLD;
  cover "error discard" outcome = FRAME_ERROR;

  -- SN order is ambiguous after a jump, so order is judged by send order.
  -- Deliveries in strictly rising send order also rule out a second copy.
  index := chunk_data[chunk].index;
  if outcome = REPLAY then
    assert delivered[t].any & index <= delivered[t].index "fresh frame discarded as replay";
  end;

  if outcome = DELIVER & delivered[t].any then
    assert generation >= delivered[t].generation "frame of an old key delivered";
    assert generation != delivered[t].generation | pn > delivered[t].pn
      "PN not above the last of its generation";
    assert index > delivered[t].index "frame delivered twice or out of order";
  end;
  if outcome = DELIVER then
    delivered[t].any := true;
    delivered[t].index := index;
    delivered[t].pn := pn;
    delivered[t].generation := generation;
  end;
end;

-- release one frame of a session with the PN check
procedure release_checked(s: session_t; chunk: chunk_t; sn: sn_t; pn: pn_t;
                          generation: generation_t);
var pass: boolean;
begin
  if FAULT_NO_PN_CHECK | session[s].last_pn = 0 then
    pass := true;
  elsif generation != session[s].last_generation & !FAULT_NO_GENERATION then
    -- Restart only for the key the newest arrival used. A frame held from
    -- an older key would otherwise slip past the check.
    cover "key generation restarts the PN" generation = session[s].arrival_generation;
    pass := FAULT_GENERATION_ANY_CHANGE | generation = session[s].arrival_generation;
  else
    pass := pn > session[s].last_pn;
  end;

  if pass then
    session[s].last_pn := pn;
    session[s].last_generation := generation;
    send_release(chunk, session[s].owner, sn, pn, generation, DELIVER);
  else
    send_release(chunk, session[s].owner, sn, pn, generation, REPLAY);
  end;
end;

-- release the frame held at the head position, if any, and move on
procedure release_position(s: session_t);
var p: position_t; r: record_t;
begin
  p := session[s].head % WINDOW;
  if session[s].slot[p].held then
    r := session[s].slot[p].entry;
    assert held_records[r].used "slot points at a free record";
    assert held_records[r].sn = session[s].head "held record has the wrong SN";
    release_checked(s, held_records[r].chunk, held_records[r].sn,
                    held_records[r].pn, held_records[r].generation);
    free_record(r);
    session[s].slot[p].held := false;
    undefine session[s].slot[p].entry;
  end;
  session[s].head := sn_add(session[s].head, 1);
end;

-- release the run of held frames that starts at the head
procedure release_run(s: session_t);
begin
  while session[s].slot[session[s].head % WINDOW].held do
    release_position(s);
  end;
end;

procedure hold(s: session_t; chunk: chunk_t; f: frame_t);
var p: position_t; r: record_t; found: boolean;
begin
  p := f.sn % WINDOW;
  assert !session[s].slot[p].held "hold into an occupied slot";
  found := false;
  for q: record_t do
    if !found & !held_records[q].used then
      r := q;
      found := true;
    end;
  end;
  assert found "hold without a free record";
  held_records[r].used := true;
  held_records[r].chunk := chunk;
  held_records[r].sn := f.sn;
  held_records[r].pn := f.pn;
  held_records[r].generation := f.generation;
  session[s].slot[p].held := true;
  session[s].slot[p].entry := r;
end;

-- window update of a frame that may be reordered
procedure update_window(chunk: chunk_t; f: frame_t);
var s: session_t; delta: sn_t;
begin
  if !session_of(f.transmitter, s) then
    for q: session_t do
      if !session[q].valid then
        s := q;
      end;
    end;
    assert !session[s].valid "no free session";
    session[s].valid := true;
    session[s].owner := f.transmitter;
    session[s].head := f.sn;
    session[s].last_pn := 0;
    undefine session[s].last_generation;
    delivered[f.transmitter].any := false;
    undefine delivered[f.transmitter].index;
    undefine delivered[f.transmitter].pn;
    undefine delivered[f.transmitter].generation;
  end;
  session[s].arrival_generation := f.generation;

  delta := sn_delta(f.sn, session[s].head);
  if delta = 0 then
    cover "frame at the head with every record taken" !free_record_exists();
    release_checked(s, chunk, f.sn, f.pn, f.generation);
    session[s].head := sn_add(session[s].head, 1);
    release_run(s);
  elsif delta >= HALF then
    send_release(chunk, f.transmitter, f.sn, f.pn, f.generation, OLD);
  elsif delta < WINDOW then
    if session[s].slot[f.sn % WINDOW].held then
      send_release(chunk, f.transmitter, f.sn, f.pn, f.generation, DUPLICATE);
    else
      hold(s, chunk, f);
    end;
  else
    -- beyond: move the head so that sn is the last position
    cover "beyond window with a held frame" session_held(s);
    while sn_delta(f.sn, session[s].head) >= WINDOW do
      release_position(s);
    end;
    hold(s, chunk, f);
    release_run(s);
  end;
end;

function same_session(s0: session_entry_t; s1: session_entry_t): boolean;
begin
  if s0.valid != s1.valid then
    return false;
  end;
  if !s0.valid then
    return true;
  end;
  if s0.owner != s1.owner | s0.head != s1.head | s0.last_pn != s1.last_pn then
    return false;
  end;
  if s0.last_pn != 0 & s0.last_generation != s1.last_generation then
    return false;
  end;
  for p: position_t do
    if s0.slot[p].held != s1.slot[p].held then
      return false;
    end;
    if s0.slot[p].held & s0.slot[p].entry != s1.slot[p].entry then
      return false;
    end;
  end;
  return true;
end;

-- tracker update of a stored frame
procedure arrive(chunk: chunk_t);
var f: frame_t; good: boolean;
    before: array [session_t] of session_entry_t;
    records_before: array [record_t] of held_record_t;
begin
  f := chunk_data[chunk];
  good := f.good;
  before := session;
  records_before := held_records;

  if good | FAULT_ERROR_UPDATES_WINDOW then
    update_window(chunk, f);
  else
    send_release(chunk, f.transmitter, f.sn, f.pn, f.generation, FRAME_ERROR);
  end;

  if !good then
    cover "error frame names a session with held frames"
      exists s: session_t do
        before[s].valid & before[s].owner = f.transmitter &
        exists p: position_t do before[s].slot[p].held end
      end;
    assert forall s: session_t do same_session(before[s], session[s]) end &
           forall r: record_t do
             records_before[r].used = held_records[r].used &
             (held_records[r].used -> records_before[r].chunk = held_records[r].chunk)
           end "error frame changed its session";
  end;
end;

-- environment: transmitters and channel

ruleset t: transmitter_t; step: step_t; i: channel_t do
  rule "send"
    sent[t].count < frames_of(t) & (t = 0 | step = 0) & !channel[i].valid &
    forall j: channel_t do j < i -> channel[j].valid end
  ==>
  begin
    channel[i].valid := true;
    channel[i].frame.transmitter := t;
    channel[i].frame.index := sent[t].count;
    channel[i].frame.sn := sent[t].next_sn;
    channel[i].frame.pn := sent[t].next_pn;
    channel[i].frame.generation := sent[t].generation;
    channel[i].frame.good := true;
    sent[t].count := sent[t].count + 1;
    if sent[t].count = frames_of(t) then
      undefine sent[t].next_sn;
      undefine sent[t].next_pn;
    else
      if t = 0 then
        sent[t].next_sn := sn_add(sent[t].next_sn, (step = 0) ? 1 : JUMP);
      else
        sent[t].next_sn := sn_add(sent[t].next_sn, OTHER_STEP);
      end;
      sent[t].next_pn := sent[t].next_pn + 1;
    end;
  end;
endruleset;

-- Transmitter 0 and its station entry change key together, so frames of
-- the old key still in flight fail their MIC.
rule "new key"
  sent[0].generation = 0 & sent[0].count > 0 & sent[0].count < FRAMES
==>
begin
  sent[0].generation := 1;
  sent[0].next_pn := 1;
  station_generation[0] := 1;
end;

-- The channel list stays packed from entry 0, in send order.
procedure take_from_channel(i: channel_t);
begin
  for j: channel_t do
    if j >= i & j < CHANNEL - 1 then
      channel[j] := channel[j + 1];
    end;
  end;
  channel[CHANNEL - 1].valid := false;
  undefine channel[CHANNEL - 1].frame;
end;

ruleset i: channel_t do
  rule "lose"
    channel[i].valid
  ==>
  begin
    take_from_channel(i);
  end;

  rule "duplicate"
    channel[i].valid & damages_left > 0 &
    exists j: channel_t do !channel[j].valid end
  ==>
  var placed: boolean;
  begin
    placed := false;
    for j: channel_t do
      if !placed & !channel[j].valid then
        channel[j] := channel[i];
        placed := true;
      end;
    end;
    damages_left := damages_left - 1;
  end;

  rule "corrupt"
    channel[i].valid & damages_left > 0
  ==>
  begin
    channel[i].frame.good := false;
    damages_left := damages_left - 1;
  end;

  -- The buffer stores the frame and the tracker updates its session. A
  -- frame to be held with no record free waits in the match stage, and
  -- nothing passes it.
  ruleset c: chunk_t do
    rule "arrive"
      channel[i].valid & chunk_free[c] & !waiting.valid
    ==>
    var f: frame_t;
    begin
      f := channel[i].frame;
      cover "arrival after SN wrap" f.sn < f.index;
      f.good := f.good & f.generation = station_generation[f.transmitter];
      chunk_free[c] := false;
      chunk_data[c] := f;
      take_from_channel(i);
      if needs_record(f) & !free_record_exists() then
        waiting.valid := true;
        waiting.chunk := c;
      else
        arrive(c);
      end;
    end;
  endruleset;
endruleset;

rule "waiting frame updates"
  waiting.valid & (!needs_record(chunk_data[waiting.chunk]) | free_record_exists())
==>
var c: chunk_t;
begin
  c := waiting.chunk;
  waiting.valid := false;
  undefine waiting.chunk;
  arrive(c);
end;

-- timeout flush: any valid session may time out, since arrivals can be late

ruleset s: session_t do
  rule "timeout flush"
    session[s].valid
  ==>
  begin
    cover "timeout with held frames" session_held(s);
    while session_held(s) do
      release_position(s);
    end;
    clear_session(s);
  end;

  -- space_needed with no release record in flight, or a frame waits for a
  -- record
  rule "forced release"
    session[s].valid & session_held(s) &
    ((channel_busy() & !free_chunk_exists() & queue_count = 0) | frame_waits())
  ==>
  begin
    cover "forced release for a chunk" channel_busy() & !free_chunk_exists() & queue_count = 0;
    cover "forced release for a record" frame_waits();
    cover "forced release for another session's record"
      frame_waits() & chunk_data[waiting.chunk].transmitter != session[s].owner;
    while !session[s].slot[session[s].head % WINDOW].held do
      session[s].head := sn_add(session[s].head, 1);
    end;
    release_run(s);
    cover "forced release leaves frames behind a gap" session_held(s);
    if FAULT_FORCED_FREES_SESSION then
      clear_session(s);
    end;
  end;
endruleset;

-- output drains the queue and frees the chunk

rule "output"
  queue_count > 0
==>
var r: release_t;
begin
  r := queue[0];
  assert !chunk_free[r.chunk] "release of a free chunk";
  if r.outcome = DELIVER then
    assert chunk_data[r.chunk].transmitter = r.transmitter &
           chunk_data[r.chunk].sn = r.sn &
           chunk_data[r.chunk].pn = r.pn &
           chunk_data[r.chunk].generation = r.generation &
           chunk_data[r.chunk].good "released frame is not the one stored";
  end;
  chunk_free[r.chunk] := true;
  undefine chunk_data[r.chunk];
  for q: queue_t do
    if q + 1 < queue_count then
      queue[q] := queue[q + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

rule "finished"
  forall t: transmitter_t do sent[t].count = frames_of(t) end &
  !channel_busy() & queue_count = 0 & !waiting.valid &
  forall s: session_t do !session_held(s) end
==>
begin
end;

startstate
begin
  for t: transmitter_t do
    sent[t].count := 0;
    sent[t].next_sn := 0;
    sent[t].next_pn := 1;
    sent[t].generation := 0;
    station_generation[t] := 0;
    delivered[t].any := false;
    undefine delivered[t].index;
    undefine delivered[t].pn;
    undefine delivered[t].generation;
  end;
  for i: channel_t do
    channel[i].valid := false;
    undefine channel[i].frame;
  end;
  damages_left := DAMAGES;
  for c: chunk_t do
    chunk_free[c] := true;
    undefine chunk_data[c];
  end;
  waiting.valid := false;
  undefine waiting.chunk;
  for s: session_t do
    clear_session(s);
  end;
  for r: record_t do
    free_record(r);
  end;
  for q: queue_t do
    undefine queue[q];
  end;
  queue_count := 0;
end;

-- ownership: a chunk is free, waiting, held by one record, or in one
-- release record
function chunk_owners(c: chunk_t): 0..CHUNKS+RECORDS+QUEUE+1;
var n: 0..CHUNKS+RECORDS+QUEUE+1;
begin
  n := 0;
  if chunk_free[c] then
    n := n + 1;
  end;
  if waiting.valid & waiting.chunk = c then
    n := n + 1;
  end;
  for r: record_t do
    if held_records[r].used & held_records[r].chunk = c then
      n := n + 1;
    end;
  end;
  for q: queue_t do
    if q < queue_count & queue[q].chunk = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function record_owners(r: record_t): 0..SESSIONS*WINDOW;
var n: 0..SESSIONS*WINDOW;
begin
  n := 0;
  for s: session_t do
    for p: position_t do
      if session[s].valid & session[s].slot[p].held & session[s].slot[p].entry = r then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "chunk owned exactly once"
  forall c: chunk_t do chunk_owners(c) = 1 end;

invariant "record free or owned by exactly one slot"
  forall r: record_t do
    record_owners(r) = (held_records[r].used ? 1 : 0)
  end;

invariant "head slot never held"
  forall s: session_t do
    session[s].valid -> !session[s].slot[session[s].head % WINDOW].held
  end;

invariant "held frame lies in the window"
  forall s: session_t do
    forall p: position_t do
      (session[s].valid & session[s].slot[p].held) ->
        (sn_delta(held_records[session[s].slot[p].entry].sn, session[s].head) < WINDOW &
         chunk_data[held_records[session[s].slot[p].entry].chunk].transmitter =
           session[s].owner)
    end
  end;
