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
The case's before and after are in ``r25/backpressure_before_after.txt``.
The "before" line was run again on the RTL of bb58ae5 with the bench of
34c4c9b, built into a scratch folder with the flags of mk/bench.mk.

The default mutant draw on the mended RTL catches 29 of 30 and 17 of 20,
above its bars, but it leaves a new survivor in ``records_needed``
(``!record_free_available`` stuck at 1). No bench case catches it, and it
is not proved. doc/verification.rst gives the reason: the only opening is
one clk_d2 cycle that no input we built could reach.

The layout
----------

Run r25 is ``make signoff`` in a clean clone of 7d4ceb8 with an empty build
folder, on cores 0 to 13 at 14 threads. Later commits that change no input
of a finished stage were pulled into the clone as the run went on.

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core WNS (flow's own timing)
     - note
   * - placement
     - +0.3 ps
     - SLVT share 6.6%
   * - clock tree
     - -18.4 ps
     - SLVT share 8.9%
   * - global routing, after repair
     - +12.4 ps
     - SLVT share 9.6%; verdict "fail: hold -43.7 ps", the flow's SDC with
       the scan enable free; scan-shift hold -32.2 ps, +0.9 ps after
       repair

The first attempt stopped in global routing. The full route of the
placement had no overflow, but after the repairs (763 setup endpoints, 871
cells resized, 57 buffers, 13 clones, 314 hold buffers) the incremental
route ended with

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Commit 27e40a6 lets the increment end congested, and routes the design
again in full with 30 congestion iterations, after the repair and after the
scan-shift hold step. The full route that followed the repair reported no
overflow (5,008,975 tracks of resource, 22.06% used). r21's placement of
the RTL before the mend passed the same increment.

Detailed routing ended with 0 violations after six iterations (33,291
after the first), in 2 h 44 min at 14 threads, with 641,265 um of wire
(``r25/route.txt``). Its database is kept by key (droute b2916bc346c4).

The ECO stage began. Its clock step read the routed database at TT with
45 of 14,395 clock pins over its 55 ps target, the worst 73.7 ps at
``u_buffer.captured_data[13]$_DFF_P_/CLK``, and moved six buffers to their
sinks' centres, by 26 to 59 um: two tree leaves of the buffer manager's
capture and frame clocks, and four of the tree stage's delay buffers
(``clock_delay_15``, ``_34``, ``_35`` and ``_38``). The route of their 12
nets, with every other net held (``r25/eco_clock_route.txt``), left 2
shorts on M2 after its first round of 12 iterations (44 after the first
iteration). The second round, with the 159 held nets near the shorts let
go, stopped at its first iteration on the router's own error, 31 times:

.. code-block:: text

   [ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.

So the ECO stage failed, and the flow went on to the final stage with the
router's database, as it does when the ECO fails. That run was stopped
there. r23's routed repair had let held nets go in the same way without
this error, so the cause is not known yet; the let-go of held nets is the
first suspect.
:doc:`r26_eco_route` gives the cause, the mend and the run that followed.

Not run: the ECO stage to its end, the final database, sign-off of the
current RTL, its own checks and hand-off views.
