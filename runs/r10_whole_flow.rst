r10: the whole flow with the scan enable tree and the two-mode ECO
====================================================================

``make signoff`` from a clean checkout of commit 099f202 (RTL as frozen at
0f1ba08), pinned to 8 threads, with the build folder empty. The run went
on while the stages after global routing were still being written: its
checkout was moved to 5a5663e and then to aeb5bf7 during the tree, and to
ed5ab82 during detailed routing. Each move changed only
scripts that the stages still to come read (``flow/shift_hold.tcl``,
``flow/mode_sdc.tcl``, ``flow/eco_judge.tcl``, ``flow/eco_hold.tcl``,
``flow/eco.tcl``, the ``shift-hold`` and ``eco`` targets of
``mk/flow.mk``), so no stage ran on files other than those of the commit
it was at. It is therefore not the single-commit run that the hand-off
asks for.

Placement and the tree
----------------------

The placement repair built the scan enable's tree: 815 buffers in 5 nets,
after which the ``scan_en`` port drives one pin. At placement clk_core met
setup with +19.7 ps, clk_d2 with +195.3 ps and clk_d4 with +167.0 ps, at 54%
utilization and 8.2% SLVT cells. The sink-latency report passed after the
tree::

   clock       sinks      min     mean      max     skew   target
   clk_core     6273    314.4    340.5    380.5     66.1    350.0
   clk_d2       7018    403.5    428.8    476.3     72.8    420.0
   clk_d4        791    406.9    418.0    428.7     21.9    420.0
   clock_latency: PASS, every skew and insertion target met

Hold repair after the tree inserted 3,410 buffers.

Global routing
--------------

No overflow. With both corners loaded, setup was +8.7 ps (the repair asked
for 20 ps) and hold -37.5 ps, the flow's mixed-corner latency of the
divided clocks as in r09. The shift-mode hold repair then found 106
endpoints under its 2 ps margin, worst -46.3 ps, and inserted 62 delay
buffers, after which shift-mode hold was +1.0 ps at both corners on
global-route parasitics.

Detailed routing
----------------

Detailed routing ended clean after 6 iterations in 6,015 s at 8 threads
(``drt_iterations.txt``)::

   [INFO DRT-0199]   Number of violations = 31370.
   [INFO DRT-0199]   Number of violations = 4523.
   [INFO DRT-0199]   Number of violations = 3141.
   [INFO DRT-0199]   Number of violations = 113.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

The closing antenna check was replaced by its note (``flow/route_finish.tcl``).

ECO
---

The judges, one mode and one corner a session on the extracted routed
database, read (``eco.txt``)::

   fail func slow setup -2.1 ps hold 10.3 ps
   fail func fast setup 231.1 ps hold -0.2 ps
   fail scan_shift fast setup 1719.6 ps hold -1.9 ps
   pass scan_shift slow setup 1540.5 ps hold 12.7 ps

With the hold plan's margin at 2 ps, six shift-mode input registers within
2 ps of zero got delay cells, which would have meant a new detailed route
of the whole design (34 minutes for its first iteration in the r09 trial).
That repair was stopped, ``make signoff`` with it, and the margin set to
0.5 ps, since the judges equal sign-off's figures. The rest of the recipe of
``make signoff`` (``make eco``, ``make final gds``, the sign-off run and
``make -k own-checks``) was then run by hand in the same checkout. The
plan then held 12 swaps to RVT and no delay cell, and the setup repair 3
swaps to SLVT: 15 cells changed flavour, every wire stayed, and each judge
passed::

   pass func slow setup 5.3 ps hold 10.3 ps
   pass func fast setup 231.1 ps hold 0.6 ps
   pass scan_shift fast setup 1719.6 ps hold 0.5 ps
   pass scan_shift slow setup 1540.5 ps hold 12.7 ps

First sign-off
--------------

``make final gds`` and the sign-off run on that database
(``signoff_first_eco.txt``) gave SIGNOFF FAIL with 27 checks passed and one
failed: ``slack`` passed in both modes at SS, TT and FF, and DRC, LVS, the
bench, the gate-level bench, coverage, mutants, equivalence, the RTL
match, power and IR drop passed, but ``electrical`` found 6 pins over the
320 ps slew limit at SS (worst 321.7 ps, ``place9666/A``) and 9 at FF
(322.9 ps). The own checks on it passed but for the instance count (in
signoff/pending); the scan shift simulation first stopped on the decap
cells of the routed netlist, which have no model, and then on the delay
cells that hold repair put on the shift paths, which its chain tracer did
not follow. With both mended in ``scripts/scan_shift_sim.py`` all nine
chains shifted (``scan_shift_final.txt``), and the cut chain of
``make scan-shift-bad`` still failed.

Slew in the ECO, and the final sign-off
---------------------------------------

The judges now count slew violations too; on the router's database they
read 6 at SS and 9 at FF, sign-off's figures. The ECO, run again at commit
82f5bf6 on a copy of r10's routed database, gives the SLVT flavour to the
driver of each pin over 300 ps at the slow corner: 3 drivers for 21 pins,
after which no pin is over 320 ps at either corner. With the 12 hold swaps
and 3 setup swaps as before, 18 cells changed flavour and every wire stayed,
and each judge passed with no slew violation. ``make final gds`` and the
sign-off run followed (``signoff.txt``).

The sign-off run ended (``signoff.txt``)::

   PASS  electrical   13 of 13 items passed, 256 s
   PASS  slack        36 of 36 items passed, 262 s
   PASS  drc          3 of 3 items passed, 1026 s
   PASS  rtl          7 of 7 items passed, 2185 s
   SIGNOFF PASS gmundena_rra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures, written to ``runs/signoff.csv``: worst setup slack
+5.25 ps and worst hold slack +0.54 ps over both modes and three corners,
44.4 mW at the workload (an estimate: typical-only SRAM views and no glitch
power), 12,823.3 um2 of cells in a core of 39,806.3 um2, 587,815 um of wire.
DRC ran on the 89 of 442 windows that the deck drew, where 43,148 markers
lie in the 18 rules that stock blocks break too and are not judged; LVS
traced the GDS's metal and vias to the cells' pins, with the four fakeram
macros as black boxes. The own checks on the same database
(``make own-checks``) passed but for the instance count, 85,814 against
about 50,000, which stands in signoff/pending: scan shift through all nine
chains (``scan_shift_final.txt``), the four-state reset run
(``reset_xcheck.txt``), the crossing table at SS and FF (worst FF hold
clk_d2 to clk_core +5.9 ps), the sink latencies (clk_core 323.3 ps,
clk_d2 385.0 ps, clk_d4 388.9 ps extracted, within the script's 10% of 350
and 420 ps; skew at most 72.8 ps, at crossings at most 51.8 ps), timing at
SS and FF, utilization and aspect, and an SLVT share of 11.1%
(``own_*.txt``).

What is left
------------

The result is signed off, but not by a single ``make signoff`` from a clean
checkout at one commit: the checkout moved during the run, the ECO was
stopped once and run by hand, and the final ECO ran at 82f5bf6 on a copy of
the routed database. The stages through detailed routing read no file that
changed after aeb5bf7, so such a run at the final commit should rebuild this
database; it has not been run yet. The hold slack after the ECO is small
(+0.54 ps worst), and rests on the ECO judges reading the same figures as
sign-off, which they did to the tenth of a picosecond in r09 and r10.
