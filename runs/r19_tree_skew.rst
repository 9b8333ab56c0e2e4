r19: skew inside clk_d2 with the SRAMs counted
==============================================

Run r18 ended with 82.5 ps of skew inside clk_d2 on its extracted final
database, over the 80 ps limit, and r16 read 78.2 ps once its SRAM clock
pins were counted (71.3 ps without them). Run r19 took the flow at 839aa30
from synthesis through placement again (the same keys as r18, so the same
placement) and then ran only the tree stage, three times, on that placement
(``make cts`` in separate build folders, 8 and 4 threads, stopped after
4_1_tree.odb). Figures are sink arrivals at SS without derates, on
placement estimates, with every register and SRAM clock pin counted.

Cause
-----

Grouped by the tree net they hang on (runs/r19/tree_groups.txt), the clk_d2
sinks fall into two families. The clock gates with a few dozen registers
each, mostly the reorder tracker's record and release entries and the
buffer's frame register, got trees of depth 11 and arrive at 423 to 458 ps.
The 3,143 ungated registers and most of the other gates sit at depth 12 to
15 and arrive at 461 to 503 ps::

   u_reorder.u_release.g_queue[*].entry_clk    11   532   423.3   428.7   436.6
   u_reorder.u_records.g_entry[*].entry_clk    11  1480   432.8   444.6   454.2
   u_buffer.frame_clk                          11    95   446.0   450.3   458.2
   clk_d2_regs                                 14  3143   461.3   473.1   496.6
   u_regs.g_key_word[*].gated_clk              15    16   502.7   502.8   502.9

The tree builder balances each gate's tree on its own, so this split does
not show in its own skew report. The tool's ``-balance_levels`` option,
tried first, is obsolete in this OpenROAD and changed nothing.

The SRAMs were hung on the nearest clk_d2 leaf, where their pin and wire
loaded that leaf. They came out 15 to 35 ps later than the clk_d2 mean
(477 to 497 ps against 462.5 ps), at the late end of the domain.

Fix
---

``flow/clock_tree.tcl`` now does two more things:

* Each SRAM gets a clock buffer of its own, of the leaf buffer's kind, fed
  from the net that feeds its nearest leaf's buffer and placed at the pin.
* Before the insertion chains are tuned, the registers of every clk_d2 and
  clk_d4 tree net whose latest register arrives more than 50 ps before its
  clock's latest sink move behind one BUFx4 delay buffer. Buffers and gates
  on those nets stay where they are.

.. list-table::
   :header-rows: 1

   * - tree stage
     - clk_core min / mean / max, span
     - clk_d2
     - clk_d4
   * - stock (as r18)
     - 352.9 / 379.9 / 426.1, 73.2 ps
     - 423.3 / 462.5 / 502.9, 79.6 ps
     - 429.9 / 440.4 / 464.2, 34.3 ps
   * - SRAMs on buffers of their own
     - 352.9 / 380.0 / 421.9, 69.0 ps
     - 423.3 / 462.5 / 502.9, 79.6 ps
     - 429.9 / 440.7 / 456.6, 26.7 ps
   * - and the early registers lifted
     - 352.9 / 380.0 / 421.9, 69.0 ps
     - 448.7 / 473.1 / 502.9, 54.2 ps
     - 429.9 / 440.7 / 456.6, 26.7 ps

The lift took 2,093 clk_d2 registers on 224 nets, and no clk_d4 net. The
clk_d2 mean rose by 10.6 ps, which the insertion chain then left in place
because it is within half a chain buffer of the target (473.1 against
464 ps on estimates). With r18's difference between estimate and
extraction (43.3 ps for clk_d2) that predicts about 430 ps extracted,
inside 399 to 441 ps. The registers at the clk_core crossings are not among
those lifted, so the crossing skews should not move.

Not checked
-----------

These are estimates on r18's placement and RTL. The extracted skew and the
crossing skews on the new tree are measured in the next whole run. The
remaining late end is one small gated tree (u_regs.g_key_word at depth 15,
16 registers at 502.9 ps), which the lift does not touch.
