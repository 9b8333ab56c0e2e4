Gmundena-RRA specification
==========================

Gmundena-RRA is the receive engine of one captured link in our Wi-Fi 7
protocol analyzer. It takes the MPDUs of that link from the PHY deframer,
decrypts and verifies them (CCMP-128, CCMP-256, GCMP-128, GCMP-256), puts each
block-ack session back into sequence order, rejoins fragments, splits A-MSDUs,
and streams every frame to the capture DMA behind a 64-bit status word. The
analyzer carries four copies, one for each link of a multi-link capture.

The block is one flat level, ``gmundena_rra``, in ASAP7 at 960 MHz (SS,
0.63 V, 100 C), with nine SRAM macros. It was planned at about 50,000
instances. The first synthesis, run while the reorder tracker was still a
placeholder, gave about 76,600 cells. We keep
it flat because the units talk to each other across the three synchronous
clocks, and a partition boundary would fall exactly on the crossing paths that
the skew targets govern. A flat run to GDS takes under two hours.

What the block shows at its ports and registers is specified in
:doc:`interface`. The units are described in their own sections, which this
document links. The review of the plan is kept in :doc:`design_review`, and
the chip team's notes are in :doc:`integration`.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 42 10

   * - Unit
     - Module
     - Clock
     - Job
     - Planned cells
   * - :doc:`input <units/input>`
     - ``rra_input``
     - clk_d4
     - AXI4-Stream slave, receive descriptor, word staging
     - 500
   * - :doc:`parser <units/parser>`
     - ``rra_parser``
     - clk_d4
     - MAC, QoS, CCMP and GCMP headers, station lookup, nonce and AAD
     - 4,000
   * - :doc:`cipher <units/cipher>`
     - ``rra_cipher``
     - clk_core
     - payload FIFO, key schedule, CTR engine, CBC-MAC engine, GHASH, tag check
     - 26,500
   * - :doc:`buffer manager <units/buffer>`
     - ``rra_buffer``
     - clk_d2
     - 64-byte chunk lists in the frame buffer, free list
     - 4,000
   * - :doc:`reorder tracker <units/reorder>`
     - ``rra_reorder``
     - clk_d2
     - sessions, block-ack windows, PN replay check on release, timeout and
       forced flush
     - 10,000
   * - :doc:`release queue <units/queue>`
     - ``rra_release_queue``
     - clk_d2
     - released frames waiting for the reassembler
     - 1,200
   * - :doc:`reassembler <units/reassembly>`
     - ``rra_reassembly``
     - clk_d2
     - fragment rejoin, A-MSDU split
     - 3,500
   * - :doc:`output <units/output>`
     - ``rra_output``
     - clk_d2
     - status word, AXI4-Stream master
     - 1,000
   * - :doc:`register ring <units/ring>` and :doc:`registers <units/registers>`
     - ``rra_ring``, ``rra_regs``
     - ring_clk, clk_d2
     - ring node, configuration, key and station writes, counters
     - 3,500
   * - clocks and resets
     - ``rra_clocks``, ``rra_resets``
     - clk_core
     - divider, test bypass, phase counter, reset synchronizers
     - 100

The cipher contains ``rra_key_schedule``, ``rra_aes_ctr``, ``rra_aes_cbc``,
``rra_ghash`` and ``rra_cipher_ctrl``. SRAMs, clock gates, clock muxes and
synchronizers are used only through their wrappers (``rra_sram_256x128``,
``rra_sram_256x32``, ``rra_sram_64x256``, ``rra_sram_128x64``,
``rra_clock_gate``, ``rra_sync``). The floorplan, power grid
and clock tree are described in :doc:`units/physical`.

The sizing parameter is ``SESSIONS`` in ``rra_pkg``. It sets the session flops
and the part of the two session macros in use, and it may lie between 32 and
128. The first complete synthesis gave 82,115 cells at 64 sessions, far above
the estimate of 50,000 instances, so ``SESSIONS`` is 32, the value that comes
nearest (runs/r01_trial_synthesis.rst). The session macros keep their sizes
(128x64 and 64x256), since the kit has no smaller views, and the release
queue takes the upper half of each. ``SESSIONS`` therefore can't grow past 32
without another home for the queue, and ``rra_release_queue`` stops the
elaboration if it does. Throughput does not depend on it.

Planned size
~~~~~~~~~~~~

The estimate of about 50,000 instances was made before any unit was
written, and trial synthesis replaced it. At 32 sessions the block
synthesizes to 78,939 cells, and the final database of runs r10 and r11
holds 85,814 instances without taps and fill. The difference is storage
that the function needs. The cipher alone has 31,164 cells and 6,268 flops
(the 36-word payload FIFO, two key registers and round keys, the per-slot
chaining, counter, tag and MIC registers), and the reorder tracker keeps
its 32 held-frame records and the session table in flops. After synthesis
the layout adds about 7,000 instances: 3,241 clock-tree cells and about
4,850 hold, scan-enable and shift-hold buffers.

The release queue came later and added 2,185 cells in the flow's synthesis
(78,838 before, 81,023 after), of which the queue itself is about 1,200. The
rest is the tracker's multiplexers on the macro pins, the reassembler's
status beat for queued records and the SN and TID in the read engine's beat
queue. It adds no macro. We expect about 2,500 more instances on the final
database with the buffers that layout adds, still far under the ceiling
below, but no layout run has measured it yet.

The planned size is therefore about 80,000 cells after synthesis and about
86,000 instances on the final database, with the cipher near 40% of the
block (31,164 of 78,939 cells). As for every "about" in this
specification, we read it as within 10%, and only the upper side is judged,
because logic is never added to reach a size: the final database may hold
at most 94,600 instances without taps and fill
(``scripts/instance_count.tcl``). The sign-off configuration's cell limit
of 100,000 is the size check's ceiling, twice the first estimate, because
synthesis settings alone moved the count by half. It is not the planned
size.


Data flow
---------

Every MPDU on the input begins with a 32-bit receive descriptor that gives the
MPDU length in bytes. CCMP needs the length before the first payload block,
because B0 carries it, and the buffer manager needs it to reserve chunks
before the payload arrives. ``in_tuser`` on the last beat flags an FCS error.

The input unit stages the words, and the parser reads the MAC header 4 bytes
a clk_d4 cycle. It extracts frame control, the addresses, the QoS TID, the
sequence and fragment numbers, and the CCMP or GCMP header (PN and key ID).
The station is the peer that is not the AP, chosen by the DS bits: address 2
when ToDS is set and address 1 when FromDS is set. Each client of an AP
therefore has its own pairwise key and its own sessions. A group-addressed
frame is looked up by its transmitter, address 2. The station table holds 64
entries of two words in 16 buckets of 4 ways, and the parser probes word 0 of
the 4 ways of the hashed bucket while the rest of the header streams in, then
reads word 1 of the hit. A hit gives the station index, the pairwise key
index, suite and key generation, and from word 1 the MLD address and the
group key base and suite. The parser then builds the
nonce and the AAD and sends the cipher a frame descriptor, the nonce, the AAD,
the body words and a tail word with its final verdict. Frames that can't be
decrypted (not protected, unknown station, invalid key, FCS error) take the
same path with decryption bypassed and carry the reason in their status.

The cipher runs each AES round in two register stages, SubBytes first and then
ShiftRows, MixColumns and AddRoundKey. A block therefore takes 20 clk_core
cycles with a 128-bit key and 28 with a 256-bit key. The CBC-MAC chain allows
only one block of a frame in flight, so each engine interleaves two frames on
alternate cycles (slot 0 and slot 1). One key schedule computes the round keys
on the fly for both engines, with its own 256-bit key register and context for
each slot, and the CTR and CBC-MAC engines run a slot's frame in lockstep.
GHASH is digit-serial at 8 bits a cycle, 16 cycles a block, with one
accumulator for each slot. The MIC is compared at the frame's end (8 bytes for
CCMP-128, 16 bytes for the other suites), and the result goes out as the last
record of the frame.

Decrypted 128-bit blocks cross to clk_d2 into the buffer manager, which keeps
the payload in 64-byte chunks. When a frame ends, the buffer hands the reorder
tracker a stored record with the frame's chunk list. The tracker finds or
allocates the session (station, direction, TID), holds out-of-order MPDUs in a
32-entry window, checks the PN of each frame as it is released and flushes a
session when it times out. Released frames that the reassembler can't take
at once wait in the release queue, in release order, while their chunks stay
in the frame buffer. The reassembler follows the chunk list of each
released MSDU, rejoins its fragments and splits an A-MSDU into its subframes.
The output stage puts a status word ahead of each frame and streams 8 bytes a
clk_d2 cycle.

The buffer holds only about ten 1,500-byte frames (256 chunks, 24 chunks a
frame), far fewer than the windows could hold (32 frames in each of 64
sessions, though the tracker holds at most 32 frames in all). A frame reserves its chunks from the descriptor length when it
starts. When the reservation does not fit and every released frame has left
the output port, the reorder tracker force-releases held frames one session
at a time, in the order of its session sweep. It
moves the session's head to its first held frame and releases the run from
there up to the next gap, with a "forced" status and a counter, and repeats
until the reservation fits. The session keeps its new head, its last PN and
the frames held behind the gap, since only a timeout retires a session.
After each forced release the tracker waits until the frames it released
have left the output port and their chunks are free before it forces again
for room, so that one lack of room does not force out more than it needs. A
frame to be held that finds all 32 held-frame records taken needs a record,
not room, and the walk of a forced release frees its records at once, so the
next release forced for a record waits only until the tracker has walked the
previous one. The plan asked for the session with the oldest
held frame, but finding it needs an age compare across all sessions, and the
message model checks every choice of session, so the order affects only
which session loses its holes first. The output drains the released frames,
so the input never waits on a hole that only a later frame could fill.

When the DMA holds ``out_tready`` low, released frames collect in the release
queue and the input goes on until the buffer is full. Every released frame
keeps at least one chunk until the reassembler walks it, so the queue has 256
entries and fills no sooner than the buffer. The input therefore stops only
when the next MPDU's chunks do not fit, as :doc:`interface` (Requests that
meet) requires. A forced release would free none of the waiting frames'
chunks and would only queue its own frames behind them. This is why the
tracker waits for the output to drain before it forces for room, and the
fragment joiner likewise before it discards a partial MSDU for room (DR24 in
:doc:`design_review`). A release forced for a held-frame record does not
wait for the output, since its walk frees the record.


Throughput
----------

The target is one 16-byte payload block every 20 clk_core cycles with 128-bit
keys and every 28 with 256-bit keys, sustained. These are exactly the AES
latencies of 10 and 14 rounds at two cycles a round, so the payload of one
frame runs at the target rate and nothing else may cost payload time. The
workload run measures the figure as the clk_core cycles from the first payload
block accepted to the last block verified, divided by the payload blocks,
where a frame of ``length`` bytes counts ``ceil(length/16)`` blocks. A
1,500-byte payload is 93.75 blocks but costs 94, so a frame's budget is
exactly 1,880 cycles (2,632 with 256-bit keys), with no room for a stall.

The per-frame work that is not payload runs in the free slot. For CCMP the
next frame's B0 and its two AAD blocks chain through the CBC-MAC engine
(three blocks, 60 cycles at 128 bits), and its tag mask S0 runs in the CTR
engine. For GCMP the CTR engine computes H and E(K, J0), and GHASH takes the
AAD and the length block. This overlap only works if the next frame's
descriptor, nonce and AAD reach the cipher while the current frame still has
payload to run, and they come behind the current frame's body on the same
word stream. The payload FIFO at the cipher input holds 36 words as nine
16-byte groups, which is 8 blocks and a 16-byte MIC, so it can take the
current frame's tail and free the stream for the next header.

The input side is fast enough to fill the FIFO. A 1,500-byte CCMP-128 MPDU
with a QoS header is 1,542 bytes plus the 4-byte descriptor, 387 words at one
word a clk_d4 cycle, which is 1,548 clk_core cycles or about 16.5 cycles a
block. The cipher needs about 1,880 cycles for the same frame (2,632 at 256
bits), so the FIFO fills during every frame and then holds the parser back.

Within a frame, payload blocks enter the frame's slot every 20 cycles. The
next frame's first counter block enters the other slot about 7 cycles after
the current frame has issued its last one, without waiting for it to
complete. A frame of 94 counted blocks then occupies 93 x 20 + 7 = 1,867
cycles, or 19.86 a block (93 x 28 + 7 = 2,611 cycles, or 27.78 a block, with
256-bit keys),
provided the next frame's header blocks are done by then. The FIFO provides
that time. When the current frame's last body word enters the full FIFO
(time 0), about 8 groups remain, so the last payload block issues at about
160 cycles (224 at 256 bits) and the next frame could start at 167 (231).
Before then the following must happen in turn:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - 128-bit keys
     - 256-bit keys
   * - tail word of the current frame
     - 4
     - 4
   * - next descriptor, MAC and security header through the input and
       parser (about 10 words, lookup overlapping the last ones)
     - 40
     - 40
   * - descriptor and nonce words to the cipher (8 words), key read
     - 34
     - 34
   * - B0 and two AAD blocks through the CBC-MAC engine (three boundaries)
     - 60
     - 84
   * - total
     - 138
     - 162
   * - available
     - 167
     - 231

The margin is about 29 cycles with 128-bit keys and about 69 with 256-bit
keys. GCMP needs one boundary instead of three, so it has more. The station
lookup adds a few cycles when it has not finished with the last header
word. These figures are estimates. The cipher's own testbench, with twelve
back-to-back 1,500-byte frames and the cipher always ready, measured 19.90
and 27.85 cycles a block, and the workload run of the full testbench gives
the figures that count. Without the FIFO the review measured 21.0 to 21.4 cycles a block (29.2
to 29.6 at 256 bits). The frame change is shown cycle by cycle in
:doc:`units/cipher`.

A GHASH job takes 16 cycles and starts at most every 17, inside the 20 that
the AES engines take for a block, so GHASH never sets the pace.


Memories
--------

All macros are single-port and have no write mask. Slot, key and station
writes are therefore full-word writes from a staged copy. Read data is valid in
the cycle after an enabled access only, and a write cycle returns the old word.

.. list-table::
   :header-rows: 1
   :widths: 28 18 10 44

   * - Instance
     - Macro
     - Clock
     - Contents
   * - ``u_buffer/u_bank0`` to ``u_bank3``
     - fakeram_256x128
     - clk_d2
     - 16 KB frame buffer, word *w* of chunk *c* in bank *w* at address *c*
   * - ``u_buffer/u_links``
     - fakeram7_256x32
     - clk_d2
     - one link entry for each chunk
   * - ``u_reorder/u_slots``
     - fakeram7_64x256
     - clk_d2
     - held-frame slots, one word for each session (rows 0 to 31), and
       32 bits of each release queue entry (rows 32 to 63)
   * - ``u_reorder/u_sessions``
     - fakeram7_128x64
     - clk_d2
     - two words for each session (rows 0 to 63), and 16 bits of each
       release queue entry (rows 64 to 127)
   * - ``u_cipher/u_keys``
     - fakeram7_64x256
     - clk_core
     - 64 keys of 256 bits
   * - ``u_parser/u_stations``
     - fakeram7_128x64
     - clk_d4
     - 64 station entries of two words, 16 buckets of 4 ways

The word layouts are these. Byte *k* of a word sits at bits [8k+7:8k].

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Memory
     - Word layout
   * - Frame buffer bank *w*
     - 16 payload bytes, bytes 16w to 16w+15 of the chunk.
   * - Chunk link
     - [7:0] next chunk, [14:8] valid bytes in this chunk (0 to 64),
       [15] last chunk of its MPDU, [27:16] SN and [31:28] TID of the MPDU
       that holds the chunk.
   * - Held-frame slot (address *s*)
     - 32 entries of 8 bits, one for each slot *p* (SN mod 32) at bits
       [8p+7:8p], each holding the index of a held-frame record in [4:0].
       One read gives the release engine every held frame of a session.
   * - Session word 0 (address *s*)
     - [11:0] head sequence number, [43:12] held bitmap relative to the head
       (bit *k* is SN head + *k*), [63:44] zero.
   * - Session word 1 (address ``SESSIONS`` + *s*)
     - [47:0] last released PN, [48] last PN valid, [49] key generation of
       the last PN, [63:50] zero.
   * - Release queue entry *e*, slot part (address 32 + *e*/8)
     - Bits [32k+31:32k] with k = *e* mod 8: [7:0] head chunk, [21:8] body
       length, [25:22] status, [26] discard, [27] reordered, [28] forced,
       [29] unordered, [30] flushed, [31] reassembled.
   * - Release queue entry *e*, session part (address 64 + *e*/4)
     - Bits [16k+15:16k] with k = *e* mod 4: [0] A-MSDU, [1] direction,
       [2] station valid, [8:3] station, [15:9] zero.
   * - Key
     - 256-bit key, key byte 0 in bits [7:0]. A 128-bit suite uses bits
       [127:0].
   * - Station entry word 0 (address *i*)
     - [47:0] link address (address byte 0 in [7:0]), [53:48] pairwise key
       index, [56:54] pairwise suite, [57] key generation, [58] multi-link,
       [63:59] zero. Entry *i* is bucket *i*/4, way *i* mod 4.
   * - Station entry word 1 (address 64 + *i*)
     - [47:0] MLD address, [53:48] group key base, [56:54] group suite,
       [63:57] zero.

An 8-bit slot entry has no room for what a release record needs, so it
holds an index into 32 held-frame records in flops (head and tail chunk,
body length, PN and flags), described in :doc:`units/reorder`. A release
queue entry has no SN and TID, because the link entry of its head chunk
holds them, and no PN, which is checked before the frame is released
(:doc:`units/queue`). The SRAM contents are undefined at
power-up, so every table whose entries can be invalid keeps its valid bits in flops: 64
station valid bits in the parser and 64 key valid bits in the cipher. The
chunk free list is a 256-bit bitmap in flops, which gives a free chunk every
cycle.

The fakeram views are typical-only (0.7 V, 25 C). Their clock-to-output is
218 ps and their setup 50 ps, and timing carries a 10% derate on them, which
makes about 240 ps and 55 ps. Every timing figure in this document that rests
on an SRAM path is an estimate for that reason.


Sessions and the update pipeline
--------------------------------

The reorder tracker keeps ``SESSIONS`` sessions in flops, 20 bits each (valid,
retiring, held, drain pending, drain forced, station index, direction, TID,
3-bit idle age and the key generation of the latest arrival), and a
``SESSIONS``-way match on (station, direction, TID) finds the session or
allocates a free one. An arrival reads session word 0 and the slot word in
cycle *t*, updates them in *t* + 1 and writes both back in *t* + 2. The update
stage advances the window in one clk_d2 cycle, which is the fixed
window-advance latency. The two macros are single-port and share one port
schedule, in which the write-back comes first, then the release engine's word
1 access, then the release queue, then a new operation's read. A second operation may read in *t* + 1,
and when it is on the same session its update takes the pending write-back
instead of the stale macro word, so one session can take an update every
second cycle. Every MPDU costs at least 17 words on the parser-to-cipher
stream (4 descriptor, 4 nonce, 8 AAD and 1 tail word), which is 34 clk_d2
cycles of that stream, so stored records come far less often than one update
every second cycle.

The release engine reads session word 1 once, checks each released frame's PN
against the running last PN with the key generation rule of :doc:`interface`
(Reordering), and writes word 1 back when its walk ends. A
hole-filling MPDU carries its own chunk head and PN, so it needs no slot read
before it leaves.

The 32 held-frame records serve all sessions together, so at most 32 frames
are held at a time. A frame that finds no free record waits, and forced
release runs for it just as for a full buffer. Fragments are joined in a
separate joiner of 4 entries, one for each (station, direction, TID) with a
partial MSDU, before the joined MSDU enters the pipeline as one arrival.

An idle sweep visits one session a cycle. A timeout flush enters the same
pipeline as an operation and sets the session's retiring bit. An arrival that
matches a retiring session waits, and the session is freed only when the
flush's walk ends. This is the fix for the leak in which the sweep freed a
session in the same cycle as an arrival matched it (DR8 in
:doc:`design_review`). With no free session, a frame is released at once with
the "unordered" flag and counted.

A forced release is an operation of the same pipeline too, but it leaves its
session valid. Once it issues, or the fragment joiner evicts a partial MSDU
for room, no further forced release for room starts, neither from the sweep
nor as an eviction, until three consecutive quiet cycles have passed, with no
update, write-back, drain, walk or release record in flight, the release
queue empty, the reassembler idle and the output port empty. A forced release
for a held-frame record waits for three consecutive cycles of the first part
alone, with nothing in flight in the tracker.
The reassembler and the output port each give an ``idle`` output for this
(DR20 in :doc:`design_review`).

The ordering and replay rules were model-checked in Murphi before the RTL
was written (``make model``, and ``make model-fault`` for the planted
faults). The message model covers arrival, duplicate, beyond-window and
error frames, release, timeout flush, forced release, the held-frame records
that the sessions share, and the PN check with the key generation bit, with
a buffer small enough to fill. The pipeline model covers the update pipeline
cycle by cycle with the session, slot and chunk tables, exactly the
forwarding described above and the release queue's accesses to the macro
port, which were added with the queue's RTL. Fragments and the A-MSDU split are left out of
both. The models showed that a frame beyond the window needs a held-frame
record like a frame held in it, that the PN check may restart only for the
generation of the session's latest arrival, and that a frame must never be
held across two key changes. Their sizes, run times, faults and findings
are recorded in :doc:`units/reorder`.


Fixed latencies
---------------

The window advances in one clk_d2 cycle per session update.

The first word of the oldest held frame leaves the output port at most 11
clk_d2 cycles after the verify strobe of the MPDU that fills the hole, with
the output idle and ``out_tready`` high. After a hole fills, the oldest held
frame is the hole-filling MPDU itself. The verify strobe is the clk_d2 edge at
which the cipher's END record for that MPDU is transferred to the buffer.
Counting from that edge rather than from the tag check inside the cipher
keeps the bound the same for a tag check at any clk_core phase. The path after
the strobe is budgeted as follows (estimate, since the session reads rest on
the fakeram views).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Plain MSDU
     - A-MSDU
   * - END transfer to the stored record (buffer)
     - 1
     - 1
   * - stored record accepted (reorder tracker)
     - 1
     - 1
   * - session match, word 0 read, update and release record (reorder
       tracker, allowed)
     - 4
     - 4
   * - record to the status beat on ``out_tdata`` (reassembler and output)
     - 2
     - 4 to 5
   * - total
     - 8
     - 10 to 11
   * - margin against 11
     - 3
     - 0 to 1

A plain MSDU's status beat needs no bank read. The first status beat of an
A-MSDU carries the first subframe's length, so it waits for the bank 0 read
of the head chunk, one cycle more when a block write to that bank holds the
read. Link writes never hold that read, and the write side never takes
bank 0 in two consecutive cycles, so it waits one cycle at most. Each unit
section states the exact cycle of its stage, and the testbench asserts the
bound for a hole-filler verified at each clk_core phase. When the output is
busy with an earlier frame, the bound does not apply, and the released
frames still leave in order (DR12). The release queue is then in use, and a
queued frame's status beat waits for the SN and TID in its head chunk's link
entry, which adds about two cycles to each frame that comes through the
queue.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 26 14 28 20

   * - Clock
     - Source
     - Period
     - Drives
     - Insertion target at SS
   * - clk_core
     - port ``clk_core``, chip PLL
     - 1.041667 ns
     - cipher, divider, phase counter
     - 350 ps
   * - clk_d2
     - divide by 2 on the block
     - 2.083334 ns
     - buffer, reorder, reassembly, output, registers
     - 420 ps from the ``clk_core`` pin
   * - clk_d4
     - divide by 4 on the block
     - 4.166667 ns
     - input, parser
     - 420 ps from the ``clk_core`` pin
   * - ring_clk
     - port ``ring_clk``
     - 10 ns, asynchronous
     - ring node
     - none

clk_core is three times the 320 MHz channel sample rate. The insertion
targets balance the block with its neighbors on the same PLL output, and the
skew target is 80 ps inside every domain and 80 ps between clk_core and either
divided clock at the crossing registers.

Divider and phase counter
~~~~~~~~~~~~~~~~~~~~~~~~~

``rra_clocks`` holds the divider, the test bypass and the phase counter. The
divider is a 2-bit counter on clk_core (``divider_count``) that drives the
enables of two clock gates on clk_core (``u_d2_gate``, ``u_d4_gate``, each an
``rra_clock_gate``). A gate passes one clk_core pulse in every two or every
four cycles, so clk_d2 and clk_d4 are pulses that rise together with clk_core
and stay high for one clk_core high phase. The counter counts from the first
clk_core edge and is never reset, so clk_d2 and clk_d4 keep running while the
synchronous domains are in reset, and their synchronous resets can act.
Phase 0 is the clk_core cycle in which both divided clocks pulse.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Phase
     - 0
     - 1
     - 2
     - 3
   * - clk_d2
     - pulse
     - low
     - pulse
     - low
   * - clk_d4
     - pulse
     - low
     - low
     - low

clk_d2 therefore rises at the start of phases 0 and 2, and clk_d4 at the
start of phase 0. All three synchronous clocks rise together at phase 0.

``div_sync`` is captured at the pin by one clk_core register
(``div_sync_q``). While the synchronized ``rst_n`` is asserted, a captured
pulse moves the divider and the phase counter to phase 0 at the next clk_core
edge. If ``div_sync`` is sampled high at clk_core edge *n*, phase 0 begins at
edge *n* + 1, and clk_d2 and clk_d4 rise there. Outside reset ``div_sync`` is
ignored, because a realignment while running would force phase 0 where phase
3 was due, shorten a clk_d4 cycle to 3.125 ns and lose the parser word that
the cipher captures in phase 3 (DR7). A realignment during reset can shorten a
divided cycle too, but only reset registers see it.

``rra_clocks`` also keeps ``div_seen``. It is cleared in the first clk_core
cycle of every reset and set by a realignment, and ``rra_resets`` holds the
synchronous domains in reset until it is set. The chip must therefore pulse
``div_sync`` in every reset sequence. Without it the divided clocks would run
at a phase unrelated to the neighbors', and in a four-state simulation the
divider would never leave X. Because the divider itself is never reset, the
divided clocks keep their edges through any reset, so the synchronous resets
always act and ``in_tready`` always falls (DR6).

The generated clocks clk_d2 and clk_d4 are created on the gates' outputs
(the GCLK pins of the ICG cells) with clk_core as master, as pulse waveforms
on clk_core's edges 1, 2 and 5 and edges 1, 2 and 9. Because each divided
clock is clk_core itself, passed in some cycles, it rises at the same root
edge as clk_core and not a clock-to-output later. ``test_mode`` drives the
gates' test enable, which holds both gates open in scan shift, so clk_core
then reaches every register of the three domains.

The phase enables of the crossings come from a second counter, ``phase``,
which sits on the ordinary clk_core leaf and is realigned by the same pulse.
``phase`` is 0 in the clk_core cycle that begins at a clk_d4 rising edge. The
``div_sync_q`` register also sits on that leaf, at its pin.

Insertion delays and the crossing registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The divided clocks must reach their sinks 420 ps after the ``clk_core`` pin,
and they pass through a divider gate and a tree of their own on the way. The
two gates and the divider counter therefore hang on a dedicated early branch
of clk_core, one buffer from the pin, and the rest of the 420 ps is the gate,
the divided tree and the delay buffers that set its length. The gates and the
counter are clock-generation cells and are kept out of clk_core's skew and
insertion figures, with that reason written beside the exception. Counted as
ordinary clk_core sinks they would have to sit within 80 ps of the crossing
registers, at 305 ps or later, and the divided clocks could not arrive before
305 ps plus the gate and a whole divided tree (DR10).

The crossing registers of both sides are clocked at about 385 ps, halfway
between the two insertion targets. clk_core sinks spread around their 350 ps
mean and divided sinks around 420 ps, each within its own 80 ps, and the
crossing registers sit at the late end of clk_core and the early end of the
divided trees. The skew at a crossing then stays well inside 80 ps.

The phase enables come from the counter on the ordinary leaf, not from the
divider. Decoded from the early divider branch they would launch about 300 ps
ahead of the crossing registers they enable and fail hold there.

Crossings
~~~~~~~~~

Every path between clk_core, clk_d2 and clk_d4 is synchronous and timed at
its real edges. A multicycle exception is used only where the RTL holds the
data with a phase enable, and the reason stands beside it in the constraints.

.. list-table::
   :header-rows: 1
   :widths: 16 26 30 28

   * - Crossing
     - Signals
     - Enable in the RTL
     - Timing
   * - clk_d4 to clk_core
     - parser word (``cipher_valid``, ``cipher_word``, 39 bits)
     - Every cipher register fed from the parser loads only at the end of
       phase 3, which is the next clk_d4 edge.
     - multicycle, setup 4 clk_core cycles (end), hold at the launch edge
   * - clk_core to clk_d4
     - ``cipher_ready``
     - The ready register changes only at the end of phase 3, so it is stable
       for a whole clk_d4 cycle.
     - real edges, one clk_core cycle, no exception
   * - clk_core to clk_d2
     - ``block_valid``, ``block`` (130 bits)
     - The launching registers load only at the end of phase 1 or 3, which
       are clk_d2 edges, so the data is stable for a full clk_d2 cycle.
     - multicycle, setup 2 clk_core cycles (start), hold at the launch edge
   * - clk_d2 to clk_core
     - ``block_ready``
     - The cipher uses it only in phase 1 or 3, to decide the transfer at the
       coming clk_d2 edge.
     - real edges, one clk_core cycle, no exception
   * - clk_d2 to clk_core and back
     - key write request, index, data and invalidate, and the acknowledge
     - four-phase level handshake, data held while the request is high
     - real edges, no exception
   * - clk_d2 to clk_d4 and back
     - station command request, op, index and data, and the acknowledge and
       result
     - four-phase level handshake, data held while the request is high
     - real edges, no exception
   * - clk_d2 to clk_d4
     - AP MLD address (``ap_mld_address``, 48 bits)
     - none, quasi-static. Software writes it only while no multi-link
       traffic is in flight, and the parser copies it into clock-gated flops
       when a lookup starts.
     - real edges, no exception
   * - clk_core to clk_d2 to clk_d4
     - reset release (``reset_core``, ``reset_d2``)
     - two registers in the receiving domain
     - real edges, no exception
   * - ring_clk and clk_d2
     - ring request, address, write flag and data, and the acknowledge, read
       data and error
     - request and acknowledge each through ``rra_sync`` (two stages) on the
       receiving side, data held by the sender
     - asynchronous, ``set_max_delay`` 2.0 ns with the hold check removed
   * - clk_d2 to ring_clk
     - ``domains_in_reset`` (``reset_d2``)
     - ``rra_sync`` in the ring node
     - asynchronous, ``set_max_delay`` 2.0 ns

The ready signals, the key and station handshakes and the reset release are
timed at their real edges with no exception. They need no synchronizer,
because the three clocks come from one source. Every signal of a handshake
comes from a register, and the responder holds its acknowledge high until it
sees the request low, so the slower side always sees it. The worst of these
paths get one clk_core cycle (1.04 ns), for example from a clk_d2 register
launched at the start of phase 2 to a clk_core register at the start of
phase 3. That includes the 256-bit key data, which is why the register bank
sits next to the cipher in the floorplan. The clk_d2 to clk_d4 paths get a
whole clk_d2 cycle (2.08 ns), since clk_d4 rises only with clk_d2.

The AP MLD address has no handshake. Its path is timed at real edges like
the others, but a lookup that starts between the three register writes
copies a partly written address. Software therefore writes AP_MLD_ADDRESS
only while no multi-link traffic is in flight, as :doc:`interface`
(Registers) requires.

The only asynchronous crossing is the ring, ring_clk to clk_d2 and back. The
ring node and the registers use a four-phase request and acknowledge pair and
hold the data stable while it is in flight.


Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - clk_core 960 MHz with clk_d2 and clk_d4 divided, ring_clk 100 MHz
   * - scan_shift
     - 1
     - 1
     - clk_core 100 MHz, reaching every register of the three synchronous
       domains through the open divider gates, ring_clk 100 MHz

There are nine scan chains. Chains 0 to 7 hold the clk_core, clk_d2 and
clk_d4 registers, grouped by domain so that a chain changes clock tree at
most once, with a lockup latch where it does, except into the divider
counter, which its early clock branch captures before any launch. Chain 8 holds the ring_clk
registers. ASAP7 scan flops have no asynchronous reset, so every register
resets synchronously.

Chains 0 to 7 shift on the clk_core family and must be within 10% of each
other in length. Chain 8 takes every ring_clk register (116), and only
those, because ring_clk is asynchronous to clk_core and shifts on its own
clock. Shift time follows the longest chain, so a short chain 8 costs no
test time, and filling it with clk_core family registers would put two
unrelated clocks on one chain. The 10% rule therefore does not apply to
chain 8. Clock gates are ICG cells (``rra_clock_gate``) whose
test enable is ``scan_en``. The scan ports are timed at half the 10 ns shift
period.

In shift mode every register of the three synchronous domains is clocked by
clk_core through the open divider gates, so the clk_d2 and clk_d4 trees,
which end later than clk_core's mean arrival, capture from clk_core
registers and from the functional inputs, whose minimum input delay in that
mode is 0 at clk_core's mean arrival. The flow times the functional mode and
repairs shift-mode hold in a stage of its own on the global-route database
(``flow/shift_hold.tcl``); the ECO stage judges both modes at both corners.
Sign-off also holds every clock pin to 60 ps of slew at TT, which no repair
of the flow times: the ECO stage's first step (``flow/eco_clock.tcl``) times
the routed database at TT and moves a leaf clock buffer that stands far
from its registers to their centre, with only its two nets, and the nets
whose wires run over its pins, routed again (``flow/eco_route.py``).
``scan_en`` reaches every scan flop, and the flow builds a buffer tree on it
(``flow/test_inputs.tcl``), so the port drives a single buffer.


Resets
------

``rst_n`` resets the three synchronous domains together, and ``ring_rst_n``
resets the ring node alone. ``rra_resets`` synchronizes ``rst_n`` into
clk_core with a two-stage synchronizer, so it asserts and releases on clk_core
edges and needs clk_core running. It then derives one active-high synchronous
reset for each domain.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Reset
     - Domain
     - Behaviour
   * - ``reset_core``
     - clk_core
     - Registered from the synchronized ``rst_n`` and held until
       ``div_seen`` is set.
   * - ``reset_d2``
     - clk_d2
     - Two clk_d2 registers behind ``reset_core``. It rises at the first
       clk_d2 edge after ``reset_core`` and falls at the second clk_d2 edge
       after ``reset_core`` falls.
   * - ``reset_d4``
     - clk_d4
     - Two clk_d4 registers behind ``reset_d2``, with the same rule.
   * - ``reset_ring``
     - ring_clk
     - ``ring_rst_n`` through a two-stage synchronizer on ring_clk.

The domains are released in the order clk_core, clk_d2, clk_d4, so the input
opens last. While the cipher is out of reset and the buffer is not,
``block_ready`` is low and no block moves. While the clk_d2 units are out of
reset and the parser is not, ``in_tready`` is low and no word enters.

Counted from the first clk_core edge that samples ``rst_n`` high (edge 0),
``reset_core`` falls at edge 2, ``reset_d2`` at edge 5 or 6 and ``reset_d4``
at edge 11 to 14, depending on the phase. ``in_tready`` is its register
masked by ``reset_d4``, and the register is set during reset, so the input
opens in the first clk_d4 cycle after ``reset_d4`` falls. With up to two more
cycles for the synchronizer, that is at most 16 clk_core cycles (17 ns)
after ``rst_n`` rises. Counted the same way from the first edge that samples
``rst_n`` low, ``reset_d4`` rises, and ``in_tready`` falls with it, at edge 5
to 8.

A reset of the synchronous domains clears every frame in flight, every
session, the free list (all 256 chunks free), the counters, the configuration
and the staging registers. The key and station valid bits are cleared, so
software must write every key and station again. ``ring_rst_n`` clears the ring
node only, and the configuration keeps its values. What each reset does at the
ports, and what the first access after it sees, is specified in
:doc:`interface`.

Every port refuses transfers while the logic behind it is in reset.
``in_tready`` is low while ``reset_d4`` is high, ``out_tvalid`` is low while
``reset_d2`` is high, and the ring node answers every access addressed to it
at once with the error bit while the synchronous domains are in reset. The
node learns this from ``reset_d2`` through a synchronizer, and the registers
ignore ring requests until two clk_d2 cycles after ``reset_d2`` falls (DR9).
The node sees the domains leave reset two ring_clk cycles (20 ns, about ten
clk_d2 cycles) after ``reset_d2`` falls, so by then the registers listen.


Floorplan
---------

We size the core from the macros and the cells. The macro areas come from the
LEF abstracts.

.. list-table::
   :header-rows: 1
   :widths: 30 10 26 16

   * - Macro
     - Count
     - Size (um)
     - Area (um²)
   * - fakeram_256x128
     - 4
     - 16.72 x 84.00
     - 5,618
   * - fakeram7_64x256
     - 2
     - 33.25 x 46.80
     - 3,112
   * - fakeram7_128x64
     - 2
     - 16.72 x 21.60
     - 722
   * - fakeram7_256x32
     - 1
     - 8.36 x 42.00
     - 351
   * - total
     - 9
     -
     - 9,804

The core is sized from the synthesized netlist after scan replacement,
with 6% more cell area for the buffers and taps that placement adds. The
first synthesis (reorder tracker still a placeholder) gave 10,434 um² of
cells, so the core at 54% utilization is
(1.06 x 10,434 + 9,804) / 0.54 = 38,600 um², which on a 1.6:1 rectangle, long
east-west, is 248.6 um by 155.3 um. The plan had estimated 52,000 instances
and 6,800 um² of cells, which gave 222 um by 139 um. The macro areas rest on
the fakeram abstracts, so the core size is an estimate until the macros are
real, and :doc:`units/physical` keeps the figures of the current build.

.. code-block:: text

    north:  stations   keys          ring pins    slots          sessions
    +-------+---------+------------+-----------+-------+-------+-------+----+
    |parser |  cipher: AES engines,| ring node | reorder tracker        |    |
    |input  |  key schedule, GHASH,| registers |                        | o  |
    |       |  payload FIFO        +-----+-----+--+--+---+-+--+--+------+ u  |
    |       |                      |links| buffer |bk|bk | |bk|bk|      | t  |
    |       |                      |     |  mgr  |0 |1  | |2 |3 | reas.| p  |
    +-------+----------------------+-----+-------+--+---+-+--+--+------+----+
    south:  scan        clk_core div_sync  resets ring_clk

Data flows west to east. The station table sits in the north-west corner
beside the parser, and the key SRAM on the north edge at the west end of the
cipher, which fills the west middle. The four frame-buffer banks stand on the
south edge of the east half in two facing pairs, each pair around a 20 um
channel for the buffer manager, with the backs of banks 1 and 2 together in
the middle. With a 3 um gap between the backs, the row is
4 x 16.72 + 2 x 20 + 3 = about 110 um wide, and it ends 25 um short of the
east edge to leave room for the reassembler and the output registers. The
banks are 84 um tall, well over half the core height, so they can't be
stacked. The chunk-link macro stands on the south edge just west of the
banks. The slot and session macros hang from the north edge above the banks
and face each other across a 24 um channel for the reorder tracker's update
pipeline. Every macro faces its pins, which are on M4 at one side, toward the
logic that drives it, so macros are placed R0 or MY only, and a 5 um strip in
front of each pin edge is kept at half density during global placement for
hold buffers. The clock pin sits on the south edge under the cipher, with the
divider and the ``div_sync`` register next to it.

.. list-table::
   :header-rows: 1
   :widths: 12 58 12

   * - Edge
     - Pins
     - Count
   * - west
     - input stream (``in_tdata``, ``in_tkeep``, ``in_tlast``, ``in_tuser``,
       ``in_tvalid``, ``in_tready``)
     - 40
   * - east
     - output stream (``out_tdata``, ``out_tkeep``, ``out_tlast``,
       ``out_tuser``, ``out_tvalid``, ``out_tready``)
     - 76
   * - north
     - ``ring_in_data``, ``ring_in_valid``, ``ring_out_data``,
       ``ring_out_valid``
     - 34
   * - south
     - ``clk_core``, ``ring_clk``, ``div_sync``, ``rst_n``, ``ring_rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 25

The busiest edge, east, gives 76 pins about 1.6 um each along the 124 um of
its span (80% of 155 um), far more
than the M4 and M5 pitch needs. Signals route on M2 to M7, inside the
limit of M7, and M1 is left to the cells.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid has M1 and M2 rails on every row, M5 and M6 straps at a 5.4 um
pitch, M7 straps at 10.8 um and M8 straps at 21.6 um, with the block's supply
pins on M8. The SRAMs bring their supplies out as M4 stripes, which the M5
straps running over them reach. The static IR limit is 3%
of the supply on each rail, 21 mV at the typical 0.7 V at which sign-off
measures it. The drop in the chip grid above the block's pins adds to the
block's own, so the block's grid is designed for half of the limit, 1.5%, and
leaves the other half to the chip.

For IR analysis each 256x128 and 64x256 macro takes 1.5 mW and each smaller
macro 0.6 mW. The six large macros take 9.0 mW and the three small ones
1.8 mW, 10.8 mW in all, or 15.4 mA at 0.7 V. The four banks draw 6.0 mW of
it from the south-east quarter, which is where the straps need the most
care. For the logic the grid is planned with 50 mW, which makes about 90 mA
in all, until the workload run gives its activity. That figure is a planning
assumption, and the cell power is to be measured.


Port budgets
------------

Port delays are written against the block's own clocks with
``at_mean_arrival``, without virtual clocks, so each budget counts from the
mean clock arrival at the port registers. The neighbors balance their own
insertion against ours (350 ps and 420 ps). Every input is driven by a
BUFx4_ASAP7_75t_R and every output sees 4 fF. Where the requirements give one
figure, it is the max, and the min is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 14 12 14 18

   * - Port
     - Clock
     - Period (ns)
     - Delay max/min (ns)
     - Inside (ns)
     - Uncertainty (ns)
     - Left (ns)
   * - ``in_*`` data in
     - clk_d4
     - 4.167
     - 1.88/0.20
     - 2.287
     - 0.125
     - 2.16
   * - ``in_tready`` out
     - clk_d4
     - 4.167
     - 1.88/0.10
     - 2.287
     - 0.125
     - 2.16
   * - ``out_*`` data out
     - clk_d2
     - 2.083
     - 1.35/0.15
     - 0.733
     - 0.0625
     - 0.671
   * - ``out_tready`` in
     - clk_d2
     - 2.083
     - 1.35/0.15
     - 0.733
     - 0.0625
     - 0.671
   * - ``div_sync`` in
     - clk_core
     - 1.042
     - 0.52/0
     - 0.522
     - 0.031
     - 0.49
   * - ``ring_*`` in and out
     - ring_clk
     - 10.0
     - 4.0/0
     - 6.0
     - 0.3
     - 5.7

The output port is the tight one. Of 2.083 - 1.35 = 0.733 ns, the 62 ps of
uncertainty and the 5% derate leave about 0.63 ns for clock-to-output, the
output buffer and the wire. The output registers therefore sit within about
25 um of the east edge, and every ``out_*`` output comes straight from a
register. A two-entry skid buffer lets ``frame_ready`` come from a register,
so ``out_tready`` reaches the output registers through a single 2:1 mux
level, which picks between two values already prepared from registers.
The input keeps 2.29 ns and is easy, even with the input registers at the west
edge, far from the clock pin. ``div_sync`` keeps 0.49 ns, so its first
register sits at its pin. Hold is easy at every port, since every min delay is
at least 0 ns and the hold uncertainty is 8 ps.


Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Value
   * - setup
     - SS, 5% OCV, uncertainty 3% of each period
   * - hold
     - SS and FF, uncertainty 8 ps
   * - skew inside each domain
     - 80 ps over every register and SRAM clock pin of the domain
   * - skew between clk_core and a divided clock at crossing registers
     - 80 ps
   * - insertion delay
     - 350 ps for clk_core, 420 ps for clk_d2 and clk_d4, each clock's
       mean at its registers within 5% on the extracted database at SS
   * - SLVT share
     - at most 35% of instances
   * - utilization and shape
     - 54%, 1.6:1, long east-west
   * - outline
     - die 256.77 x 162.00 um (at most 41,600 um²), fixed at RTL freeze
   * - size
     - about 80,000 cells after synthesis, about 86,000 instances on the
       final database
   * - scan chains
     - 9, chains 0 to 7 within 10% of each other in length
   * - static IR drop
     - 3% for each rail
   * - throughput
     - 20 clk_core cycles a block with 128-bit keys, 28 with 256-bit keys
   * - window advance
     - one clk_d2 cycle per session update
   * - release latency
     - at most 11 clk_d2 cycles

The neighbors balance their trees to the same insertion delays, and the
stream ports' hold budgets are small (the ready output 0.10 ns, the output
port 0.15 ns). Our own sign-off counts the port budgets from our registers'
mean clock arrival, so an error in that mean cannot show there and lands
whole in the neighbor's hold budget. The 5% tolerance (17.5 ps for clk_core,
21 ps for the divided clocks) keeps that error within about a fifth of the
smallest budget.

The outline was fixed at RTL freeze to the one that 54% utilization of the
frozen scan netlist gave: a core of 4,675 sites by 584 rows (252.45 x
157.68 um) inside a 2.16 um margin. The floorplan takes it as given, and
the placed utilization is judged in it.

The project's own scripts measure what the sign-off command does not:
utilization, the SLVT share, the skew inside each domain and at the crossing
registers, insertion delay, the crossing slack table at SS and FF, the
sink-latency report, the scan shift through every chain, the four-state
reset simulation, and the spacing at line ends and corners over the whole
die, which the kit's deck in sign-off samples by window.


Verification
------------

The specification and a reference model in Python (:doc:`model`) come before
the RTL. The model generates the test cases in ``tests/cases/``, which the
self-checking testbench reads. The testbench is written from this specification and
:doc:`interface` by an engineer other than the RTL's author. It has twelve
runs, some of which play several cases in turn, and :doc:`verification`
lists them. The workload run sends
back-to-back protected MPDUs with 1,500-byte payloads on 8 sessions, first
with 128-bit keys (CCMP-128 and GCMP-128 mixed) and then with 256-bit keys. It
prints ``FIGURE cycles_per_block_128`` and ``FIGURE cycles_per_block_256``
and gives the activity for power. Which run covers each finding of the review
is listed in :doc:`design_review`.
