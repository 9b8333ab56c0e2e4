r11: make signoff from a clean checkout at one commit
=====================================================

``make signoff`` from a fresh clone of commit 712d34b (RTL as frozen at
0f1ba08), with the build folder empty and every tool pinned to 8 threads.
The checkout was not touched while the run went on. The run began at
08:50 and ended at 11:59 (3 h 10 min), of which detailed routing took
1 h 31 min.

It rebuilt run r10's design exactly: the placed database
(``3_place.odb``), the final DEF (its date line aside) and the final netlist have the same
checksums as r10's, and every figure below equals r10's
(:doc:`r10_whole_flow`), which was made in a checkout that moved during
its run and whose ECO was run by hand.

Stages
------

- Global routing: no overflow; setup +8.69 ps and hold -37.49 ps with both
  corners in one session (the mixed-corner latency of the divided clocks,
  as in r10). The shift-mode hold repair took scan-shift hold from
  -46.3 ps to +1.0 ps.
- Detailed routing: 0 violations after 6 iterations, 5,254 s in the
  router (``r11/drt_iterations.txt``).
- ECO (``r11/eco.txt``): the router's database failed the judges by
  -2.1 ps setup (func, SS), -0.2 ps and -1.9 ps hold (func and
  scan_shift, FF) and 6 and 9 slew violations. The stage swapped 18 cells
  between flavours within their footprints (12 hold, 3 setup, 3 slew
  drivers), kept every wire, and all four judges passed with no slew
  violation: setup +5.3 ps, hold +0.6 ps func FF and +0.5 ps scan_shift FF.

Sign-off
--------

``r11/signoff.txt`` holds the sign-off command's output as ``make
signoff`` ran it::

   PASS  electrical   13 of 13 items passed, 281 s
   PASS  slack        36 of 36 items passed, 289 s
   PASS  drc          3 of 3 items passed, 875 s
   PASS  rtl          7 of 7 items passed, 1915 s
   SIGNOFF PASS gmundena_rra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures it wrote to ``runs/signoff.csv`` equal the committed ones:
worst setup +5.252 ps and worst hold +0.54 ps over func and scan_shift at
SS, TT and FF, 44.42 mW at the workload (an estimate: typical-only SRAM
views, no glitch power), 12,823 um2 of cells, 587,815 um of wire. DRC ran
on the 89 of 442 windows that the deck drew; LVS traced the GDS's metal
and vias to the cells' pins, with the four fakeram macros as black boxes.

Own checks
----------

``make own-checks`` ran on the same final database. Every script passed
except the instance count, 85,814 against about 50,000, which stands in
signoff/pending; ``make signoff`` therefore exited with status 2 after the
sign-off command's SIGNOFF PASS:

- scan shift through all nine chains of the final netlist
  (``r11/scan_shift_final.txt``)
- the four-state reset run (``r11/reset_xcheck.txt``)
- the crossing table at SS and FF, worst FF hold clk_d2 to clk_core
  +5.9 ps (``r11/own_crossing.txt``)
- sink latencies 323.3 / 385.0 / 388.9 ps extracted for clk_core, clk_d2
  and clk_d4, within the script's 10% of 350 and 420 ps, skew at most
  72.8 ps, at crossings at most 51.8 ps (``r11/own_clock_latency.txt``)
- timing at SS and FF, utilization and aspect, SLVT share 11.1%

Hand-off views
--------------

The recipe of ``make signoff`` at 712d34b ended with the own checks. The
first ``make handoff`` (on r10's final database) stopped at
``ord::close_db`` and wrote models with no arc on the stream ports, so the
target was mended and added to the end of ``make signoff`` at commit
c38d718. ``make handoff`` at c38d718 then ran in the same checkout on r11's
final database, with no stage rerun, and wrote the GDS, LEF, Liberty at SS
and FF, netlist, SPEF, both modes' SDC as written and as resolved, the
crossing report and the sink-latency report (``r11/handoff.txt``). Every
port but ``scan_en`` and ``test_mode``, which the functional mode holds,
has its arcs; ``out_tdata[0]`` rises 513.9 ps after ``clk_core`` at SS and
313.9 ps at FF into 5.76 fF.

What is open
------------

- The instance count (85,814 against about 50,000), the chain lengths
  (chain 8 holds the 116 ring_clk registers) and the locked cell count
  stand in signoff/pending.
- Hold after the ECO is small (+0.54 ps worst, scan_shift FF), and rests on
  the ECO judges reading sign-off's figures, which they did to the tenth
  of a picosecond in r10 and r11.
- The ECO's routed path (delay cells, then a detailed route of the whole
  design) was not needed in r10 or r11 and has not run to completion.
