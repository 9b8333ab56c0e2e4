r07: placement and clock tree at 32 sessions
============================================

This run took the RTL at commit aeeafa0 (32 sessions, the gated divider and
the review fixes) through ``make place`` and ``make cts`` at 8 threads. At
placement clk_core met setup with +7.7 ps (bar -52.1 ps), clk_d2 with
+177.9 ps and clk_d4 with +181.8 ps, and SLVT cells were 6.6% of the
instances.

The tree stage ended with the sink-latency report's own failure::

   clock       sinks      min     mean      max     skew   target
   clk_core     6273    318.6    355.3    405.4     86.8    350.0
   clk_d2       6872    410.7    443.6    483.4     72.7    420.0
   clk_d4        751    400.7    411.2    421.9     21.2    420.0
   clk_core>clk_d2       280    383.7/405.1       436.4/461.6        75.7
   FAIL clk_core skew 86.8 ps over 80

After the tree, setup met at SS (worst +0.43 ps, TNS 0), and hold repair
stopped on its buffer cap (RSZ-0060) with a worst hold slack of -183.8 ps.
As in r06, the worst hold path is a scan path that starts at a divider
counter flop on the early branch.

==========================  ============  ============
figure                      r06 (64)      r07 (32)
==========================  ============  ============
clk_core mean latency       357.8 ps      355.3 ps
clk_d2 mean latency         431.1 ps      443.6 ps
clk_d4 mean latency         411.1 ps      411.2 ps
clk_core skew               68.6 ps       86.8 ps
worst crossing skew         54.8 ps       75.7 ps
setup after the tree (SS)   +10.5 ps      +0.43 ps
hold after the tree (SS)    -181.3 ps     -183.8 ps
==========================  ============  ============

The fixes that follow from it: take the divider counter out of the scan
chains or give its scan output a lockup latch, so that the -180 ps hold
path disappears, and balance clk_core's leaves (the keys SRAM sits 46 ps
after the mean) before the delay chains are set. Not run: routing and
everything after it.
