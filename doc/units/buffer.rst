Buffer manager
==============

The buffer manager (``rra_buffer``) keeps the decrypted payload of every MPDU
in the 16 KB frame buffer until the reassembler has read it. The buffer is
256 chunks of 64 bytes. Word *w* (16 bytes) of chunk *c* is held in bank *w*
at address *c*, so a chunk is spread over the four banks and a stream of
blocks visits the banks in turn. Each chunk has a 32-bit entry in the chunk
link SRAM that names the next chunk of its list and the number of valid
bytes. Free chunks are kept as a 256-bit bitmap in flops, which gives a free
chunk in every cycle, together with a 9-bit count. The unit runs on clk_d2.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``block_valid``, ``block``
     - in
     - 1, 130
     - block from the cipher (``block_t``), from clk_core flops
   * - ``block_ready``
     - out
     - 1
     - clk_d2 flop, a transfer happens at a clk_d2 edge with ``block_valid``
   * - ``stored_valid``, ``stored``
     - out
     - 1, 129
     - stored record (``stored_t``) to the reorder tracker
   * - ``stored_ready``
     - in
     - 1
     - 
   * - ``space_needed``
     - out
     - 1
     - level, high while a reservation does not fit
   * - ``link_valid``, ``link_tail``, ``link_head``
     - in
     - 1, 8, 8
     - append the list at ``link_head`` to the chunk ``link_tail``
   * - ``link_ready``
     - out
     - 1
     - high in the cycle the new entry is written
   * - ``read_request_valid``, ``read_request_chunk``
     - in
     - 1, 8
     - read request from the reassembler
   * - ``read_request_data``
     - in
     - 1
     - 1 returns the data beats, 0 the link entry alone
   * - ``read_request_ready``
     - out
     - 1
     - 
   * - ``read_valid``
     - out
     - 1
     - beat to the reassembler
   * - ``read_ready``
     - in
     - 1
     - 
   * - ``read_data``
     - out
     - 128
     - one bank word
   * - ``read_first``, ``read_last``
     - out
     - 1, 1
     - first and last beat of the chunk
   * - ``read_next``, ``read_bytes``, ``read_end``
     - out
     - 8, 7, 1
     - the chunk's link entry (next, bytes, last)
   * - ``read_tag``
     - out
     - 16
     - SN and TID from the chunk's link entry, on the first beat only
   * - ``free_chunks``
     - out
     - 9
     - free chunks, 0 to 256

Memory layout
-------------

A bank word holds payload bytes in stream order, byte *k* of the word in bits
[8k+7:8k]. Byte *n* of an MPDU body is in chunk *n* / 64 of its list, bank
(*n* mod 64) / 16, byte *n* mod 16. Bytes above the valid count of the last
block are zero, as the cipher sends them.

The link entry of a chunk is laid out as follows.

=======  ========  ==============================================================
Bits     Field     Meaning
=======  ========  ==============================================================
7:0      next      next chunk of the list, 0 in the last chunk of an MPDU
14:8     bytes     valid bytes in this chunk, 64 except in the last chunk
15       last      last chunk of its MPDU, cleared when a fragment is appended
27:16    sn        SN of the MPDU that holds the chunk
31:28    tid       TID of that MPDU
=======  ========  ==============================================================

The SN and TID are the same in every chunk of an MPDU, and the fragments of an
MSDU share them, so the head chunk of any release record names its SN and
TID. The release queue relies on this to store records without them
(:doc:`queue`).

An MPDU body of *L* bytes takes max(1, ceil(*L*/64)) chunks. The last chunk
holds ((*L* - 1) mod 64) + 1 bytes, and an empty body keeps one chunk with a
byte count of 0. For example, a 1,500-byte body takes 24 chunks, and the last
one holds 28 bytes in banks 0 and 1.

Write side
----------

The block from the cipher is captured in a 130-bit register at the clk_d2
edge of its transfer and processed in the following cycle. This register is
the clk_d2 side of the crossing from clk_core.

A START carries the frame record. It is held in the frame register, and the
number of chunks the MPDU needs is compared with the free count in the next
cycle. If they fit, the lowest free chunk becomes the head of the list and
blocks are accepted again. If they do not fit, ``space_needed`` is asserted
from the following cycle and ``block_ready`` stays low until chunks have been
freed and the reservation fits. Only one MPDU is written at a time, and it is
the only one that takes chunks, so a reservation that fits can never run out
later.

A BODY block is written to bank *w* of the current chunk, *w* counting 0 to 3
through the chunk. When it fills word 3 and more blocks follow, the lowest
free chunk is taken, its number is written into the current chunk's link
entry with a count of 64, and it becomes the current chunk. The END block
writes the link entry of the last chunk (last bit set, count of the last
chunk) and raises ``stored_valid`` in the next cycle. The stored record is the
frame record with the END status, the head and the tail chunk. It stays until
the reorder tracker takes it.

``block_ready`` is low for two cycles after every START and END transfer, and
longer while a reservation does not fit or the stored record waits for the
reorder tracker. A START and an END therefore cost the cipher two cycles each,
against one block every ten clk_d2 cycles offered.

Read side
---------

A read request names a chunk. The bank 0 word and the link entry are read in
the cycle the request is accepted and return in the next cycle. The first beat
also carries the SN and TID half of the entry (``read_tag``). The byte count
of the entry sets the number of data beats, max(1, ceil(bytes/16)) for a data
request and a single beat for a request with ``read_request_data`` at 0. The
remaining banks follow in order, one a cycle. Every beat carries the chunk's
link entry, and the first and last beats are marked. The chunk returns to the
free list in the cycle its last beat leaves the SRAM.

Returned beats go straight to the reassembler when it is ready and the return
queue is empty, otherwise into a two-entry queue. A bank read is only started
when the queue can take its word, so backpressure never loses a beat. A
request is accepted when the previous chunk has started all its beats, so a
full chunk reads in four cycles and the next request can start in the fifth.

Fragment links
--------------

A link request appends one list to another. The entry of ``link_tail`` is read,
and one cycle later it is written back with ``link_head`` as next, the same
byte count, SN and TID, and the last bit cleared. ``link_ready`` is high in the cycle of
that write, so a request takes three cycles when the link SRAM is free.

Where requests meet
-------------------

Every SRAM is single-ported. The write side has priority on the banks, and a
new read request has it on the link SRAM.

======================  =========================================================
Resource                Rule
======================  =========================================================
bank *w*                A write of the captured block wins. A read for the same
                        bank waits one cycle and then goes ahead.
link SRAM               Order of priority: a held write-side entry, then the link
                        read of a new read request, then a write-side entry
                        write, then a fragment link (read or write step). A
                        write-side entry that meets the link read is held and
                        written in the next cycle.
free bitmap             An allocation and a release in one cycle both take effect
                        and the count is unchanged. They can never name the same
                        chunk, since only free chunks are allocated and only
                        allocated chunks are released.
======================  =========================================================

Neither side can starve. The write side never waits for a bank. It uses a
given bank at most once in any two cycles, because consecutive blocks of an
MPDU go to consecutive banks and a START and an END separate two MPDUs. A read
that has waited one cycle for a bank therefore always gets it in the next, and
a new read request, which needs bank 0 and the link SRAM together, waits at
most one cycle for them. The write side writes a link entry at most every second cycle,
because an entry is written only for a block that fills word 3 with more to
follow, or for an END. A held entry therefore never meets a new one. It never
delays a read request either, because the reassembler asks for the next chunk
only after the first beat of the last one has returned.

A fragment link takes the link SRAM in the cycles that read requests and
write-side entries leave free, so each of its steps can wait a few cycles.
It is asked at most once for each stored record, and the reorder tracker
holds that record while it waits.

No read meets a pending write of its own entry. The reorder tracker sends a
joined record on only after ``link_ready``, so the walk finds the rewritten
entry, and a chunk is read only after its stored record has been taken, which
is after its held entry has been written.

Latencies
---------

All figures are clk_d2 cycles and are checked by the unit testbench.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - END transfer at the crossing edge
     - ``stored_valid`` high
     - 1
   * - read request offered
     - first beat (``read_valid``)
     - 1, or 2 when a write takes bank 0
   * - a beat of the chunk
     - its next beat
     - 1, or 2 when a write takes the bank
   * - START transfer
     - ``block_ready`` high again
     - 2 when the reservation fits


Reset
-----

The unit resets synchronously. During reset and in the first cycle after it
``block_ready`` is low, no stored record is offered, all 256 chunks are free and
``free_chunks`` is 256. A frame whose blocks were partly transferred is lost,
so the cipher must be reset with it, as ``rst_n`` does.
