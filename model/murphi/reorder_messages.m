-- Reorder tracker, message level.
--
-- Two transmitters share one session entry, so one of them runs unordered
-- whenever the other holds the entry. Every arrival, timeout, forced release
-- and output pop is one atomic step here; the pipeline model covers the
-- cycle-by-cycle races. Fragments and A-MSDU splitting are left out.

const
  TRANSMITTERS: 2;
  SESSIONS: 1;
  WINDOW: 4;
  SN_MODULO: 16;
  HALF: 8;              -- SN_MODULO / 2: at or beyond this the frame is old
  FRAMES: 4;            -- frames transmitter 0 sends, transmitter 1 sends one less
  JUMP: 6;              -- SN jump of a sender that gave up frames, to reach wrap
  CHANNEL: 3;           -- frames in flight at once
  CHUNKS: 3;
  RECORDS: 2;           -- held-frame records
  DUPLICATES: 1;        -- retransmissions and replays the channel may add
  QUEUE: 3;             -- release records in flight to the output

  -- fault switches for make model-fault
  FAULT_NO_PN_CHECK: false;

type
  transmitter_t: 0..TRANSMITTERS-1;
  session_t: 0..SESSIONS-1;
  position_t: 0..WINDOW-1;
  sn_t: 0..SN_MODULO-1;
  index_t: 0..FRAMES-1;
  count_t: 0..FRAMES;
  step_t: 0..1;
  channel_t: 0..CHANNEL-1;
  chunk_t: scalarset(CHUNKS);
  record_t: scalarset(RECORDS);
  queue_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  pn_t: 0..FRAMES;      -- 0 means nothing released yet; frame i carries PN i+1

  outcome_t: enum { DELIVER, REPLAY, DUPLICATE, OLD };

  frame_t: record
    transmitter: transmitter_t;
    index: index_t;
    sn: sn_t;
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
  end;

  held_record_t: record
    used: boolean;
    chunk: chunk_t;
    sn: sn_t;
    pn: pn_t;
    transmitter: transmitter_t;
  end;

  release_t: record
    chunk: chunk_t;
    transmitter: transmitter_t;
    sn: sn_t;
    pn: pn_t;
    outcome: outcome_t;
    reordered: boolean;
  end;

  sent_t: record
    count: count_t;
    next_sn: sn_t;
  end;

  -- checker's own view of what each transmitter has delivered
  delivered_t: record
    any: boolean;
    last_index: index_t;
  end;

var
  sent: array [transmitter_t] of sent_t;
  channel: array [channel_t] of record valid: boolean; frame: frame_t; end;
  duplicates_left: 0..DUPLICATES;
  chunk_free: array [chunk_t] of boolean;
  chunk_data: array [chunk_t] of frame_t;
  session: array [session_t] of session_entry_t;
  held_records: array [record_t] of held_record_t;
  queue: array [queue_t] of release_t;
  queue_count: queue_count_t;
  delivered: array [transmitter_t] of delivered_t;

-- functions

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

procedure clear_session(s: session_t);
begin
  session[s].valid := false;
  undefine session[s].owner;
  undefine session[s].head;
  undefine session[s].last_pn;
  for p: position_t do
    session[s].slot[p].held := false;
    undefine session[s].slot[p].entry;
  end;
end;

-- a release record enters the output queue; order is checked here
procedure send_release(chunk: chunk_t; t: transmitter_t; sn: sn_t; pn: pn_t;
                       outcome: outcome_t; reordered: boolean);
begin
  assert queue_count < QUEUE "release queue overflow";
  queue[queue_count].chunk := chunk;
  queue[queue_count].transmitter := t;
  queue[queue_count].sn := sn;
  queue[queue_count].pn := pn;
  queue[queue_count].outcome := outcome;
  queue[queue_count].reordered := reordered;
  queue_count := queue_count + 1;

  cover "unordered release" !reordered;
  cover "replay discard" outcome = REPLAY;
  cover "duplicate discard" outcome = DUPLICATE;
  cover "old discard" outcome = OLD;

  if outcome = DELIVER & reordered then
    if delivered[t].any then
      -- PN follows the send order, so this is the SN order before wrap
      assert pn - 1 > delivered[t].last_index "release out of order";
    end;
    delivered[t].any := true;
    delivered[t].last_index := pn - 1;
  end;
end;

-- release one frame of a session with the PN check
procedure release_checked(s: session_t; chunk: chunk_t; sn: sn_t; pn: pn_t);
begin
  if FAULT_NO_PN_CHECK | pn > session[s].last_pn then
    session[s].last_pn := pn;
    send_release(chunk, session[s].owner, sn, pn, DELIVER, true);
  else
    send_release(chunk, session[s].owner, sn, pn, REPLAY, true);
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
    release_checked(s, held_records[r].chunk, held_records[r].sn, held_records[r].pn);
    held_records[r].used := false;
    undefine held_records[r].chunk;
    undefine held_records[r].sn;
    undefine held_records[r].pn;
    undefine held_records[r].transmitter;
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
  held_records[r].pn := f.index + 1;
  held_records[r].transmitter := f.transmitter;
  session[s].slot[p].held := true;
  session[s].slot[p].entry := r;
end;

-- tracker arrival of a stored frame
procedure arrive(chunk: chunk_t; f: frame_t);
var s: session_t; found: boolean; delta: sn_t;
begin
  found := false;
  for q: session_t do
    if !found & session[q].valid & session[q].owner = f.transmitter then
      s := q;
      found := true;
    end;
  end;

  if !found then
    for q: session_t do
      if !found & !session[q].valid then
        s := q;
        found := true;
        session[q].valid := true;
        session[q].owner := f.transmitter;
        session[q].head := f.sn;
        session[q].last_pn := 0;
        delivered[f.transmitter].any := false;
        undefine delivered[f.transmitter].last_index;
      end;
    end;
  end;

  if !found then
    send_release(chunk, f.transmitter, f.sn, f.index + 1, DELIVER, false);
    return;
  end;

  delta := sn_delta(f.sn, session[s].head);
  if delta = 0 then
    release_checked(s, chunk, f.sn, f.index + 1);
    session[s].head := sn_add(session[s].head, 1);
    release_run(s);
  elsif delta >= HALF then
    send_release(chunk, f.transmitter, f.sn, f.index + 1, OLD, true);
  elsif delta < WINDOW then
    if session[s].slot[f.sn % WINDOW].held then
      send_release(chunk, f.transmitter, f.sn, f.index + 1, DUPLICATE, true);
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

-- environment: transmitters and channel

ruleset t: transmitter_t; step: step_t; i: channel_t do
  rule "send"
    sent[t].count < FRAMES - t & (t = 0 | step = 0) & !channel[i].valid &
    forall j: channel_t do j < i -> channel[j].valid end
  ==>
  begin
    channel[i].valid := true;
    channel[i].frame.transmitter := t;
    channel[i].frame.index := sent[t].count;
    channel[i].frame.sn := sent[t].next_sn;
    sent[t].count := sent[t].count + 1;
    if sent[t].count = FRAMES - t then
      undefine sent[t].next_sn;
    else
      sent[t].next_sn := sn_add(sent[t].next_sn, (step = 0) ? 1 : JUMP);
    end;
  end;
endruleset;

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
    channel[i].valid & duplicates_left > 0 &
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
    duplicates_left := duplicates_left - 1;
  end;

  -- A frame that must be held needs a held-frame record too, so the
  -- arrival also waits for one.
  ruleset c: chunk_t do
    rule "arrive"
      channel[i].valid & chunk_free[c] & free_record_exists()
    ==>
    var f: frame_t;
    begin
      f := channel[i].frame;
      cover "arrival after SN wrap" f.sn < f.index;
      chunk_free[c] := false;
      chunk_data[c] := f;
      take_from_channel(i);
      arrive(c, f);
    end;
  endruleset;
endruleset;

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

  -- space_needed: a frame waits for a chunk or a held-frame record
  rule "forced release"
    channel_busy() & (!free_chunk_exists() | !free_record_exists()) &
    session[s].valid & session_held(s)
  ==>
  begin
    cover "forced release for a chunk" !free_chunk_exists();
    cover "forced release for a record" !free_record_exists();
    while !session[s].slot[session[s].head % WINDOW].held do
      session[s].head := sn_add(session[s].head, 1);
    end;
    release_run(s);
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
           chunk_data[r.chunk].index + 1 = r.pn "released frame is not the one stored";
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
  forall t: transmitter_t do sent[t].count = FRAMES - t end &
  !channel_busy() & queue_count = 0 &
  forall s: session_t do !session_held(s) end
==>
begin
end;

startstate
begin
  for t: transmitter_t do
    sent[t].count := 0;
    sent[t].next_sn := 0;
    delivered[t].any := false;
    undefine delivered[t].last_index;
  end;
  for i: channel_t do
    channel[i].valid := false;
    undefine channel[i].frame;
  end;
  duplicates_left := DUPLICATES;
  for c: chunk_t do
    chunk_free[c] := true;
    undefine chunk_data[c];
  end;
  for s: session_t do
    clear_session(s);
  end;
  for r: record_t do
    held_records[r].used := false;
    undefine held_records[r].chunk;
    undefine held_records[r].sn;
    undefine held_records[r].pn;
    undefine held_records[r].transmitter;
  end;
  for q: queue_t do
    undefine queue[q];
  end;
  queue_count := 0;
end;

-- ownership: a chunk is free, held by one record, or in one release record
function chunk_owners(c: chunk_t): 0..CHUNKS+RECORDS+QUEUE;
var n: 0..CHUNKS+RECORDS+QUEUE;
begin
  n := 0;
  if chunk_free[c] then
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

invariant "record owned by exactly one slot"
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
         held_records[session[s].slot[p].entry].transmitter = session[s].owner)
    end
  end;
