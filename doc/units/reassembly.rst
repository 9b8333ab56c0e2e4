Reassembler
===========

The reassembler (``rra_reassembly``) turns each release record from the
reorder tracker into output packets. It walks the record's chunk list from the
head, following the next field of each link entry until the chunk marked last.
Fragments that the reorder tracker has joined form one list, so the walk reads
a reassembled MSDU like any other. The body bytes pass through a byte-aligning
funnel that packs the valid bytes of successive bank words into 8-byte beats.
A plain MSDU becomes one packet. An A-MSDU is split into one packet for each
subframe. Discarded records only return their chunks. The unit runs on
clk_d2 and handles one record at a time.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``release_valid``, ``released``
     - in
     - 1, 135
     - release record (``release_t``), from the release queue
   * - ``release_queued``
     - in
     - 1
     - the record waited in the release queue and has no SN and TID
   * - ``release_ready``
     - out
     - 1
     - high when idle and the beat register is free
   * - ``read_request_valid``, ``read_request_chunk``
     - out
     - 1, 8
     - from flops
   * - ``read_request_data``
     - out
     - 1
     - 0 while the rest of a list is only freed
   * - ``read_request_ready``
     - in
     - 1
     - 
   * - ``read_valid``, ``read_data``, ``read_first``, ``read_last``, ``read_next``, ``read_bytes``, ``read_end``, ``read_tag``
     - in
     - 1, 128, 1, 1, 8, 7, 1, 16
     - beats from the buffer manager
   * - ``read_ready``
     - out
     - 1
     - high while the funnel holds 16 bytes or fewer, and while a list is only freed
   * - ``frame_valid``, ``frame_data``, ``frame_keep``, ``frame_last``
     - out
     - 1, 64, 8, 1
     - beat to the output port, from flops
   * - ``frame_status``
     - out
     - 1
     - 1 on a status beat
   * - ``frame_ready``
     - in
     - 1
     - 
   * - ``idle``
     - out
     - 1
     - no record in progress and no beat waiting for the output port

Packets
-------

Every packet begins with a status beat (``status_word_t``), followed by the
packet's bytes in 8-byte beats with byte *k* in bits [8k+7:8k]. ``frame_keep``
is all ones except on the last data beat, where it is a run from bit 0, and
bytes above the run are zero. ``frame_last`` marks the last beat of a packet,
which is the status beat when the length is 0.

The status word is built from the release record. The fields sn, tid, station,
station_valid and direction come from the frame record, and reordered, forced,
unordered, flushed and reassembled from the release record. The other fields
depend on the kind of packet. A record that waited in the release queue has no
SN and TID. The unit then issues the head chunk's read as usual, holds the
status beat until the chunk's first beat arrives, and takes the SN and TID from
its link entry (``read_tag``), which holds those of the MPDU that the chunk
belongs to (:doc:`buffer`).

.. list-table::
   :header-rows: 1

   * - Record
     - status
     - amsdu
     - subframe
     - length
   * - discard
     - frame
     - frame
     - 0
     - 0
   * - plain MSDU
     - frame
     - frame
     - 0
     - body_len
   * - A-MSDU subframe *i*
     - frame
     - 1
     - *i*
     - 14 + Length
   * - malformed A-MSDU, rest of the body
     - FORMAT_ERROR
     - 1
     - *i*
     - 0

A record is split as an A-MSDU when it is not a discard, its frame record has
amsdu set and its status is DECRYPTED or CLEAR. A record with amsdu set and
any other status (NO_STATION or NO_KEY, for example) goes out whole as a plain
MSDU, because its body was never decrypted.

A-MSDU split
------------

The body of an A-MSDU is a run of subframes. Each has a 14-byte header (DA,
SA and a 2-byte big-endian Length), Length bytes of MSDU, and padding up to the
next multiple of 4 bytes from the start of the body. Each subframe becomes one
packet that carries its header and MSDU without the padding. The reassembler
applies these rules at each subframe start, with *r* bytes of the body left:

* *r* is less than 14, or 14 + Length is greater than *r*: a FORMAT_ERROR
  status beat ends the record, and the rest of the body is dropped.
* Otherwise the subframe's packet is sent, and the padding is skipped. If no
  bytes remain after the subframe, or only its padding, the record ends.

For example, take a 120-byte A-MSDU body with subframes of Length 31 and 60.
The first packet covers bytes 0 to 44 (length 45), bytes 45 to 47 are
padding, and the second subframe would cover bytes 48 to 121. That is two bytes beyond the
body, so the second subframe is malformed and the record ends with a
FORMAT_ERROR status beat for subframe 1. With a Length of 58 the second packet
covers bytes 48 to 119 and the record ends cleanly.

Chain walk and funnel
---------------------

The walk issues one read request at a time. The first request names the head
chunk. When the first beat of a chunk returns, its link entry gives the next
chunk, and the next request is issued in the following cycle unless the entry
has the last bit set. The walk ends with the last beat of the chunk marked
last. The number of valid bytes in a beat is the chunk's byte count less 16
for every earlier beat of the chunk, at most 16.

The funnel is a 32-byte ring with a write pointer, a read pointer and a byte
count. A beat's valid bytes are written at the write pointer, rotated into
place. An output beat takes the eight bytes at the read pointer, and padding is
skipped by moving the read pointer. While a subframe header is examined, the
window is moved eight bytes on, so that the Length field appears in bytes 4
and 5 of the window. Beats are accepted while the ring holds 16 bytes or fewer,
which keeps the output at 8 bytes a cycle for long bodies.

When the bytes of a record have all been sent, or it is a discard, or an
A-MSDU is found malformed, the rest of the list is walked with data requests
at 0, and any data beats still arriving are dropped. The next record is
accepted once the walk has ended. Every chunk of every record is therefore
read exactly once and returned to the free list.

``idle`` is high when the unit waits for a record and its beat register is
empty. The reorder tracker combines it with the output port's ``idle``. It
forces a release for room only while both are high, and starts no forced
release after another until both have been high for three cycles, so the
chunks of the frames that the last one released are free again by then.

The reorder tracker must give a body_len equal to the sum of the byte counts
along the list. If the list holds more bytes, the surplus is dropped. If it
holds fewer, the packet still ends at body_len, and its missing bytes are
undefined.

Latency
-------

Cycles are counted from the clk_d2 edge at which ``release_valid`` is first
high to the edge at which the output port first shows the packet's status beat
on ``out_tdata``, with the output port idle and ``out_tready`` high.

===================================  ======  ==============================================
Record                               Cycles  Path
===================================  ======  ==============================================
plain MSDU or discard                2       record accepted, beat register, output register
A-MSDU                               4       request, bank 0 read, Length taken from the
                                             arriving word, beat register, output register
A-MSDU, first read held by a write   5       the first read waits one cycle for a block
                                             write to bank 0
plain MSDU or discard, queued        4 or 5  request, bank 0 and link read (a cycle more when
                                             a block write takes bank 0), beat register,
                                             output register
===================================  ======  ==============================================

A queued A-MSDU takes the first beat into the funnel first and finds its
first Length there one cycle later, so it takes about 5 cycles. Queued
records only reach the unit while earlier frames are still on their way out,
so the release latency bound never covers them.

For the A-MSDU the first Length field is taken straight from the bank word as
it arrives, when the funnel is empty and the word holds at least 14 bytes. This
saves the cycle that the write into the funnel would cost. The first read also
needs the chunk's link entry, but link writes never hold it (:doc:`buffer`),
and the write side never takes bank 0 in two consecutive cycles, so the read
waits one cycle at most. The release budget
of the whole block, from the END transfer, is in the Fixed latencies section
of :doc:`../specification`.

The table does not hold for a reassembled A-MSDU whose first fragment carries
fewer than 14 body bytes, because its first Length field only arrives with the
next chunk.

Reset
-----

The unit resets synchronously. During reset and after it, no read request and
no beat is offered, and the funnel is empty. A record that was being walked is
lost, and its chunks are recovered by the buffer manager's own reset.
