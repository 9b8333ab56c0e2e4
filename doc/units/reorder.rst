Reorder tracker
===============

The reorder tracker (``rra_reorder``, clk_d2) takes one stored record per
MPDU from the buffer manager and hands release records to the reassembler
in the order the frames must leave. Frames of a block-ack session are put
back into SN order, checked against PN replay as they leave, and flushed
when the session times out or when the buffer needs room.

Operation
---------

A stored record first waits in the match stage. DECRYPTED and CLEAR
fragments take a detour through the fragment joiner and come back as one
record per MSDU, and fragments with any other status skip it. A record
is subject to reordering when its status is DECRYPTED or CLEAR, QoS is set,
the frame is not group addressed, the station is valid and the reorder
enable bit of CONTROL is set. Every other record is released at once, with
``reordered`` clear. NO_STATION and NO_KEY records keep their body, and
records with an error status (FCS_ERROR and above) are released as discards.

A reorderable record matches its session on (station, direction, TID) in a
32-way compare against the session flops. Without a match a free session is
allocated, and with no free session the frame is released at once with
``unordered`` set. The session's word 0 and slot entry are then read, and
the record stays in the match stage until its update. In the next cycle the
update stage advances the window, and in the cycle after that the new word 0
and slot entry are written back. Only an arrival that the update holds takes
a held-frame record (see below). Frames that the update releases go to the
release engine, which walks them in SN order, one a clock, through a pick
stage and a check stage.

Window rules
~~~~~~~~~~~~

The window is 32 SNs, SN modulo 4096. With head H and arrival SN S, let
d = (S - H) mod 4096.

.. list-table::
   :header-rows: 1

   * - d
     - action
   * - 0
     - released with every held frame that follows without a gap, and the head moves past them
   * - 1 to 31
     - held at slot S mod 32, or discarded as DUPLICATE when a frame is already held at S
   * - 32 to 2047
     - beyond the window: the head moves to S - 31, held frames before it are released in
       SN order with their gaps skipped, S is held, then the run from the new head is released
   * - 2048 to 4095
     - discarded as OLD

The first frame of a new session sets H = S and is released at once.
Duplicate and old discards carry ``reordered`` set.

The run from the new head after a move past the window is released by a
separate drain update, which is issued ahead of every other update, a few
cycles after the move. Stored records arrive at least 10 cycles apart, so no
arrival falls between the two. An arrival that did would find the frame
still held at the head and be discarded as DUPLICATE rather than OLD.

PN check
~~~~~~~~

Every DECRYPTED frame that leaves a session is compared with the session's
last released PN. A frame whose PN is not greater is released as a discard
with status REPLAY and does not change the last PN. CLEAR frames are not
checked. The last PN lives in word 1 of the session and is reset when the
session is allocated, so the check covers one session lifetime only: a
replayed frame that arrives after its session timed out starts a new session
and is delivered.

A transmitter starts its PN again with each new pairwise key, so word 1
keeps the last PN together with the key generation bit that the parser took
from the station entry (``frame.key_generation``). The bit travels with the
frame through the buffer, into the held-frame record and the walk queue.
Each session also keeps the generation of its latest arrival in its flops
(``arrival_generation``), written by every arrival that finds or opens the
session. The check stage (``check_replay``) compares a DECRYPTED frame with
both.

.. list-table:: PN check of a DECRYPTED frame on release
   :header-rows: 1
   :widths: 22 38 12 28

   * - Last PN
     - Frame
     - Outcome
     - Last PN afterwards
   * - none
     - any
     - pass
     - frame's PN and generation
   * - valid
     - generation of the last PN, PN greater
     - pass
     - frame's PN and generation
   * - valid
     - generation of the last PN, PN not greater
     - REPLAY
     - unchanged
   * - valid
     - other generation, equal to the latest arrival's
     - pass
     - frame's PN and generation
   * - valid
     - other generation, not the latest arrival's
     - REPLAY
     - unchanged

For example, with a last PN of 50,000 under generation 0, PN 1 under
generation 1 is delivered and a second PN 1 under generation 1 is a REPLAY.
A generation 0 frame that leaves after them is a REPLAY too, because the
latest arrival is of generation 1 and its key has replaced the one the frame
was decrypted with. A frame held across two key changes has the same bit as
the current key and is checked as a frame of that key, which is why
:doc:`../interface` requires that two key changes never fall within one
session timeout.

The joiner gives a reassembled MSDU the first fragment's generation with the
last fragment's PN. Fragments of one MSDU share their generation unless the
entry is rewritten between them, and then the PN restart breaks the MSDU
anyway.

Fragments
~~~~~~~~~

The joiner has 4 entries, each holding the partial MSDU of one (station,
direction, TID) whether or not the MSDU is reordered later. A fragment with
FN 0 and More Fragments set opens an entry. A fragment continues the entry
when its SN matches, its FN is the next one, its status equals the first
fragment's, and (for DECRYPTED) its PN is the previous PN plus 1. Its first
chunk is then chained to the entry's tail through the link port. The last
fragment sends the joined record on with ``reassembled`` set, the first
fragment's head, the last fragment's tail and PN, and the summed body
length.

A fragment with the entry's SN and status, the FN of the last fragment taken
(next FN less 1) and, for DECRYPTED, the entry's running PN is a
retransmission whose acknowledgement was lost. It leaves as a DUPLICATE
discard without ``reassembled``, and the entry is not touched. Any other
break discards the partial MSDU as one FRAGMENT_ERROR record and the
breaking fragment as another. An FN 0 fragment for a key that already has
an entry discards the old one first.

The entries keep their opening order in a 4 x 4 matrix of older-than bits,
which an opening entry sets against every other. With all 4 entries taken,
an FN 0 fragment for a new key evicts the entry opened first. While space is
needed and no fragment waits, the joiner evicts entries in the same order,
one at a time, because a partial MSDU holds chunks that no forced release
can reach. Every eviction leaves as a FRAGMENT_ERROR discard with
``reassembled`` set, and waits like a forced release (see Forced release).
Take three stations that each lose the last fragment of an MSDU: their
entries stay until the buffer asks for room, and then the oldest leaves. The
second leaves only if the frame still does not fit once the chunks of the
first are back on the free list.

Timeout flush
~~~~~~~~~~~~~

A session idle for the timeout T = TIMEOUT x 256 clk_d2 cycles is flushed:
its held frames leave in SN order with ``flushed`` set and the session is
freed, whether or not it held frames. Idle time is counted in quarter
periods (3-bit age per session, ticks every TIMEOUT x 64 cycles) and the
flush request is raised at the fifth tick, so a session is flushed between
T and 1.25 T after its last arrival, plus up to 32 cycles for the sweep to
reach it. TIMEOUT = 0 disables the flush, so sessions are never freed.

The sweep visits one session a cycle. A flush enters the update pipeline as
an operation and sets the session's retiring bit when it is requested. An
arrival that matches a retiring session waits in the match stage, and the
session is freed only when the flush's walk has released its last frame.
The retiring bit is set only at the edge that raises the request, so no
arrival issues in the cycle in which the sweep finds a session due
(``timeout_due``). An arrival for that session would otherwise enter it and
leave with the flush issued right behind it, although it had just restarted
the idle time. The hold applies to arrivals for every session. It costs them
at most one cycle per flush and needs no compare of the matched session with
the sweep pointer, which would lengthen the path from the session match.

Forced release
~~~~~~~~~~~~~~

While ``space_needed`` is asserted in a quiet cycle, or while an arrival that
its update refused for want of a held-frame record waits in the match stage,
the sweep requests a forced operation for the next session (in sweep order)
that holds frames. A cycle is quiet when no update, write-back, drain, walk or
release record is in flight and ``output_idle`` is high, which the top level
drives from the release queue's ``empty`` and the ``idle`` outputs of the
reassembler and the output port. The operation skips the head to the first
held frame and releases the run from there up to the next gap, with
``forced`` set. The session stays valid with its new head, its last PN and
the frames held behind the gap, because only a timeout flush retires a
session. The skip and the release are two updates, the skip and a drain, as
for a move past the window. A forced operation that finds the window already
emptied by an earlier update changes nothing.

The quiet condition keeps a stalled output from forcing a release for room.
Released frames then wait in the release queue, the buffer fills with their
chunks, and the chunks come back only when the output moves again. A forced
release would free none of them and would only queue its frames behind them.
For example, TID 1 has SN 50 delivered and SN 52 held behind a hole, and TID 0
sends 1,500-byte frames while ``out_tready`` is low. The input stops after 12
MPDUs with 15 chunks free, the rest taken by frames that wait in the queue.
Nothing is forced, and SN 52 still waits for SN 51 when the output resumes.
When held frames alone fill the buffer, the cycles after the output has
drained are quiet, so the forced release still comes. By then
``space_needed`` counts the chunks of the last frame out, because the
reassembler turns idle at least two cycles after it frees its last chunk. A
refused arrival forces without the condition, because a walk frees its
held-frame records as it reads them, even with the output stalled.

Once a forced release of a session issues, or the joiner evicts an entry,
no forced release for room or eviction starts until the frames it released
have left the block, and no forced release for a record starts until the
tracker has walked it. Both set ``force_wait`` and ``records_wait``. The
sweep's request is ``room_needed`` (a register of ``space_needed`` in a quiet
cycle only) while ``force_wait`` is low, or ``records_needed`` (a register of
a refused arrival with no free record) while ``records_wait`` is low. The
joiner sees ``room_needed`` under ``force_wait`` alone, because a partial MSDU
holds no held-frame record and evicting it cannot help a refused arrival.
Two more terms keep the two to one wait. The sweep requests nothing in the
cycle of an eviction, and the joiner evicts nothing while a forced request
waits for its issue, since that request would otherwise issue under the
eviction's wait. An eviction counts only when the match stage takes it, so
one that a full match stage holds back does not hold up the sweep.
``force_wait`` clears after three consecutive quiet cycles
(``quiet_cycles``). ``records_wait`` clears after three consecutive cycles
with the tracker quiet (``tracker_cycles``), that is with no update,
write-back, drain, walk or release record in flight, whatever the reassembler
and output do. The three cycles cover the free counts and the
``space_needed``, ``records_needed`` and ``room_needed`` registers, so the
next decision sees the returned chunks and records. With ``out_tready`` low,
``force_wait`` stays set after the first forced release, and every later
release forced for a record runs under ``records_wait`` alone. Take head 10 with SN 11, 12 and 14 held.
The forced release sends 11 and 12. Without the wait, ``space_needed`` would
still be asserted while their chunks are on their way back, and a second
forced release would push 14 out as well.

The plan asks for the session with the oldest held frame. Finding it needs an
age compare across 32 sessions, so sweep order is used instead. The message
model checks every choice of session, so the order does not affect
correctness, only which session loses its holes first.

Storage
-------

.. list-table::
   :header-rows: 1

   * - store
     - size
     - contents
   * - session flops
     - 32 x 20 bits
     - valid, retiring, held (window not empty), drain pending, drain forced, station,
       direction, TID, 3-bit idle age, key generation of the latest arrival
   * - ``u_sessions`` word 0, address s
     - 64 bits
     - [11:0] head SN, [43:12] held bitmap relative to the head (bit k is SN head + k), rest 0
   * - ``u_sessions`` word 1, address 32 + s
     - 64 bits
     - [47:0] last released PN, [48] last PN valid, [49] key generation of
       the last PN, rest 0
   * - ``u_slots``, address s
     - 256 bits
     - slot p (SN mod 32) in bits [8p+7:8p]: held-frame record index in [4:0], rest 0
   * - ``u_slots`` addresses 32 to 63, ``u_sessions`` addresses 64 to 127
     - 256 x 48 bits
     - release queue entries, lent to :doc:`queue`
   * - held-frame records
     - 32 x 82 bits, flops
     - [7:0] head chunk, [15:8] tail chunk, [29:16] body length, [30] A-MSDU,
       [31] reassembled, [79:32] PN, [80] CLEAR, [81] key generation
   * - fragment joiner
     - 4 entries
     - first fragment's stored record with running tail, length, PN, next FN,
       and the opening order

The slot macro has room for 8 bits a slot, too few for the fields a release
record needs, so a slot holds an index into a table of 32 held-frame records
in flops, each with its own clock gate. The SN of a held frame follows from
its slot and the key from its session, so neither is stored. Only a frame
that an update holds takes a record, and it gives the record back when it
leaves. An arrival that its update releases at once or discards carries the
same 82 bits in its walk queue entry, from the match stage, which still holds
it in the update cycle. The update cycle writes the first free record
through its clock gate whatever the outcome, and marks it used only when the
frame is held, because the hold decision comes late in the cycle. When all
32 are taken, an arrival to be held is refused: the update writes the window
back unchanged, starts no walk, and the arrival stays in the match stage.
It issues again once a record is free, and forced release runs meanwhile as
for a full buffer. Key index, suite and AAD length are not kept, and are 0
in release records of reordered frames.

Update pipeline and macro port
------------------------------

Both macros are single-port and are used together. In every cycle the port
goes to the first of:

1. the write-back of the update made in the previous cycle (word 0 and slot entry),
2. the write half of a release queue store, one cycle after its read half,
3. the release engine's read or write of word 1,
4. an early word 1 read for the arrival in the update stage, when the release engine is idle,
5. a release queue fetch, or the read half of a store when no update is in its stage,
6. a new operation's read (drain first, then a flush request, then the match stage).

The release queue (``spare_*`` ports) reads and writes both macros in the
same cycle, at rows above the sessions' own. A store never starts with an
update in its stage, so its write half cannot meet a write-back, and an
assertion checks it. The queue asks for the port only while records wait or
the reassembler is busy, so it never delays a hole-filler with the output
idle.

An operation reads in cycle t, updates in t + 1 and writes back in t + 2. A
second operation can read in t + 1, while the first updates. Its read misses
the write of t + 2, so when both operations are on one session its update
takes the pending write-back instead of the macro's word. The forward select
is registered at the read. One session can therefore take an update every
second cycle. A new operation is read only when the release engine has room
for the walk it may produce (one walk active, one waiting).

A walk reads word 1 once, releases one frame a cycle, checks each PN against
the running last PN and its generation (see PN check), and writes word 1
back at its end (for a new session
also without a PN, to clear the previous session's word). A timeout walk
frees its session instead of writing word 1.

Release latency
~~~~~~~~~~~~~~~

For a hole-filling arrival with the release engine idle and ``release_ready``
high, ``release_valid`` rises at the fourth clk_d2 edge after the edge that
accepts the stored record: the match and read, the update (with the early
word 1 read), the pick stage and the check stage each take one cycle. The
unit testbench measures exactly 4. A fragment adds its joiner steps, a busy
release engine adds the rest of its walk and 2 cycles for the word 1 read,
and a pending write-back delays the read by a cycle. While records wait in
the release queue, its stores and fetches also go ahead of the read. A store
takes the port for two cycles and a fetch for one, and a walk into a busy
reassembler releases a record every second cycle, so the read can wait until
the walk has stored its last frame. A walk of 32 frames keeps the port busy
for over 70 cycles in a row. The match stage takes
a new record only when it is empty and holds a reorderable record through
its update, so stored records are accepted at most every third cycle.

Release records
---------------

.. list-table::
   :header-rows: 1

   * - case
     - discard
     - status
     - reordered
     - flushed
     - forced
     - unordered
   * - in order or released from the window
     - 0
     - DECRYPTED or CLEAR
     - 1
     - 0
     - 0
     - 0
   * - PN not greater than the last released
     - 1
     - REPLAY
     - 1
     - as released
     - as released
     - 0
   * - duplicate, old
     - 1
     - DUPLICATE, OLD
     - 1
     - 0
     - 0
     - 0
   * - timeout flush
     - 0
     - as stored
     - 1
     - 1
     - 0
     - 0
   * - forced release
     - 0
     - as stored
     - 1
     - 0
     - 1
     - 0
   * - no free session
     - 0
     - as stored
     - 0
     - 0
     - 0
     - 1
   * - not subject to reordering
     - 0
     - as stored
     - 0
     - 0
     - 0
     - 0
   * - error status from the buffer, fragment break
     - 1
     - as stored, FRAGMENT_ERROR
     - 0
     - 0
     - 0
     - 0

``reassembled`` is set on joined MSDUs and on discarded partial MSDUs. Release
records of one session leave in SN order. Immediate releases leave in
arrival order among themselves, and their order against a session's window
releases is free.

Model checking
--------------

Two Murphi models in ``model/murphi`` were checked with rumur before the RTL
(``make model``, output in ``build/model/murphi``). Both check that every
chunk is owned exactly once (free, in an operation in flight, held, in a
walk or in a release record), that a released frame is the one stored with
that SN and PN, that each session's deliveries leave in send order, and
deadlock. The message model also checks that every held-frame record is free
or named by exactly one slot, that an error frame leaves every session as it
was, and that no frame of a replaced key, and no frame whose PN is not above
the last of its generation, is delivered. Every cover in them must be hit,
and rumur counts a missed cover as an error. Fragments and the A-MSDU split
are left out of both. The figures below are from ``make model`` on the
current sources, with 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 16 26 28 10 20

   * - model
     - covers
     - size
     - states
     - leaves out
   * - ``reorder_messages.m``
     - arrival, duplicate, beyond-window and error frames, release, timeout
       flush, forced release, held-frame records shared by the sessions, the
       PN check with the generation bit
     - 2 transmitters (4 and 2 frames), 2 sessions, window 4, SN modulo 16,
       3 chunks, 2 records, 2 frames in flight, one copy or bad FCS, one key
       change
     - 5,406,863 states, 95 s
     - cycle timing (every step is atomic), unordered release, the wait
       between forced releases
   * - ``reorder_pipeline.m``
     - the update pipeline cycle by cycle, with forwarding, drains, timeout
       and forced operations, the retiring wait, unordered release and the
       release queue's accesses to the macro port
     - 3 transmitters (4 frames from one, 1 from each other), 2 sessions,
       window 2, SN modulo 8, 3 chunks
     - 3,132,179 states, 115 s
     - word 1 port sharing (the release engine has its own port), held-frame
       records and so the refused arrival (a forced operation may start in
       any cycle, as a refused arrival's can), duplicates, error frames, the
       generation bit, idle ages (any valid session can time out at any time)

Both models give release records a queue with one place for each chunk,
since every record in flight owns a chunk. The pipeline model lets the
release queue take the port in any cycle in which the RTL may grant it while
records wait, so it checks every timing of the queue's accesses against the
update pipeline, but not the queue's own order of stores and fetches, which
is a plain FIFO. The message model lets the sender jump its SN by 6 to reach wrap and
beyond-window arrivals. The pipeline model is clocked, so deadlock is checked
as a liveness property (every state can reach a drained state). With two
frames from a second transmitter its liveness proof ran past five minutes,
so the other transmitters send one frame each, which still fills both
sessions and sends a frame unordered.

``make model-fault`` builds each model with one safeguard removed and passes
only when each gives a counterexample:

.. list-table::
   :header-rows: 1

   * - fault
     - model
     - counterexample
   * - no PN check
     - messages
     - release out of order (stale frame delivered)
   * - error frame updates the window
     - messages
     - an error frame changes its session
   * - forced release frees its session
     - messages
     - the frames behind the gap keep records that no slot names
   * - no generation bit
     - messages
     - a frame of the new key, with its PN started again, is a REPLAY
   * - generation restart on any change
     - messages
     - a frame of the replaced key is delivered after frames of the new key
   * - no retiring wait
     - pipeline
     - chunk owned by nobody (the leak of the design review, DR8)
   * - no forwarding
     - pipeline
     - update of a new session reads its stale word 0
   * - store during an update
     - pipeline
     - the write half of a release queue store meets a write-back

On the current sources, ``make model`` passed both models with the state
counts above, and ``make model-fault`` gave a counterexample for each of the
eight faults, from 4 steps (error frame updates the window) to 15 (no
retiring wait).

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

* Order can only be judged by PN. A sender that skips half the SN space
  makes SN order ambiguous, and our first checker flagged such a legal case.
* Held-frame records are a second resource next to chunks. An arrival to be
  held must wait for a record, and forced release must also run on record
  exhaustion, or the input stops for good (covered as "forced release for a record").
* A forced operation can find its window already emptied by an arrival
  ahead of it in the pipeline, and must then do nothing.
* The retiring wait is only reachable because freeing a session follows the
  walk's last frame by the word 1 cycle. It is kept regardless, because any
  change of walk timing reopens the leak.
* A new session's macro words are stale, so its first update ignores them and
  its first walk writes word 1 even without a PN.
* The window advance met the clock only after the run behind a moved head
  was split off into a drain update. The pipeline model was changed with the
  RTL and checks the split, including a drain that waits behind other
  updates, since its drain rule may fire at any time.
* A frame beyond the window counts as held when records are short, because
  it is held once the head has moved and the update takes its record before
  the move.
* The PN check may restart only for the generation of the session's latest
  arrival. A restart on any change of the bit lets a frame held under the
  replaced key pass after frames of the new one.
* One bit cannot tell the current key from the one before the last, so a
  frame must never be held across two key changes. The model changes the key
  once, and :doc:`../interface` makes this a rule for software.
* The models always had room for a release record for every chunk, but the
  RTL had room for only a few, so a stalled output stopped the input long
  before the buffer was full (DR23). The release queue gives the RTL the
  room that the models assumed.
* A release queue store reads its rows and writes them back a cycle later,
  so it may start only when no update is in its stage, or its write half
  meets that update's write-back.
* A full buffer may force a release or discard a partial MSDU only while no
  release record is in flight, because those records give their chunks back
  once the output moves (DR24). The message model forces for room only with
  its release queue empty and still never stops the input for good.

Test cases from the counterexamples
-----------------------------------

Each case runs with CONTROL = 1 and the stated TIMEOUT, on one station with
QoS data on TID 0, CCMP, unless stated.

R1, replay across the window. TIMEOUT = 1. Send SN 3000 with PN 100, then SN
500 with PN 16. SN 500 lies 1595 ahead of the head, so the window moves to
469 and holds it. Expected: SN 3000 is delivered. Between 256 and 384 clk_d2
cycles after SN 500 was stored, it leaves as a discard with status REPLAY
and ``flushed`` set, and FREE_CHUNKS returns to 256.

R2, sweep against arrival (DR8). TIMEOUT = 1. Send SN 10, lose SN 11, send
SN 12 (held). Then send SN 13 at a series of times around the flush of the
session, one run per clk_d2 offset across 130 cycles. Expected in every run:
SN 12 leaves with ``flushed`` set. SN 13 either leaves with ``flushed`` set
(it reached the old session before the flush and restarted its idle time) or
leaves at once as the first frame of a new session. Nothing else leaves, and
after the drain FREE_CHUNKS is 256.

R3, update behind update. With ``space_needed`` held high, hold SN 12 of a
session behind a missing SN 11, and send SN 11 so that it reaches the match
stage while the forced release of that session is requested. Expected: either
SN 12 leaves with ``forced`` set and SN 11 is discarded as OLD, or SN 11 and
12 leave in order without ``forced``. No chunk leaves twice. The block-level
testbench cannot aim at the cycle, so it repeats the case across offsets, and
the unit testbench aims at it with the sweep pointer.

R4, held-frame records run out. On each of 4 sessions send SN 0, then SN 2
to 9 (held behind the missing SN 1), 32 held frames in all, then SN 11 on the
first session. Expected: one session is force-released (SN 2 to 9 with
``forced`` set), SN 11 is then held, and after SN 1 is sent on every session
and the timeout flush, every frame has left exactly once.

R5, old and duplicate. Send SN 100, 102, 102, 50. Expected: SN 100
delivered, second SN 102 discarded as DUPLICATE, SN 50 discarded as OLD, SN
102 leaves when SN 101 arrives or on timeout.

The rules behind the faults "error frame updates the window", "forced
release frees its session" and "generation restart on any change" are
covered at the block level by the bench cases fcs_head, forced_keep and
rekey (DR19 to DR21 in :doc:`../design_review`).

Unit testbench
--------------

``make reorder-unit`` (Verilator, ``SEED=n`` picks the seed) runs
``tests/unit/reorder`` against behavioral models of the two macros, whose
read data is random outside the cycle after an access. Six keys send 3,000
frames with local swaps, duplicates, stale frames, forged frames ahead in
the window (with an old PN, or with the PN of the frame before), clear and
error frames, and fragmented MSDUs that are broken now and then, while
``release_ready`` and ``link_ready`` drop at random. A reference model in
the testbench follows the design's own order of operations, because a
forced release can overtake an arrival that waits for a held-frame record.
It checks every release record of a session in order (SN, discard, status,
chunk, flushed, forced), every immediate release, and that every chunk comes
back exactly once. Directed parts cover the release latency, a stretch with
``space_needed`` raised, a scan of arrival times around a timeout flush, a
forced release issued right before an arrival on the same session (which
needs the write-back forwarding), a sender that jumps 40 SNs, and a rekey.
Key 3 also changes its key generation now and then in the random part, with
its PN starting again at 1 to 4. The rekey part sends, on one session, PN
50,000 under generation 0, then PN 1, 1 and 2 under generation 1, then holds
PN 4, 4 and 60,000 (the last under generation 0) behind two holes, which PN 3
and PN 5 fill. It checks that the nine frames leave as DECRYPTED except the
second PN 1, the second PN 4 and PN 60,000, which are REPLAY. PN 60,000
leaves after PN 5 of generation 1 with the latest arrival also of
generation 1.

The RTL assertions run in the same simulation: the update is written back
in the cycle after it (one window advance per update), an update behind an
update of the same session takes its write-back, a retiring session takes
no arrival, and no two held-frame records hold one chunk.

With the generation compare removed from the check stage, with word 1
written without its generation bit, or with the held-frame record's
generation bit forced to 1, the testbench fails on seed 1.

The reference model takes each arrival in its update cycle
(``arrival_update`` with ``arrival_refused`` low), since an arrival refused
for want of a record passes the pipeline twice. It makes the PN check of a
frame only when the check stage passes it on (``walk_taken``), against the
generation of the latest arrival issued before that cycle. A walk can still
be running when the next arrival issues, and its later frames are then
checked against that arrival's generation. Seeds 1 to 40 passed, 8 of
them with a refusal, on the RTL before the key generation and the wait
between forced releases, and seeds 1 to 40 pass on the current RTL. With the PN compare weakened from "not greater" to
"less", without the retiring wait, or without the forwarding, the testbench
fails on every seed tried (the forwarding fault also with assertions off).

Implementation status
---------------------

Synthesis of the unit alone (yosys with read_slang and abc against the ASAP7
RVT SS libraries, then OpenROAD ``repair_design`` and ``repair_timing`` with
an ideal clock and nearly no wire) gives:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 21,180 (5,550 flops, 34 clock gates, 2 macros)
   * - plan
     - about 10,000
   * - worst setup slack at 2083 ps
     - -0.15 ns (total -3.8 ns), forward select through the window advance into the write-back head

These figures were taken with 64 sessions. The held-frame records (32 x 81
flops and their 32-way read multiplexer), the session table (then 64 x 20
flops, the 64-way match and the key multiplexer), the two walk queue
entries, the write-back register with its forwarding multiplexer and the
fragment joiner account for most of the cells. The plan's figure has no
room for the held-frame records, which the slot macro cannot hold.
``SESSIONS`` is now 32, which we estimate saves about 2,000 cells. Fewer
records (16) would save about 2,500 more.

Only the window advance loop misses. Before the drain update was split off
it missed by 0.69 ns. About 0.6 ns of the remaining path is the forward
select driving 215 loads, which the repair step buffered poorly (the
duplicate register we tried was merged by synthesis), so the placed design
with gate cloning should close it. Both figures rest on the typical-only
fakeram timing and are estimates.

The same run with 32 sessions meets 2083 ps. The joiner's opening order and
copy check, and the arrival fields in the walk queue (2 x 81 flops), took
the cells after synthesis from 18,049 to 18,283 and the area after repair
from 5,035 to 5,102 um^2, and the worst setup slack after repair from
+17 ps to +11 ps. These are estimates on the same terms.
