Reference model and test cases
==============================

The reference model in ``model/`` is a Python package that computes, from the
stimulus of a test case, every beat that Gmundena-RRA must put on its output
port. It works from :doc:`interface` alone and takes one MPDU at a time, in
input order, from its receive descriptor to its last output packet. Ring
writes change its registers, keys and station entries at once, and ring reads
return what the registers hold at that point of the stimulus. The testbench
runs the same stimulus on the RTL and compares the output beats one for one.

What the model covers
---------------------

The parser rules of :doc:`interface` are all modelled: header lengths with
address 4, QoS control and HT control, the station choice by the DS bits (and
by address 2 for group-addressed frames), the 16-bucket hash and the
64-entry, four-way table with its two words per entry, the status precedence,
the padding and truncation of a packet whose descriptor disagrees with
``in_tlast``, and the body of NO_STATION and NO_KEY frames. A control frame
has no sequence control (IEEE Std 802.11-2020, 9.3.1). Its sn is 0, and it
is never taken for a fragment. A group-addressed
frame takes its key from word 1 of its transmitter's entry, at the group key
base plus the key ID, modulo 64. The nonce and AAD are built from the received
header, with the MLD addresses put in for a multi-link entry as the
multi-link table of :doc:`interface` says, and decryption uses the AES-CCM
and AES-GCM of the ``cryptography`` package with MICs of 8 and 16 bytes.

The reorder tracker keeps one session per (station entry, direction, TID)
with a 32-wide window, DUPLICATE and OLD discards, the beyond-window move and
the PN replay check on release. The last PN is kept with the key generation
bit of the frame that set it, and a frame of the other generation restarts
the check when it is of the latest arrival's generation and is a REPLAY when
it is not. A forced release moves the head to the first held frame and
releases the run up to the next gap, and the session keeps its frames behind
the gap. At most 32 frames wait in windows, and a frame that arrives at its
window head takes no place, since it leaves at once. Fragments are chained
per (station entry, direction, TID) with their fragment number and PN
checks. A-MSDUs are split into subframes, and a subframe that runs past the
body ends the frame with a FORMAT_ERROR packet. The output packs each packet into 64-bit beats behind
its status word, and the counters, FREE_CHUNKS (256 less the chunks of held
frames and of open fragment chains), AP_MLD_ADDRESS, both station staging
words, the add, delete and rewrite commands and STATION_STATUS follow the
register map.

After a beyond-window move the model releases the run of held frames that
starts at the new head, as IEEE Std 802.11-2020, 10.24.7 does. The reorder
case depends on this in two places (frames 30 and 32).

Running it
----------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Command
     - Result
   * - ``make cases``
     - writes ``tests/cases/NAME.stim.hex`` and ``NAME.expect.hex`` and prints
       the frame and beat counts
   * - ``make cases-check``
     - fails when the committed files differ from the generator
   * - ``make model-test``
     - runs the pytest suite in ``model/tests`` (installs pytest when missing)
   * - ``python3 -m model.rra_model X.stim.hex``
     - prints the expected output of any stimulus file, so a testbench's own
       stimulus can be checked the same way

The tests check the cipher path against IEEE Std 802.11-2020, J.6.4 (the CCMP
test vector, decrypted by the model from the raw MPDU), NIST SP 800-38C
Examples 1 and 2, and Test Cases 2, 4, 14 and 16 of the GCM specification by
McGrew and Viega, whose IV splits exactly into a GCMP address 2 and PN. No
GCMP or CCMP-256 vector of IEEE Std 802.11-2020 is typed in, so those two
framings rest on the common nonce and AAD code and the GCM cases above. The
remaining tests work each reorder, fragment, A-MSDU, error and register rule
by hand, and check that the committed cases match the generator and that the
model reproduces every expected file from its stimulus file alone.

Case files
----------

Each line of ``NAME.stim.hex`` is one 80-bit command, bits [79:76] giving
the kind: ring write, ring read, input beat, idle, drain, marker and end. A
ring read with bit 32 set is compared, and bits [63:48] then mark the read
bits that the case leaves unchecked (0 compares all 16). Only the rekey case
uses them, for STATION_STATUS[5:0] after a refused rewrite, which the case
leaves unchecked although :doc:`interface` gives it as way 0 of the staged
address's bucket and the model returns that value. Each line of ``NAME.expect.hex`` is one output
beat in the order the block must produce it.

Test cases
----------

Every case starts from reset, sets TIMEOUT to 0 so that no session times
out, writes its keys and stations through the ring and then sends its frames.
It ends with a drain and compares FREE_CHUNKS and all 18 counters.

.. list-table::
   :header-rows: 1
   :widths: 12 8 8 8 64

   * - Case
     - Frames
     - Packets
     - Beats
     - Contents
   * - basic
     - 4
     - 4
     - 140
     - two stations (CCMP-128, GCMP-256) in order, for reuse by the reset,
       ``div_sync``, backpressure, timeout and forced-release runs
   * - workload
     - 32
     - 32
     - 6048
     - 1,500-byte bodies on 8 sessions, CCMP-128 and GCMP-128 alternating
       (marker 1), then CCMP-256 and GCMP-256 (marker 2)
   * - reorder
     - 147
     - 143
     - 2281
     - holes, duplicates, OLD at delta 2048, beyond at 32 and 2047, SN wrap,
       a clear session, four sessions interleaved, frames held at offsets 18
       to 21, 180 chunks held behind a hole, all 32 sessions in use and a
       33rd released as unordered
   * - security
     - 26
     - 26
     - 214
     - four suites back to back, equal and lower PN, a replay found on
       release, MIC failures, a failing hole-filler, a wrong key, address 4,
       HT control and masked header bits
   * - fragments
     - 57
     - 43
     - 2396
     - fragments in and out of order, a PN gap, a fragment number gap, clear
       fragments, A-MSDUs held and split, two malformed A-MSDUs, a repeated
       fragment, five partial MSDUs at once, and a partial MSDU evicted for
       room
   * - errors
     - 32
     - 32
     - 142
     - a full bucket and a refused fifth station, unknown stations, missing
       keys, clear and management frames, FCS, length and format errors,
       group-addressed frames from an AP entry and from a station without a
       group suite
   * - downlink
     - 18
     - 18
     - 230
     - AP downlink to two clients on TID 0 with their own keys and sequence
       numbers, and uplink from one of them
   * - ring
     - 19
     - 19
     - 180
     - reset values, ring accesses between frames in flight, a key replaced
       and invalidated, a station deleted and added again, reordering off
       and on
   * - mld
     - 31
     - 31
     - 118
     - two multi-link clients (CCMP-128, GCMP-128) uplink and downlink, each
       frame sealed once with the link addresses (MIC_FAIL) and once with the
       MLD addresses (DECRYPTED), address 3 equal to the AP's link address,
       four-address and no-DS frames, and an entry with the multi-link bit
       clear
   * - fcs_head
     - 13
     - 13
     - 60
     - FCS, MIC and length errors on the window head and on headers damaged
       to a sequence number 1,024 ahead, each followed by its good copy
   * - forced_keep
     - 9
     - 9
     - 2192
     - head 10 with 11, 12 and 14 held, a 200-chunk frame that forces out 11
       and 12, then 13 releasing 13 and 14, a replayed 12 (OLD) and a PN
       below the forced frames' (REPLAY)
   * - rekey
     - 22
     - 22
     - 114
     - last PN 50,001, a refused rewrite, a rewrite to a new key slot with the
       generation toggled, a frame sealed with the old key (MIC_FAIL), PN 1
       to 3 delivered and PN 2 again a REPLAY, a second rekey back to
       generation 0, and a frame held under generation 0 across a change to
       generation 1 (REPLAY)
   * - group
     - 16
     - 16
     - 96
     - group frames from two APs with key IDs 1 and 2 (key slots 21 and 22,
       and 63 and 0), sequence numbers out of order, unset key slots, a wrong
       key, an unknown AP, and unicast from the same AP
   * - tables
     - 156
     - 156
     - 407
     - a group entry rewritten with each group key base, so that every key
       slot but one is used unwritten (NO_KEY), unkeyed frames back to back
       with clear frames in both cipher slots, and each bucket filled with
       one address four times, so that each of the 64 deletes moves the
       lookup to the next way and the last leaves none
   * - headers
     - 18
     - 18
     - 78
     - the six MAC header layouts (24, 26, 30 with HT control, 30 with
       address 4, 32 and 36 bytes), each with a good frame, a frame with
       ExtIV clear and a group frame with key ID 1, whose key ID octet read
       at any other header length would fail
   * - forced_gaps
     - 23
     - 23
     - 12299
     - forced releases whose first held frame lies 16, 24, 28, 30 and 31
       behind the head, then a forced run that ends in a 1,500-byte REPLAY
       and frees exactly the room that the waiting frame needs
   * - held
     - 148
     - 144
     - 551
     - four rounds of 31 frames held on one session and one on another,
       with other sizes, PNs, clear frames, A-MSDUs and joined fragments,
       each round released in order without ``forced``
   * - joiner
     - 76
     - 44
     - 268
     - partial MSDUs opened, completed and opened again so that the oldest
       sits below a younger entry in every way the four entries allow, then
       a fifth fragment 0 that evicts the oldest, with reordering off
   * - joiner_lone
     - 3
     - 2
     - 9
     - a fragment without a partial MSDU between the two fragments of
       another TID's MSDU, which must still be joined
   * - control
     - 10
     - 9
     - 44
     - compressed and basic BlockAcks with a nonzero low nibble in byte 22,
       More Fragments or the Protected bit set, one of them between two
       fragments of a data MSDU from the same station, then a BlockAckReq
       and an Ack shorter than 24 bytes
   * - room
     - 12
     - 5
     - 1655
     - four partial MSDUs of two 1,800-byte fragments each (24 chunks
       left), then a 29-chunk frame that must discard only the oldest, and
       the last fragments of the other three
   * - amsdu_latency
     - 28
     - 24
     - 145
     - six A-MSDUs of one subframe, each followed on the next input beat by
       a clear, NO_KEY, FCS_ERROR or NO_STATION frame, then an A-MSDU in two
       fragments whose first holds 13 bytes of the body. Then three
       hole-filling A-MSDUs, each followed on the next input beat by
       fragment 1 of another station's partial MSDU, with a body of 1, 8
       (More Fragments set, completed later) or 16 bytes
   * - link_rewrite
     - 30
     - 14
     - 805
     - three partial MSDUs of two stations whose tail chunks hold 13 and 50
       bytes in turn, completed one after another, one of them in three
       fragments. Then five held frames of 1,100 to 1,168 bytes are released
       and read out while four MSDUs of four fragments (bodies of 1 to 16
       bytes) are joined, so that some link rewrites meet a chunk lookup

What it leaves out
------------------

The model has no notion of time. The session timeout, backpressure, resets
and ``div_sync`` depend on cycles, so the cases avoid them and the testbench
checks them with its own stimulus. A forced release is modelled only when a
single session holds frames, or only partial MSDUs are in the way, because
the order between candidates is the tracker's sweep order. The model frees the
chunks of forced frames at once, so it forces no more than the new frame
needs. In the block they come back only after the output has read them, and
the tracker waits for them before it forces the next run (:doc:`interface`,
Reordering), so the two agree on the forced_keep and forced_gaps cases, where
the last frame of a forced run is a REPLAY whose chunks the reassembler frees
only as it walks them. A frame to be held that finds all 32 places taken
needs a forced release with at least two sessions holding frames, so the
model refuses it too. Reads during
traffic are sent without a compare, and every compared read follows a drain.
The model does not cover a packet that ends with its descriptor, because the
status word fields of such a packet are not specified. In a reassembled MSDU it keeps the PN of the last fragment for
the replay check, and the cases never depend on that choice.
