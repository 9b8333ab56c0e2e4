r18: fourteen threads, a fanout limit at placement, no lockup latch into the divider counter
==========================================================================================

``make signoff`` in a fresh clone with an empty build folder, pinned to
cores 0 to 13 at 14 threads. The RTL is that of r16 and r17.

Commit a4c276d made two changes before the run:

* The flow runs at 14 threads on cores 0 to 13 (``NUM_CORES`` in
  flow/config.mk, ``PINNED`` in mk/flow.mk), since r17's detailed route took
  3 h 35 min at 8 threads.
* The placement repair holds nets to 40 loads (``set_max_fanout 40`` in
  flow/resize_prepare.tcl, in that session alone). The routed slew misses
  of r16 and r17 both sat on placement-repair buffers (BUFx10) with 96 and
  74 loads, whose pin load exceeded their wire load, and which every
  estimate before extraction read inside the 15% margin.

The first attempt (a4c276d) was stopped at the start of detailed routing,
for the path below. The second attempt ran in the same build folder from
commit 8513ac7, whose keys kept synthesis, floorplan, placement and the
tree, and restarted at global routing (``r18/stages.txt``).

Placement and tree
------------------

The fanout limit found 326 nets over 40 loads in the placement repair, which
inserted 1,668 buffers in 329 nets (82,269 to 83,937 instances). After the
placement's setup repair clk_core read -6.1 ps, clk_d2 +30.5 ps and clk_d4
+77.1 ps (r17: -0.1, +214.5 and +164.4 ps). The tree rebuilt r17's chains
(4, 2 and 5 delay buffers), with means of 379.9, 462.5 and 440.4 ps at the
registers on estimates (r17: 375.5, 461.5, 440.8 ps).

The lockup latch into the divider counter
-----------------------------------------

In the first attempt the global-route repair ended at -28.7 ps on clk_core,
on one endpoint alone: the SI pin of ``u_clocks.divider_count[0]``, fed by
the lockup latch ``scan_lockup_0_2`` (``r18/grt_lockup_path.txt``; the next
clk_core endpoints had +26 ps on the same estimates). The latch is clocked by
the launching register's leaf of the clk_core tree (about 460 ps from the
pin) and opens on its falling edge, while the counter sits on its own early
branch at the root (about 60 ps). That left the SI pin 123 ps between the
latch's opening and the counter's next rising edge, less than the latch's
74 ps, the flop's setup time and the uncertainty, before any wire. A
transfer into an earlier clock cannot miss hold, so the latch guards
nothing there.

Commit 59bc45e makes the global-route repair take that latch out and join
the counter's SI to the launching register's QN; the latches behind the
counter, whose launch comes early, stay. The first version stopped the
design repair on EST-0104 (inconsistent parasitics state), with the removal
inside the repair's incremental route and again in one of its own
(98975be). In a session on the tree database with placement estimates the
same removal followed by a placement estimate let repair_design run, so
commit 8513ac7 estimates on placement and then on global routing after the
removal.

Global routing
--------------

With the latch gone, the repair reached its 20 ps margin: clk_core +20.0 ps,
clk_d2 +49.5 ps and clk_d4 +46.6 ps, with 0 slew violations before and
after the last design repair and no overflow. Hold read -10.6 ps with both
corners in one session, so the verdict failed on hold and the run went on
as ``make signoff`` does. The scan-shift hold repair took shift hold from
-31.9 to +4.3 ps. SLVT share 8.6%.

Detailed routing
----------------

Detailed routing took 2 h 27 min at 14 threads (r17: 3 h 35 min at 8),
with a peak of 37.1 GB, and ended with 0 violations (30,352, 4,061, 2,707,
123, 13 and 0 over its iterations; ``r18/eco.txt``).

On the router's database
------------------------

The ECO judges (``r18/eco.txt``) read **no pin over the slew limit** in
either mode at either corner, where r16 and r17 each had one placement
buffer over it. Hold was -2.4 ps at FF (func and scan_shift, an SRAM write
data pin), with a plan of 4 flavour swaps and no delay cell.

Setup in mode func at SS read -48.3 ps, on about forty endpoints of one
path family: ``out_tready`` to the ``u_output.shown`` registers
(``r18/routed_setup_path.txt``). The port arrives 1.35 ns after the block's
clk_d2 edge, passes a hold buffer (HB4xp67, 107 ps), a NOR2 with 31 loads
(113 ps) and then a tree of eight buffers that the placement repair and the
global-route design repair built for its fanout, about 400 ps in all. The
global-route estimate read clk_d2 at +49.5 ps, so this tree lost about
98 ps between the estimate and the extraction. The clk_core registers read
+11.7 ps and clk_d4 +136 ps on the same extraction and constraints.

The ECO's swap-only repair made 4 setup swaps on the 18 endpoints under
5 ps and the 4 hold swaps, 8 cells in all, every wire kept, and read
setup +8.4 ps at SS after its repair.

The judges of the ECO's result, one mode and one corner a session, all
passed (``r18/eco.txt``):

.. code-block:: text

   eco_judge: pass func slow setup 8.4 ps hold 9.3 ps slew violations 0 (5_route.odb)
   eco_judge: pass func fast setup 257.6 ps hold 0.7 ps slew violations 0 (5_route.odb)
   eco_judge: pass scan_shift fast setup 1708.1 ps hold 0.7 ps slew violations 0 (5_route.odb)
   eco_judge: pass scan_shift slow setup 1518.9 ps hold 13.7 ps slew violations 0 (5_route.odb)

These are the ECO's own judges, which equalled sign-off's timing in runs
r09 to r11; they are not the sign-off verdict.

Weaknesses seen
---------------

* The fanout limit costs setup on timing-critical high-fanout nets: the
  ``out_tready`` enable tree lost about 98 ps between the global-route
  estimate and the extraction, and only the ECO's swaps met it, with 8.4 ps
  left. The estimate did not see that loss, so the global-route repair's
  20 ps margin did not cover it. Not studied further in this run.
* Hold after the ECO is +0.7 ps at FF, resting on the judges agreeing with
  sign-off to a fraction of a picosecond, as in r11.

Final database
--------------

The final stage and the GDS finished, and ``make handoff`` was writing the
views when the run was stopped. ``scripts/clock_latency.tcl`` on the final
database, extracted, at SS (``r18/final_clock_latency.txt``):

.. code-block:: text

   clock       sinks      min     mean      max     skew   target
   clk_core     6273    334.9    359.5    399.6     64.8    350.0
   clk_d2       7018    374.4    419.2    456.9     82.5    420.0
   clk_d4        791    390.4    400.6    412.1     21.7    420.0
   FAIL clk_d2 skew 82.5 ps over 80

Each mean insertion lies inside 5% of its target, and the crossing skews are
at most 61.0 ps, but **the skew inside clk_d2 is 82.5 ps against 80 ps**, so
the own check fails on this build (r16: 71.3 ps). Its cause was not read.

Not done
--------

The run was stopped by the end of the working time in the hand-off step,
so r18 has no sign-off verdict, no complete hand-off views and no other own
check. The ECO delay-cell trial was not run. ``make signoff`` with the own
checks beside the sign-off command (commit 2b117a8) has not run yet.
