r29: the ECO corner check with the routed nets' patches, and the spacing at line ends
=====================================================================================

Run r29 is ``make signoff`` in a clean clone with an empty build folder, on
cores 0 to 13 at 14 threads (the sign-off command on cores 0 to 7 and the
own checks on cores 8 to 14 beside it). It began at 16:14 at commit
209fdcd, the RTL and flow of r28. Synthesis to detailed routing ran there,
and every stage key came out as in r28 (synthesis 4af165df5d45 to detailed
routing b2916bc346c4), so these stages are the same at every later commit
of this record, which changes no input of theirs. The ECO stage was stopped
in its repair at 18:18, after its clock step had left r28's corner miss
again (below), and ``make signoff`` was started again at commit 5fd96f7,
keeping the six stages by their keys. The clone was brought to 1ad89ed,
which changes only documents and empties ``signoff/pending``, before the
sign-off command began. So the run stands for commit 1ad89ed.

Detailed routing took 1 h 00 min, against 2 h 21 min for the same key in
r28, with the same counts (33,291 violations after the first iteration,
0 after the sixth), so this machine is faster than r28's.

The corner miss of r28
----------------------

r28's sign-off found one corner-to-corner miss on M3, ``_043317_`` (held by
the ECO clock step's route) against ``clock_delay_34_out`` (routed by it),
which the route's own corner check had read as clean. The first attempt at
a cause was a boundary case: the check skipped two shapes whose x or y
ranges meet at one line, which the router's corner check counts. Commit
e720a1c counted them, with a test of twelve drawn pairs
(``make eco-corner-case``) that fails four of them on the check before it.
The clock step's route then repeated r28's rounds exactly (13, 3 and 0
misses), so that was not this pair's cause.

The routed database of the clock step (5_4_eco_clock_routed.odb) shows the
cause. The router's ``check_drc`` over a box around the place reports:

.. code-block:: text

   violation type: Corner Spacing
           srcs: net:_043317_ net:clock_delay_34_out
           bbox = (203.9580, 86.0360) - (203.9760, 86.0440) on Layer M3

In the DEF, both corners are patches, which the router adds for minimum
area and step:

.. code-block:: text

   - _043317_ ...       NEW M3 ( 203985 86013 ) RECT ( -9 14 9 23 )
   - clock_delay_34_out NEW M3 ( 203949 86076 ) RECT ( -9 -32 9 -17 )

The held nets' shapes came from the DEF, patches included, but the routed
nets' shapes came from the database's wire path iterator, which leaves
patches out. Without its patch, ``clock_delay_34_out`` ends at y 86.059,
32 nm from the held patch, which the spacing allows. Commit 5fd96f7 reads
the routed nets' shapes from a DEF written after each round, with the same
parser. On the same database that check names exactly this pair and no
other.

ECO stage
---------

The restarted ECO stage (key df16441bc334) ran from 18:19 to 18:48
(``r29/eco.txt``, ``r29/eco_route.txt``). The clock step moved the six
buffers of r26 to r28, and its route took three rounds with 13, 4 and 0
corner misses. The second round named the r28 pair
(``clock_delay_34_out and _043317_ on M3 near (203.958, 86.044)``), and the
third routed with 17 keep-outs. The repair was that of r28 (9 hold swaps,
57 setup swaps, 1 slew swap, 2 delay cells), and its route ended in one
round with 0 violations and 0 corner misses. Every result judge passed:

.. list-table::
   :header-rows: 1

   * - judge
     - before the repair (5_4_eco_clock.odb)
     - after (5_route.odb)
   * - func, SS
     - setup -55.1 ps, 2 slew violations
     - setup +5.3 ps, 0 slew violations
   * - func, FF
     - hold -13.0 ps
     - hold +0.5 ps
   * - scan_shift, FF
     - hold -6.0 ps
     - hold +0.5 ps
   * - clock slew at TT
     - 73.7 ps at the router's database, 45 pins over 55 ps
     - 53.6 ps, no pin over 55 ps

The final database (d05379492735) and the GDS (b153de222c0c) were written
by 18:52, and the hand-off views by 19:00.

Own checks
----------

Every own check but one passed (``r29/own_checks.txt``,
``r29/own_reports.txt``): 9 of 9 scan chains on the final netlist, the
four-state reset run, skew 68.6 / 69.9 / 21.0 ps and mean insertion
345.5 / 439.0 / 415.6 ps for clk_core, clk_d2 and clk_d4, crossing-register
skew at most 79.1 ps, every crossing at SS and FF, timing at both corners,
utilization and aspect, SLVT share, instance count, and both timing models
against flat timing.

The new check, ``metal_gaps`` (``scripts/metal_gaps.py``, whole die),
failed on five rules of the ASAP7 design rule manual (``r29/metal_gaps.txt``).
The stock gcd block of the flow, built here with its own settings
(``make metal-gaps-stock``), breaks the same five:

.. list-table::
   :header-rows: 1

   * - rule
     - spacing
     - r29, gaps under it (smallest)
     - stock gcd (smallest)
   * - M1.S.2, tip to side
     - 25 nm
     - 15,193 (18.0 nm)
     - 84 (18.0 nm)
   * - M1.S.4, tips under 24 nm
     - 31 nm
     - 9,373 (19.0 nm)
     - 19 (19.0 nm)
   * - M1.S.5, tips of 24 to 36 nm and under 24 nm
     - 31 nm
     - 4,307 (18.0 nm)
     - 10 (20.0 nm)
   * - M1.S.6, corner to corner
     - 20 nm
     - 7,229 (19.3 nm)
     - 17 (19.3 nm)
   * - M3.S.2, tip to side
     - 25 nm
     - 3,639 (21.0 nm)
     - 8 (21.0 nm)
   * - M2, M3.S.6 and the rest of M1 to M3, M8
     -
     - none
     - none (gcd has no M8)

Every one of these gaps has a routing shape in it, and none comes from the
kit's cells alone. In the 20 places listed for each M1 rule, the routing
shape is a V1 pad of the router's pin access against a cell's M1, and in
those listed for M3.S.2 a wire end or a V2 or V3 pad. The router holds the
technology LEF's rules, which ask less: 18 nm from a line end under 25 nm
wide to a side, nothing more for a wider end, and 18 nm between M1 corners.
The five rules stand in ``signoff/pending`` with these figures. No corner
miss is left on M2 or M3, where r28's was.

Trials of the stock gcd block with the manual's rules written into a copy
of the technology LEF, outside the repository:

.. list-table::
   :header-rows: 1

   * - LEF rules changed
     - router violations
     - gaps under the manual's rules
   * - none (stock)
     - 0
     - M1 130, M3 8
   * - M2 and M3 end of line: 25 nm from ends under 37 nm, no parallel-edge
       condition
     - 0
     - M1 132, M3 0
   * - the same on M1 too
     - 0
     - M1 41 (S.2 10, S.5 10, S.6 21), M3 0
   * - and 20 nm between any two M1 convex corners (the LEF asks 18 nm
       between corners of one kind)
     - 10 Corner Spacing left from the fifth to the 41st iteration, when
       the trial was stopped
     - not measured

A trial of the current design with the M1, M2 and M3 end-of-line rules of
the second and third rows, outside the repository (a copy of the LEF
passed as ``TECH_LEF``, stages floorplan to detailed routing at 14 threads,
no ECO, then the final database and the GDS), began at 19:41. Its global
route read hold -48.2 ps (r29: -43.7 ps) and no overflow. Its detailed
route ended with 0 violations after six iterations in 1 h 13 min (35,790,
7,022, 5,708, 213, 2 and 0; r29: 33,291, 4,533, 3,129, 115, 14 and 0).
On its GDS the spacing check read:

.. list-table::
   :header-rows: 1

   * - rule
     - r29
     - trial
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

The trial had no ECO stage, own checks or sign-off, and its rule is not in
the flow.

Sign-off
--------

The sign-off command began at 19:01 on cores 0 to 7 and gave its verdict at
19:40 (``r29/signoff.txt``):

.. code-block:: text

   PASS  routing      5 of 5 items passed, 955 s
   PASS  drc          3 of 3 items passed, 1292 s
           note: the deck ran on 89 of the die's 442 windows; --seed draws others
   PASS  rtl          7 of 7 items passed, 2366 s
   SIGNOFF PASS gmundena_rra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r26
     - r28
     - r29
   * - ``routing`` corner spacing, M2 and M3
     - 13
     - 1
     - 0
   * - ``drc`` M2.S.6 and M3.S.6 in 89 windows
     - 6
     - 0
     - 0
   * - verdict
     - SIGNOFF FAIL
     - none (stopped)
     - SIGNOFF PASS

The command's ``drc`` draws its windows by seed. Run again with
``--only drc --seed 2`` on the same GDS (``r29/drc_seed2.txt``), it drew
89 other windows, one of which (``window23``, M2 shapes over x 193.9 to
211.8 um and y 75.6 to 86.4 um) takes in the place of r28's miss, and
passed 3 of 3 with 0 markers outside the rules that stock blocks break.

The figures that the run recorded (``runs/signoff.csv``) equal r26's to
the digits kept, the wire length included.
``make signoff`` itself failed at its end, since ``own-checks`` failed on
the spacing check. Not run: ``.ci/run``, and the sign-off command with
``--release``.
