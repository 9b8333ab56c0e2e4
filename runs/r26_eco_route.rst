r26: the ECO route mended, and sign-off of the held-place RTL
=============================================================

Run r25 took the RTL with the held-place mend (:doc:`r25_held_places`)
through detailed routing, and its ECO stage then failed in the route of the
clock step. Run r26 mends that route and carries the same routed database
through the ECO stage, the final database, the GDS, the hand-off views, the
sign-off command and the own checks.

The ECO route and its three faults
----------------------------------

``flow/eco_route.py`` routes the nets of new or moved cells on the routed
database, with every other routed net held as fixed special wires
(doc/units/physical.rst). r25 and the first attempt of r26 showed three
faults in it.

1. **A second round in the same session.** A round that leaves violations
   lets go of the held nets near them, and the next round routes those as
   well. r25's second round stopped at its first iteration on the router's
   own error, 31 times::

      [ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.

   The second ``detailed_route`` of the session began with the first one's
   two violations ("Completing 10% with 2 violations" before any routing):
   the router kept its markers from the first call, and their nets were no
   longer in its design. Mend (commit 731c2dc): each round is an OpenROAD
   session of its own on the input database, with the nets of the rounds
   before it let go from the start. Run again this way on r25's moved
   database (scratch folder, cores 0 to 13), the rounds no longer stopped,
   but they did not converge either: 2, 7 and 1 violations left after
   rounds 1 to 3, and round 4, with 313 nets free, stood at 10 (M2 spacing
   and end-of-line keep-out) after seven of its 64 iterations, when it was
   stopped.
2. **Held wires over a moved cell's pins.** Round 1's report named the two
   shorts, both inside a moved buffer's outline on M2: ``net7149`` against
   ``clock_delay_35_out`` at (167.86, 87.43), with ``clock_delay_35``
   legalised at (167.72, 87.21), and ``_040022_`` against
   ``clknet_4_11__leaf_u_buffer.capture_clk`` at (199.92, 73.08), with
   ``clock_delay_15`` legalised at (199.91, 72.90). The held nets' M2 wires
   had been routed across those places before the buffers moved there, and
   left the buffers' pins no access. Mend (731c2dc): a held net with a shape
   on M1, V1 or M2 within 50 nm of a pin of a new or moved cell (one whose
   every signal pin is on a net to route) is let go from the first round.
   On r25's moved database that let go 32 nets, and round 1 ended with 0
   violations after three iterations (106, 2, 0).
3. **Let-go nets without guides.** The router rejects guides on a special
   net, so each held net's guides were cleared for the route, and they
   were not put back. In the first attempt of r26 the clock step's route
   passed, and the hold repair after it let go of ``_040241_``, whose wire
   ran over a new delay cell's pin. The net had lost its guides in the
   clock step's route, so the router left it unrouted without a message,
   and the script stopped on ``_040241_ has no wire after the route``. The
   ECO stage failed, and that attempt was stopped in the final stage. Mend
   (commit 4ed1ced): held nets get their guides back with their wires, and
   a net to route without guides stops the script before the route.

The run
-------

Run r26 is ``make signoff`` in a clean clone of 4ed1ced (commit c45c184
and the docs commit before it change no input of the flow), on cores 0 to
13 at 14 threads. Its build folder is a copy of r25's, so synthesis to
detailed routing are kept by key (droute b2916bc346c4), and the ECO stage,
the final database, the GDS, the hand-off views and the sign-off run
anew. The first attempt, at 731c2dc, is fault 3 above.

ECO stage (``r26/eco.txt``, ``r26/eco_route.txt``):

- The clock step read 45 of 14,395 clock pins over the 55 ps target at TT,
  73.7 ps worst, and moved the six buffers that r25 had moved. Their 12
  nets and 32 held nets over the moved pins routed with 0 violations after
  three iterations. The clock slew at TT then read 53.6 ps worst, with no
  pin over 55 ps.
- The judges of the moved database failed: func at SS setup -55.1 ps with
  2 slew violations, hold -13.0 ps (func, FF) and -6.0 ps (scan_shift,
  FF). The judges report the worst slack alone, and no path report was
  read, so how much of the setup miss the moves caused is not known.
- ``flow/eco.tcl`` made 9 hold swaps, 57 setup swaps on 86 endpoints under
  5 ps and 1 slew swap, and placed 2 delay cells; setup read +5.3 ps at SS
  after the repair. The delay cells' 4 nets and 3 held nets over their pins
  routed with 0 violations after two iterations.
- Every result judge passes: func SS setup +5.3 ps, func FF hold +0.5 ps,
  scan_shift FF hold +0.5 ps, slew violations 0, clock slew at TT 53.6 ps.

Sign-off (``r26/signoff.txt``): **SIGNOFF FAIL**, 26 checks passed, and
``routing`` and ``drc`` failed on corner-to-corner spacing.

- ``routing``: 13 corner-spacing misses, 5 on M2 and 8 on M3. Each pair is
  one net that the ECO routed (a moved buffer's net, or a net let go over a
  moved buffer's pins) and one net that it held, for example ``_000588_``
  and ``clock_sram_4_out`` at (212.57, 87.45) um on M3.
- ``drc``: the kit's deck found the same fault in the 89 of 442 windows it
  ran on: 1 of M2.S.6 and 5 of M3.S.6, "Min. corner-to-corner spacing
  between two M2 (M3) : 20nm".
- The router had read 0 violations on both ECO routes. It checks no corner
  spacing between a routed shape and a held special one, which the ECO
  route uses to hold every other net.
- Every other check passed, among them setup +5.257 ps and hold +0.504 ps
  over every mode and corner, electrical (the clock slew at TT included),
  lvs, equiv, grid, ir (0.55% VDD, 0.53% VSS), crossings, gatesim 24 of
  24, bench 16 of 16, coverage and mutants. ``runs/signoff.csv`` holds this
  run's figures: 13,169.1 um2 of cells, 641,268 um of wire, 44.613 mW.

The own checks all passed (``r26/own_checks.txt``,
``r26/own_reports.txt``): 9 of 9 scan chains shift on the final netlist;
the four-state reset run; every crossing met at both corners; every skew
and insertion target (skew 68.6, 69.9 and 21.0 ps in clk_core, clk_d2 and
clk_d4; mean insertion 345.5, 439.0 and 415.6 ps); timing at SS and FF;
utilization 55.4% at placement with aspect 1.601:1; SLVT 10.3% of 89,260
cells; and both timing models against flat timing.

A check for the fourth fault
----------------------------

After r26, ``flow/eco_route.py`` gained a corner check after each round
(commit ecbce82)
that the router ends clean. It compares each routed shape on M2 and M3 with
the held shapes near it. A miss is a pair of facing convex corners no more
than 20 nm apart in x and in y, where the technology LEF's
LEF58_CORNERSPACING sets the 20 nm. The rounds after a miss route the nets
again with a keep-out, an obstruction of 20 x 20 nm outside the held corner
toward the routed one, and the keep-outs go before the database is
written. The steps below were tried in scratch folders, on copies of the
clock step's moved database of r26 and, in the second row, on r26's final
database:

.. list-table::
   :header-rows: 1

   * - test
     - result
   * - the check without the convexity condition, held nets of each miss
       let go (cores 8 to 14, 7 threads)
     - round 1: 93 misses with the square measure; run again with the
       Euclidean one, 62, and 114 in round 2 as the let-go nets grew,
       where sign-off names 13; stopped
   * - the same test in a scratch script (not in the tree), on r26's final
       database against the real wires of every other net
     - sign-off's 13 pairs and one more (``net12211`` and ``net10383`` on
       M3)
   * - the check as committed, held nets of each miss let go (7 threads)
     - round 1: 0 router violations, then exactly sign-off's 13 misses;
       round 2, with the 13 held nets let go: 0 router violations, then 11
       new misses against other held nets; stopped
   * - the check as committed, with keep-outs (cores 0 to 13, 14 threads,
       as the flow)
     - round 1: 13 misses; round 2, 13 keep-outs: 0 router violations, 3
       misses; round 3, 16 keep-outs: 0 router violations, 0 misses, and
       the database written

The scratch script of the second row, run on that written database against
every other net's real wires, names one pair, ``net12211`` and
``net10383`` on M3 at (148.374, 69.691) um. It is the extra pair of the
second row, at the same place, which sign-off's ``routing`` and ``drc`` did
not name on r26's final database. The database has no obstruction left.

Run r27 then started ``make flow`` in a clean clone of 72cacfb on a copy
of r26's build folder, so that the ECO stage ran again with the corner
check (``r27/eco_partial.txt``). The clock step's route in the stage gave
the same rounds as the last row above: 13 misses, then 3, then none, and
the clock slew at TT read 53.6 ps. The judges and ``flow/eco.tcl`` then
read as in r26 (setup -55.2 ps before the repair, +5.3 ps after it, the same
swaps and delay cells). The run was stopped in the route of the delay
cells' nets, before that route's first round had ended.

Not run: the rest of r27's ECO stage (the delay cells' route and the result
judges), the final database and GDS, and sign-off with the corner check.
Those take about 2.5 hours from the kept route (droute key b2916bc346c4).
