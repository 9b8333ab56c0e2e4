r08: clock tree with the divider beside the clock pin
=====================================================

This run took the 32-session RTL of commit 6e947b6 with the flow of commit
2907512 through placement, the clock tree and global routing, at 8 threads.
Detailed routing was started and did not finish, because the machine was
stopped. Its logs were lost with the machine, so this record gives the
figures written down when each stage ended, and no report lines.

The divider counter, its enable logic and the divider gates were moved
beside the ``clk_core`` pin before the tree, and the counter became a scan
domain of its own with a lockup latch on either side. The sink-latency
report passed:

==========================  ============  ============
figure                      r07           r08
==========================  ============  ============
clk_core mean latency       355.3 ps      356.3 ps
clk_d2 mean latency         443.6 ps      429.5 ps
clk_d4 mean latency         411.2 ps      430.9 ps
clk_core skew               86.8 ps       64.2 ps
clk_d2 / clk_d4 skew        72.7 / 21.2   65.1 / 19.7 ps
worst crossing skew         75.7 ps       57.4 ps
setup after the tree (SS)   +0.43 ps      +0.19 ps
hold after the tree         -183.8 ps     -47.0 ps
hold buffers, tree stage     cap reached   207
==========================  ============  ============

The -47.0 ps is the flow's figure, from one session with both corners
loaded (worst path ``scan_in[0]`` to the first register of ``u_input``).
Timed again with one corner a session, as sign-off does, the same database
met hold at SS and at FF (worst +3.44 ps at FF). With both corners loaded,
the divided clocks take the slow corner's latency up to the divider at the
fast corner too, so the flow repairs misses that do not exist.

Global routing ended with no overflow, clk_core setup -3.4 ps, clk_d2
+1.6 ps, clk_d4 +55.3 ps and hold -28.4 ps (both corners in one session),
615 hold buffers and 9.2% SLVT cells. Not run: detailed routing and
everything after it.
