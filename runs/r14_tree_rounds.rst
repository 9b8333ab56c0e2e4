r14: tree chains measured every round, through detailed routing
================================================================

``make signoff`` from a fresh clone of commit 248d8b6, with an empty build
folder and every tool pinned to 8 threads. The tree stage of that commit
read clk_d2 at 428.8 ps after its chains, 35 ps short of its raised target,
so the run was stopped in the tree's timing repair. Commit d9dd397 fixed
the cause (below), and ``make signoff`` was started again in the same
clone after ``git pull``. The flow's stage keys (``make flow``,
``build/stamps``) kept synthesis, floorplan and placement, whose inputs had
not changed, and ran the tree stage and everything after it.

The RTL of this run is the RTL frozen at 0f1ba08, with the fragment
joiner's entry 0 fault that commit 9bc6964 fixes
(:doc:`../doc/verification`). This build is therefore not a release
candidate, whatever its verdict.

Tree chains
-----------

At 248d8b6 the chain loop took a buffer to be worth 24 ps and marked a
clock done as soon as it lay within half a buffer of its target. clk_d2 read
453.3 ps with the tree alone, 10.7 ps short, so it was marked done in the
first round. The first clk_core buffer, added in the same round, took the
clk_core loads off the root net, and the divider gates, which stay on that
net, then switched about 24 ps earlier, so clk_d2 ended at 428.8 ps with no
buffer. Run r13's overshoot had the same cause: its first clk_d2 buffer
seemed to add 5 ps because the root net became faster in the same round.
The loop now measures every clock again after each round, adds or removes
buffers of 24 ps until each clock lies within half a buffer of its target,
and does not add again after a removal.

================  ==========  ====================  ====================  ===========
clock             target      248d8b6, after chains d9dd397, after chains  band, 5%
================  ==========  ====================  ====================  ===========
clk_core          367.2       365.3 (4 buffers)     365.3 (4 buffers)     332.5-367.5
clk_d2            463.8       428.8 (0 buffers)     457.1 (2 buffers)     399-441
clk_d4            449.1       442.7 (5 buffers)     442.7 (5 buffers)     399-441
================  ==========  ====================  ====================  ===========

The targets are 350 and 420 ps plus r11's gap between estimate and
extraction (17.2, 43.8 and 29.1 ps), and the band applies to the extracted
figure. On those gaps the extracted means would be 348.1, 413.3 and
413.6 ps. The crossing skew on estimates was at most 73.0 ps
(clk_core to clk_d2), where r13 had 97.6 ps.

Global and detailed routing
---------------------------

Global routing had no overflow. With both corners in one session setup was
-5.0 ps on clk_core and hold -44.0 ps, the same mixed-corner reading as in
r11 and r13, so the verdict failed and the run went on. The shift-mode hold
repair took scan-shift hold from -46.9 to +0.4 ps.

The detailed router was far slower than in r11 on the same design size:

==========  ==========  ==========  ===================
iteration   r11         r14         r14 elapsed
==========  ==========  ==========  ===================
0           31,370      31,062      1 h 06 min
1           4,523       4,310       1 h 19 min
2           3,141       2,847       about 50 min
3           113         52          about 25 min
4           4           1           a few minutes
==========  ==========  ==========  ===================

r11's whole detailed route took 1 h 27 min. The violation counts follow
r11's, so the router meets the same problems, and the time goes into each
iteration's work. The cause is not found.

The stage lines are in ``r14/stages.txt`` and the tree's latency report on
estimates in ``r14/cts_clock_latency.txt``.

Fixed joiner RTL through global routing (r15)
---------------------------------------------

``make flow`` in a fresh clone of commit 169eb22, which holds the fixed
fragment joiner, ran on the seven other cores beside r14 and was stopped
when detailed routing began, so that the two routers did not share the
machine's memory. Its stage keys up to global routing are stored.

==================================  ==================  ==================
figure                              r14 (d9dd397)       r15 (169eb22)
==================================  ==================  ==================
clk_core / clk_d2 / clk_d4, est.    365.3/457.1/442.7   375.5/461.5/440.8
skew clk_core / clk_d2 / clk_d4     66.1/72.5/21.9      54.1/74.0/20.8
worst crossing skew, est.           73.0                85.1
global route overflow               0                   0
clk_core setup at global route      -5.0 ps             -13.9 ps
hold, both corners in one session   -44.0 ps            -17.8 ps
scan shift hold after its repair    +0.4 ps             +4.9 ps
==================================  ==================  ==================

The joiner fix moved the placement, and with it the clk_core tree, which
came 10 ps later than in r14. clk_core is within half a buffer of its
raised target, but on r11's gap it would come to 358.3 ps extracted,
9 ps inside the band. The crossing skew between clk_core and clk_d2 reads
84.3 and 85.1 ps on estimates, over the 80 ps limit, which the extraction
is expected to lower (r11 lost 25 ps there) but which no run has measured.
Both are figures to watch when r15 is routed (``r15/stages.txt``,
``r15/cts_clock_latency.txt``).

Extracted insertion on the routed database
------------------------------------------

Detailed routing ended with 0 violations. The first ECO judge extracted the
routed database (5_3_fillcell.odb) and read setup -11.0 ps and hold
+8.6 ps in mode func at SS, with no slew violation
(``r14/eco_judge_first.txt``). ``scripts/clock_latency.tcl`` on that
database and SPEF, at SS (``r14/routed_clock_latency.txt``)::

   clock       sinks      min     mean      max     skew   target
   clk_core     6273    320.8    345.1    383.9     63.1    350.0
   clk_d2       7018    395.8    422.7    468.4     72.6    420.0
   clk_d4        791    401.7    412.5    423.3     21.6    420.0
   clock_latency: PASS, every skew and insertion target met

=========  ===============  ===============  ====================  ===========
clock      r11 final        r14 estimate     r14 routed, extracted  band, 5%
=========  ===============  ===============  ====================  ===========
clk_core   323.3            365.3            345.1                  332.5-367.5
clk_d2     385.0            457.1            422.7                  399-441
clk_d4     388.9            442.7            412.5                  399-441
=========  ===============  ===============  ====================  ===========

Every clock lies inside its band, within 8 ps of its target, and the
crossing skew is at most 60.5 ps. The gaps between estimate and extraction
were 20.2, 34.4 and 30.2 ps, against r11's 17.2, 43.8 and 29.1 ps. This is
the routed database before the ECO and with the judge's extraction, not the
final database, so the pending row stays until a final database is
measured.

Not run
-------
 The ECO, the final report, the
GDS, the hand-off views, the sign-off command and the own checks had not
run, so this record has no final figure and no verdict. The ECO
delay-cell trial on a routed database was not run either, because no
routed database was ready in time.
