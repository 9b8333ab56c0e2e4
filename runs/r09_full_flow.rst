r09: the frozen RTL through the whole flow and the whole sign-off
=================================================================

This run took the RTL of commit a5cf1d4 (64 stations with two-word entries,
group keys, the key generation rule, the wait between forced releases)
from an empty build folder through ``make signoff`` at 8 threads: synthesis,
scan, floorplan, placement, the clock tree, global and detailed routing, the
ECO stage, the final database, the GDS, and the sign-off run. The later
commits of the run changed only the declaration order of two signals (same
netlist), documents, tests and flow stages after global routing.

Placement and the tree
----------------------

At placement clk_core met setup with +21.7 ps, clk_d2 with +195.3 ps and
clk_d4 with +169.4 ps, with 82,068 instances and 8.3% SLVT cells. The
sink-latency report passed at the tree (``cts_clock_latency.txt``)::

   clock       sinks      min     mean      max     skew   target
   clk_core     6273    314.5    340.5    378.7     64.2    350.0
   clk_d2       7018    403.4    428.9    477.0     73.6    420.0
   clk_d4        791    407.1    417.2    431.1     24.0    420.0
   clock_latency: PASS, every skew and insertion target met

Hold repair after the tree inserted 3,448 buffers (r08: 207), against 4,271
endpoints that missed by up to 113 ps with both corners loaded. Two groups
are real at FF in a single-corner session: the station SRAM's write data,
launched by the clk_d2 station words and captured by an SRAM clocked 56 ps
later on the clk_d4 tree with 50 ps of hold, and the cipher-to-buffer blocks
(clk_core to clk_d2, 40 ps). The rest is the flow's mixed-corner latency of
the divided clocks. Timed one corner a session, the tree database met setup
at SS (+0.9 ps) and hold at FF (+3.3 ps).

Global routing
--------------

Global routing ended with no overflow (``grt_congestion.txt``). With both
corners loaded, clk_core setup was +0.2 ps, clk_d2 +16.5 ps, clk_d4 +10.9 ps
and hold -33.1 ps, after 438 more hold buffers; one corner a session the
same database met both (slow setup +1.1 ps, fast hold +3.3 ps). The
antenna check after global routing took 36 minutes for nothing, since the
kit has no antenna rules; it is skipped from now on, and antennas are
repaired and checked after detailed routing.

Detailed routing
----------------

Detailed routing on M2 to M7 ended clean after 6 iterations and 2 h 6 min
at 8 threads (peak 33 GB), with 586,212 um of wire
(``drt_iterations.txt``)::

   [INFO DRT-0199]   Number of violations = 33618.
   [INFO DRT-0199]   Number of violations = 4476.
   [INFO DRT-0199]   Number of violations = 2937.
   [INFO DRT-0199]   Number of violations = 134.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.

The antenna repair that follows ran its check_antennas for over 30 minutes
a call, although the kit has no antenna rules, so antenna repair is now
skipped after detailed routing too.

Own checks and early sign-off
-----------------------------

On the placed database the early sign-off passed lock, placement,
constrained, sdc and exceptions. The floorplan check met every target
(53.8% utilization, core 252.45 x 157.68 um at 1.601:1, 9 macros legal,
chains 0 to 7 of 1,760 or 1,761 registers and chain 8 of 116), and the scan
shift simulation of the placed netlist passed all nine chains
(``scan_shift_placed.txt``). Each own check failed on its spoiled input:
the cut chain (8 of 9 chains), the spoiled floorplan (572 faults) and the
undriven ``scan_out`` in the four-state reset run. On the global-route
database the instance count was 84,857 without taps and fill (a miss
against about 50,000, in signoff/pending) and SLVT cells 11.2%.

ECO stage and what did not run
------------------------------

The antenna check that closes detailed routing ended with no violation, and
the routed database was written with fill (``5_route.odb``). The ECO stage
then failed (``eco.txt``)::

   fail slow setup 119.2 ps hold -25.4 ps
   fail fast setup 269.0 ps hold -40.5 ps
   eco: 1544 nets to route again
   [ERROR GRT-0116] Global routing finished with congestion.

The fast-corner judgement equals, to the tenth of a picosecond, the one made
earlier on a database without any parasitics, so the extraction in
flow/eco_judge.tcl most likely gave none, and its verdict is not to be
trusted. The repair in flow/eco.tcl then rerouted 1,544 nets incrementally,
and global routing stopped on congestion, which ended ``make signoff``. The
routed database stands as routed, without repair. The final database, the
GDS, the routed picture, the hand-off views, the whole sign-off run, the
scan shift of the final netlist and the report scripts on the final
database have not run. What follows: check the extraction of the routed
database (it should move hold and setup from the no-parasitics figures),
and find why the incremental route congests where the full route did not.

The routed database, judged and signed off without ECO
-------------------------------------------------------

``extract_parasitics`` alone leaves OpenROAD's timer on its wire
estimates: the extracted network reaches it only through a SPEF. With the
judge writing and reading one, the routed database read, one corner a
session (``eco_judges_spef.txt``)::

   fail slow setup -25.7 ps hold 2.9 ps
   fail fast setup 232.4 ps hold -5.3 ps

``make final gds`` was then run on the routed database as it stood, and
``signoff run --only timing,layout,logic`` on the result
(``signoff_routed_no_eco.txt``; the run was stopped during the ``rtl``
check, which therefore has no verdict). Placement, size, grid, crossings,
parasitics, corners, equiv, exceptions, constrained, clocks, sdc, power,
routing, macros and IR drop passed. The misses:

* ``slack``: func setup at SS -25.7 ps on 25 endpoints in the cipher's
  AES round (the judge's figure to the tenth), func hold at FF -5.3 ps on
  3 endpoints (two write-data pins of the links SRAM, one scan input),
  scan-shift hold at SS, TT and FF down to -46.1 ps on 77 to 108 endpoints,
  and a scan-shift output hold of -4.7 ps on ``scan_out[1]``.
* ``electrical``: ``scan_en`` had no buffer at all, a slew of 1.2 us on
  its 14,364 SE pins. The flow's SDC holds it at 0 by case analysis, and
  neither buffer_ports nor repair_design buffers a constant net. About 44
  other pins had slews of up to 0.354 ns against 0.32 ns.
* ``structure``: the six lockup latches of the scan chains were not listed
  under ``[[allow]]``.

The shift-mode hold misses run from the functional inputs (``in_tdata`` and
the rest, whose minimum input delay in shift mode is 0 at clk_core's mean
arrival) to the clk_d4 input registers. In shift mode every register is on
clk_core, and the reference register that sign-off picks for the mean sat
at 230.6 ps at FF, while the clk_d4 input registers sit at 287.3 ps on
their tree. The flow times only the functional mode, so it never saw these
paths. A first shift-mode judge saw none of them either (+5.8 ps): the
kit's SEQ Liberty conditions the ICG clock arc on ``(ENA) + (!ENA * SE)``,
so OpenSTA passes no clock through a gate whose SE is held at 1, as
``scan_en`` is in shift mode; sign-off reads the SEQ files without that
condition. Loaded the same way (``flow/mode_sdc.tcl``) the judge read
-44.5 ps at FF, sign-off's figure.

A trial of the routed ECO (7 delay cells, 11 threshold-voltage swaps, 46
nets rerouted) showed that detailed routing on the ECO database reroutes
the whole design: track assignment of every net, 34 minutes and 32 GB for
the first iteration, which left 1,411 violations. It was stopped. An ECO
that only swaps cells between their LVT, RVT and SLVT flavours, which share
one footprint, keeps every wire.

Changes that followed, for run r10: a buffer tree on ``scan_en`` (the
input freed for repair_design at placement and global routing,
``flow/test_inputs.tcl``); a 15% slew margin; a 20 ps setup margin in the
global-route repair; a scan-shift hold repair on the global-route database
before detailed routing, both corners in one session since shift mode has
no divided clock (``flow/shift_hold.tcl``); the lockup latches listed; and
an ECO judged in both modes at both corners, repairing by swaps where it
can and by delay cells, with routing, only where it must
(``flow/eco_judge.tcl``, ``flow/eco.tcl``).

On the same GDS, ``signoff run --only drc,lvs`` passed both
(``signoff_decks.txt``): LVS in 268 s, and DRC in 1,700 s on the 89 of the
die's 442 windows that the deck drew, where 43,179 markers lie in the 18
rules that stock blocks break too and are not judged. The four fakeram
macros are black boxes taken as their LEF pins.
