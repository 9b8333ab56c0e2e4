r17: a last slew repair at global routing, through detailed routing
==================================================================

``make signoff`` from a fresh clone of commit 5e047d3, with an empty build
folder, on cores 0 to 7 at 8 threads. Commit 5e047d3 makes the global-route
repair (flow/global_route_repair.tcl) run repair_design once more after its
setup and hold repairs, since run r16's failing net had gained loads, two of
them gate clones, after the last design repair had sized it
(runs/r16_routed_slew.rst). The RTL is that of r16.

The run was stopped by the end of the working time after the stages listed
under "Reached"; it has no sign-off verdict.

Stages
------

Synthesis, floorplan, placement and the clock tree had the keys of run r15
and r16 and gave the same figures (runs/r17/stages.txt): clk_core setup
-0.1 ps at placement; tree means 375.5, 461.5 and 440.8 ps on estimates.
Synthesis to the end of global routing took 65 minutes.

At global routing the slew check before the last design repair read 2
violations at the estimate. repair_design inserted one buffer, on net10156,
the net that failed r16 (its driver place10166 now drives 53 loads, one of
them the new buffer wire16270), and left 0 violations. Setup was -13.9 ps on
clk_core and hold -17.8 ps with both corners in one session, the same
readings as r15, so the verdict failed on hold and the run went on as
``make signoff`` does. The scan-shift hold repair took shift hold from
-37.4 ps to +4.9 ps. Global routing had no overflow.

Detailed routing took 3 h 35 min with a peak of 33.5 GB and ended with 0
violations (30,585, 4,127, 2,694, 57, 7, 7, 0 over its iterations), against
3 h 54 min (elapsed, the same iterations) in r16.

The ECO judge of the router's database read, at SS in mode func:

.. code-block:: text

   eco_judge: fail func slow setup -11.1 ps hold 13.8 ps slew violations 15 (5_3_fillcell.odb)

All 15 pins lie on another net, net8521, driven by place8531, a BUFx10
(LVT) from the placement repair with 74 loads, worst 328.6 ps against
320 ps (runs/r17/eco_slew_routed.txt). The global-routing estimate had it
inside the 15% slew margin, so the last design repair did not touch it. So
a large buffer with 70 to 100 loads is read far lower on global-routing
parasitics than after extraction, and the r16 net was one case of it. The
driver is LVT, so the ECO's slew swap (its SLVT flavour, same footprint)
is its first move.

Reached
-------

The ECO judges of the router's database, at each corner in each mode
(runs/r17/eco.txt), read setup -11.1 ps (func, SS), hold -1.6 ps (FF, both
modes), and 15 pins over the slew limit at SS and 20 at FF. The repair
session (flow/eco.tcl of 5e047d3) made 15 setup swaps on 18 endpoints
under 5 ps and one slew swap (place8531 to SLVT), which left 19 of 22 pins
over its 300 ps aim, so the repair went on routed: repair_design inserted
11 buffers on 11 nets, setup read +8.9 ps, and legalisation moved only the
30 new, resized or swapped cells (8.7 um in all, at most 1.6 um). 79 nets
lost their wires for the incremental global and detailed route. That
detailed route read 0 violations at 10% of its first iteration over the
whole die after 5 minutes, 729 at 30% after 13 minutes and still 729 at 50%
after 22 minutes (run r16's first routed repair read 1,150 at 70% after 50
minutes), and was stopped there with the end of the working time. Where
those violations lie, and whether the later iterations clear them, was not
read. So the ECO, the
final stage, the GDS and everything after have no result for this build.

Not done
--------

The sign-off command, the hand-off views and the project's own checks did
not run on this build. The ECO delay-cell trial (a hold margin that swaps
alone cannot meet, with the routed repair) did not run.
