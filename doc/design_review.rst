Design review
=============

Before any design work the plan was reviewed by engineers who had no part in
it and who read only the requirements and the plan. They worked concrete
cases through it step by step, recomputed its budgets, and reported only
faults that they could show with a failing case. The plan was then fixed, and
:doc:`specification` carries every fix below.

The review found these sound: the port budgets (0.733 ns inside the block for
the output, 2.29 ns for the input, 0.49 ns for ``div_sync``), the core size,
the pins on each edge, the fit of the macros and channels, the cell total
with the cipher near half of it, and the two-stage AES round and 8-bit GHASH
digit against the 960 MHz period.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A CCMP MPDU needs its payload length in B0 before the first payload
       block, but the input gave the length only at ``in_tlast``. The cipher
       had to stall the input for good or lose the plaintext for the MIC.
     - high
     - Every MPDU starts with a 32-bit receive descriptor that carries its
       length.
     - ``test=security`` (CCMP frames of several lengths decrypt and verify),
       ``test=errors`` (a descriptor length that disagrees with ``in_tlast``
       gives LENGTH_ERROR)
   * - DR2
     - One session loses SN 100, SN 101 to 110 are held in 240 of the 256
       chunks, and SN 111 finds no room. The buffer stops the cipher and the
       input, and the retransmitted SN 100 is stuck behind SN 111. The link
       stops until the timeout.
     - high
     - Chunks are reserved from the descriptor length when a frame starts.
       When they don't fit, held frames are released one session at a time,
       from the first held frame up to the next gap, with the "forced" flag
       and a counter, until they do.
     - ``make model`` (message model with a buffer small enough to fill),
       ``test=forced`` (buffer filled behind a hole, forced release, no
       deadlock, every chunk free at the end)
   * - DR3
     - In a BSS of 16 stations, a direct-mapped 128-entry table collides in
       62% of cases. Looking stations up by transmitter gives an AP's
       downlink to clients A and B one key and one session for (AP, TID 0),
       so their separate sequence numbers flush each other.
     - high
     - The station is the peer that is not the AP, chosen by the DS bits,
       and the session key carries a direction bit. The table has 32 buckets
       of 4 ways, probed while the header streams in.
     - ``test=ap_downlink`` (AP downlink to two clients on one TID with
       different keys and sequence numbers, four stations in one bucket, a
       fifth refused with STATION_STATUS bit 9 and the refusal counter)
   * - DR4
     - With back-to-back 1,500-byte CCMP MPDUs, the next header reaches the
       cipher 114 to 144 clk_core cycles after the current payload's last
       word, and nothing queues payload ahead of the cipher. Throughput is 21.0
       to 21.4 cycles a block (29.2 to 29.6 with 256-bit keys). The target
       also counted 94 blocks as 93.75.
     - high
     - A 36-word payload FIFO (8 blocks and the MIC) sits at the cipher input
       on clk_core and is in the cell plan. The figure counts
       ceil(length/16) blocks a frame.
     - ``test=workload``, ``cycles_per_block_128`` at most 20 and
       ``cycles_per_block_256`` at most 28
   * - DR5
     - Frame F1 (key 3) runs its payload in slot 0 while F2 (key 7) runs its
       header blocks in slot 1. With one key register, one of them computes
       under the wrong key and fails its MIC.
     - medium
     - The key schedule has one 256-bit key register for each slot.
     - ``test=workload`` and ``test=security`` (alternating stations with
       different keys and suites, back to back)
   * - DR6
     - ``rst_n`` low with ``div_sync`` arriving after it, or a reset that
       stops the divider: clk_d2 and clk_d4 get no edges, their synchronous
       resets never act, ``in_tready`` stays high and words are lost.
     - high
     - The divider is never reset. The synchronous domains stay in reset
       until a ``div_sync`` has been seen during the current reset.
     - ``test=resets`` (``rst_n`` alone in mid-traffic, with ``div_sync``
       before and after the start of the reset, and an access in the first
       cycle after it ends), four-state reset simulation in Icarus from X
   * - DR7
     - A ``div_sync`` while running forces phase 0 where phase 3 was due.
       clk_d4 gets a 3.125 ns cycle, and the word that the cipher captures
       from the parser in phase 3 is lost.
     - high
     - ``div_sync`` realigns the divider only while ``rst_n`` is asserted.
     - ``test=div_sync`` (pulses in mid-traffic at every phase, output
       unchanged)
   * - DR8
     - The idle sweep frees session S in the cycle in which an arrival X
       matches S on its still-set valid bit. X sets its held bit in a freed
       session, and its chunks are listed nowhere. About eleven such leaks
       fill the buffer for good.
     - high
     - Timeout flushes and forced releases are operations of the update
       pipeline. A timeout flush sets a retiring bit, an arrival that matches
       a retiring session waits, and the session is freed only when the
       flush's walk ends.
     - ``make model`` (pipeline model with the sweep and an arrival meeting
       on one session), ``test=timeout`` (sweep and arrival in the same
       cycle, then the free count)
   * - DR9
     - A ring read of a clk_d2 counter while ``rst_n`` is low and
       ``ring_rst_n`` high never gets its acknowledge, and the ring waits or
       returns stale data.
     - medium
     - A reset flag synchronized into ring_clk makes the node answer at once
       with the error bit. The register bank ignores requests until two
       clk_d2 cycles after its reset ends.
     - ``test=ring`` and ``test=resets`` (reads and writes during ``rst_n``
       and in the first cycle after it ends)
   * - DR10
     - With the divider flops counted as clk_core sinks, crossing registers
       at 385 ps and 80 ps of skew force the divider to 305 ps or later, and
       the divided clocks can't arrive before 425 ps. Phase enables decoded
       from an early divider would miss hold at the crossing registers by
       about 300 ps.
     - high
     - The divider sits on a dedicated early branch and is kept out of
       clk_core's skew and insertion figures, with the reason written. The
       crossing enables come from a second phase counter on the ordinary
       leaf, and the first ``div_sync`` register sits on that leaf.
     - flow clock-tree reports: sink-latency per clock (divider branch,
       leaves, crossing registers) and the crossing table at SS and FF
   * - DR11
     - Every session update needed both session words, and the session and
       slot macros are single-port, so back-to-back updates of one session
       were impossible. The release count also began in clk_d2 and ignored
       the crossing wait, giving 11.5 to 12 cycles.
     - medium
     - Word 0 holds the head sequence number, held bitmap and state, and
       word 1 the last PN and fragment state. An update reads and writes
       word 0 only, so a session takes an update every second cycle. Results
       cross on every even phase, the hole-filler carries its own chunk head
       and PN, and the latency counts from the verify strobe.
     - ``test=reorder`` (assertions: window advance in one clk_d2 cycle,
       release within 11 clk_d2 cycles for a hole-filler verified at each
       clk_core phase), ``make model`` (pipeline model with back-to-back
       updates of one session)
   * - DR12
     - A short hole-filling MPDU verified while the output streams a
       1,500-byte frame can't meet 11 cycles.
     - low
     - None in the design. The bound holds with the output idle and
       ``out_tready`` high, and the specification says so.
     - release-latency assertion with its condition, ``test=backpressure``
       (busy output, released frames still leave in order)
