r28: the current RTL from an empty build folder, with the ECO corner check
=========================================================================

Run r28 is ``make signoff`` in a clean clone of commit d2d9d49 with an
empty build folder, on cores 0 to 13 at 14 threads (the sign-off command on
cores 0 to 7 and the own checks on cores 8 to 14 beside it). Its RTL is
that of runs r25 to r27, with the six receive-path mends and the held-place
mend, and its ECO route has the corner check and keep-outs of commit
ecbce82 (:doc:`r26_eco_route`). The run began at 22:14.

Stages
------

Every stage key up to detailed routing came out as in run r25, and
detailed routing has the key of r25's route (b2916bc346c4):

.. list-table::
   :header-rows: 1

   * - stage
     - key
     - ended
     - figures
   * - synthesis to placement
     - 4af165df5d45, 510e3016eca4, d7d070beee16
     - 22:50
     - 86,790 instances after the placement repair; clk_core setup +0.3 ps
       on estimates; SLVT 6.6%
   * - clock tree
     - 53c24e6d1812
     - 23:15
     - clk_core setup -18.4 ps after the tree, clk_d2 and clk_d4 +3.0 ps;
       SLVT 8.9%
   * - global route
     - 65b405859cf3
     - 23:50
     - verdict fail on hold -43.7 ps at global routing (both corners in
       one session), routed on as ``make signoff`` sets; scan shift hold
       -32.2 ps before its repair, +0.9 ps after
   * - detailed route
     - b2916bc346c4
     - 01:49
     - 0 violations (33,291 after the first iteration, as in r25), 2 h
       21 min in the router, peak 38.2 GB

ECO stage
---------

The ECO stage (key 23019bb5217a) ran from 01:50 to 03:00
(``r28/eco.txt``, ``r28/eco_route.txt``).

- The clock step read 45 of 14,395 clock pins over its 55 ps target at TT,
  73.7 ps worst, and moved the six buffers of r25 to r27. Its route (12
  nets, and 32 held nets over the moved pins) gave 0 router violations in
  each of three rounds, with 13, 3 and 0 corner misses on M2 and M3. The
  second round routed with 13 keep-outs and the third with 16. The clock
  slew at TT then read 53.6 ps worst, with no pin over 55 ps.
- The judges of the moved database failed as in r26 (func SS setup
  -55.2 ps with 2 slew violations, hold -13.0 ps in func and -6.0 ps in
  scan_shift at FF), and ``flow/eco.tcl`` repaired the same way: 9 hold
  swaps, 57 setup swaps on 86 endpoints under 5 ps, 1 slew swap and 2
  delay cells, with setup +5.3 ps at SS after the repair.
- The repair's route (the delay cells' 4 nets) ended its first round with
  0 router violations and 0 corner misses.
- Every result judge passed: func SS setup +5.3 ps, func FF hold +0.5 ps,
  scan_shift FF hold +0.5 ps, no slew violation, clock slew at TT
  53.6 ps.

Final database and sign-off
---------------------------

The final database (key 5da0305e662a) and the GDS (ad174999279f) were
written by 03:10, and the hand-off views by 03:25. The picture of the
final database (``r28/routed.png``, ``make routed-picture``) is the same
file as r26's, since it shows cells and not wires.

The own checks ran on cores 8 to 14 and all passed by 04:03
(``r28/own_checks.txt``, ``r28/own_reports.txt``): 9 of 9 scan chains
shift on the final netlist, the four-state reset run, every crossing met at
both corners (worst FF hold +20.9 ps, clk_d2 to clk_core), every skew and
insertion target (skew 68.6, 69.9 and 21.0 ps, mean insertion 345.5, 439.0
and 415.6 ps), crossing-register skew at most 79.1 ps, timing at SS and FF,
utilization and aspect, SLVT share, instance count, and both timing models
against flat timing.

The sign-off command began at 03:25 on cores 0 to 7. In r26 it took
96 minutes, most of it in ``rtl``, so it could not end before this run had
to stop. A second run of the command, ``--only routing,drc`` on cores 8
to 14 with its own output folder, began at 03:50 once the own checks were
nearly done, to judge the corner fault first. It had not ended when the run was
stopped, and the main run judged both first.

By 04:17 the main run had passed 24 checks and failed one (``r28/signoff.txt``):

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 3000 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _043317_ and clock_delay_34_out at 203.967 86.040 um
   PASS  drc          3 of 3 items passed, 3136 s

.. list-table::
   :header-rows: 1

   * - check
     - r26 (no corner check)
     - r28 (corner check and keep-outs)
   * - ``routing`` Corner_Spacing/M2
     - 5
     - 0
   * - ``routing`` Corner_Spacing/M3
     - 8
     - 1
   * - ``drc`` M2.S.6 and M3.S.6, 89 of 442 windows
     - 1 and 5
     - 0 (the check passed)

The one miss is between ``clock_delay_34_out``, which the clock step routed
in its third round, and ``_043317_``, which that round held. The round's
own corner check read 0 misses, so it did not see this pair. Its cause was
not found before the run stopped. The check measures the corners of each
net's rectangles one by one, not of merged polygons, and a corner formed
where two shapes of one net meet is a possible cause that has not been
tested. Run r29 found the cause: the check read the routed nets' shapes
without their patches, and the pair is two patches
(:doc:`r29_eco_route_patches`).

Not run to the end: the sign-off command, whose ``mutants``,
``rtl`` and ``goals`` had not reported when the
run was stopped, so the run has no verdict, and ``runs/signoff.csv`` is
still r26's. The miss above stands in ``signoff/pending``.
