r20: receive-path faults mended, and the layout again
=====================================================

Five faults of the receive path broke rules of the specification or of
IEEE Std 802.11-2020 on legal input. Each got a bench case that fails on the
RTL of 839aa30 and passes after the mend, and the mends brought three more
to light, which were mended the same way. Run r20 then took the mended RTL
and the new tree stage (run r19) through the flow from synthesis.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - fault
     - cause
     - mend
     - case, before and after
   * - control frames taken for fragments
     - the parser read the fragment number and More Fragments of every
       frame type, so a compressed Block Ack whose bitmap byte 22 had a
       nonzero low nibble went to the fragment joiner and was dropped
     - a control frame (type 1) carries fragment number 0, More Fragments 0
       and sn 0 (rtl/rra_parser_header.sv); the status word table says so
     - ``control`` (errors run): FRAGMENT_ERROR length 0, then CLEAR
       length 4 with bytes 24 to 27
   * - one lack of room discarded several partial MSDUs
     - the joiner evicted its oldest entry in every cycle of
       ``force_needed``, and an eviction set no wait, so it went on until
       the reassembler had returned the chunks
     - an eviction sets the forced-release wait, shares it with the sweep,
       and starts only for want of chunks (rtl/rra_reorder.sv,
       rtl/rra_reorder_fragments.sv)
     - ``room`` (fragments run): five FRAGMENT_ERROR words and FREE_CHUNKS
       24 to 198, then one FRAGMENT_ERROR and three reassembled MSDUs
   * - an arrival at the start of its session's timeout flush was flushed
       with it
     - the sweep found a session due without seeing the arrival that issued
       for it in the same cycle, which read the retiring bit one edge early
     - no arrival issues in the cycle in which the sweep finds a session
       due, so the flush comes first (rtl/rra_reorder.sv,
       rtl/rra_reorder_sessions.sv)
     - ``timeout`` run, sweep and paired scan: a frame flushed 178 clk_core
       cycles after its last beat, then every step passes
   * - an output stall stopped the input after about eight MPDUs
     - release records had room only in a few registers between the
       tracker and the output
     - a release queue of 256 records in the unused rows of the slot and
       session macros, with SN and TID in each chunk link entry
       (rtl/rra_release_queue.sv, DR23)
     - ``backpressure`` run: input stopped after 8 of 40 MPDUs with
       FREE_CHUNKS 245, then all 40 taken (176 or 177 free) and 10 of 11
       1,500-byte MPDUs
   * - the release-latency assertion fired on legal input
     - the assertion held 4 cycles where a link write or a short first
       fragment legally took longer
     - the assertions hold the documented bounds (2 cycles without a bank
       read, 4, or 5 after a held first read) and leave reassembled
       records out (rtl/gmundena_rra.sv)
     - ``amsdu_latency`` (security run): assertion failure, then none
   * - release took 14 cycles after a short fragment
     - the fragment's link write and rewrite held the hole-filler's first
       chunk read for 4 cycles
     - the first read takes the chunk link SRAM ahead of link writes, a
       write that meets it waits one cycle in a register (rtl/rra_buffer.sv)
     - ``amsdu_latency``, short-fragment rounds: ``release_to_status_held``
       failed, then END to status beat 10 cycles
   * - a queued frame lost its SN and TID
     - the held link entry kept only the lower 16 bits, found when the two
       mends above met
     - the held entry keeps all 32 bits
     - ``room`` and ``backpressure``: tid 0 sn 0 on queued frames, then pass
   * - a long output stall forced a hole skip or discarded a partial MSDU
     - with the release queue the buffer can fill with released frames,
       and ``space_needed`` still started forced releases and discards for
       room, which freed nothing while the output was stalled (found by
       the review of the queue, DR24)
     - ``space_needed`` counts toward either only in a quiet cycle, with
       nothing in flight in the tracker, the queue empty and the
       reassembler and output idle (rtl/rra_reorder.sv)
     - ``backpressure``, hole and partial MSDU parts: SN 52 left with
       ``forced`` ahead of SN 51, and the partial MSDU as FRAGMENT_ERROR,
       then both leave as the documents say

Every run of the top bench passes on 44e426c with assertions on
(workload 19.99 and 27.92 clk_core cycles a block), and
``signoff run --only lock,design,bench,coverage,mutants`` passes on the
same RTL with 99.51% of lines, 98.65% of branches, 29 of 30 mutants and
17 of 20 in control logic (runs/r20/rtl_signoff.txt). One survivor was new,
the rewrite state of the buffer's fragment link held in an unused state
when its write must wait, and the link_rewrite case catches it. With that
case the default draw gives 29 of 30 and 18 of 20, and seeds 11, 23 and 37
give 28, 29 and 29 of 30, each over its bar
(runs/r20/rtl_signoff_final.txt). The formal mutant proofs
pass and each bad twin fails (runs/r20/formal_mutants.txt), after the
buffer miter took in the held link entry and the link tag, and its bad
twin changed: ``read_request_ready`` now agrees in reset too, so the twin
claims instead that the link SRAM enables agree there.

Layout
------

Run r20 was ``make flow`` in a clean clone of bb6a017, which holds every
mend above but the last, at 14 threads. It was stopped at the end of the
global-route repair, so that run r21 could start on the final RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - r18 (839aa30 RTL)
     - r20
   * - instances after the placement repair
     - 83,937
     - 85,936
   * - clk_core / clk_d2 / clk_d4 setup at placement
     - -6.1 / +30.5 / +77.1 ps
     - -6.2 / +97.1 / +118.8 ps
   * - setup after the tree
     - -41.8 / -13.2 / -6.1 ps
     - -5.8 / -1.7 / +9.1 ps
   * - setup after the global-route repair
     - +20.0 / +49.5 / +46.6 ps
     - +17.6 / +39.2 / +50.0 ps
   * - SLVT share after the global-route repair
     - 8.5%
     - 10.7%
   * - tree span with SRAMs, estimates, clk_core / clk_d2 / clk_d4
     - 73.2 / 79.6 / 34.3 ps (r19 stock)
     - 57.5 / 49.3 / 27.1 ps

On r20's own tree the lift took only 145 clk_d2 registers on 18 nets, and
the SRAMs sat at 462 to 478 ps against a clk_d2 mean of 462.3 ps. The
crossing skew clk_core to clk_d2 read 82.2 ps on the tree's estimates,
where r18's estimate-to-extraction differences (17.2 ps for clk_core,
43.8 ps for clk_d2) predict about 56 ps extracted. The early sign-off on
r20's placed database passed 5 of 5, and the floorplan check passed.

Run r21 took the final RTL (44e426c) the same way. At placement clk_core
read -4.1 ps, after the tree -36.4 ps, and after the global-route repair
+18.1, +21.3 and +30.7 ps for clk_core, clk_d2 and clk_d4, with no slew
violation, no overflow and 9.2% SLVT (runs/r21/stages.txt). The tree read
65.3, 50.4 and 25.8 ps of skew with the SRAMs counted and 55.4 ps at most
at the crossings, on estimates (runs/r21/cts_clock_latency.txt). The
lift took 594 clk_d2 registers on 72 nets. Hold read -29.4 ps at global
routing with both corners in one session, on the scan input of a read-queue
register of the buffer manager, which the scan-shift hold repair and the
ECO treat. Because ``make flow`` routes only on a passing verdict unless
``FLOW_ROUTE_ANYWAY=1`` is set (``make signoff`` sets it), the first
attempt stopped there, and the run went on from global routing with it.
The scan-shift hold repair then took shift hold from -34.7 to +4.3 ps.

Not run
-------

Neither run has a routed database at the end of this record, so the
extracted skew with the SRAMs counted, the crossing skews on the extraction
and the sign-off verdict are not measured. Run r21's detailed routing was
stopped by the end of the working time. Run r22 took r21's build on from
detailed routing to a final database and the sign-off
(:doc:`r22_routed_signoff`).
