r04: placement at 32 sessions with the gated divider
====================================================

This run took the RTL at commit 9de38fa (32 sessions, the divider made of
clock gates, the review fixes DR13, DR14 and DR17) through synthesis, scan
replacement, floorplan and placement in a clean clone, pinned to seven
cores. The constraints were those of the clock-tree stage then in progress,
which define clk_d2 and clk_d4 as pulse waveforms on the two gates
(``-edges {1 2 5}`` and ``-edges {1 2 9}``) and stop clk_core at the gates'
loads.

The cell count fell from 82,115 to 78,163, and timing at placement stays
within the 5% bar on every clock::

   timing_summary: clk_core  period  1041.667 ps  WNS     -2.5 ps  limit   -52.1 ps
   timing_summary: clk_d2    period  2083.334 ps  WNS    193.3 ps  limit  -104.2 ps
   timing_summary: clk_d4    period  4166.668 ps  WNS    172.4 ps  limit  -208.3 ps
   timing_summary: LVT 24298, RVT 51710, SLVT 5378, SLVT share 6.6%

The floorplan check passed every target (9 macros R0 or MY with their
keep-outs, 177 pins on their edges and layers, 9 chains with chains 0 to 7
within 0.1% of each other), and the early sign-off on the placed database
passed placement, constrained, exceptions and sdc.

=================  ===========  ===========
figure             r02          r04
=================  ===========  ===========
cells              82,115       78,163
clk_core WNS       +1.0 ps      -2.5 ps
clk_d2 WNS         +195.9 ps    +193.3 ps
clk_d4 WNS         +208.3 ps    +172.4 ps
worst hold         +14.6 ps     +14.6 ps
utilization        53.8%        54%
SLVT share         7.5%         6.6%
=================  ===========  ===========

Not checked here: anything after placement. The report excerpts are in
runs/r04/.
