r25: a forced release for a held-frame place no longer waits for the output
============================================================================

With ``out_tready`` low, a frame to be held that found all 32 held-frame
places taken forced one release, and the next such frame then waited until
the output moved. :doc:`../doc/interface` (Requests that meet, input against
output) lets the input wait on the output only through the frame buffer.
This happens in normal use: each instance of the block sees one link of a
multi-link capture, and the MPDUs that a session sends on the other links
are holes on this link that never fill, so the places run out, and any
stall of the capture DMA then stopped the deframer after one forced
release.

Cause and mend
--------------

Every forced release started ``force_wait``, which ended only after three
quiet cycles, and quiet includes an empty release queue, an idle reassembler
and an empty output port. With the output stalled it never ended, so the
sweep saw no further request. A release forced for a place frees its
records as its walk reads them, so only a release forced for room needs its
frames to have left the output.

Commit 7d4ceb8 splits the request into ``room_needed`` (the buffer's
``space_needed`` in a quiet cycle) and ``records_needed`` (a refused arrival
with no free record), and gives the second its own wait, ``records_wait``,
which ends after three cycles with the tracker quiet (no update, write-back,
drain, walk or release record in flight). ``force_wait`` still holds off
forced releases for room and joiner evictions. Both waits start at every
forced release and eviction. The documents say which wait applies to which
request (commit 570823b).

The case
--------

The backpressure run gained a held-places part (commit 34c4c9b), written
from the documents: with ``out_tready`` low from reset, one CCMP-128 station
sends SN 100t and then 100t+2 to 100t+13 with 40-byte bodies on TIDs 0 to 4,
65 MPDUs with 60 frames to hold, once with TIMEOUT at its reset value and
once with 0. The input must take all 65 during the stall, every forced
release must match a frame that found all places taken, and every frame
must leave in session order once the output opens.

.. list-table::
   :header-rows: 1

   * - RTL
     - backpressure
   * - before: the case at 34c4c9b, RTL of bb58ae5
     - ``BENCH FAIL run backpressure: held places, TIMEOUT 256: input stopped after 52 of 65 MPDUs with out_tready low, FREE_CHUNKS 207``
   * - after: RTL of 7d4ceb8
     - BENCH PASS; each pass takes 65 MPDUs with ``out_tready`` low
       (FREE_CHUNKS 192) with 3 forced releases of 12 frames (TIDs 0, 1
       and 2)

All twelve bench runs pass on the mended RTL. ``signoff run --only
lock,design,bench,coverage,mutants`` passes on it. ``make formal-mutants``
passes, and every twin of ``make formal-mutants-bad`` fails as it must.
