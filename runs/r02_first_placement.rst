r02: first full placement
=========================

The complete RTL at commit 576cf33 (64 sessions) went through synthesis at
960 MHz, scan replacement, floorplan, power grid, pin placement, chain
stitching and placement in 9.0 minutes at 8 threads. Timing at placement
meets the bar of 5% of each period with room to spare:

=========  =========  ========  =========
clock      period     WNS       bar (5%)
=========  =========  ========  =========
clk_core   1041.7 ps  +1.0 ps   -52.1 ps
clk_d2     2083.3 ps  +195.9 ps -104.2 ps
clk_d4     4166.7 ps  +208.3 ps -208.3 ps
ring_clk   10 ns      +1532 ps  -500 ps
=========  =========  ========  =========

The worst hold slack was +14.6 ps with ideal clocks. The core is
254.8 um by 159.3 um (1.600:1) at 53.8% utilization, and SLVT cells are
7.5% of the placed instances. There are 9 scan chains, 0 to 7 with 1,800 or
1,801 registers and chain 8 with the 116 ring_clk registers, with a DLLx1
lockup latch on the two chains that change tree.

Not run: clock tree, routing and anything after. The divided clocks were
still taken from divider flops in this run (see r03).
