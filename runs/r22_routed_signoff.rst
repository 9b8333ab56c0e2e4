r22: the receive-path RTL routed and signed off, clock slew at TT missed
========================================================================

``make signoff`` in a fresh clone of commit b24b529, whose RTL, constraints
and flow are those of run r21 (44e426c; the commits between change the
bench, the model, tests, documents and signoff/pending only). The build
folder was a copy of run r21's, so the stage keys kept synthesis,
floorplan, placement, the tree and global routing (keys 991ae2efb613 to
fc122c8399ad, runs/r21/stages.txt) and the run began with detailed
routing. Every tool ran on cores 0 to 13 at 14 threads; the sign-off
command ran on cores 0 to 7 and the own checks on cores 8 to 14 beside it.
The run began at 15:57 and the sign-off command ended at 21:03 (5 h 6 min),
of which the sign-off command took 1 h 15 min beside the own checks.

Stages
------

- Detailed routing: 0 violations after nine iterations (32,908 after
  iteration 0), 2 h 55 min in the router, peak 38.1 GB
  (``r22/drt_iterations.txt``).
- ECO (``r22/eco.txt``): the router's database failed the judges by
  -0.0 ps setup (func, SS) and -1.5 ps hold (func and scan_shift, FF), with
  no slew violation. The stage swapped 9 cells between flavours within
  their footprints (5 hold, 1 setup, 3 drivers of the 20 pins over the
  ECO's own 300 ps aim), kept every wire, and all four judges passed:
  setup +7.0 ps (func, SS), hold +1.0 ps (func, FF), +1.4 ps (scan_shift,
  FF), +1.2 ps (func, SS).
- Final report, GDS, hand-off views: written, the manifest complete.

Sign-off
--------

``r22/signoff.txt`` holds the sign-off command's output as ``make
signoff`` ran it.

The verdict::

   FAIL  clocks       20 of 22 items passed, 2241 s
           fail slew/func/TT: 63.743 ps (at most 60), u_buffer.u_read.g_entry[1].value[77]$_DFF_P_/CLK; 16 of 14383 pins over
           fail slew/scan_shift/TT: 63.743 ps (at most 60), u_buffer.u_read.g_entry[1].value[77]$_DFF_P_/CLK; 16 of 14383 pins over
   PASS  slack        36 of 36 items passed, 1619 s
   PASS  electrical   13 of 13 items passed, 1605 s
   PASS  drc          3 of 3 items passed, 2399 s
   PASS  rtl          7 of 7 items passed, 4507 s
   SIGNOFF FAIL gmundena_rra (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, placement, size, structure, design, grid,
crossings, coverage, lvs, equiv, bench, power, parasitics, corners, macros,
ir, routing, gatesim, constrained, exceptions, sdc, mutants and goals. The
figures it wrote to ``runs/signoff.csv``: worst setup +7.02 ps and worst
hold +0.99 ps over func and scan_shift at SS, TT and FF, 44.59 mW at the
workload (an estimate: typical-only SRAM views, no glitch power),
13,239 um2 of cells, 643,377 um of wire, 80,977 cells after synthesis.
Against r11 the cell area is 3.2% and the wire 9.5% larger, after the RTL
changes of :doc:`r20_receive_path`, the release queue (DR23) among them.

The one failed check is the clock slew at TT: 16 clock pins of 14,383
read over the 60 ps limit, the worst 63.7 ps, in both modes. All 16 hang
on one leaf net of the tree,
``clknet_4_11__leaf_u_buffer.u_read.g_entry[1].u_gate.gated_clk``, which
a BUFx12 in SLVT, the strongest clock buffer flavour the tree uses, drives
to 19 registers of the buffer manager's second read-queue entry spread
over 51.5 by 19.4 um. The far registers see the wire's own RC: a
session at TT on the flow's extraction gives the same 63.7 ps and the
same 16 pins over 60 ps (``r22/tt_clock_slew.txt``). No stage of the
flow times the TT corner, so no stage saw it. The mend
belongs in the flow: a leaf of this spread needs a second driver for its
far half, or a smaller clustering diameter in the tree stage, and either
needs a new run to judge. It is not made here.

Extracted clock figures
-----------------------

``scripts/clock_latency.tcl`` on the final database, SS, with every SRAM
clock pin counted in its domain (``r22/own_clock_latency.txt``):

.. list-table::
   :header-rows: 1

   * - clock
     - mean insertion (target)
     - skew with the SRAMs
     - r18 final, same count
   * - clk_core
     - 355.9 ps (350)
     - 56.7 ps
     - 64.8 ps
   * - clk_d2
     - 412.6 ps (420)
     - 46.5 ps
     - 82.5 ps
   * - clk_d4
     - 409.5 ps (420)
     - 22.2 ps
     - 32.8 ps

Every insertion delay is within 5% of its target. The clk_d2 SRAMs sit at
414.2 to 432.9 ps against registers from 387.3 to 433.8 ps, so the SRAMs
no longer set the domain's late end: the tree stage's own SRAM buffers
and the lift of the early clk_d2 registers (run r19) hold in the
extraction. The crossing registers differ by at most 37.3 ps (clk_d4 to
clk_core), against 80 ps.

Own checks
----------

``make own-checks`` ran on the same final database. Every script passed
but one:

- scan shift through all nine chains of the final netlist
  (``r22/scan_shift_final.txt``)
- the four-state reset run (``r22/reset_xcheck.txt``)
- the crossing table at SS and FF, worst FF hold clk_d2 to clk_core
  +12.3 ps (``r22/own_crossing.txt``)
- sink latencies and skews as above (``r22/own_clock_latency.txt``)
- timing at SS: clk_core setup +7.0 ps, hold +0.1 ps
  (``r22/own_timing_slow.txt``)
- timing at FF: **failed**, clk_core hold -2.8 ps, from ``scan_in[3]`` into
  the scan input of a key register (``r22/own_timing_fast.txt``). Sign-off
  times the same path at +1.0 ps. The two differ only in the port's
  reference: ``at_mean_arrival`` picks its reference register when the SDC
  is read, and scripts/timing_load.tcl read the SDC before the SPEF, so
  its reference sat at 196.6 ps against sign-off's 200.4 ps. Commit
  b98a8e2 reads the parasitics first, as sign-off does; on the same
  database the script then reads +1.0 ps (``r22/own_timing_fast_b98a8e2.txt``),
  and the spoiled placed database still fails it.
- utilization 55.3% at placement and aspect 1.601:1, SLVT share 9.8%,
  89,232 instances without taps and fill, against at most 94,600
- both hand-off models agree with flat timing at every port
  (``r22/model_check.txt``)

What is open
------------

- The clock slew at TT (above): SIGNOFF FAIL, listed in signoff/pending.
- Hold after the ECO is small (+1.0 ps worst), and rests on the ECO
  judges reading sign-off's figures, which they did to the tenth of a
  picosecond here as in r10 and r11.
- The ECO's routed path (delay cells, then a detailed route of the whole
  design) was not needed here either and has not run to completion.
