Verification
============

Top-level testbench
-------------------

The testbench ``tb/rra_tb.sv`` drives the block's ports as the chip would:
clk_core at 960 MHz with a ``div_sync`` pulse in every reset, ring_clk at
100 MHz, an AXI4-Stream master on the input and a slave on the output. Most
runs play a case from ``tests/cases`` (:doc:`model`). The bench sends its
stimulus, compares every output beat with the expected file in order, checks
the compared ring reads, and ends with a drain and a read of FREE_CHUNKS and
all counters. The other runs build their own frames, clear or sealed with
CCMP-128, because their outcome depends on timing, and check each session's
packets in sequence order with the flags that timing allows. Every run also
checks the port timing against the divided clocks, that no port takes a
transfer during reset, the framing of each output packet against its status
word, and that ``out_tvalid`` and the beat hold until accepted. A forced
release may start only after the last packet of the one before it has left
the output, so the bench fails when the status beat of a new forced release
(another session, or an SN that does not continue the run) shows less than
two clk_d2 cycles after that last beat was transferred. The held-places part
of backpressure leaves this check out, because its releases are forced for
want of a held-frame place and do not wait for the output.

A run that names several cases, joined by commas, plays them in turn with a
reset between them. ``make bench`` builds the Verilator model with
``--assert``, so that a failed assertion of the RTL stops the run, and runs the
twelve runs below, which are also the runs of ``design.json``, and
``make bench-NAME`` runs one (``make bench-errors,fcs_head``, or a single
case such as ``make bench-rekey``). The log is ``build/bench/NAME.log``, and
its last line before Verilator's own report is ``BENCH PASS`` or the first
failure.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it shows
   * - workload
     - 1,500-byte frames on 8 sessions, decrypted at the target rate, with
       ``cycles_per_block_128`` and ``cycles_per_block_256`` printed
   * - reorder,forced_keep,forced_gaps
     - window rules, duplicates, OLD, beyond-window moves, the SN wrap, all
       32 sessions in use and an unordered frame. Then a forced release of
       11 and 12 from head 10 keeps the session with head 13 and 14 held, so
       13 releases 13 and 14, a replayed 12 is OLD, the last PN still holds,
       and FREE_CHUNKS returns to 256. Then forced skips over 16, 24, 28, 30
       and 31 empty slots, and a forced run whose last frame is a REPLAY
       frees exactly the room needed, so nothing more is forced once the
       reassembler has walked its chunks.
   * - security,mld,rekey,group,headers,amsdu_latency
     - the four suites back to back, replays found on release, MIC failures,
       a failing hole-filler, masked header bits and address 4. Multi-link
       clients whose frames sealed with the MLD addresses (including the
       address 3 substitution) are DECRYPTED in both directions for CCMP and
       GCMP, and whose same frames sealed with link addresses are MIC_FAIL,
       with no substitution for four-address or no-DS frames or for an entry
       with the multi-link bit clear. A rewrite with an address of another
       bucket, refused and counted, then rekeys by rewrites in place. A
       frame sealed with the old key after the rewrite is MIC_FAIL, PN 1, 2
       and 3 pass after a last PN of 50,001, PN 2 again is a REPLAY, a second
       rekey back to generation 0 restarts the check again, and a frame held
       under the old generation across a key change is a REPLAY. Group frames
       from two APs decrypt with the key that base plus key ID selects
       (slots 21 and 22, and 63 and 0), are not reordered, and carry the AP's
       entry and direction 1. Unset slots give NO_KEY and a wrong key
       MIC_FAIL. The security header is found at each MAC header length
       (24 to 36 bytes), and the key ID octet at any other length would
       clear ExtIV or pick another group key. Then six A-MSDUs are each
       released with the output idle while the frame right behind them is
       written (clear frames of 1, 5 and 16 bytes, NO_KEY, FCS_ERROR and
       NO_STATION), and an A-MSDU arrives in two fragments split inside its
       first subframe header. Then three A-MSDUs each fill a hole in their
       session, each directly followed by fragment 1 (a body of 1, 8 or 16
       bytes, the 8-byte one with More Fragments set) of a partial MSDU that
       another station opened before. The release-latency assertion of the
       RTL must hold for all ten.
   * - fragments,joiner,held,joiner_lone,room,link_rewrite
     - fragment joining, fragment errors, copies, A-MSDU splitting and
       malformed A-MSDUs. The joiner evicts the oldest partial MSDU in every
       order of its four entries. Every held-frame record is taken in four
       rounds, 31 frames on one session and one on another, and the frame
       at the head releases the 32 without ``forced``. Then four partial
       MSDUs of 58 chunks leave 24 free, and a 29-chunk frame discards only
       the oldest of them (FREE_CHUNKS 24, then 82), so the other three are
       joined. Then fragment links go in turn to tail chunks of 13 and 50
       bytes, and 12 more are made, most of them while a released run of
       5,670 bytes is read out, so that chunk lookups take the link SRAM in
       some of their rewrite cycles.
   * - errors,fcs_head,tables,control
     - a full bucket, unknown stations, missing keys, clear and management
       frames, FCS, length and format errors, group frames. Then an FCS, MIC
       or length error on the window head leaves the session, so the good
       copy is released at once as DECRYPTED, and a damaged header that reads
       SN 1124 does not move the window. Then every key slot but one gives
       NO_KEY, also for frames back to back with clear frames in both cipher
       slots, and each of the 64 station entries is found after its add and
       missed after its delete (one address in all four ways of a bucket,
       deleted way by way). Then compressed and basic BlockAcks whose bytes
       22 and 23 or More Fragments bit would mark a fragment pass as CLEAR
       with their body, also one between two fragments of a data MSDU, and
       short control frames give FORMAT_ERROR. Every control frame carries
       sn 0 in its status word.
   * - ap_downlink
     - AP downlink to two clients on one TID, each with its own key and
       sequence numbers, plus uplink
   * - ring
     - the ring case under concurrent reads and staging writes, packets for
       other nodes, unknown addresses (also 0x0007 and 0x003A), read-only and
       write-only registers, and accesses across the start of ``rst_n``
   * - resets
     - ``rst_n`` in mid-traffic with ``div_sync`` before and during it,
       ``ring_rst_n`` alone, the edge at which ``in_tready`` opens, and
       reset values including AP_MLD_ADDRESS. A reset without a ``div_sync``
       pulse keeps the domains in reset after ``rst_n`` rises (no input beat
       taken, ring accesses answered at once with the error bit) until a
       reset that has one.
   * - div_sync
     - ``div_sync`` pulses at every phase in mid-traffic change nothing
   * - backpressure
     - random ``out_tready`` and input gaps on the basic and reorder cases.
       Then ``out_tready`` is held low from reset while in-order CCMP-128
       MPDUs come in. The input must take all 40 of 100 bytes (FREE_CHUNKS
       176, or 177 once the first chunk is read ahead), and then exactly 10
       of 11 of 1,500 bytes (FREE_CHUNKS 16 or 17), and everything leaves in
       order when the output opens. Then SN 52 of another TID, held behind
       a hole at 51, must stay held through a stall in which 10 of 11 clear
       MPDUs of 1,500 bytes are taken (FREE_CHUNKS 14 or 15), and leave
       after SN 51 without ``forced``. A partial MSDU must outlast the same
       stall, and its second fragment then completes one 200-byte MSDU.
       Last come the held places, once with TIMEOUT at its reset value and
       once with 0. With ``out_tready`` low from reset, one station sends
       SN 100t, then 100t+2 to 100t+13, with 40-byte bodies on TIDs 0 to 4.
       The 60 frames behind the holes want the 32 places, so the input must
       take all 65 MPDUs during the stall (FREE_CHUNKS 191, or 192). Each
       session's forced frames must run from 100t+2, and a replay of the
       arrivals must match every forced release to a frame that met all
       places taken, with none left over. SN 100t+1, sent after the output
       has drained, is OLD behind a forced head and otherwise releases the
       twelve without ``forced``.
   * - forced
     - a buffer filled behind a hole, forced runs, no deadlock and every
       chunk back. The last beat of every forced packet is held at the pins
       for 64 clk_d2 cycles, and the next forced release must not start
       during the hold.
   * - timeout
     - session flush after the timeout, arrivals that meet the sweep, and
       all 32 sessions in use together (a 33rd key is released as
       unordered), each with a held frame that is flushed no earlier than
       the timeout. Then a session times out while ``out_tready`` is held
       low, a new session is allocated during its flush walk, and the
       session allocated in its place after the walk keeps its held frame.
       Then two sessions holding CCMP-128 frames get one every 322 clk_d2
       cycles, so that an arrival meets the first cycle of its session's
       flush, and every frame must leave once, in SN order, and with
       ``flushed`` only a timeout after its last beat. A sweep of SN 203 from
       220 to 256 clk_d2 cycles behind a held SN 202, with SN 205 and 204
       right behind, and of a lone SN 203 about T after SN 200, must give
       one of the two outcomes that :doc:`interface` allows. Last, session 30
       holds frames for twelve arrivals 145 to 178 clk_d2 cycles apart with
       TIMEOUT 1, and none may leave before its hole or with ``flushed``.

The station entries of fcs_head, forced_keep, mld, rekey and group have
addresses whose byte XOR is below 16, so that they fall in the same entry
under the earlier 32-bucket hash. That let us run these cases on the RTL
from before the 64-entry table, where mld, rekey and group must fail and
fcs_head and forced_keep must not depend on the table.

.. list-table:: Results, RTL with the receive-path mends of run r20, the release queue and the separate wait for a held-frame place, seed 1
   :header-rows: 1
   :widths: 24 14 62

   * - Run
     - Result
     - Note
   * - all twelve
     - pass
     - workload 19.99 and 27.92 clk_core cycles a block. In backpressure's
       held-places part each pass takes all 65 MPDUs with ``out_tready``
       low (FREE_CHUNKS 192) with 3 forced releases of 12 frames each

Before the tracker waited between forced releases, forced_keep failed, on
the RTL both with and without the 64-entry table. SN 14 left with
``forced`` right after 11 and 12, ahead of the 200-chunk frame, because the
tracker forced the next run while ``space_needed`` stayed asserted, and that
lasted until the output had read the chunks of 11 and 12. :doc:`interface`
now requires the wait, and the RTL implements it.

With ``out_tready`` held low the buffer runs short only because the output
is stalled. A forced release or a discard for room then frees nothing,
because its record waits in the release queue behind the others. On an RTL
that still forces and discards for room during such a stall, backpressure
fails in its hole part, where SN 52 leaves with ``forced`` ahead of SN 51.
With the hole part left out, it fails in the partial MSDU part, where the
partial MSDU leaves as FRAGMENT_ERROR in place of the joined MSDU.

The joiner_lone case sends fragment 0 of an MSDU on TID 0, then fragment 1
on TID 1, which has no partial MSDU, then fragment 1 on TID 0. Under
:doc:`interface` (Reordering) the lone fragment is discarded as
FRAGMENT_ERROR and the partial MSDU of TID 0 is joined, and the model
expects that. On the RTL frozen at 0f1ba08 the block gave FRAGMENT_ERROR for
TID 0 as well (output beat 1). A breaking fragment without a matching entry
cleared ``valid[hit_index]`` in ``rra_reorder_fragments``, and ``hit_index``
is 0 when nothing matches, so entry 0 was dropped without its
FRAGMENT_ERROR record and its chunks were never returned to the free list.
The clear now needs a hit, and joiner_lone runs with fragments, joiner and
held. On the old RTL ``make bench-joiner_lone`` fails at output beat 1.

On the RTL from before the 64-entry table, mld stops at its first write to
AP_MLD_ADDRESS0 and group at its first write to STATION_DATA7, both with the
error bit. With those writes taken out of the stimulus, the first MLD frame
sealed with link addresses comes out DECRYPTED and the first group frame
NO_STATION. rekey reads STATION_STATUS 0x0020 after the refused rewrite,
where bit 9 is expected. With each rewrite replaced by a delete and an add,
PN 1 under the new key is a REPLAY. fcs_head passes there. Every other run
fails there on the station index in the status word or on the new registers.

Coverage and mutants
--------------------

``signoff run --only bench,coverage,mutants`` with the runs above, on the
RTL of 63b9063 and before the link_rewrite case, gave 99.51% of lines and
98.65% of branches, with no coverage pragma, and caught 29 of 30 mutants
over all modules and 17 of 20 in control logic (runs/r20/rtl_signoff.txt).
Three of the survivors are the ones below that earlier draws also left.
The sign-off command judges them with the top-level benches and its own
short proof alone, so it still counts all three, but we have since caught
one with the datapath unit testbench and proved the
other two to change no output. A fourth, in the fragment link of the buffer
manager, survived until the link_rewrite case joined the fragments run, and
that case catches it. The default draw on the current RTL leaves a fifth, in
the tracker's request for a held-frame place, which no test catches yet:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Mutant
     - Status
     - Evidence
   * - ``rra_buffer_read.sv:123``, ``current_data`` stuck at 1
     - caught by a unit test
     - A chain walked without data then reads every bank of each chunk,
       where the buffer manager must return a single beat for a request
       with ``read_request_data`` at 0. The datapath unit testbench
       (``make unit-datapath``) now checks every such request, and
       ``make unit-datapath-mutant`` builds it on the mutated copy, where it
       fails at cycle 21,395 of seed 1 on a 64-byte chunk. The top-level
       bench can't see it, because the chunks only come back later and the
       release bound excludes the walk.
   * - ``rra_reorder.sv:62``, ``!reset`` stuck at 1 in the joiner's
       ``in_valid``
     - proved equivalent
     - It differs only while ``reset_d2`` is high. The joiner can then take
       a fragment, load the match stage and raise ``link_valid`` in the
       first reset cycle, when the buffer manager is in reset with it and
       may read a link entry in one copy alone. We split the claim
       at the ports of the three clk_d2 units that see this, all on
       ``reset_d2``. ``reorder_mutant`` holds the real and the mutated
       tracker on the same inputs: every port must agree in every cycle,
       except ``released`` (only with ``release_valid``) and the link request
       (only outside reset, and its chunks in the first reset cycle of a
       waiting request). ``buffer_link`` feeds two buffer managers link
       requests that differ that way, and ``reassembly_reset`` feeds two
       reassemblers read ports that differ while reset is high. All three
       end with PASS in ``make formal-mutants``, and their bad twins fail in
       ``make formal-mutants-bad``.
   * - ``rra_buffer.sv:310``, ``link_state[0]`` stuck at 1 where the
       fragment link's rewrite step holds its state
     - caught by link_rewrite
     - A rewrite that has to wait for the link SRAM then moves to the
       unused state 3, which never writes and never raises ``link_ready``,
       so the joiner and then the input stop. The runs before link_rewrite
       never had a rewrite meet a chunk lookup, a write-side entry or a held
       entry. On a copy of the RTL with this change, link_rewrite stops at
       the third link of its second part, whose rewrite meets a lookup, and
       the bench's watchdog fails the run.
   * - ``rra_reassembly.sv:155``, ``state == IDLE`` stuck at 0 in
       ``read_ready``
     - proved equivalent
     - The funnel is cleared in IDLE and DRAIN, and IDLE follows only DRAIN
       or reset, so ``funnel_count <= 16`` already holds in IDLE. That
       invariant is proved on the real module from the first reset on, and
       the real and mutated modules are also proved to give equal outputs
       in every cycle.
   * - ``rra_reorder.sv:282``, ``!record_free_available`` stuck at 1 in
       ``records_needed``
     - no test, not proved
     - The request then stays up after a place has come back, until the
       refused arrival's next update. It can force a release only when
       ``records_wait`` is clear and the sweep meets a session with held
       frames in those cycles. After a forced release the refused arrival is
       taken again during or right after the forced walk, before the tracker
       has been quiet for three cycles, and ``records_wait`` is still set
       then. When a timeout flush gives the place back, the arrival did find
       every place taken, so the ports allow a forced release either way.
       That leaves an arrival refused just behind a walk that has not yet
       given back the places it released. Behind a full buffer the tracker
       gets zero-length MPDUs 8 clk_d2 cycles apart, while a hole-filler's
       walk releases its first held record 4 cycles after its update. The
       closest case is a move past the window. SN 43 takes the last place on
       a session that holds only SN 12 behind head 11, and its drain releases
       the record of SN 12 7 cycles after the move. SN 13 of another session,
       the next MPDU, has its update in the first cycle in which that record
       is free again, one cycle too late to be refused. We found no port
       conflict that takes this cycle back, and every run passes on a copy of
       the RTL with this change.

``make formal-mutants`` (``mk/formal.mk``) runs the proofs with SymbiYosys
and fails unless each ends with PASS. Every engine used proves without a
depth bound: the abc pdr engine, k-induction with smtbmc and Yices, and
register correspondence with ABC (``scorr -c`` then ``dprove``).
``tests/formal/mutate.py`` writes the mutated copies into the build folder,
so the RTL is never edited. The miters hold the real and the mutated module
on the same inputs, with reset free, and start from all registers at zero,
as the sign-off command's own proof does. The invariant starts from any
state. ``make formal-mutants-bad`` runs each proof on a bad input and passes
only when every one fails. The times are the elapsed clock times that
SymbiYosys reports, with one core for each proof and two for k-induction,
whose base case and step run side by side.

The three proofs for the tracker's reset mutant read each unit whole, with
its macros and clock gates. ``tests/formal/ungate.py`` moves every flop
behind a clock gate to an enable on ``clk``, which is what the gate does for
an enable that settles before the clock edge, and ``scan_en`` is tied low.
Each macro gives a free read word in each copy. The copies must write alike
in every cycle, reset included, and they read the same word only when both
read the same address in the cycle before, because a macro leaves its output
unknown after a cycle without an access (``tests/formal/sram_pair.sv``). The
two trackers must read alike as well, and share the read word after each
access. Each
proof assumes at its inputs only what the proof of the unit that drives them
asserts, for example that the tracker holds a link request until
``link_ready`` and the buffer manager holds a stored record until
``stored_ready``. The output port then gets equal frame signals in every
cycle and equal ``frame_data`` whenever ``frame_valid`` is high. Its register
shows other data only on ``out_tdata`` while ``out_tvalid`` is low, where the
interface leaves ``out_tdata`` undefined. That last step is read from the RTL,
not proved. The tracker's own concurrent assertions are left out of the
copies, since ``read_slang`` can't read them.

pdr and register correspondence did not decide the tracker and buffer
manager miters, because there the two copies are equal only where the reset
difference is not read. We write these conditions into the miters as
assertions, which makes the claim inductive, and k-induction then proves it
at depth 1 for the tracker and depth 2 for the buffer manager. In the buffer
manager, a link request in reset can start a chunk read in one copy alone.
It leaves its chunk, beat count and link entry in the read engine, but reset
clears ``active`` and ``return_valid``, and those registers are compared only
under these flags. In the tracker, the mutated joiner writes entries that
reset leaves invalid, and loads the match stage and the release record,
which reset leaves empty. The entries are compared only while valid, the
match stage only outside the cycle after reset, and the release record only
with ``release_valid``. Every other register must be equal in every cycle. A
few facts of one copy are asserted as well, for example that an update or a
PN read follows an access of the session macro, so that its read word is
shared. Every one of these assertions is proved along with the ports, so
none of them is assumed.

For the tracker, ``tests/formal/share.py`` lets the mutant read the real
tracker's flop wherever the two must be equal, and asserts that both load
the same value into it in every cycle. The copies start equal and that
assertion keeps them equal, so the shared model behaves as the miter does,
while the solver sees one copy of that logic. Without this step, k-induction
at depth 2 did not end within 1,200 s. The bad twin ``match_shared`` also
shares the match record, and fails in its first cycle, with reset high and
a fragment waiting.

.. list-table:: Mutant proofs
   :header-rows: 1
   :widths: 30 40 12 18

   * - Proof
     - Claim
     - Result
     - Time
   * - ``reassembly_idle``, task idle
     - ``funnel_count <= 16`` in IDLE
     - PASS
     - 2 s
   * - ``reassembly_mutant``, task idle_0
     - real and mutated reassembler give equal outputs
     - PASS
     - 313 s alone, 570 s beside other runs
   * - ``fragments_mutant``, task reset_1
     - joiner outputs equal with reset low
     - PASS
     - 137 s
   * - ``reassembly_idle``, task bad
     - no byte stays in the funnel in PLAIN (false)
     - FAIL
     - 3 s
   * - ``reassembly_mutant``, task idle_1
     - the same term stuck at 1 is equivalent (false)
     - FAIL
     - 18 s
   * - ``reorder_mutant``, task reset_1
     - real and mutated tracker agree at every port
     - PASS with k-induction at depth 1 on the shared model. Undecided
       with pdr and with ABC ``scorr -c``, which with the register
       assertions merged 78 of 10,322 registers.
     - 347 s. pdr stopped at 2,400 s, ``scorr -c`` at 900 s. With the
       assertions, pdr stopped at 660 s and ``scorr -c`` ended at 722 s.
   * - ``buffer_link``, task link
     - buffer managers agree at every port in every cycle, reset included,
       with the link requests of the two trackers
     - PASS with k-induction at depth 2. Undecided with pdr, and with
       ``scorr -c`` (142 of 1,935 registers merged) then ``dprove``.
     - 37 s. pdr stopped at 2,400 s, ``dprove`` gave up at 159 s.
   * - ``reassembly_reset``, task ready
     - reassemblers agree with the read ports of the two buffer managers
     - undecided with pdr. On the same model, ``scorr -c`` under the
       miter's assumptions merges every register pair and leaves the
       property outputs constant, and ``dprove`` then gives PASS
       (``make formal-mutants``).
     - pdr stopped at 1,800 s, ``scorr -c`` 5 s
   * - ``fragments_mutant``, task reset_0
     - the same term stuck at 0 is equivalent (false)
     - FAIL
     - 4 s
   * - ``reorder_mutant``, task reset_0
     - the same term stuck at 0 is equivalent (false)
     - FAIL with k-induction (base case), and with pdr
     - 32 s, 166 s
   * - ``reorder_mutant``, task match_shared
     - the match record can be shared between the copies too (false)
     - FAIL with k-induction (base case)
     - 28 s
   * - ``buffer_link``, task link_read_alike
     - the chunk link SRAM's enables agree during reset too (false: a link
       request in reset starts a lookup in one copy alone)
     - FAIL with k-induction (base case)
     - 9 s
   * - ``reassembly_reset``, task ready_free
     - reassemblers agree with a free read request ready (false)
     - FAIL with pdr, and with ``scorr -c`` then ``dprove`` (``make formal-mutants-bad``)
     - 11 s, 7 s

The fourth survivor of the run before, ``output_empty`` stuck at 1, is
caught by the bench's check of the wait between forced releases.

Other draws
~~~~~~~~~~~

The sign-off command draws its mutants from a seed. With seeds 11, 23 and
37 (``signoff run signoff/gmundena_rra.toml --only mutants --seed N``) the
bench of run r13 caught 25, 24 and 24 of 30 over all modules, under the bar
of 85%, so the default draw's 29 of 30 overstated it. The tables, headers,
forced_gaps, held and joiner cases and the new parts of the resets and
timeout runs answer those survivors. The draws depend on the RTL only, so
they are the same mutants before and after. The "after" figures were
measured again on the RTL with the fixed fragment joiner (commit 9bc6964,
runs/r14/rtl_mutants_*.txt), with the same survivors.

.. list-table:: Mutants caught
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Seed
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - 11
     - 25 of 30
     - 28 of 30
     - 20 of 20
     - 20 of 20
   * - 23
     - 24 of 30
     - 30 of 30
     - 17 of 20
     - 19 of 20
   * - 37
     - 24 of 30
     - 29 of 30
     - 18 of 20
     - 18 of 20
   * - default
     - 29 of 30
     - 29 of 30
     - 18 of 20
     - 18 of 20

On the RTL with the receive-path mends and the link_rewrite case, the
default draw caught 29 of 30 and 18 of 20, seed 11 28 of 30 and 20 of 20,
and seeds 23 and 37 29 of 30 and 18 of 20 each
(runs/r20/rtl_signoff_final.txt). The draws moved where the RTL moved. These
survivors of the seeded draws have no better test yet:

* seed 11: the clock of the gate of the cipher's output queue entry 0
  inverted (rra_clock_gate.sv:10), and bit 0 of a beyond-window arrival's
  release mask stuck at 0 (rra_reorder_window.sv:129)
* seed 23: bit 22 of ``retiring[touch_index] <= 1'b0`` stuck at 1
  (rra_reorder_sessions.sv:202), ``forwarded`` stuck at 0 in
  rra_reorder.sv:545, and the early PN port condition stuck at 0 in
  rra_reorder.sv:354
* seed 37: bit 15 of ``~window`` stuck at 0 in rra_reorder_window.sv:41,
  and ``~blocked`` stuck at 1 in rra_regs.sv:163

.. list-table:: Survivors of the earlier draws and the test that catches them
   :header-rows: 1
   :widths: 46 54

   * - Mutant
     - Caught by
   * - ``rra_parser_header.sv:128``, the 30-byte case of the security header
       offset (seed 11)
     - headers, the ExtIV clear frames of the 30-byte layouts
   * - ``rra_clocks.sv:81``, the ``div_seen`` clear at the start of reset
       stuck at 0 (seed 11)
     - resets, the reset without a ``div_sync`` pulse
   * - ``rra_cipher.sv:51``, ``key_valid[19]`` stuck at 1 (seed 11)
     - tables, the unwritten key slots
   * - ``rra_station_table.sv:82``, ``valid[6]`` stuck at 1 in the lookup,
       and ``:216``, one entry's delete decode (seeds 23 and 37)
     - tables, the deleted entries looked up
   * - ``rra_reorder_fragments.sv:236`` and ``:52``, the joiner's opening
       order (seeds 23 and 37)
     - joiner
   * - ``rra_reorder_window.sv:51``, one term of the gap count inverted
       (seed 23)
     - forced_gaps, the skips over 16 to 31 slots (the block stops at a
       skip of 0 or skips past the held frame)
   * - ``rra_reorder_records.sv:73``, a head chunk bit of record 28, and
       ``:51``, the ``used`` bit of record 31 (seeds 23 and 37)
     - held
   * - ``gmundena_rra.sv:247``, ``reassembly_idle`` stuck at 1 (seed 23)
     - forced_gaps, the forced run that ends in a REPLAY
   * - ``rra_reorder_sessions.sv:202``, the ``retiring`` clear of session 22
       on every allocation (seed 23)
     - timeout, the session allocated after the flush walk
   * - ``rra_reorder_sessions.sv:229`` to ``:231``, the idle age of one
       session (seeds 23 and 37)
     - timeout, all 32 sessions flushed
   * - ``rra_cipher_ctrl.sv:246``, the decrypt flag of cipher slot 1
       (seed 37)
     - tables, unkeyed frames back to back with clear frames
   * - ``rra_reorder_sessions.sv:230``, the idle age of session 30
       counting in every cycle but a tick (seed 37)
     - timeout, session 30 kept busy (SN 102 leaves flushed ahead of
       SN 101)

These still survive, none with a proof:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Why no run catches it
   * - ``rra_clock_gate.sv:10``, the clock of the gate of entry 0 of the
       cipher's output queue inverted (seed 11)
     - The sign-off command names the clock net after header word 0 of
       cipher slot 0, but the netlist inverts it only at the gate of
       ``g_entry[0]`` in ``rra_cipher_ctrl``. Entry 0 then loads at the
       falling clk_core edge in the middle of its write cycle, with the
       enable and data that it would load at the next rising edge, so it
       differs only in that half cycle. Its one reader is the crossing
       register, which loads an entry only once ``entry_ready`` has been set
       at that rising edge, and an entry is written once between its
       allocation and its pop. A zero-delay simulation therefore can't show
       the change. In silicon it is a half-cycle path from the CTR engine's
       plaintext into entry 0, which only static timing of the mutated
       netlist would flag. We read this from the RTL, and it is not proved.
   * - ``rra_reorder_window.sv:129``, bit 0 of the release mask of a
       beyond-window arrival stuck at 0 (seed 11)
     - Bit 0 is set only while a frame waits at the head for its drain. A
       drain goes ahead of an arrival, so an arrival meets that window only
       when it waits in the match stage while a forced skip of its session
       issues, and then issues in the next cycle with the release engine
       idle. A refused arrival can't be that arrival, because it issues only
       once the drain's walk has freed a record. A buffer short of room
       stores no arrival until the forced frames have left, so the arrival
       must have been stored already and reach the match stage in one of two
       cycles. The top-level bench could only sweep it across that cycle,
       with a full buffer for every try, which takes far longer than a run
       may. The reorder unit testbench does not catch it either (seeds 1 to
       12 pass on the mutated copy).
   * - ``rra_reorder_window.sv:41``, bit 15 of ``~window`` stuck at 0 in the
       gap count (seed 37)
     - A skip over 16 or more slots is done as two or three forced skips of
       at most 15, and the drain of the last releases the same run. The
       frame that needs room holds back every later frame, so no arrival
       falls between the skips, and the output is the same.
   * - ``rra_reorder.sv:545``, the write-back forward of word 0 stuck at 0
       (control, seed 23)
     - It needs two updates of one session in consecutive cycles, a drain,
       forced skip or timeout flush followed by an arrival that waited in
       the match stage. No run aims at that cycle.
   * - ``rra_reorder.sv:354``, the early word 1 read stuck at 0 (control,
       seed 23)
     - The release engine then reads word 1 itself, two cycles later, and
       every release keeps its content and order. Only the release latency
       grows, and its bound is counted from the verify strobe, which the
       top-level bench can't see at the pins.
   * - ``rra_reorder_sessions.sv:202``, the ``retiring`` clear of session 22
       on every allocation (seed 23)
     - An allocation during session 22's flush walk makes a walk that
       waits behind it, so no arrival issues again before the walk frees
       session 22. The sweep can then flush the free session once more,
       which releases nothing. That second walk would free a session that
       an arrival took right behind its flush, and no run aims at that.
   * - ``rra_regs.sv:163``, ``~blocked`` stuck at 1 (control, seed 37)
     - A write is held only while a key or station command is busy. A
       station command waits at most 7 clk_d4 cycles for a lookup, so it is
       busy for at most about 13 clk_d4 cycles (54 ns) after the write that
       starts it, and a key command for a few clk_d2 cycles. Under the
       one-transaction rule of :doc:`interface` the next access reaches the
       bank at least about 11 ring_clk cycles (110 ns) later, even when the
       master sends it in the cycle after the packet returns, because the
       node takes two cycles to see the acknowledge, three to send the
       packet on and four to take the next one. In the ring run accesses are
       at least 14 ring_clk cycles apart. No access within the interface's
       rules meets a busy command, so the mutant changes no port. A faster
       ring_clk or a second packet in flight would show it. We read this
       from the RTL, and it is not proved.

Report scripts
--------------

The scripts under ``scripts/`` measure the targets that the sign-off command
does not, on an OpenROAD database: ``crossing_slack.tcl`` (worst setup and
hold slack of each crossing direction, SS and FF each in its own session),
``clock_latency.tcl`` (sink latency per clock, insertion against the targets,
the skew inside each domain over its registers and SRAM clock pins, and the
skew at the crossing registers), ``timing_corner.tcl`` (worst and
total slack by clock at one corner), ``utilization.tcl`` (aspect ratio and
placed utilization), ``slvt_share.tcl`` and ``instance_count.tcl``. Each
prints a ``FAIL`` line for every miss and ends with the verdict line
``NAME: PASS`` or ``NAME: FAIL``, with a non-zero exit on FAIL. A script that
cannot measure, for example without a database, stops with an error and
fails too. ``TIMING_ODB`` names the database, and ``TIMING_CASE`` names a
Tcl file from ``tests/cases`` that is sourced after the design is loaded, to
spoil it.

``make report-checks-bad`` (``mk/reportcheck.mk``) runs each script on the
placed database (3_place.odb) with its bad input from ``tests/cases`` and
passes only if every one fails, with the verdict ``NAME: FAIL`` as its last
line and the expected ``FAIL`` line in its log.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Script
     - Bad input
     - Expected failure
   * - crossing_slack
     - ``divided_clock_late_bad.tcl``: ideal clocks, clk_d2 and clk_d4
       320 ps late
     - negative SS hold slack clk_core to clk_d2
   * - clock_latency
     - ``crossing_false_path_bad.tcl``: a false path to clk_d2
     - no timed path clk_core to clk_d2
   * - clock_latency
     - ``clock_latency_r11.txt``: run r11's clk_d2 arrivals, read in place
       of a database (``CLOCK_LATENCY_FIGURES``)
     - clk_d2 skew 80.7 ps over 80, its SRAM clock pins counted
   * - timing_corner
     - ``divided_clock_late_bad.tcl``
     - negative clk_d2 hold WNS
   * - utilization
     - ``utilization_bad.tcl``: the core cut to four fifths of its height
     - placed utilization off target
   * - slvt_share
     - ``slvt_share_bad.tcl``: every RVT cell swapped for its SLVT twin
     - SLVT share over 35%
   * - instance_count
     - ``instance_count_bad.tcl``: 60,000 buffers added
     - instance count over 55,000

On run r09's placed database every one of the six failed as it must, with
its expected ``FAIL`` line (``runs/r09/report_checks_bad.txt``).

Cipher unit testbench
---------------------

``make unit-cipher`` runs the cipher alone in Verilator on the
parser-to-cipher word stream and checks every block that it sends to the
buffer. The cases and the bench are described in the cipher unit document
(Verification). tests/unit/cipher/make_vectors.py builds the frame record
from named fields and stops when their names and widths differ from
``frame_t`` in the package, and make reruns it when the package changes. The
known-answer case is kept in tests/cases, and make stops when the
generator's copy of it differs (``make cipher-known`` rewrites it).

Besides the two IEEE vectors, the known-answer case holds four frames whose
nonce and AAD we build from their MAC headers as the Multi-link devices and
MPDU handling sections of :doc:`interface` give them:

* a multi-link uplink QoS data frame with CCMP-256, nonce and AAD from the
  MLD addresses and address 3 replaced by AP_MLD_ADDRESS, station 42 and key
  generation 1
* the same frame with the link addresses in its nonce and AAD, which must
  give MIC_FAIL
* a multi-link downlink fragment with GCMP-128, station 63, address 3 kept
* a group frame from the AP with GCMP-256 and the header addresses, on key
  index 0 (group key base 63 plus key ID 1)

.. list-table:: Cipher unit results, RTL with the 64-entry table and MLD support
   :header-rows: 1
   :widths: 24 16 60

   * - Case
     - Blocks
     - Result
   * - cipher_known
     - 32
     - pass
   * - cipher_random
     - 7,086
     - pass
   * - cipher_sustained_128
     - 1,152
     - pass, 19.904 clk_core cycles a block
   * - cipher_sustained_256
     - 1,152
     - pass, 27.848 clk_core cycles a block

The vectors written before ``frame_t`` gained ``key_generation`` and lost a
station bit failed on this RTL with 8 errors in cipher_known, because
``body_len`` had moved down one bit and every body length read twice its
value. A flipped byte in an expected block of the known case gives one error
and FAIL, and the same edit in tests/cases stops make at the comparison.

Scan shift simulation
---------------------

The flow stitches nine scan chains after the first global placement. Chains 0
to 7 hold the clk_core, clk_d2 and clk_d4 registers and shift on clk_core,
because test_mode opens the divider gates. Chain 8 holds the ring_clk
registers and shifts on ring_clk. A DLLx1 lockup latch sits wherever a chain
changes clock tree, except in front of the divider counter, whose clock comes
first (:doc:`units/physical`); the global-route repair takes that one out, so
the placed database of the table below still has it. Every register is an SDFHx1, which has only QN, so each
stage inverts.

``make scan-shift`` writes the netlist of the placed database (the make
variable ``SCAN_ODB``, 3_place.odb by default) with OpenROAD and checks it in
Icarus Verilog. The script first traces each chain from its scan_in pin
through SI, QN, lockup latches, buffers, the delay cells of hold repair and
inverters to its scan_out pin,
which gives the chain's length and whether it inverts. It compares the length
with the flow's own stitch report. The testbench then holds test_mode and
scan_en at 1, runs clk_core and ring_clk in phase at 100 MHz and shifts the
same stream into all nine scan_in pins: a 0011 pattern longer than the longest
chain, a single one in as many zeros, and a short 0011 tail. A chain passes
when its scan_out repeats the stream after exactly the traced number of cycles
and with the traced polarity, and at no other shift. ``make scan-shift-final``
does the same on 6_final.odb; on the final databases of runs r10 and r11
all nine chains passed (``runs/r10/scan_shift_final.txt``,
``runs/r11/scan_shift_final.txt``).

The cell models come from the kit's typical Liberty files through Yosys
(read_liberty), for all three threshold voltages. Liberty gives no model for
the clock gate, so the testbench's ICGx2 model is used, and the SRAMs use
their testbench models. Decap and fill cells, which have no signal pin, get
empty modules. Every flop and latch gets 10 ps of clock-to-output
delay. Without it, a register on a deeper clock buffer would take the new
value of its neighbour in a zero-delay run, which matters once the clock tree
is in the netlist.

.. list-table:: Scan shift on 3_place.odb
   :header-rows: 1

   * - Chain
     - Clocks
     - Registers
     - Inverts
     - Lockups
     - Result
   * - 0
     - clk_d4, clk_core
     - 1800
     - no
     - 1
     - pass
   * - 1, 2
     - clk_core
     - 1800
     - no
     - 0
     - pass
   * - 3
     - clk_core, clk_d2
     - 1800
     - no
     - 1
     - pass
   * - 4 to 6
     - clk_d2
     - 1800
     - no
     - 0
     - pass
   * - 7
     - clk_d2
     - 1801
     - yes
     - 0
     - pass
   * - 8
     - ring_clk
     - 116
     - no
     - 0
     - pass

``make scan-shift-bad`` cuts chain 4 in its middle (tests/cases holds the
script that ties one register's SI to scan_en) and must see the check fail.

The run has no timing, so it says nothing about hold on the shift paths,
which static timing covers in the scan shift mode. It leaves out capture and
any test pattern for faults, and it shifts only from the scan pins with the
functional inputs held at 0.

Four-state reset run
--------------------

``make reset-xcheck`` runs the RTL from an all-unknown start in Icarus
Verilog. rst_n and ring_rst_n are held low for 64 clk_core cycles with a
div_sync pulse in the middle, then released, and the design idles for 200
clk_core cycles with in_tvalid low and out_tready high. Over the next 64
cycles none of these outputs may be unknown: in_tready, out_tvalid,
out_tlast, out_tuser, out_tkeep, ring_out_valid and scan_out, and
ring_out_data while ring_out_valid is high. The testbench is
tests/xcheck/reset_xcheck_tb.sv.

Icarus 13 cannot read the RTL directly. It rejects concurrent assertions with
disable iff and implication, and assignment patterns keyed by member name
(``'{kind: ..., data: ...}``), whatever the -g flags. It also stops with an
internal assertion on a member of an element of an unpacked struct array
(``desc[s].body_len``). The script therefore elaborates the RTL with Yosys
(read_slang with assertions ignored, then proc) and runs the Verilog that
Yosys writes. In that form an if statement becomes a multiplexer, so an
unknown condition gives an unknown result where the RTL would take the else
branch. The run can only be stricter than the RTL, never looser.

``make reset-xcheck-bad`` applies tests/cases/reset_xcheck_undriven.patch to a
copy of the RTL, which leaves scan_out undriven, and must see scan_out
reported as unknown.

The run passes on the RTL of 44e426c, with every control output known
after reset. It does not cover a reset of one domain alone or a reset in
mid-traffic, which the testbench covers.

Spacing at line ends
--------------------

``make metal-gaps`` (``scripts/metal_gaps.py``) measures the spacing of M1,
M2, M3 and M8 over the whole die of the final GDS. Sign-off's ``drc`` runs
the flow's KLayout deck on a sample of 10 um windows, and that deck's tip
rules drop a marker that touches an edge of the length that the rule is for,
so a line end 18 nm from a long side passes it. The script takes every pair
of facing edges on the merged shapes and holds the gap to the rule that the
two edge lengths select in the ASAP7 design rule manual (Table 3.12.1 for
M1 to M3, Table 3.18.1 for M8). Edges that overlap in projection take the
side and tip rules, and the others the corner-to-corner rule.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Rule
     - Edge lengths
     - Spacing
   * - Mx.S.1
     - both over 36 nm
     - 18 nm
   * - Mx.S.2
     - one at most 36 nm, the other over 36 nm
     - 25 nm
   * - Mx.S.3
     - both 24 to 36 nm
     - 27 nm
   * - Mx.S.4, Mx.S.5
     - both under 24 nm, or one under 24 nm and one 24 to 36 nm
     - 31 nm
   * - Mx.S.6
     - corner to corner, no common projection
     - 20 nm
   * - M8.S.1, S.2, S.3
     - both at least 80 nm, one under 80 nm, both under 80 nm
     - 40, 43, 46 nm

Here Mx is M1, M2 or M3. A gap that also appears in one cell's own layout,
measured on the cell alone and placed as in the die, is the kit's cell
layout and is listed apart without a verdict. Every other gap under its
rule fails the check. The report gives each broken rule's count, smallest
gap and first places, and tells the gaps that a routing shape (a wire, a
via or its pad) takes part in from those that the kit's cells make side by
side as placed, which the same measurement of the cells alone also finds. M4 to M7 are left out because their
spacing rules do not depend on edge length. So are M8.S.4 to M8.S.8, which
set spacing by wire width. A GDS without one of the four layers, or with a
layer that has no shapes, stops the script with an error.

``make metal-gaps-bad`` writes two layouts with tests/cases/metal_gaps_case.py.
In one, each of the 21 rules has a pair 1 nm under its spacing (the M1 to
M3 corner pairs at 18.4 nm on a diagonal and 19 nm level in x), and in the
other each pair sits exactly at its spacing. The check must fail on the
first with every rule named and pass on the second. The first also holds
two cells side by side whose M1 shapes are 24 nm apart tip to side, which
must count as a gap between placed cells, and both hold a cell with an
18 nm tip-to-side gap in its own M1, which must not count.
``make metal-gaps-stock`` builds the flow's stock ASAP7 block, gcd, with its
own settings and measures it the same way, to show which gaps the router
leaves in a stock block. ``make tech-lef-bad`` runs the generator of the
technology LEF with the manual's tip rule (``flow/tech_lef.py``, for
routing trials) on a copy of the kit's LEF without
M1's tip-to-tip keep-out, and it must stop without writing a LEF. It runs
in CI beside ``make metal-gaps-bad`` and ``make eco-corner-case``.

The ECO route (``flow/eco_route.py``) checks corner spacing between the nets
it routes and the nets it holds, which the router does not check. Both
sides' shapes are read from a DEF, so that the patches the router adds for
minimum area and step are counted, which the database's wire path
iterator leaves out. ``make eco-corner-case`` runs
tests/cases/eco_corner_case.py, which takes the check's functions out of
the script and runs them on twelve drawn pairs, among them shapes that meet
at one line 18 nm apart, which the router's checker counts as a corner
pair. It also checks that each keep-out is the 20 nm square from the held
corner toward the routed one. Both tests run in CI. The patch reading has
no drawn case; on run r29's clock-routed database it named the one pair,
two patches 18 nm apart in x and 8 nm in y, that the router's checker
reports there.

Known gaps
----------

These weaknesses are known and not covered by a check:

* A rekey that meets reordering is timing dependent. An old-key frame that
  fills the hole in front of held new-key frames makes them REPLAY, unless
  the next new-key arrival issues within the few cycles of the release
  walk, and then they are delivered. :doc:`interface` does not state the
  outcome. The reorder unit bench changes key 3's generation on about 4% of
  its frames, sometimes on consecutive sequence numbers, more often than
  the interface's rule of one key change per session timeout allows, so it
  checks those outcomes only against the design's own rule.
* The ring run checks the error bit of an access to an unknown address but
  not that such a read returns 0.
* FRAMES_STORED counts when the buffer hands the stored record on, so a read
  during traffic can trail the input by a frame. The interface does not say
  when it counts.
* The pipeline model in model/murphi has no idle ages, so it cannot show a
  sweep meeting an arrival in the cycle the arrival issues, and neither
  model holds fragments or the wait after a discard for room.
* In the timeout run a frame that a hole-filler releases but that wrongly
  carries ``flushed`` passes, because the flag is left free where the
  interface allows either outcome, and only the timing rule applies.
* The sign-off command's own bench build does not stop on the release
  queue's size guard for more than 32 sessions (its design check does).
