-- Reorder tracker update pipeline, cycle by cycle.
--
-- An operation reads a session's word 0 and slot entry in cycle t, updates
-- them in t+1 and writes them back in t+2, and the write-back has the port
-- before any read. A second operation can read in t+1, while the first
-- updates; its read misses the write of t+2, so its update takes the pending
-- write-back instead. Timeout and forced flushes are operations too. A move
-- past the window and a forced skip leave the run at the new head to a drain
-- operation, so a window can briefly hold a frame at its head. The release
-- engine keeps word 1 (last PN) on its own port here, and the channel makes
-- no duplicates, which the message model covers.
--
-- Release records wait in the release queue, which keeps them in spare rows
-- of the same macros. While records wait, the queue may take the port ahead
-- of the match stage: a fetch reads, and a store reads in a cycle with no
-- update in its stage and writes back right after any write-back. Which
-- cycles it takes is left free.

const
  TRANSMITTERS: 3;
  SESSIONS: 2;
  WINDOW: 2;
  SN_MODULO: 8;
  HALF: 4;
  FRAMES: 4;            -- frames transmitter 0 sends, see frames_of
  CHANNEL: 2;
  CHUNKS: 3;
  QUEUE: 3;

  -- fault switches for make model-fault
  FAULT_NO_RETIRING_WAIT: false;
  FAULT_NO_FORWARDING: false;
  FAULT_STORE_DURING_UPDATE: false;

type
  transmitter_t: 0..TRANSMITTERS-1;
  session_t: 0..SESSIONS-1;
  position_t: 0..WINDOW-1;
  sn_t: 0..SN_MODULO-1;
  index_t: 0..FRAMES-1;
  count_t: 0..FRAMES;
  channel_t: 0..CHANNEL-1;
  chunk_t: scalarset(CHUNKS);
  queue_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  pn_t: 0..FRAMES;
  walk_t: 0..WINDOW+1;

  kind_t: enum { ARRIVE, TIMEOUT, FORCE, DRAIN };
  access_t: enum { NO_ACCESS, FETCH, STORE };
  outcome_t: enum { DELIVER, REPLAY, OLD, DUPLICATE };

  frame_t: record
    transmitter: transmitter_t;
    index: index_t;
    sn: sn_t;
  end;

  held_t: record
    held: boolean;
    chunk: chunk_t;
    pn: pn_t;
  end;

  -- word 0 and the slot entry of one session, as one record
  word_t: record
    head: sn_t;
    slot: array [position_t] of held_t;
  end;

  op_t: record
    valid: boolean;
    kind: kind_t;
    session: session_t;
    fresh: boolean;       -- first operation of a new session
    frame: frame_t;       -- arrivals only
    chunk: chunk_t;
  end;

  walk_frame_t: record
    chunk: chunk_t;
    sn: sn_t;
    pn: pn_t;
  end;

  job_t: record
    valid: boolean;
    session: session_t;
    fresh: boolean;
    retire: boolean;
    count: walk_t;
    frames: array [walk_t] of walk_frame_t;
  end;

  release_t: record
    chunk: chunk_t;
    transmitter: transmitter_t;
    sn: sn_t;
    pn: pn_t;
    outcome: outcome_t;
  end;

var
  -- environment
  sent: array [transmitter_t] of count_t;
  channel: array [channel_t] of record valid: boolean; frame: frame_t; end;
  chunk_free: array [chunk_t] of boolean;
  chunk_data: array [chunk_t] of frame_t;

  -- session flops
  session_valid: array [session_t] of boolean;
  session_retiring: array [session_t] of boolean;
  session_owner: array [session_t] of transmitter_t;
  drain_pending: array [session_t] of boolean;

  -- session and slot macros (word 0, slots) and word 1
  memory: array [session_t] of word_t;
  last_pn: array [session_t] of pn_t;

  -- pipeline
  match_stage: op_t;       -- waiting for a read cycle
  read_stage: op_t;        -- read issued last cycle
  read_data: word_t;
  writeback: op_t;         -- updated, written in the next cycle
  writeback_data: word_t;
  job: job_t;              -- walk in progress
  next_job: job_t;         -- walk waiting

  queue: array [queue_t] of release_t;
  queue_count: queue_count_t;
  store_write_half: boolean;   -- a queue store writes its rows this cycle

  -- checker
  delivered_any: array [transmitter_t] of boolean;
  delivered_last: array [transmitter_t] of index_t;

-- Transmitter 0 runs long enough to arrive behind a flush. The others send
-- one frame each, enough to fill the sessions and go unordered; more frames
-- there ran the liveness check past five minutes.
function frames_of(t: transmitter_t): count_t;
begin
  return (t = 0) ? FRAMES : 1;
end;

function sn_delta(sn: sn_t; head: sn_t): sn_t;
begin
  return (sn + SN_MODULO - head) % SN_MODULO;
end;

function free_chunk_exists(): boolean;
begin
  return exists c: chunk_t do chunk_free[c] end;
end;

function channel_busy(): boolean;
begin
  return exists i: channel_t do channel[i].valid end;
end;

-- Session state as the next operation will see it: the pending write-back,
-- else the macro.
function current(s: session_t): word_t;
begin
  if writeback.valid & writeback.session = s then
    return writeback_data;
  end;
  return memory[s];
end;

-- a fresh session's macro words are stale until its first write-back
function fresh_pending(s: session_t): boolean;
begin
  return (match_stage.valid & match_stage.fresh & match_stage.session = s) |
         (read_stage.valid & read_stage.fresh & read_stage.session = s);
end;

function session_held(s: session_t): boolean;
var w: word_t;
begin
  if !session_valid[s] | fresh_pending(s) then
    return false;
  end;
  w := current(s);
  return exists p: position_t do w.slot[p].held end;
end;

procedure clear_op(var o: op_t);
begin
  o.valid := false;
  undefine o.kind;
  undefine o.session;
  undefine o.fresh;
  undefine o.frame;
  undefine o.chunk;
end;

procedure clear_word(var w: word_t);
begin
  undefine w.head;
  for p: position_t do
    w.slot[p].held := false;
    undefine w.slot[p].chunk;
    undefine w.slot[p].pn;
  end;
end;

procedure clear_job(var j: job_t);
begin
  j.valid := false;
  undefine j.session;
  undefine j.fresh;
  undefine j.retire;
  j.count := 0;
  undefine j.frames;
end;

procedure enqueue(chunk: chunk_t; t: transmitter_t; sn: sn_t; pn: pn_t; outcome: outcome_t);
begin
  assert queue_count < QUEUE "release queue overflow";
  queue[queue_count].chunk := chunk;
  queue[queue_count].transmitter := t;
  queue[queue_count].sn := sn;
  queue[queue_count].pn := pn;
  queue[queue_count].outcome := outcome;
  queue_count := queue_count + 1;
end;

procedure job_add(var j: job_t; chunk: chunk_t; sn: sn_t; pn: pn_t);
begin
  assert j.count <= WINDOW "walk too long";
  j.frames[j.count].chunk := chunk;
  j.frames[j.count].sn := sn;
  j.frames[j.count].pn := pn;
  j.count := j.count + 1;
end;

-- take the frame at the head into the walk, then move the head
procedure walk_head(var w: word_t; var j: job_t);
var p: position_t;
begin
  p := w.head % WINDOW;
  if w.slot[p].held then
    job_add(j, w.slot[p].chunk, w.head, w.slot[p].pn);
    w.slot[p].held := false;
    undefine w.slot[p].chunk;
    undefine w.slot[p].pn;
  end;
  w.head := (w.head + 1) % SN_MODULO;
end;

-- The update stage: one window advance per operation.
procedure update(o: op_t; var w: word_t; var j: job_t; var drain: boolean);
var delta: sn_t; p: position_t;
begin
  drain := false;
  j.valid := false;
  j.session := o.session;
  j.fresh := o.fresh;
  j.retire := o.kind = TIMEOUT;
  j.count := 0;

  if o.kind = TIMEOUT then
    for k: walk_t do
      if k < WINDOW then
        walk_head(w, j);
      end;
    end;
  elsif o.kind = FORCE then
    -- an arrival ahead of it may have drained the window already
    if !exists q: position_t do w.slot[q].held end then
      cover "forced release finds an empty window" true;
      return;
    end;
    while !w.slot[w.head % WINDOW].held do
      w.head := (w.head + 1) % SN_MODULO;
    end;
    drain := true;
  elsif o.kind = DRAIN then
    while w.slot[w.head % WINDOW].held do
      walk_head(w, j);
    end;
  else
    if o.fresh then
      clear_word(w);
      w.head := o.frame.sn;
    end;
    delta := sn_delta(o.frame.sn, w.head);
    p := o.frame.sn % WINDOW;
    if delta = 0 & w.slot[p].held then
      enqueue(o.chunk, o.frame.transmitter, o.frame.sn, o.frame.index + 1, DUPLICATE);
    elsif delta = 0 then
      job_add(j, o.chunk, o.frame.sn, o.frame.index + 1);
      w.head := (w.head + 1) % SN_MODULO;
      while w.slot[w.head % WINDOW].held do
        walk_head(w, j);
      end;
    elsif delta >= HALF then
      enqueue(o.chunk, o.frame.transmitter, o.frame.sn, o.frame.index + 1, OLD);
    elsif delta < WINDOW then
      if w.slot[p].held then
        enqueue(o.chunk, o.frame.transmitter, o.frame.sn, o.frame.index + 1, DUPLICATE);
      else
        w.slot[p].held := true;
        w.slot[p].chunk := o.chunk;
        w.slot[p].pn := o.frame.index + 1;
      end;
    else
      while sn_delta(o.frame.sn, w.head) >= WINDOW do
        walk_head(w, j);
      end;
      w.slot[p].held := true;
      w.slot[p].chunk := o.chunk;
      w.slot[p].pn := o.frame.index + 1;
      drain := w.slot[w.head % WINDOW].held;
    end;
  end;

  j.valid := j.count > 0 | j.retire | j.fresh;
  if !j.valid then
    clear_job(j);
  end;
end;

-- One clk_d2 cycle: walk, write-back, update, read, in that order. The
-- queue's access is chosen at the start of the cycle.
ruleset access: access_t do
rule "clock"
  access = NO_ACCESS |
  (queue_count > 0 & !writeback.valid & !store_write_half &
   (access = FETCH | FAULT_STORE_DURING_UPDATE | !read_stage.valid))
==>
var w: word_t; j: job_t; o: op_t; s: session_t; found: boolean; pn: pn_t;
    matched: boolean; outcome: outcome_t; drain: boolean;
    was_valid: array [session_t] of boolean;
    was_retiring: array [session_t] of boolean;
    was_owner: array [session_t] of transmitter_t;
    was_next_job: boolean;
    port_busy: boolean;
begin
  -- every stage sees the flops as they were at the start of the cycle
  was_valid := session_valid;
  was_retiring := session_retiring;
  was_owner := session_owner;
  was_next_job := next_job.valid;

  -- release engine: one frame a cycle, then one cycle to write word 1
  if job.valid then
    if job.count > 0 then
      if job.fresh then
        last_pn[job.session] := 0;
        job.fresh := false;
      end;
      pn := job.frames[0].pn;
      if pn > last_pn[job.session] then
        outcome := DELIVER;
        last_pn[job.session] := pn;
      else
        outcome := REPLAY;
      end;
      enqueue(job.frames[0].chunk, session_owner[job.session], job.frames[0].sn, pn, outcome);
      if outcome = DELIVER then
        if delivered_any[session_owner[job.session]] then
          assert pn - 1 > delivered_last[session_owner[job.session]] "release out of order";
        end;
        delivered_any[session_owner[job.session]] := true;
        delivered_last[session_owner[job.session]] := pn - 1;
      end;
      for k: walk_t do
        if k < WINDOW + 1 then
          job.frames[k] := job.frames[k + 1];
        end;
      end;
      undefine job.frames[WINDOW + 1];
      job.count := job.count - 1;
    else
      if job.retire then
        cover "session freed by its walk" true;
        session_valid[job.session] := false;
        session_retiring[job.session] := false;
      end;
      job := next_job;
      clear_job(next_job);
    end;
  end;

  -- a pending write-back or a queue access takes the port, so no read this
  -- cycle
  assert !(store_write_half & writeback.valid) "queue store meets a write-back";
  port_busy := writeback.valid | store_write_half | access != NO_ACCESS;
  if match_stage.valid & !writeback.valid & port_busy then
    cover "queue access delays a read" true;
  end;
  store_write_half := access = STORE;

  if read_stage.valid then
    if !FAULT_NO_FORWARDING & writeback.valid & writeback.session = read_stage.session then
      cover "write-back forwarded into the next read" true;
      w := writeback_data;
    else
      w := read_data;
    end;
  end;
  if writeback.valid then
    memory[writeback.session] := writeback_data;
    clear_op(writeback);
    clear_word(writeback_data);
  end;
  if read_stage.valid then
    update(read_stage, w, j, drain);
  if drain then
    cover "drain requested" true;
    drain_pending[read_stage.session] := true;
  end;
    writeback := read_stage;
    writeback_data := w;
    if j.valid then
      assert !next_job.valid "walk queue overflow";
      if job.valid then
        next_job := j;
      else
        job := j;
      end;
    end;
    clear_op(read_stage);
    clear_word(read_data);
  end;

  -- read: the match stage issues when the port is free and the walk queue
  -- has room
  if match_stage.valid & !port_busy & !was_next_job then
    o := match_stage;
    matched := true;
    if o.kind = ARRIVE then
      found := false;
      for q: session_t do
        if !found & was_valid[q] & was_owner[q] = o.frame.transmitter then
          s := q;
          found := true;
        end;
      end;
      if found then
        if was_retiring[s] & !FAULT_NO_RETIRING_WAIT then
          cover "arrival waits for a retiring session" true;
          matched := false;
        else
          o.session := s;
          o.fresh := false;
        end;
      else
        for q: session_t do
          if !found & !was_valid[q] then
            s := q;
            found := true;
          end;
        end;
        if found then
          session_valid[s] := true;
          session_retiring[s] := false;
          drain_pending[s] := false;
          session_owner[s] := o.frame.transmitter;
          o.session := s;
          o.fresh := true;
          delivered_any[o.frame.transmitter] := false;
          undefine delivered_last[o.frame.transmitter];
        else
          cover "unordered release" true;
          enqueue(o.chunk, o.frame.transmitter, o.frame.sn, o.frame.index + 1, DELIVER);
          matched := false;
          clear_op(match_stage);
        end;
      end;
    end;
    if matched then
      read_stage := o;
      read_data := memory[o.session];
      clear_op(match_stage);
    end;
  end;
end;
endruleset;

-- environment

ruleset t: transmitter_t; i: channel_t do
  rule "send"
    sent[t] < frames_of(t) & !channel[i].valid &
    forall j: channel_t do j < i -> channel[j].valid end
  ==>
  begin
    channel[i].valid := true;
    channel[i].frame.transmitter := t;
    channel[i].frame.index := sent[t];
    channel[i].frame.sn := sent[t];
    sent[t] := sent[t] + 1;
  end;
endruleset;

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

  -- the buffer stores a frame and hands its record to the match stage
  ruleset c: chunk_t do
    rule "stored"
      channel[i].valid & chunk_free[c] & !match_stage.valid
    ==>
    begin
      chunk_free[c] := false;
      chunk_data[c] := channel[i].frame;
      match_stage.valid := true;
      match_stage.kind := ARRIVE;
      match_stage.fresh := false;
      match_stage.frame := channel[i].frame;
      match_stage.chunk := c;
      take_from_channel(i);
    end;
  endruleset;
endruleset;

-- The sweep may pick any session, since the idle stamps are abstracted.
ruleset s: session_t do
  rule "timeout flush"
    session_valid[s] & !session_retiring[s] & !match_stage.valid
  ==>
  begin
    session_retiring[s] := true;
    match_stage.valid := true;
    match_stage.kind := TIMEOUT;
    match_stage.session := s;
    match_stage.fresh := false;
  end;

  rule "drain"
    drain_pending[s] & !match_stage.valid
  ==>
  begin
    drain_pending[s] := false;
    match_stage.valid := true;
    match_stage.kind := DRAIN;
    match_stage.session := s;
    match_stage.fresh := false;
  end;

  -- Room alone forces only with nothing in flight, but a refused arrival,
  -- which is left out here, forces in any cycle, so this rule may too.
  rule "forced release"
    channel_busy() & !free_chunk_exists() & !match_stage.valid &
    session_held(s) & !session_retiring[s]
  ==>
  begin
    match_stage.valid := true;
    match_stage.kind := FORCE;
    match_stage.session := s;
    match_stage.fresh := false;
  end;
endruleset;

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

startstate
begin
  for t: transmitter_t do
    sent[t] := 0;
    delivered_any[t] := false;
    undefine delivered_last[t];
  end;
  for i: channel_t do
    channel[i].valid := false;
    undefine channel[i].frame;
  end;
  for c: chunk_t do
    chunk_free[c] := true;
    undefine chunk_data[c];
  end;
  for s: session_t do
    session_valid[s] := false;
    session_retiring[s] := false;
    drain_pending[s] := false;
    undefine session_owner[s];
    clear_word(memory[s]);
    undefine last_pn[s];
  end;
  clear_op(match_stage);
  clear_op(read_stage);
  clear_word(read_data);
  clear_op(writeback);
  clear_word(writeback_data);
  clear_job(job);
  clear_job(next_job);
  for q: queue_t do
    undefine queue[q];
  end;
  queue_count := 0;
  store_write_half := false;
end;

-- ownership: free, in an operation in flight, held by a valid session, in a
-- walk, or in a release record

function chunk_owners(c: chunk_t): 0..16;
var n: 0..16; w: word_t;
begin
  n := 0;
  if chunk_free[c] then
    n := n + 1;
  end;
  if match_stage.valid & match_stage.kind = ARRIVE & match_stage.chunk = c then
    n := n + 1;
  end;
  if read_stage.valid & read_stage.kind = ARRIVE & read_stage.chunk = c then
    n := n + 1;
  end;
  for s: session_t do
    if session_held(s) then
      w := current(s);
      for p: position_t do
        if w.slot[p].held & w.slot[p].chunk = c then
          n := n + 1;
        end;
      end;
    end;
  end;
  for k: walk_t do
    if job.valid & k < job.count & job.frames[k].chunk = c then
      n := n + 1;
    end;
    if next_job.valid & k < next_job.count & next_job.frames[k].chunk = c then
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

invariant "chunk owned exactly once"
  forall c: chunk_t do chunk_owners(c) = 1 end;

-- deadlock: from every state the traffic can drain
liveness "drains"
  forall t: transmitter_t do sent[t] = frames_of(t) end &
  !channel_busy() & queue_count = 0 & !store_write_half & !match_stage.valid & !read_stage.valid &
  !job.valid & forall s: session_t do !session_held(s) & !drain_pending[s] end;
