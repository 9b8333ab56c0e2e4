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

Review of the implementation changes
------------------------------------

The implementation changed the plan in three places: the reorder tracker's
held-frame records, forced-release order, timeout age and fragment joiner,
the divider made of clock gates, and the mux that ``out_tready`` drives in
front of the output flops. These changes were reviewed in the same way,
against the requirements and the plan. The review found the ``out_tready``
path (about 0.67 ns left after uncertainty), the 3-bit timeout age, the
drain update against back-to-back arrivals and forced release in sweep order
against the DR2 case sound, and reported the faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR13
     - Under ``force_needed`` the fragment joiner evicts only the entry at
       its victim pointer, and the pointer steps past every entry that a
       fragment 0 takes at the pointer. A lone partial MSDU is therefore
       never evicted: station B sends fragments 0 and 1 of 1,500 bytes and
       loses the rest, entry 0 stays valid with the pointer on the free
       entry 1, and 200 cycles of ``force_needed`` evict nothing. Three
       stations that each lose the last fragment of a 2,304-byte MSDU sent
       in 256-byte MPDUs leave 120 chunks in entries 0 to 2, with the
       pointer on entry 3. An 11,454-byte A-MSDU MPDU then needs 179 chunks,
       forced release can free at most 136, and no timeout covers the
       joiner, so the input stops until ``rst_n``. With five MSDUs in flight
       the fifth fragment 0 evicts the entry at the pointer, which can be
       one opened a frame earlier while a stale one stays.
     - high
     - The joiner keeps the opening order of its entries and evicts the entry
       opened first, for a fifth fragment 0 and while space is needed. An
       evicted partial MSDU leaves as FRAGMENT_ERROR with ``reassembled``
       set. A partial MSDU is not timed out.
     - ``test=fragments`` (a lone partial MSDU is evicted while space is
       needed, five MSDUs in flight evict the oldest, and the joiner case
       evicts the oldest in every opening order of the four entries),
       ``test=forced`` (three stale partial MSDUs, then an 11,454-byte MPDU
       passes and every chunk is free at the end)
   * - DR14
     - Every reorderable arrival takes one of the 32 held-frame records when
       it issues, also one that its update releases at once. Session A
       loses SN 0 and holds SN 1 to 31 (31 records), and session B holds one
       frame behind its own gap (the 32nd). The retransmitted SN 0 of A,
       which would release all of A in order, waits in the match stage for a
       record and raises forced release. When the sweep meets A before B,
       A's head skips to SN 1, SN 1 to 31 leave with ``forced`` set, and
       SN 0 then enters as OLD and is discarded. The buffer holds 32 small
       frames at that moment, far from full, and the plan would have
       delivered all of them in order. Two sessions that each lose the first
       MPDU of a 32-MPDU A-MPDU of small frames reach this state.
     - high
     - An arrival takes a held-frame record only when its update holds it.
       A frame released at once or discarded carries its own fields in its
       release job. With no record free the update leaves the window as it
       is, the frame waits, and forced release runs.
     - ``make model`` (message model with its 2 records both held when the
       hole-filler arrives, and the property that a frame at its window
       head is never discarded as OLD), ``test=forced`` (the case above with
       100-byte frames, every frame delivered in order without ``forced``)
   * - DR15
     - The 11-cycle release bound holds only with the tracker's pipeline
       empty. (a) The hole-filler is the last fragment of an MSDU. The
       joiner chains it through the link port (3 cycles) before the joined
       record reaches the match stage, so a fragmented A-MSDU takes
       1 + 3 + 4 + 4 to 5 = 12 to 13 cycles. (b) A timeout flush of an idle
       session, which need not hold frames, is ready in the cycle the
       hole-filler reaches the match stage. The flush issues first, its
       write-back takes the macro port in the hole-filler's update cycle,
       the early word 1 read is lost and the walk reads word 1 itself, so
       the tracker takes 7 cycles instead of 4 with the output idle. An
       unfragmented A-MSDU then takes 12 to 13 cycles, and a fragmented
       plain MSDU 13.
     - medium
     - None in the design. The specification states the bound for a
       hole-filler that is not a fragment and whose update meets no timeout
       flush or forced release.
     - ``test=reorder`` (release-latency assertion for a hole-filler that is
       the last fragment of an A-MSDU, and for one whose match meets a
       timeout flush of an empty session, aimed with the sweep pointer in
       the unit testbench), ``test=fragments`` with the latency assertion on
   * - DR16
     - The gated divider puts the early buffer and the clock gate, about
       55 ps at SS, ahead of the divided trees, which gives the 70 ps
       between the two insertion targets. The trees themselves have no
       budget: the specification still budgets divider flops, buffers and
       test muxes (100 ps to the divider, 120 ps through it, 200 ps of
       tree). The first clock tree (BUFx12, placement parasitics, SS, no
       derate) puts clk_core's registers at 420 ps and clk_d2's at 496 ps on
       average before any delay buffer. The insertion step can only add
       delay, so both targets (350 and 420 ps, 10% in the sink-latency
       report) are missed by about 70 ps, and the crossing registers can't
       reach 385 ps. The divider counter also still hangs on an early
       branch at about 20 ps, which the gates don't need, and in scan shift
       it launches into chain neighbours at about 420 ps, a hold of about
       400 ps to repair.
     - high
     - The clock-tree stage budgets the gated structure (see the sink-latency
       report in runs/). Open until the tree meets both targets.
     - sink-latency report (gates, leaves, crossing registers) and crossing
       table at SS and FF, scan shift simulation through every chain
   * - DR17
     - Station A sends SN 100 as fragments 0 (PN 7), 1 (PN 8) and 2 (PN 9,
       last). The acknowledgement of fragment 1 is lost, so fragment 1 is
       sent again with the same PN 8, and the capture receives both copies.
       The joiner takes the copy for a break: the partial MSDU (fragments 0
       and 1, 3,000 bytes) leaves as FRAGMENT_ERROR, then the copy, and
       fragment 2 finds no entry and leaves as FRAGMENT_ERROR too. An MSDU
       that every receiver got whole is lost, where a repeated MPDU outside
       fragments is only discarded as DUPLICATE.
     - medium
     - A fragment with the entry's SN, its last FN and (for DECRYPTED) its PN
       is a copy. It leaves as DUPLICATE and the entry stays. The interface
       states the rule.
     - ``test=fragments`` (a fragment repeated in mid-MSDU, the MSDU
       delivered once and the copy discarded as DUPLICATE)

A second reading of the plan against the requirements, by cases worked on
paper, gave five more. Each was then run on the design as it stood: the
directed bench run named under "Covered by" was written first, from the
case, and run on the RTL before any fix.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR18
     - A multi-link client with MLD address M uses link address L on this
       link, and its protected unicast data frames carry L in address 2.
       802.11be builds the CCMP and GCMP nonce and AAD from the MLD
       addresses of both ends, but the plan took them from the header, so
       every unicast data frame of a multi-link association failed its MIC.
       A one-word station entry had no room for M.
     - high
     - Each station has two words of the station macro (64 stations): the
       link address, key index, suites and flags in word 0, the MLD address
       in word 1. The AP's MLD address is a register. A unicast data frame
       of a multi-link station uses the two MLD addresses in the nonce and
       AAD (:doc:`interface`, Stations).
     - ``test=mld`` (each uplink and downlink frame sent twice, sealed once
       with link and once with MLD addresses; only the MLD copy decrypts).
       It failed on the one-word RTL.
   * - DR19
     - The MPDU at a session's head arrives with an FCS error. Had it gone
       through the tracker, it would have moved the head, and the good
       retransmission would have been discarded as OLD; a damaged SN in the
       header would have moved the window by about 1,000.
     - high
     - None needed: a frame whose status is not DECRYPTED or CLEAR (FCS,
       length, MIC, format errors) is released at once with its status and
       leaves head, bitmap, slots and last PN unchanged. The interface
       states the rule.
     - ``test=fcs_head`` (FCS, length and MIC errors at the window head, a
       header damaged to SN 1124 and 1125; every good copy that follows is
       delivered in order). It passed on the RTL as it stood, and fails with
       the FCS flag removed from the tracker's error test.
   * - DR20
     - Head 10, SN 11, 12 and 14 held, and a new frame does not fit. The
       forced release sends 11 and 12 and stops at the hole at 13. The plan
       then freed the session, leaving 14 and its chunks unreachable. The
       RTL already kept the session, but forced again before the chunks of
       11 and 12 were back, and so pushed 14 out as well.
     - high
     - Only a timeout flush retires its session. A forced release keeps
       the session with its new head, last PN and the frames behind the
       hole, and the next forced release waits until every frame that the
       last one released has left the output and its chunks are free.
     - ``test=forced_keep`` (the case above with 1,500-byte frames: 13 then
       releases 13 and 14, a replay of 12 is OLD, SN 15 with the PN of 12 is
       a REPLAY). It failed on the earlier RTL. The reorder unit testbench
       drives the output idle signal at random, and ``make model`` has the
       fault "forced release frees its session".
   * - DR21
     - A session's last PN is 50,000 when the pairwise key changes. The
       transmitter restarts its PN at 1, and every frame of the session
       would have been a REPLAY until the PN passed 50,000 again.
     - high
     - A key generation bit in word 0 of the station entry, toggled by
       software with each new key, travels with the frame and is stored
       with the last PN. The session also keeps the bit of its latest
       arrival. A frame of the other generation restarts the check when it
       is the latest arrival's generation, and is a REPLAY when it is not.
       The first form of the fix ("any change restarts") let a frame held
       across a key change pass after frames of the new key; the message
       model found it.
     - ``test=rekey`` (PN 1 under the new generation delivered after PN
       50,001, a repeat of it a REPLAY, and a frame held under the old
       generation across the change a REPLAY; the last part fails with the
       "any change restarts" rule), the reorder unit test's rekey section,
       ``make model`` (faults "no generation bit" and "generation restart on
       any change")
   * - DR22
     - An AP's protected mDNS frame has FromDS set, address 1
       01:00:5E:00:00:FB and address 2 its BSSID. The plan looked up
       address 1, a group address, missed, and released the frame
       encrypted as NO_STATION. One broadcast entry could not serve two APs
       with different group keys, or an AP that alternates key IDs.
     - high
     - A frame whose address 1 has the group bit set is looked up by
       address 2. The transmitter's entry gives a group key base and group
       suite, and the key is the base plus the key ID of the CCMP or GCMP
       header, modulo 64.
     - ``test=group`` (group frames from two APs with different bases and
       suites, both key IDs, a group frame of an unknown transmitter). On
       the earlier RTL, with the new register writes taken out of the
       stimulus, the first group frame came out NO_STATION.

The faults below were found on the RTL after the plan was fixed, from cases
played at the block's ports. The fix of DR23 changed the records path between
the reorder tracker and the reassembler.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR23
     - One session sends 40 protected MPDUs with 100-byte bodies while the
       DMA holds ``out_tready`` low. Release records had room only in the
       output and skid registers, the reassembler's beat register, the
       tracker's release register, the release engine's two walk entries
       and the match stage. After 7 or 8 MPDUs the tracker stopped taking
       stored records, and the cipher and the input stopped for good with
       FREE_CHUNKS at 245. With 600-byte and 1,500-byte bodies the input
       stopped after 6 MPDUs, at 197 and 113, where the buffer was to ride
       out the stall.
     - high
     - A release queue of 256 entries between the tracker and the
       reassembler keeps waiting records in release order, 48 bits each, in
       the upper halves of the slot and session macros, which the 32
       sessions leave free. Every link entry carries its MPDU's SN and TID,
       which the reassembler takes from the head chunk of a queued record.
       The queue shares the tracker's macro port after the write-back, the
       release engine and the early word 1 read.
     - ``test=backpressure`` (``out_tready`` held low from reset while one
       session sends 40 MPDUs with 100-byte bodies: all are taken and leave
       in order. Of 11 MPDUs with 1,500-byte bodies the input takes 10 and
       stops only at the 11th, which does not fit), ``make model`` for the queue's use
       of the macro port (fault "store during an update")
   * - DR24
     - TIMEOUT 0, clear frames. TID 1 sends SN 50 (delivered) and SN 52,
       held behind the hole at 51. With ``out_tready`` held low, TID 0 sends
       14 MPDUs of 1,500 bytes. The input stops after 12 with FREE_CHUNKS at
       15 and the rest of the buffer taken by frames in the release queue.
       The next reservation did not fit, so the tracker force-released SN 52,
       and the retransmitted SN 51 left as OLD without its body. In a second
       case fragment 0 of TID 0 SN 5 opens a partial MSDU, ``out_tready``
       stays low for 30,000 clk_core cycles while TID 1 sends 12 MPDUs of
       1,500 bytes, and fragment 1 follows. The partial MSDU was discarded
       for room, and both fragments left as FRAGMENT_ERROR. Neither action
       could free a chunk while the output was stalled.
     - medium
     - ``space_needed`` counts toward a forced release and toward a discard
       for room only in a quiet cycle: no update, write-back, drain, walk or
       release record in flight in the tracker, the release queue empty, and
       the reassembler and the output port idle. An arrival refused for want
       of a held-frame record still forces without it, because a walk frees the
       records as it reads them, and it waits only for the tracker's walk of
       the forced release before it, not for the output.
     - ``test=backpressure`` (both cases: after the stall SN 51 and SN 52
       leave in order without ``forced``, and the two fragments leave as one
       200-byte MSDU; and the held places, where 65 MPDUs with 60 frames to
       hold are all taken with ``out_tready`` low, with a forced release for
       each frame that finds all 32 places taken), ``make model`` (the
       message model forces for room only with no release record in flight)
