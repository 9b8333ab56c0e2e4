Gmundena-RRA interface
======================

Gmundena-RRA has three interfaces. MPDUs come in on a 32-bit AXI4-Stream
slave on clk_d4, frames go out on a 64-bit AXI4-Stream master on clk_d2, each
behind a status word, and a 16-bit register ring on ring_clk carries the
configuration, keys, station entries and counters. clk_d2 and clk_d4 are
divided on the block from clk_core, and the neighbors divide the same PLL
output in step with us, so both streams are common-clock interfaces. This
page specifies everything that can be seen at the ports and in the registers.
Byte *k* of a word sits at bits [8k+7:8k] throughout.


Ports
-----

Budgets are the external delays, max/min in ns, counted from the mean clock
arrival at the port registers. Every input is driven by a BUFx4_ASAP7_75t_R
and every output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 11 8 47

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget and use
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - 960 MHz from the chip PLL, 100 MHz in scan shift
   * - ``div_sync``
     - in
     - 1
     - clk_core
     - south
     - 0.52/0, aligns the dividers during ``rst_n``
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - active low, resets clk_core, clk_d2 and clk_d4 logic, 2.0 ns bound to
       its synchronizer
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - 100 MHz, asynchronous to clk_core
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - active low, resets the ring node, 2.0 ns bound to its synchronizer
   * - ``in_tdata``
     - in
     - 32
     - clk_d4
     - west
     - 1.88/0.20, MPDU bytes, byte *k* in [8k+7:8k]
   * - ``in_tkeep``
     - in
     - 4
     - clk_d4
     - west
     - 1.88/0.20, all ones except on the last beat
   * - ``in_tlast``
     - in
     - 1
     - clk_d4
     - west
     - 1.88/0.20, last beat of an MPDU
   * - ``in_tuser``
     - in
     - 1
     - clk_d4
     - west
     - 1.88/0.20, FCS error, read on the last beat only
   * - ``in_tvalid``
     - in
     - 1
     - clk_d4
     - west
     - 1.88/0.20
   * - ``in_tready``
     - out
     - 1
     - clk_d4
     - west
     - 1.88/0.10, from a register
   * - ``out_tdata``
     - out
     - 64
     - clk_d2
     - east
     - 1.35/0.15, status word or frame bytes, from a register
   * - ``out_tkeep``
     - out
     - 8
     - clk_d2
     - east
     - 1.35/0.15, from a register
   * - ``out_tlast``
     - out
     - 1
     - clk_d2
     - east
     - 1.35/0.15, last beat of a packet, from a register
   * - ``out_tuser``
     - out
     - 1
     - clk_d2
     - east
     - 1.35/0.15, marks the status beat, from a register
   * - ``out_tvalid``
     - out
     - 1
     - clk_d2
     - east
     - 1.35/0.15, from a register
   * - ``out_tready``
     - in
     - 1
     - clk_d2
     - east
     - 1.35/0.15, selects the next output register values
   * - ``ring_in_data``
     - in
     - 16
     - ring_clk
     - north
     - 4.0/0
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - north
     - 4.0/0
   * - ``ring_out_data``
     - out
     - 16
     - ring_clk
     - north
     - 4.0/0
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - north
     - 4.0/0
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 0 in func, 1 in scan shift
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - 0 in func, 1 in scan shift
   * - ``scan_in``
     - in
     - 9
     - clk_core, ring_clk
     - south
     - 5.0/0 in scan shift (chain 8 on ring_clk), 0.521/0 in func
   * - ``scan_out``
     - out
     - 9
     - clk_core, ring_clk
     - south
     - 5.0/0 in scan shift (chain 8 on ring_clk), 0.521/0 in func


Input stream
------------

Every MPDU is one AXI4-Stream packet on clk_d4. Its first beat is the receive
descriptor, and the following beats carry the MPDU bytes from the frame
control field up to the last byte before the FCS. The FCS itself is not
delivered. ``in_tkeep`` is all ones on every beat but the last, where it is a
contiguous run from bit 0. ``in_tuser`` on the last beat flags an FCS error
and is ignored on other beats. A transfer happens at a clk_d4 edge with
``in_tvalid`` and ``in_tready`` both high.

.. list-table:: Receive descriptor
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [13:0]
     - MPDU length in bytes, as delivered, without the descriptor and the FCS
   * - [31:14]
     - reserved, ignored

``in_tready`` comes from a register and is low whenever the two-entry input
queue could fill. The parser holds the input back only while it sends the 16
descriptor, nonce and AAD words of a frame to the cipher, while it waits for
the station lookup, and when the payload FIFO in front of the cipher is
full. For long payloads, such as the workload's 1,500 bytes, the sustained
input rate is therefore the cipher's, one 16-byte block every 20 clk_core
cycles (28 with 256-bit keys). A shorter frame takes longer per block,
because its per-frame work (such as those 16 words) no longer fits behind its
payload. The table gives the rate measured at the ports for back-to-back
frames of one station.

.. list-table:: Sustained rate for shorter payloads
   :header-rows: 1
   :widths: 25 25 50

   * - Suite
     - Payload (bytes)
     - clk_core cycles per block
   * - CCMP-128
     - 512
     - about 19.75
   * - CCMP-128
     - 256
     - about 23.5
   * - CCMP-128
     - 128
     - about 31
   * - CCMP-256
     - 512
     - about 27.3

When the descriptor length and the bytes delivered up to ``in_tlast``
disagree, the frame gets LENGTH_ERROR. If the MPDU is short, the parser pads
its body with zero bytes, and if it is long, the excess is dropped. A packet
that ends with its descriptor beat gives FORMAT_ERROR, since it is shorter
than any header. A frame shorter than its header is parsed as if its
missing bytes were zero, and its status word takes its fields (the station
lookup, direction, TID and sequence number) from those zero bytes. The next
beat after ``in_tlast`` is always taken as a descriptor.


MPDU handling
-------------

Frame control gives the type, subtype, ToDS, FromDS, More Fragments, Retry,
Protected and Order bits. The header is 24 bytes, plus 6 when ToDS and FromDS
are both set (address 4), plus 2 for a QoS data frame (data type with subtype
bit 3 set), plus 4 when a QoS data frame has the Order bit set (HT control).
A protected data frame has an 8-byte security header after that.

Only data frames (type 2) are decrypted and reordered. Management and control
frames pass through as CLEAR frames with their body as received, unordered,
even when their Protected bit is set. A management frame, or a frame of the
reserved type 3, with More Fragments set or a nonzero fragment number is
joined like a data fragment (see Reordering), because IEEE Std 802.11-2020
fragments MMPDUs too. A lone fragment of such a frame, whose other fragments
are missing, becomes FRAGMENT_ERROR. Every frame is taken to have at least
the 24-byte header, so a control frame shorter than that (an ACK of 10
bytes, for example) gets FORMAT_ERROR and a status word alone.

The station of a frame is the peer that is not the AP. With ToDS set and
FromDS clear it is address 2 and the direction is 0 (uplink). With ToDS clear
and FromDS set it is address 1 and the direction is 1 (downlink). For the
other two combinations it is address 2 with direction 0. The frame is
group-addressed when bit 0 of address 1 byte 0 is set. A group-addressed
frame is looked up by its transmitter, address 2, whatever its DS bits, since
address 1 is then a group and not a client. Its direction still follows the
DS bits, so a group frame from an AP is downlink with the AP's entry as its
station. Group frames are never reordered. The station is looked up for
every frame.

The security header is PN0, PN1, a reserved byte, the key ID octet, then PN2
to PN5, for CCMP and GCMP alike. The ExtIV bit (bit 5 of the key ID octet)
must be 1. An individually addressed frame uses the pairwise key and suite
of its station entry, whatever its key ID. A group-addressed frame uses the
group key of its transmitter's entry: key index (group key base + key ID)
mod 64, where the key ID is bits 7:6 of the key ID octet, and the entry's
group suite. An AP that alternates key IDs 1 and 2 for its group key
therefore needs two consecutive key slots, and two APs on the channel each
have their own. The MIC is 8 bytes for CCMP-128 and 16 bytes for CCMP-256,
GCMP-128 and GCMP-256. A-MSDU present is bit 7 of the QoS control field.

The nonce and AAD follow IEEE Std 802.11-2020, 12.5.3.3 and 12.5.5.3. The
CCMP nonce is the priority octet (TID in bits 3:0 for QoS data, else 0, and
the management bit 4 clear), address 2 and PN5 down to PN0. The GCMP nonce is
address 2 and PN5 down to PN0. In the AAD, frame control has subtype bits 4,
5 and 6 cleared, Retry, PwrMgt and MoreData cleared, Protected set and, for
QoS data, Order cleared. Addresses 1, 2 and 3 follow, then
sequence control with the sequence number cleared and the fragment number
kept, then address 4 when present, then QoS control with only the TID and the
A-MSDU present bit kept (peers are assumed SPP A-MSDU capable). The AAD is 22
to 30 bytes.

Multi-link devices
~~~~~~~~~~~~~~~~~~

A client of an AP MLD is itself a non-AP MLD, with one MLD address and a
link address on each link. Its frames carry the link addresses of both ends,
but the nonce and AAD of an individually addressed frame between two MLDs
are built from the MLD addresses, as IEEE Std 802.11be-2024 amends 12.5.3.3.3,
12.5.3.3.4 and 12.5.5.3. The block therefore substitutes them when the
frame is individually addressed, exactly one of ToDS and FromDS is set, and
the station entry has its multi-link bit set. The AP's MLD address is
AP_MLD_ADDRESS (one AP MLD for the whole block), and the client's is in its
station entry.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Field
     - Uplink (ToDS)
     - Downlink (FromDS)
   * - nonce address, AAD address 2
     - station MLD address
     - AP_MLD_ADDRESS
   * - AAD address 1
     - AP_MLD_ADDRESS
     - station MLD address
   * - AAD address 3
     - AP_MLD_ADDRESS when address 3 equals address 1, else address 3
     - AP_MLD_ADDRESS when address 3 equals address 2, else address 3

For example, a client with MLD address 02:00:00:00:00:10 and link address
02:00:00:00:01:10 sends an uplink QoS data frame on this link to the AP's
link address 02:00:00:00:01:01. The CCMP nonce then holds
02:00:00:00:00:10, and AAD addresses 1 and 2 are AP_MLD_ADDRESS and
02:00:00:00:00:10. Group-addressed frames and frames of entries without the
multi-link bit use the addresses in the header.

Each frame gets one status code. FORMAT_ERROR, LENGTH_ERROR and FCS_ERROR,
in that order, replace every other code.

.. list-table:: Status codes
   :header-rows: 1
   :widths: 7 22 46 25

   * - Code
     - Name
     - Given when
     - Output
   * - 0
     - DECRYPTED
     - protected data frame, station and key found, MIC matches
     - status word and plaintext
   * - 1
     - CLEAR
     - frame not protected, or not a data frame
     - status word and body
   * - 2
     - NO_STATION
     - protected data frame, no station entry matches
     - status word and body as received
   * - 3
     - NO_KEY
     - station found but its suite is NONE or its key is invalid
     - status word and body as received
   * - 4
     - FCS_ERROR
     - ``in_tuser`` set on the last beat
     - status word alone
   * - 5
     - LENGTH_ERROR
     - descriptor length differs from the bytes delivered
     - status word alone
   * - 6
     - FORMAT_ERROR
     - the descriptor length or the bytes delivered fall short of the header,
       the security header and, for a frame to be decrypted (protected data,
       station found, known suite), the MIC. Also ExtIV clear, or a malformed
       A-MSDU subframe
     - status word alone
   * - 7
     - MIC_FAIL
     - MIC does not match
     - status word alone
   * - 8
     - REPLAY
     - PN not above the session's last released PN
     - status word alone
   * - 9
     - DUPLICATE
     - a frame with that sequence number is already held, or a fragment
       repeats the last fragment of its partial MSDU
     - status word alone
   * - 10
     - OLD
     - sequence number behind the window
     - status word alone
   * - 11
     - FRAGMENT_ERROR
     - fragment numbers or PNs of one MSDU not consecutive
     - status word alone

The body of a NO_STATION frame is everything after the security header, still
encrypted and with its MIC, because without a station the MIC length is
unknown. A NO_KEY frame whose station entry has suite 0 or an unknown suite is
delivered the same way. A NO_KEY frame whose suite is known but whose key is
invalid is delivered still encrypted without its MIC.


Reordering
----------

A frame is subject to reordering when its status is DECRYPTED or CLEAR, it
is a QoS data frame, it is not group-addressed, its station was found, and
CONTROL bit 0 is set. Every other frame is released at once, in arrival order
among such frames, with ``reordered`` clear. Frames with an error status are
released at once as discards. Only a frame that may be reordered changes its
session, so a frame with an FCS error, a length or format error or a failed
MIC leaves the window head, the held frames and the last PN as they were,
even when its header names a live session. For example, with a session's
head at 100, SN 100 with an FCS error is discarded, and the good
retransmission of SN 100 that follows is released at once as the head.

A session belongs to one (station, direction, TID). The block-ack window is
32 sequence numbers wide, sequence numbers count modulo 4096, and the first
frame of a new session sets the window head to its own sequence number. For
a frame with sequence number *sn*, let delta = (*sn* - head) mod 4096.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - delta
     - Outcome
   * - 0
     - Released at once, followed by the run of held frames behind it. The
       head moves past the run.
   * - 1 to 31
     - Held at slot *sn* mod 32. If that slot already holds a frame, the new
       frame is discarded as DUPLICATE.
   * - 32 to 2047
     - Beyond the window. The head moves to *sn* - 31, every held frame before
       the new head is released in sequence order with its holes skipped, and
       the frame is then handled at its new position.
   * - 2048 to 4095
     - Discarded as OLD.

Duplicate and old discards carry ``reordered`` set.

The frames of a session leave in sequence order. Each DECRYPTED frame is
checked as it is released: its PN must be greater than the last PN released
on the session, or it is discarded as REPLAY, and a REPLAY discard leaves the
last PN unchanged. A new session has no last PN, so its first DECRYPTED frame
passes. The check therefore covers one session's lifetime, and a replayed
frame that arrives after its session was freed starts a new session and is
delivered. CLEAR frames are not checked. This follows IEEE Std 802.11-2020,
10.24.7.

A transmitter restarts its PN with each new key, so the last PN is kept
together with the key generation bit of the station entry that the frame was
decrypted with, and the session also keeps the generation bit of its latest
arrival. A DECRYPTED frame whose generation bit equals the one stored with
the last PN is checked as usual. One whose bit differs from it but equals the
latest arrival's is checked as if the session had no last PN, and its PN and
bit then become the session's. One whose bit equals neither is a REPLAY,
because it was decrypted under a key that a later arrival has already
replaced. Software toggles the bit when it installs a new pairwise key (see
Stations). For example, with a last PN of 50,000 under generation 0, a frame
with PN 1 under generation 1 is delivered, and a later frame with PN 1 under
generation 1 is a REPLAY. A frame held across two key changes is taken for a
frame of the current key, so two key changes must never fall within one
session timeout.

All fragments of one MSDU carry one sequence number and fragment numbers
0, 1, 2 and so on, with More Fragments set on all but the last. Up to 4
partial MSDUs are joined at a time, one for each (station, direction, TID),
whether or not the MSDU is reordered later. Only DECRYPTED and CLEAR
fragments are joined. A fragment with any other status leaves at once under
its own status and leaves every partial MSDU as it was. For example, when
fragment 1 of a partial MSDU arrives with an FCS error, it leaves as
FCS_ERROR, and its good retransmission then continues the partial MSDU. A
fragment with fragment number 0 and More Fragments set opens a partial MSDU.
A later fragment continues it
when its sequence number matches, its fragment number is the next one, its
status equals the first fragment's and, for DECRYPTED fragments, its PN is
the previous fragment's PN plus 1. A fragment that repeats the last fragment
taken into the partial MSDU is a retransmitted copy: same sequence number,
same fragment number, same status and, for DECRYPTED fragments, same PN. The
copy is discarded as DUPLICATE with a status word alone, ``reordered`` and
``reassembled`` clear, and the partial MSDU goes on as if the copy had not
come. Any other fragment breaks the partial MSDU, which is discarded as one
FRAGMENT_ERROR record, and the breaking fragment is discarded as another.

A new fragment 0 for a (station, direction, TID) that already has a partial
MSDU discards the old one first, unless it is a copy of the last fragment
taken, as above. With all 4 taken, a fragment 0 for another (station, direction,
TID) discards the partial MSDU whose fragment 0 was taken first. When the
frame buffer needs room, under the same condition as a forced release (see
below), partial MSDUs are discarded one at a time in the same order, oldest
first, since their chunks can't be force-released. Every discarded partial
MSDU gives one FRAGMENT_ERROR record with ``reassembled`` set. The last
fragment makes the MSDU complete, and it then counts as one arrival at its
sequence number, with the body lengths added, the key generation of its
first fragment, the PN of its last fragment and ``reassembled`` set.

A session is flushed when no frame has arrived on it for between T and
1.25 T plus 64 clk_d2 cycles, where T is TIMEOUT x 256 clk_d2 cycles. Its held
frames are released in order with ``flushed`` set, and the session is freed,
whether it held frames or not. TIMEOUT = 0 disables the flush, and sessions
are then never freed.

The block holds at most 32 frames at a time across all sessions, and only a
frame that waits in a window takes one of these places. A frame that arrives
at its window head is released at once with the run behind it, and a
discarded frame leaves at once, so neither ever waits for a place. For
example, when one session holds SN 1 to 31 behind a lost SN 0 and another
session holds one frame, the retransmitted SN 0 releases SN 0 to 31 in order
without ``forced``.

When a new frame's chunks do not fit in the frame buffer and every frame
released so far has left the output, or a frame to be held finds all 32
places taken, the tracker force-releases one session at a time in its sweep
order: the session's head moves to its first held frame, and the run from
there up to the next gap is released with ``forced`` set. The session stays
valid with its new head, its last PN and the frames held behind the gap.
Only a timeout flush frees a session. Released frames that still wait for
the output give their chunks back as they leave, so a stalled output alone
never forces a release or discards a partial MSDU. After a forced release,
the tracker forces the next release for room only once every frame that the
previous one released has left the output and its chunks are free, so that a
frame that fits after one forced release does not cause a second. A partial
MSDU discarded for room starts the same wait, and while the wait lasts
neither a forced release for room nor a discard for room starts. A release
forced for a place waits only until the tracker has released the run of the
previous forced release, because that frees its places even while the output
is stalled. For example, with ``out_tready`` low from reset, five sessions
of one station that each hold 12 frames behind a lost SN (65 MPDUs of one
chunk in all) are all taken, with a forced release each time a frame to be
held finds every place taken. Running out of places discards no partial MSDU,
since a partial MSDU takes no place. For example, with head 10 and SN 11, 12
and 14 held, a forced release sends 11 and 12, and leaves the head at 13
with 14 held, so a later SN 13 releases 13 and 14, and a replayed SN 12 is
discarded as OLD. With four partial MSDUs of 58 chunks each and 24 chunks
free, a frame of 29 chunks discards the oldest partial MSDU alone, and the
other three can still be completed.
This repeats until the frame fits. A frame to be held leaves its window
unchanged while it waits for a place, and it is then handled against the
window as the forced releases have left it. When no session is free for a new
(station, direction, TID), the frame is released at once with ``unordered``
set.

The first word of the oldest held frame leaves the output at most 11 clk_d2
cycles after the verify strobe of the MPDU that fills the hole in front of it,
with the output idle and ``out_tready`` high. Idle means that no earlier
record is being read out, also one discarded, whose chunks the reassembler
still walks to free them. The bound holds for a
hole-filling MPDU that is not a fragment and whose session update meets no
timeout flush or forced release. The verify strobe is the clk_d2 edge at
which the cipher passes the frame's final result to the buffer. A session
update advances the window in one clk_d2 cycle.


Output stream
-------------

Every released frame gives one AXI4-Stream packet on clk_d2. The first beat is
the status word with ``out_tuser`` high and ``out_tkeep`` = 0xFF. The frame
bytes follow with ``out_tuser`` low, and ``out_tlast`` marks the last beat. On
the last data beat ``out_tkeep`` is a contiguous run from bit 0, and on every
other beat it is all ones. A discarded frame gives the status beat alone, with
``out_tlast`` high and a length of 0. ``out_tvalid`` and the data stay
unchanged until ``out_tready`` is high at a clk_d2 edge.

An A-MSDU that is delivered as DECRYPTED or CLEAR is split into one packet
for each subframe. Any other A-MSDU keeps ``amsdu`` set in its status word
and is handled as one frame. Each
packet holds a status word (``amsdu`` set, the subframe index, and a length of
14 plus the subframe's MSDU length), then the subframe's DA (6 bytes), SA
(6 bytes) and Length field (2 bytes, big-endian), and then its MSDU bytes,
without the padding. Padding runs to the next multiple of 4 bytes counted
from the start of the body. At each subframe start with *r* body bytes left,
the subframe is malformed when *r* is less than 14 or 14 plus its Length is
more than *r*. A malformed subframe gives one status-only packet with
FORMAT_ERROR and its index, and the rest of the body is dropped. The A-MSDU
ends cleanly when nothing but padding is left after a subframe.

The reassembler section (:doc:`units/reassembly`) works an example.

.. list-table:: Status word (first beat, ``out_tdata[63:0]``)
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - [13:0]
     - length
     - number of bytes that follow in this packet
   * - [17:14]
     - status
     - status code
   * - [18]
     - reordered
     - the frame was subject to reordering
   * - [19]
     - forced
     - released early because the frame buffer was full
   * - [20]
     - unordered
     - released at once because no session was free
   * - [21]
     - flushed
     - released by the session timeout
   * - [22]
     - reassembled
     - rejoined from fragments
   * - [23]
     - amsdu
     - the frame is an A-MSDU (A-MSDU present bit of its QoS control)
   * - [29:24]
     - subframe
     - subframe index within the A-MSDU, from 0, modulo 64
   * - [30]
     - direction
     - 0 uplink, 1 downlink
   * - [31]
     - station_valid
     - a station entry matched
   * - [38:32]
     - station
     - station entry index (0 to 63), 0 when none matched
   * - [42:39]
     - tid
     - TID, 0 for frames without QoS control
   * - [54:43]
     - sn
     - sequence number, 0 for control frames
   * - [63:55]
     - reserved
     - 0


Register ring
-------------

The register ring is a daisy chain of nodes on ring_clk. A packet is three
consecutive beats with ``ring_in_valid`` high: the header, the address and the
data. A beat that follows a gap in ``ring_in_valid``, or follows a third
beat, is taken as a header.

.. list-table:: Packet header (beat 0)
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [15:14]
     - op: 01 write, 10 read, 00 and 11 passed unchanged
   * - [13:10]
     - hop count
   * - [9]
     - done
   * - [8]
     - error
   * - [7:0]
     - reserved, passed unchanged

Every node passes each beat on to ``ring_out`` two ring_clk cycles later. A
read or write packet with done clear and hop count 0 is addressed to this
node. Other read and write packets with done clear leave with their hop count
decreased by one, and done packets pass unchanged. The addressed node holds
the packet, performs the access and then sends the packet on with done set.
For a read, beat 2 then carries the read data. The error bit is set for an
unknown address and for any access while the synchronous domains are in
reset. The ring carries one transaction at a time: the master waits for each
packet to come back before it sends the next.

A node sends a held packet only in cycles in which no other beat is passed
through it, which the one-transaction rule guarantees.


Registers
---------

Registers are 16 bits wide, and the address is beat 1 of the packet. A write
to a read-only register is accepted and has no effect. A read of a
write-only register returns 0. The read data of a write packet is the written
data, unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x5241
   * - 0x0001
     - CONTROL
     - RW
     - [0] reorder enable, reset value 1
   * - 0x0002
     - TIMEOUT
     - RW
     - session timeout in units of 256 clk_d2 cycles, reset value 0x0100,
       0 disables
   * - 0x0003
     - FREE_CHUNKS
     - RO
     - free frame-buffer chunks, 0 to 256
   * - 0x0004 to 0x0006
     - AP_MLD_ADDRESS0 to AP_MLD_ADDRESS2
     - RW
     - the AP MLD's address, 48 bits, address byte 0 in AP_MLD_ADDRESS0[7:0],
       reset value 0
   * - 0x0010 to 0x001F
     - KEY_DATA0 to KEY_DATA15
     - RW
     - key staging, 256 bits. KEY_DATA\ *n* holds key bits [16n+15:16n], so
       key byte 0 is KEY_DATA0[7:0] and byte 1 is KEY_DATA0[15:8].
   * - 0x0020
     - KEY_COMMAND
     - W
     - [15] must be 1 for a command, [14] 1 invalidates the key instead of
       writing it, [5:0] key index
   * - 0x0021
     - KEY_STATUS
     - RO
     - [0] busy
   * - 0x0030 to 0x0033
     - STATION_DATA0 to STATION_DATA3
     - RW
     - station entry word 0 staging, 64 bits, STATION_DATA\ *n* holds word 0
       bits [16n+15:16n]
   * - 0x0034
     - STATION_COMMAND
     - W
     - [15:14] op: 01 add, 10 delete entry [5:0], 11 rewrite entry [5:0],
       00 ignored
   * - 0x0035
     - STATION_STATUS
     - RO
     - [5:0] entry index of the last add or rewrite, [8] busy, [9] last add
       or rewrite refused
   * - 0x0036 to 0x0039
     - STATION_DATA4 to STATION_DATA7
     - RW
     - station entry word 1 staging, 64 bits, STATION_DATA\ *n* holds word 1
       bits [16(n-4)+15:16(n-4)]
   * - 0x0040 to 0x0051
     - counters
     - RO
     - see below

Every other address is unknown and answers with the error bit, and a read of
it returns 0.

AP_MLD_ADDRESS takes three ring writes, and the block copies all 48 bits at
the start of every station lookup. A frame looked up between two of the
writes would use a partly written address, so software must write
AP_MLD_ADDRESS only while no frame of a multi-link station is in flight, for
example before it adds the first entry with the multi-link bit set.

The counters are 16 bits, wrap around, and are cleared by ``rst_n`` only.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Address
     - Name
     - Counts
   * - 0x0040
     - FRAMES_STORED
     - every MPDU taken from the input, error frames, fragments and
       descriptor-only packets included
   * - 0x0041 to 0x004C
     - STATUS_0 to STATUS_11
     - status words sent with status code 0 to 11 (0x0041 + code)
   * - 0x004D
     - FORCED
     - status words sent with ``forced`` set
   * - 0x004E
     - UNORDERED
     - status words sent with ``unordered`` set
   * - 0x004F
     - FLUSHED
     - status words sent with ``flushed`` set
   * - 0x0050
     - FRAMES_OUT
     - status words sent
   * - 0x0051
     - STATION_REFUSED
     - station adds and rewrites refused

A status word counts when its beat is transferred. An A-MSDU split into three
subframes therefore counts three status words.

Keys
~~~~

The key table holds 64 keys of 256 bits. A key for a 128-bit suite uses bits
[127:0], with AES key byte 0 in bits [7:0]. To write key *k*, software writes
KEY_DATA0 to KEY_DATA15 and then KEY_COMMAND = 0x8000 + *k*. The command
writes the staged key and sets the key's valid bit. KEY_COMMAND =
0xC000 + *k* clears the valid bit instead. KEY_STATUS[0] stays set from the
command until the cipher has acknowledged it. A write to KEY_DATA or
KEY_COMMAND while a key command is busy is held, and its ring packet returns
only after that command is acknowledged, so software need not poll between
commands. A KEY_COMMAND write with bit 15 clear does nothing.

Stations
~~~~~~~~

A station entry has two 64-bit words.

.. list-table:: Station entry word 0
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [47:0]
     - link address, address byte 0 in [7:0]
   * - [53:48]
     - pairwise key index
   * - [56:54]
     - pairwise suite: 0 none, 1 CCMP-128, 2 CCMP-256, 3 GCMP-128, 4 GCMP-256
   * - [57]
     - key generation, toggled by software with each new pairwise key
   * - [58]
     - multi-link: the station is a non-AP MLD, and word 1 holds its MLD
       address
   * - [63:59]
     - reserved, write 0

.. list-table:: Station entry word 1
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [47:0]
     - MLD address, address byte 0 in [7:0]
   * - [53:48]
     - group key base, for group-addressed frames that the station sends
   * - [56:54]
     - group suite, coded as the pairwise suite
   * - [63:57]
     - reserved, write 0

The table holds 64 entries in 16 buckets of 4 ways. Entry *i* is way
*i* mod 4 of bucket *i* / 4. The bucket of an address is bits [3:0] of the
XOR of its six bytes. Only word 0's link address is compared in a lookup.
To add a station, software writes STATION_DATA0 to STATION_DATA7 and then
STATION_COMMAND = 0x4000. The entry goes into the lowest free way of its
bucket, and STATION_STATUS[5:0] gives its index. When all four ways are
taken, the add is refused, STATION_STATUS[9] is set, [5:0] gives way 0 of
that bucket, and the refusal is counted at 0x0051. A later add or rewrite
that succeeds clears bit 9. STATION_COMMAND = 0x8000 + *i* deletes entry *i*.
The add does not search for an existing entry with the same address, so
software must delete an entry before it adds the same address again. A
lookup takes the lowest matching way. Writes to STATION_DATA or
STATION_COMMAND while a station command is busy are held, as for keys.

STATION_COMMAND = 0xC000 + *i* rewrites both words of entry *i* in place and
sets its valid bit. The staged link address must fall in the bucket of entry
*i*, or the rewrite is refused and nothing is written. STATION_STATUS[9] is
then set, [5:0] gives way 0 of the bucket of the staged address, and the
refusal is counted at 0x0051. For example, a rewrite of entry 37 (bucket 9)
with an address of bucket 10 returns 40 with bit 9 set. A rewrite keeps the
entry index, so the station's sessions stay. To change a pairwise key,
software writes the new key into a free key slot, then rewrites the entry
with the new key index and the key generation bit toggled. Frames already
past the lookup keep the old key and generation, and each frame's replay
check uses its own.

A lookup sees an add, delete or rewrite either wholly or not at all. The
block reads both words of the matching entry during one lookup, and a command
waits until no lookup is running.

Sessions are keyed by entry index. A deleted entry's sessions stay until they
time out, and a station added into that entry meets them, including their
window heads and last released PNs.


Resets
------

``rst_n`` resets the clk_core, clk_d2 and clk_d4 logic together, and
``ring_rst_n`` resets the ring node. The three synchronous domains can't be
reset one at a time, but they leave reset one at a time, in the order
clk_core, clk_d2, clk_d4. Both resets are synchronized inside, so
``clk_core`` and ``ring_clk`` must run while they are asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - Every frame in flight is dropped. ``in_tready`` and ``out_tvalid`` are
       low, so a packet that was being transferred on either stream ends
       without its last beat. The ring node answers every access addressed to
       it at once with done and error set. The divided clocks keep running,
       and a ``div_sync`` pulse realigns them.
     - Every session is free, every chunk is free (FREE_CHUNKS reads 256),
       CONTROL, TIMEOUT and the staging registers have their reset values,
       the counters read 0, and every key and station entry is invalid. The
       first beat accepted on the input is taken as a receive descriptor.
   * - ``ring_rst_n``
     - The ring node passes nothing on, and a packet that it holds or passes
       is lost. The other logic runs on.
     - Configuration, keys, stations, counters and frames are unchanged. The
       first packet that starts after the release is handled normally.

The synchronous domains stay in reset until a ``div_sync`` pulse has been
seen during the current ``rst_n`` assertion, so every reset sequence must
contain one. The sequence and its timing are given in :doc:`integration`.

Counted in clk_core edges from the first edge that samples ``rst_n`` low,
``in_tready`` is low from edge 8 at the latest. Counted from the first edge
that samples ``rst_n`` high, and with ``div_sync`` already seen, the clk_d2
logic leaves reset at edge 5 or 6 and the clk_d4 logic at edge 11 to 14,
depending on the phase. ``in_tready`` is low in every clk_d4 cycle in which
the clk_d4 logic is in reset and may be high from the first cycle after it,
and a beat offered in that cycle is taken as a descriptor. ``out_tvalid`` is
low from the first clk_d2 edge at which the clk_d2 logic is in reset, and
``out_tkeep``, ``out_tlast`` and ``out_tuser`` are 0 from the second such
edge until the first beat after the reset. ``out_tdata`` has no defined
value while ``out_tvalid`` is low.

The deframer is not reset with the block and may go on with a packet that
the reset cut. Its next beat is then read as a descriptor, which gives one
frame with LENGTH_ERROR or FORMAT_ERROR, and framing is back in step from the
beat after that packet's ``in_tlast``. On the output, the first packet after
the reset starts with a status beat (``out_tuser`` high), by which the DMA can
recognize and drop a packet that the reset cut.

The register bank takes ring requests again two clk_d2 cycles after the
clk_d2 logic leaves reset. The ring node sees the domains leave reset through
a two-stage synchronizer on ring_clk, so it forwards its first access after
the reset two ring_clk cycles later, when the bank already listens. An access
that reaches the node earlier gets the error bit. An access in flight to the
bank when ``rst_n`` is asserted either completes normally or is answered with
the error bit once the node sees the reset, provided ``rst_n`` stays low for
at least four ring_clk cycles, as :doc:`integration` requires. With a shorter
reset the node may miss it, and the bank then performs the held access after
the reset, with its staging registers already cleared.

An access in flight when ``ring_rst_n`` is asserted loses its packet, and the
master must time out and send it again. The bank side still finishes it, so a
write may already have taken effect. After the release the node starts a new
access only once the bank's acknowledge of the old one has fallen.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Resource
     - Outcome
   * - frame-buffer banks
     - The write side (blocks from the cipher) has priority. It never uses
       one bank in two consecutive cycles, so a read that meets it on a bank
       waits exactly one cycle. No port shows the order. A chunk is read only
       after its frame is stored and is freed only after its last read beat,
       so a read never sees a chunk being written.
   * - chunk links
     - A write-side entry held from the cycle before comes first, then the
       lookup of a new read, then the write side, then a fragment link step.
       A write-side entry that meets a lookup waits one cycle. A fragment
       link is rewritten before the MSDU that needs it is released, so the
       reassembler always reads the finished chain.
   * - free list
     - A chunk taken and a chunk freed in one cycle both count, and
       FREE_CHUNKS never misses either.
   * - key write against key reads
     - A frame that starts after the key command is acknowledged uses the new
       key. A frame that started before keeps the key it read. A frame that
       starts while the command is in flight gets either the old or the new
       key, never a mix, because the key is read and written as one word.
       Software must not rely on that order.
   * - session and slot macros
     - Arrivals, releases, timeout flushes and forced flushes are operations
       of one update pipeline, so they meet in a fixed order. A frame that
       arrives for a session being flushed waits until the flush has released
       every held frame, and then starts a new session with its own sequence
       number as the head. Its packet follows every packet of the flush. A
       frame that reaches its session before the flush starts counts as an
       arrival and restarts the idle time. Which of the two happens to a
       frame that arrives close to the timeout is free, but a frame never
       leaves with ``flushed`` set sooner than T after its last input beat.
       A forced release that finds the window already emptied by an earlier
       update changes nothing.
   * - release order across sessions
     - Frames released at once leave in arrival order among themselves, and
       each session's frames leave in sequence order. The order between a
       frame released at once and a session's window releases, and between
       two sessions, is free.
   * - station writes against lookups
     - A station command waits until no lookup is running or about to start,
       and takes one or two cycles. A lookup therefore sees the table either
       wholly before or wholly after a command. Which one a frame sees when
       the command arrives during its header is free.
   * - AP_MLD_ADDRESS writes against lookups
     - A lookup copies the register as it stands when the lookup starts, so a
       frame looked up between the three writes uses a partly written
       address. Software must avoid this (see Registers).
   * - ring accesses
     - One transaction is on the ring at a time, so accesses never meet. A
       counter read in the cycle of an increment returns either value. A
       CONTROL or TIMEOUT write takes effect in the clk_d2 cycle after the
       bank performs it.
   * - input against output
     - The input never waits on the output except through the frame buffer.
       When ``out_tready`` stays low, the buffer fills, the input stops, and
       no frame is lost. Released frames wait in the buffer, so the input
       stops only when the next MPDU needs more chunks than are free, and it
       waits for them without a forced release. A frame to be held that
       finds every place taken still gets its forced release (see
       Reordering). For
       example, with ``out_tready`` low from reset, 40 MPDUs of one session
       with 100-byte bodies (80 chunks) are all taken and leave in order once
       ``out_tready`` rises. With 1,500-byte bodies, 10 MPDUs are stored
       (240 chunks), the 11th waits for room, and the input stops partway
       through it.
