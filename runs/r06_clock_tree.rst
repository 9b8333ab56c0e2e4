r06: clock tree with gated dividers
===================================

The RTL at commit e59f90e (64 sessions, divided clocks from two ICG cells on
clk_core) went through placement again and then through the clock tree
stage, ``make cts``, in seven attempts. Each attempt started from the same
placed database and changed one thing.

Placement took 8.2 minutes at 8 threads. At SS with ideal clocks the worst
setup slack was clk_core -2.6 ps (TNS -4.3 ps), clk_d2 +202.6 ps, clk_d4
+150.7 ps and ring_clk +1,624 ps, against a bar of 5% of each period. The
worst hold slack was -10.5 ps. The core is 254.3 by 159.0 um (1.599:1) at
53.8%, with 78,801 cells besides taps, 14,517 of them flip-flops, and 6.8%
SLVT. ``make check-floorplan`` passed. This placement ran with constraints
in which clk_core still passed the divider gates (see the third attempt).

Clock tree attempts
-------------------

Mean register latency at SS without derates, from the clk_core pin:

=======================================  ========  ======  ======
attempt                                  clk_core  clk_d2  clk_d4
=======================================  ========  ======  ======
stock tree, LVT BUFx12, gates on clk_core  420       496     336
divider gates and counter off clk_core     411       491     338
SLVT BUFx12                                364       437     303
clk_core stopped after the gates (alone)   285       437     303
with delay chains (2, 0 and 5 buffers)     357.8     431.1   411.1
=======================================  ========  ======  ======

In the first attempt the tree builder saw the two divider gates as clk_core
sinks with the whole divided trees behind them and balanced every clk_core
register against them (``CTS-0036 inserted 57 delay buffers``). Taking the
gates and the divider counter off clk_core before the tree and hanging them
on a buffer at the root afterwards cut that to 16, but LVT buffers still
gave 411 ps. SLVT BUFx12 cells brought it to 364 ps.

The figures of the first three rows are too high for clk_core, because
OpenSTA lets a master clock pass a cell on whose output a generated clock is
defined. clk_core then reached 10,478 registers instead of 6,273, and every
divided register was also timed at clk_core's period. The constraints now
stop clk_core at the loads of each gate's output (``set_sense -type clock
-stop_propagation``). A stop on the gate's own output removed the generated
clocks' source path (``STA-1062 ... missing paths from master clock``).
Measured correctly, clk_core's tree alone is 285 ps, and two BUFx4 cells at
its head bring it to the target.

The crossing registers were first looked up by the names that OpenSTA
prints, which lose the backslashes of the database names, so only 7 of them
were found and the skew from clk_core to clk_d2 was 85.1 ps. Found through
the pins themselves there are 258 clk_core crossing registers on 47 leaves,
and one buffer on each of those leaves moves them from 359.9 to 391.0 ps.

Sink latency of the tree (``scripts/clock_latency.tcl``, SS, no derate)::

    clock       sinks      min     mean      max     skew   target
    clk_core     6273    338.0    357.8    406.5     68.6    350.0
    clk_d2       7375    401.4    431.1    461.4     60.0    420.0
    clk_d4        751    401.7    411.1    421.9     20.2    420.0
    ring_clk      116    146.1    146.6    147.2      1.1        -
    crossing            paths    launch min/max   capture min/max     skew
    clk_core>clk_d2       234    383.8/396.3       424.6/443.6        54.8
    clk_d2>clk_core      1316    429.3/431.7       381.9/406.5        49.8
    clk_core>clk_d4      1351    389.1/389.1       402.4/406.4        17.3
    clk_d4>clk_core        53    402.5/406.2       382.1/400.2        22.1

The divider branch sits at 111 to 134 ps and the SRAM clock pins at 390 to
449 ps, each on its own clock's register tree.

Hold repair
-----------

After the tree, 4,129 endpoints missed hold by the 5 ps margin at one of the
two corners. Without the margin there were about 2,000: 1,090 scan inputs
(QN to SI of the next flop), 710 SRAM write-data pins, 154 clk_core to
clk_d2 crossing paths and a few others. The worst, -181 ps, is the scan path
from the divider counter on the early branch into the next flop of its
chain. With a 10 ps margin the flow's hold repair ran at a rate that would
have needed about an hour. With 5 ps it brought the total hold slack from
-38.7 ns to -18.4 ns in about 2,000 endpoints and 2,900 buffers, and then
added buffers for many minutes with no gain at all. The stage now caps hold
repair at 3% of the instances in buffers, and the repair after global
routing takes what is left. The cap ends the repair with an error
(``RSZ-0060 Max buffer count reached``), which stopped the seventh attempt
after the tree was saved, so the stage now catches it. The database of this
record was finished from that saved tree (``4_1_tree.odb``) by the same
commands that end ``flow/clock_tree.tcl``, in a session of its own, to save
the eight minutes of building the tree again. A whole ``make cts`` with the
catch in place has not run yet.

After the tree
--------------

Timing of the tree database (``4_cts.odb``) in a session a corner, with
placement parasitics and clock wires on M5 (``scripts/timing_corner.tcl``)::

    SS         setup WNS    setup TNS     hold WNS     hold TNS
    clk_core        10.5          0.0       -181.3       -279.1
    clk_d2          89.9          0.0        -56.4        -56.4
    clk_d4         114.2          0.0         14.0          0.0
    ring_clk      1623.3          0.0         28.1          0.0
    FF
    clk_core       224.3          0.0       -117.6      -1099.2
    clk_d2         292.0          0.0        -74.9      -2432.2
    clk_d4         304.1          0.0        -20.7       -522.2
    ring_clk      1759.1          0.0          5.7          0.0

The crossing table (``scripts/crossing_slack.tcl``) meets setup in every
direction and misses hold at FF from clk_core to clk_d2 (-30.5 ps) and from
clk_d2 to clk_d4 (-20.7 ps). Utilization is 55.6% with 84,731 instances
besides taps, and 9.6% of them are SLVT.

Global routing
--------------

Global routing of this database (``do-grt``, 8 threads, M2 to M7) left 146
edges overflowing after its first pass (116 on M2, 30 on M4) and removed
them in its extra iterations (``GRT-0101``), which took 7.4 minutes. It
ended with no overflow, 753,854 um of wire and 20% of the derated capacity
in use (M2 40%, M3 31%, M4 25%)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              811176        326686           40.27%             0 /  0 /  0
    M4              857705        210647           24.56%             0 /  0 /  0
    Total          5090069       1038001           20.39%             0 /  0 /  0

The stage then sat in the flow's antenna repair (``Repair antennas...``,
``GRT-0246 No diode with LEF class CORE ANTENNACELL found``) for over ten
minutes and was stopped there, before the repair on global routing
parasitics and the verdict, so no ``5_1_grt.odb`` was written and setup and
hold after global routing are not known. ASAP7 has no antenna rules, so the
next run sets ``MAX_REPAIR_ANTENNAS_ITER_GRT`` to 0 or gives the repair a
diode cell.

The unbuffered ``scan_en`` net (14,672 pins, ``GRT-0281``) is left alone by
repair because it is constant in function mode, and it is a share of the M2
demand. Detailed routing, the ECO stage, the final database and the GDS were
not run, for lack of time.

Reports
-------

``r06/`` holds the script outputs: ``clock_latency.txt`` (the tree as built,
before repair), ``timing_corners.txt`` and ``crossing_slack.txt`` (the tree
database), ``layout_figures.txt`` (utilization, SLVT share and instance
count). Each of the two crossing scripts was seen to fail once on a bad
input: ``clock_latency_bad_input.txt`` is the placed database without a
tree, and ``crossing_slack_bad_input.txt`` the tree read with the scan shift
constraints, which have no divided clocks.
