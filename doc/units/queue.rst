Release queue
=============

The release queue (``rra_release_queue``, clk_d2) sits between the reorder
tracker and the reassembler. It lets released frames wait, in the order the
tracker released them, while their chunks stay in the frame buffer. A stalled
output port then fills the buffer before it stops the input, as
:doc:`../interface` (Requests that meet) requires. The queue has no memory of
its own. Its entries live in the upper halves of the tracker's slot and
session macros, which the 32 sessions leave free.

When nothing waits, a release record goes straight from the tracker's release
register to the reassembler in the same cycle, through one 2:1 multiplexer.
Every frame takes this path while the output keeps up, and it is the path that
the release latency bound covers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``in_valid``, ``in``
     - in
     - 1, 135
     - release record from the reorder tracker (``release_t``)
   * - ``in_ready``
     - out
     - 1
     - the record was passed on or stored
   * - ``out_valid``, ``out``
     - out
     - 1, 135
     - release record to the reassembler
   * - ``out_ready``
     - in
     - 1
     - the reassembler's ``release_ready``
   * - ``out_queued``
     - out
     - 1
     - the record came through the queue and has no SN and TID
   * - ``spare_valid``, ``spare_write``
     - out
     - 1, 1
     - access to the spare rows, a store when ``spare_write`` is high
   * - ``spare_slot_address``, ``spare_session_address``
     - out
     - 6, 7
     - the entry's row in each macro
   * - ``spare_slot_data``, ``spare_session_data``
     - out
     - 256, 64
     - the rows as read, with the entry's lanes replaced
   * - ``spare_ready``
     - in
     - 1
     - the tracker grants the access in this cycle
   * - ``slot_read_data``, ``session_read_data``
     - in
     - 256, 64
     - the macros' read data
   * - ``empty``
     - out
     - 1
     - no record waits or is on its way through the macros

Operation
---------

A record passes straight through when the queue holds nothing, no access is
under way and the reassembler is ready. Otherwise it is stored. From the first
stored record until the queue is empty again, every new record is stored
behind the others, so the order never changes.

A record is packed into a 48-bit entry: 32 bits go into the slot macro, 8
entries to a row, and 16 bits into the session macro, 4 entries to a row. The
layout is given in :doc:`../specification` (Memories). The PN is not stored,
because the tracker checks it before it releases the frame. The SN and TID are
not stored either, because the link entry of the head chunk carries them
(:doc:`buffer`), and the reassembler takes them from the head chunk's first
beat.

Neither macro has a write mask, so a store is a read-modify-write. The rows of
the entry are read in the cycle the tracker grants the store, and in the next
cycle they are written back with the entry's two lanes replaced. The tracker
frees its release register in that second cycle, so a stream of records is
stored at one every two cycles.

A fetch reads the oldest entry's rows, picks its lanes in the next cycle and
loads them into a holding register, which offers the record to the
reassembler with ``out_queued`` set. The next fetch starts once the
reassembler has taken it. A fetch goes ahead of a store, since it keeps the
output busy.

Every released frame keeps at least one chunk until the reassembler walks it,
so the queue never holds more than 256 records, and an assertion checks that
no store finds it full. For example, with ``out_tready`` held low, 300 MPDUs
with 40-byte bodies on one session fill all 256 chunks, and 255 of their
records wait in the macros and one in the holding register, while the
reassembler holds the first, whose chunk it has already read.

Macro port
----------

The queue shares the tracker's single port of the two macros (:doc:`reorder`,
Update pipeline and macro port). The write half of a store comes right after
the write-back, and the queue's read, or the read half of a store, comes after
the release engine and the early word 1 read but before a new operation's
read. Putting the queue ahead of the new operation keeps the grant out of the
session match logic. A store starts only in a cycle without an update in its
stage, so no write-back can fall on its write half, and the tracker asserts
this.

Every reader of the macros uses their data only in the cycle after its own
access, so a queue access never disturbs a tracker read, and the other way
round. The accesses cost the tracker little: three port cycles for each record
that waits, and none while the output keeps up.

Latency
-------

A record that passes through adds no cycle. A record that waits spends at
least two cycles being stored and two being fetched, and the reassembler then
waits about two cycles for the head chunk's first beat before it sends the
status beat. A record waits only when earlier records are ahead of it, so
the release latency bound of :doc:`../specification` (Fixed latencies) never
counts these cycles.

The queue's ``empty`` output joins the ``idle`` outputs of the reassembler and
the output port in the tracker's ``output_idle``. A full buffer forces a
release or evicts a partial MSDU only while ``output_idle`` is high, because
the frames that wait here give their chunks back once the output moves, and
a forced release waits until the frames of the one before it have also left
the queue.

Reset
-----

The unit resets synchronously with the other clk_d2 units. The queue is then
empty and every record passes straight through. The entries in the macros are
lost, and so are their frames, whose chunks the buffer manager's own reset
frees.
