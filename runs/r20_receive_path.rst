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
