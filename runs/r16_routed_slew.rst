r16: the fixed joiner RTL to a final database, failing on one net's slew
========================================================================

``make signoff`` from a fresh clone of commit 12739c7, with build/ pointed
at the build folder of run r15. The stage keys (``make flow``,
``build/stamps``) kept synthesis to global routing from r15 (169eb22), whose
inputs have the same content, and ran detailed routing, the ECO, the final
stage, the GDS, the hand-off views and the sign-off command
(runs/r16/stages.txt). The RTL is the frozen RTL with the fragment joiner
fix of 9bc6964.

Detailed routing took 3 h 44 min on 8 threads, with a peak of 33.7 GB, and
ended with 0 violations (30,588, 4,193, 2,752, 70, 8, 3, 3, 0 over its
iterations). The ECO judges read setup -20.4 ps (func, SS) and hold
-1.3 ps (FF), and 32 pins over the slew limit in every case. The swap-only
repair brought setup to +5.3 ps and hold to +0.6 ps, but left the slew as
it was (runs/r16/eco.txt).

Verdict
-------

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1152 s
           fail slew/func/SS: 26 pins over; worst clone15734/A 0.381 ns (at most 0.32)
           fail slew/func/FF: 32 pins over; worst clone15734/A 0.406 ns (at most 0.32)
   SIGNOFF FAIL gmundena_rra (not signed off): 27 passed; failed: electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: timing in both modes at SS, TT and FF (worst
setup +5.3 ps, worst hold +0.65 ps), DRC on the default windows, LVS,
equivalence, crossings, IR (0.58%, 4.0 mV), power (44.2 mW), bench,
gate-level bench, coverage and mutants (runs/r16/signoff.txt).

Cause
-----

Every pin over the limit lies on one net, net10156. Its driver,
place10166, is a BUFx10 buffer from the placement repair, with 96 loads
(AO21 and AND2 inputs and eight buffers), 39.6 to 53.5 fF of pin and 31.6 fF
of extracted wire capacitance (runs/r16/eco_slew.txt). The setup swaps had
already made it SLVT, so the slew swaps found no faster flavour, and the
swap-only repair, which keeps every footprint, has no other move. Run r14
(the RTL before the joiner fix) had no such net at SS.

Fix
---

Commit 1f1a6e7 sends the ECO on to the routed repair when slew is left
after the swaps: repair_design, legalisation of the new cells, incremental
global routing and detailed routing. A dry run on r16's routed database
(``ECO_DRY=1``) inserted 15 buffers on 15 nets, with setup +9.7 ps after the
repair, and 75 nets to route again. The run with routing was started in a
clone of 1f1a6e7 on a copy of r16's build folder, where the keys kept every
stage through detailed routing. Its detailed route read 1,150 violations at
70% of its first iteration after 50 minutes, over the whole die, and was
stopped there with the end of the working time. It has no result.

Figures
-------

================================  ======================  =====================
figure                            r11 (712d34b)           r16 (12739c7)
================================  ======================  =====================
insertion clk_core / d2 / d4      323.3 / 385.0 / 388.9   354.6 / 417.2 / 411.1
skew in each domain               62.3 / 72.8 / 22.0      49.7 / 71.3 / 20.2
skew at crossing registers        at most 51.8            at most 69.9
worst setup, hold                 +5.25, +0.54 ps         +5.33, +0.65 ps
slew                              pass                    26 pins at SS, 32 at FF
power                             44.4 mW                 44.2 mW
static IR drop                    pass                    0.58% (4.0 mV)
instances without taps and fill   85,814                  85,577 placed cells
detailed routing                  1 h 27 min              3 h 44 min
================================  ======================  =====================

The insertion delays are the extracted figures of the final database
(scripts/clock_latency.tcl in ``make handoff``, runs/r16/clock_latency.txt),
each inside 5% of its target, and the crossing table passes at SS and FF
(runs/r16/crossing.txt).

Not done
--------

Of the project's own checks, the scan shift (9 of 9 chains) and the
four-state reset run passed. The timing reports and the model check were
stopped with the end of the working time, so they have no verdict for this
database. The hand-off views were written but are not committed, because
the build is not signed off. The ECO delay-cell trial on run r14's routed
database (hold margin 3 ps, 32 swaps and 5 delay cells planned) was stopped
twice: first in its detailed route, when free memory fell under 4 GB beside
r16's detailed route, and then to give its cores to r16's routed repair.
