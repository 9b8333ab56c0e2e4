r30: the design rule manual's tip rule in the technology LEF
============================================================

Run r30 is ``make signoff`` in a clean clone with an empty build folder, on
cores 0 to 13 at 14 threads, with the flow routing through a copy of the
kit's technology LEF that carries the ASAP7 design rule manual's tip rule
on M1, M2 and M3 (``flow/tech_lef.py``: one end-of-line rule, 25 nm in
front of an end under 37 nm and 31 nm between two ends, in place of the
kit's 18 nm rule on M2 and M3 and beside M1's keep-out). It began at 22:48
at commit 5fb2ce2, which passed that copy to every stage. Its aim was to
clear the spacing check's M1 and M3 tip gaps (``signoff/pending``) at the
router, which holds only the LEF's rules.

The run has no ECO'd layout: the ECO stage's route did not converge on the
new layout (below). The flow routes with the kit's LEF again since
047a210, and r29 (1ad89ed) stays the signed-off layout. The copy of the LEF
stays for trials (``make tech-lef``).

Synthesis to detailed routing
-----------------------------

Every stage ran, since the LEF's generator was among the files that every
stage reads: synthesis 5f8e1053eeae, floorplan 98d138dbadee, placement
770da38f9fe1, clock tree 3d00a4c25ed7, global routing f0ab769a0df1 and
detailed routing f835743c20d4. Global routing had no overflow, and its
verdict read hold -48.2 ps (r29: -43.7 ps; the flow routes on past it in
``make signoff``). Detailed routing ended with 0 violations after six
iterations (35,790, 7,022, 5,708, 213, 2 and 0; r29: 33,291, 4,533, 3,129,
115, 14 and 0) in 1 h 34 min (5,638 s; r29 took 1 h 00 on a faster
machine). These are the counts of the trial of the same LEF recorded in
:doc:`r29_eco_route_patches`, whose GDS (floorplan to GDS, no ECO) read
on the spacing check:

.. list-table::
   :header-rows: 1

   * - rule
     - r29
     - the tip rule in the LEF
   * - M1.S.2
     - 15,193 (18.0 nm)
     - 3,996 (18.0 nm)
   * - M1.S.4
     - 9,373 (19.0 nm)
     - 178 (25.0 nm)
   * - M1.S.5
     - 4,307 (18.0 nm)
     - 1,041 (18.0 nm)
   * - M1.S.6
     - 7,229 (19.3 nm)
     - 8,317 (19.3 nm)
   * - M3.S.2
     - 3,639 (21.0 nm)
     - 0
   * - M2, and the other M1 to M3 and M8 rules
     - 0
     - 0

ECO stage
---------

The clock step read 63.7 ps at TT on the router's database, with 10 of
14,395 clock pins over the 55 ps target (``r30/5_4_eco_judge_clock_typical.txt``),
and moved two buffers: clock_delay_34 by 32.1 um, legalised at (211.36,
77.22) um, and clock_delay_35 by 26.1 um, legalised at (167.72, 87.21) um.
Their 4 nets, with the 9 held nets whose wires ran over the moved pins,
then went to ``flow/eco_route.py``, which holds every other net's wires.
Its rounds did not converge (``r30/eco_clock_route_first.txt``):

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - router violations left
   * - 1
     - 13
     - 6 (1 short, 1 metal spacing, 1 end-of-line spacing, 3 end-of-line
       keep-out, all on M2)
   * - 2
     - 132
     - 8
   * - 3
     - 323
     - 36
   * - 4
     - 861
     - 90 at its seventh iteration, when the run was stopped at 01:43

In r29 the same step routed 12 nets with 0 router violations in its first
round. The violations of round 1 each name a routed net and a held one,
and stand 14 to 25 um from the moved buffers, on nets that ran over the
moved pins and were routed again whole (net8890 at (154.91, 65.48) um,
_020752_ at (197.16, 77.13) um). The held nets near
each violation are let go for the next round and routed again whole too,
and the next round's violations came up elsewhere, next to other held
wires.

To tell whether the tip rule in the router's sessions was the cause,
commit 47594c3 had each session of the ECO route replace the database's
end-of-line rules on M1 to M3 with copies of the kit LEF's, and the run
was started again at 01:44 with every stage to detailed routing kept by
its key (ECO key 132a9bee4e66). The rounds read 6, 7, 7, 17 and 35
violations, with 13, 153, 335, 532 and 921 nets routed, and the sixth,
the last, routed 1,324 nets and left 8 violations, Metal Spacing first
(``r30/eco_clock_route_kit_rules.txt``). So the rule in the sessions was
not the cause, and 47594c3 was taken back (f4c789d). The ECO stage failed
at 02:47, and ``make signoff`` went on, as it does, with the router's own
database.

The final database without the ECO
----------------------------------

The final database (key 4291c3d2f2bf) and the GDS (206ba38b0dc9) were
built from the router's database, so they hold neither the clock step's
moves nor a repair. On them the own checks read (``r30/own_checks.txt``,
``r30/metal_gaps.txt``): setup -14.1 ps (clk_core) and -44.0 ps (clk_d2)
at SS, hold -5.2 ps (clk_d2) and -4.0 ps (clk_d4) at FF, crossing skew
94.0 ps (clk_core to clk_d2) over 80, all of which the ECO stage is there
to mend; 9 of 9 scan chains, the reset run, the crossings, utilization,
SLVT share, instance count and both timing models pass. The spacing check
read the trial's figures exactly: M1.S.2 3,996, M1.S.4 178, M1.S.5 1,041,
M1.S.6 8,317 and nothing on M2, M3 or M8.

The sign-off command on the same database (``r30/signoff.txt``) passed
``routing`` (5 of 5) and ``drc`` (3 of 3, 89 windows), so the tip-rule
layout breaks none of the kit's rules that they judge. It failed where the
ECO stage would have repaired: ``slack`` (setup -44.0 ps at SS, 43 of
30,202 endpoints; hold -5.2 ps at FF, 4 endpoints), ``electrical`` (2 pins
at 0.3232 and 0.3225 ns against 0.32 ns of slew at SS) and ``clocks``
(63.7 ps of clock slew at TT against 60 ps, 6 of 14,386 pins). Its
verdict, at 04:05: "SIGNOFF FAIL gmundena_rra (not signed off): 25 passed;
failed: slack, clocks, electrical".

The M1 gaps that remain
-----------------------

In the 80 places that the spacing check lists for the M1 rules on the
trial's GDS, and in the 80 it lists on r29's, the routing shape is a V1
pad of the router's pin access (the kit's VIA12, 18 by 22 nm of M1) that
stands out of the cell's M1: it sits off the middle of an 18 nm pin bar,
mostly 11 nm out, so that its short side faces the pin's own M1 or a
neighbour's at 18 to 25 nm. That side has one convex and one concave
corner, and the LEF's end-of-line rules apply to an edge between two convex
corners.

A probe on the flow's stock gcd block, outside the repository (one core,
the LEF with the tip rule, and ``VIA_IN_PIN_MIN_LAYER = M1`` and
``VIA_IN_PIN_MAX_LAYER = M1``, which hold the router's pin-access vias to
the pin shapes), routed with 0 violations in 128 s (37 s without via-in-pin)
and left 9 M1 gaps (M1.S.2 1, M1.S.6 8), against 41 with the same LEF
alone (M1.S.2 10, M1.S.5 10, M1.S.6 21). It was not tried on this design.
