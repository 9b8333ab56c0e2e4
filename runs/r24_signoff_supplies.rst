r24: sign-off of the ECO'd design, and the delay cells' supplies
================================================================

Run r24 is ``make signoff`` in a clean clone of bb58ae5, with its build
folder a copy of r23's, so every stage through GDS was kept by its key and
the run began with the hand-off views. The sign-off command ran on cores 0
to 7 at ``-j 8`` and the own checks on cores 8 to 14.

The verdict was SIGNOFF FAIL with 25 checks passed and three failed
(``r24/signoff.txt``). The clock slew at TT now passes in both modes, so
the row in signoff/pending fails as a row under which nothing fails:

.. code-block:: text

   FAIL  clocks       22 of 23 items passed, 1779 s
           fail pending/slew/*/TT: nothing fails under the pending row gmundena_rra:clocks:slew/*/TT: remove the row

Sign-off's ``clock_slew_ps`` figure reads 45.175 ps, the value that the ECO
stage's own timing at TT gave in r23 (45.2 ps). The row is removed.

The other two failures have one cause. The two HB1 delay cells of the ECO
hold repair had no supply connection:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 118 s
           fail pins: 4 supply pins are on no net of their kind (global_connect ties cells that were added late): eco_hold18323/VDD, eco_hold18323/VSS, eco_hold18322/VDD, eco_hold18322/VSS
   ERROR ir           0 of 1 items passed, 2102 s
           error run: the current of eco_hold18323, eco_hold18322 cannot be counted, since their supply pins are on no supply net

flow/eco.tcl marks its delay cells do-not-touch so that later repairs leave
them alone, and ``global_connect`` skips do-not-touch cells, as
flow/pdn.tcl already notes for the clock gates. The finish step of the
routed ECO (flow/eco_clock.tcl) ran ``global_connect`` with the marks in
place. r11 and r22 placed no delay cell, so this is the first run to show
it. Commit fe716aa lifts the marks around ``global_connect`` in the finish
step and sets them again after it. An OpenROAD session on r24's
``6_final.odb`` did the same and found both cells' VDD and VSS on the
supply nets afterwards; that session wrote nothing.

Every other group passed, among them setup +7.0 ps and hold +1.0 ps over
all modes and corners, drc, lvs, equiv, gatesim (24 of 24 items), bench
(16 of 16) and mutants. The own checks all passed
(``r24/own_checks.txt``): scan shift through all 9 chains, the four-state
reset run, clock latency and skew, the crossing table at SS and FF,
instance count, SLVT share, timing at SS and FF, utilization, and both
timing models against flat timing.

.. list-table::
   :header-rows: 1

   * - check
     - r22
     - r24
   * - clock slew at TT, worst clock pin
     - 63.7 ps (16 pins over 60 ps)
     - 45.175 ps
   * - grid, ir
     - pass, pass
     - fail and error on the two delay cells' supply pins
   * - verdict
     - SIGNOFF FAIL (clocks)
     - SIGNOFF FAIL (grid, ir, and the pending row)

The mend on the database
------------------------

Run r24b is a clone of bb58ae5 with fe716aa alone on top (the current RTL
would have started the flow again from synthesis), on a copy of r23's build
folder, with ``make flow`` pinned to core 14. The ECO stage ran again,
because its key covers flow/eco_hold.tcl, which holds the SHA-256 of
flow/eco_clock.tcl, and so did the final and GDS stages. The ECO made the
same moves, swaps and delay cells as in r23, routed its four nets with 0
violations in the first round, and its judges read the same figures: setup
+7.0 ps (func, SS), hold +1.0 ps (func, FF), +1.2, +1.4 and +10.3 ps in
the other three, and 45.2 ps at TT. Sign-off's two failed groups, run alone
on r24b's final database (``r24/supplies_r24b.txt``), then passed:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 185 s
   PASS  ir           2 of 2 items passed, 1402 s

The static drop reads 0.544% on VDD (3.81 mV) and 0.53% on VSS, against
3%.

Not run: a whole sign-off of r24b's database (only ``grid`` and ``ir``
were run on it, with ``--only``, so it is SIGNOFF PARTIAL and signs off
nothing), and the release bars (``--release``).
