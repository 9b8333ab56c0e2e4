Runs
====

One row for each run that decided something. Timing is at SS in mode func
with scan flops, clock gates, 5% derates and the setup uncertainty in, on
typical-only fakeram views derated by 10%, so it is an estimate. Clocks are
ideal until the tree is built.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - clk_core WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells / utilization
   * - r01 trial synthesis
     - 0cd0729
     - global placement, reorder tracker a stand-in
     - not read
     - not read
     - not read
     - not run
     - not run
     - 76,600 cells
   * - r02 first full placement
     - 576cf33
     - detailed placement
     - +1.0 ps
     - 0
     - +14.6 ps
     - not run
     - not run
     - 82,115 cells, 53.8%
   * - r03 first full RTL bench
     - 0cd0729
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every run failed
   * - r04 placement at 32 sessions
     - 9de38fa
     - detailed placement
     - -2.5 ps
     - -4.6 ps
     - +14.6 ps
     - not run
     - not run
     - 78,163 cells, 54%

   * - r06 clock tree with gated dividers
     - e59f90e
     - clock tree; global route without overflow, stopped in antenna repair
     - +10.5 ps
     - 0
     - -181.3 ps at SS, -117.6 ps at FF
     - 0
     - not run
     - 84,731 cells, 55.6%, SLVT 9.6%
   * - r07 clock tree at 32 sessions
     - aeeafa0
     - clock tree, skew check failed
     - +0.43 ps
     - 0
     - -183.8 ps at SS
     - not run
     - not run
     - 32 sessions
   * - r08 tree with the divider beside the clock pin
     - 2907512 (RTL 6e947b6)
     - global route; detailed route stopped
     - -3.4 ps at global route
     - not read
     - -28.4 ps, both corners in one session
     - 0
     - not run
     - 615 hold buffers, SLVT 9.2%
   * - r09 frozen RTL through the whole flow
     - 0f1ba08 (flow through cef5d9c)
     - detailed route clean; ECO failed (GRT-0116), no GDS or sign-off
     - +0.2 ps at global route
     - 0
     - +3.3 ps at FF one corner a session (tree and global route); -33.1 ps both corners loaded
     - 0
     - 0 after detailed routing
     - 84,857 instances, 53.8% placed, SLVT 11.2%
   * - r09 routed database, final and GDS without ECO, partial sign-off
     - 0f1ba08 (judges at 10d6633)
     - sign-off of timing, layout and logic (``rtl`` stopped), LVS
     - -25.7 ps extracted (func, SS)
     - -162.8 ps
     - -5.3 ps func FF; -46.1 ps scan_shift SS
     - 0
     - LVS and DRC pass (89 of 442 windows)
     - scan_en unbuffered (slew 1.2 us)
   * - r10 scan enable tree, shift-mode hold, swap ECO
     - 099f202 to ed5ab82 during the run; ECO at 82f5bf6
     - GDS and the whole sign-off: SIGNOFF PASS, 28 checks
     - -2.1 ps routed, +5.3 ps after the ECO (func, SS)
     - 0 after the ECO
     - -0.2 ps func FF and -1.9 ps scan_shift FF routed; +0.5 ps after the ECO
     - 0
     - 0 after detailed routing; sign-off DRC and LVS pass
     - 85,814 instances, 54.4% placed, SLVT 11.1%
   * - r11 make signoff from a clean checkout
     - 712d34b, one commit; hand-off views at c38d718
     - GDS, the whole sign-off (SIGNOFF PASS, 28 checks), own checks, hand-off views
     - -2.1 ps routed, +5.3 ps after the ECO (func, SS)
     - 0 after the ECO
     - -0.2 ps func FF and -1.9 ps scan_shift FF routed; +0.5 ps after the ECO
     - 0
     - 0 after detailed routing; sign-off DRC and LVS pass
     - 85,814 instances, 54.4% placed, SLVT 11.1%; the same database as r10

   * - r12 insertion retuned on global routes
     - 8b2b258
     - global routing, stopped in the repair (EST-0104); tree equal to r11's
     - not read
     - not read
     - not read
     - not read
     - not run
     - insertion on global routes 348.6 / 419.9 / 409.3 ps, as on estimates
   * - r13 insertion targets raised by the measured gap
     - 5e26311, one commit
     - detailed routing, second iteration (not finished)
     - -5.0 ps at global route
     - not read
     - -44.0 ps at global route (both corners in one session); scan shift +4.2 ps after its repair
     - 0
     - 23,286 at 50% of the router's second iteration
     - 57% at global route, SLVT 10.5%; insertion 365.3 / 481.8 / 442.7 ps on estimates
   * - r14 tree chains measured every round
     - d9dd397 (synthesis to placement kept from 248d8b6 by key)
     - routed, stopped in the ECO's judges
     - -5.0 ps at global route; -11.0 ps routed, extracted
     - not read
     - -44.0 ps at global route (both corners in one session); +8.6 ps routed, extracted (func, SS); scan shift +0.4 ps after its repair
     - 0
     - 0 after the router (31,062 after iteration 0)
     - SLVT 10.4% at global route; insertion 365.3 / 457.1 / 442.7 ps on estimates, 345.1 / 422.7 / 412.5 ps routed and extracted
   * - r15 fixed joiner RTL
     - 169eb22
     - global routing (stopped before detailed routing)
     - -13.9 ps at global route
     - not read
     - -17.8 ps at global route (both corners in one session); scan shift +4.9 ps after its repair
     - 0
     - not run
     - SLVT 8.5% at global route; insertion 375.5 / 461.5 / 440.8 ps on estimates, crossing skew 85.1 ps on estimates
   * - r16 fixed joiner RTL, final database
     - 12739c7
     - sign-off, SIGNOFF FAIL on slew alone
     - +5.3 ps
     - not read
     - +0.65 ps
     - 0
     - pass
     - 85,577 cells; insertion 354.6 / 417.2 / 411.1 ps extracted; one net at 381 ps slew
   * - r17 last slew repair at global routing
     - 5e047d3
     - routed ECO (11 buffers), stopped at half of its first detailed-route iteration (729 violations); no verdict
     - -13.9 ps at global route; -11.1 ps routed before the ECO (func, SS)
     - not read
     - -17.8 ps at global route (both corners in one session); -1.6 ps routed before the ECO (FF)
     - 0
     - 0 after the router (30,585 after iteration 0), 3 h 35 min
     - 15 pins over the slew limit before the ECO, up to 328.6 ps, on one 74-load BUFx10
   * - r18 fanout limit at placement, no lockup latch into the divider counter, 14 threads
     - 8513ac7 (synthesis to the tree kept by key from a4c276d)
     - final database and GDS, stopped in the hand-off step; no verdict
     - +20.0 ps at global route; -48.3 ps routed before the ECO, +8.4 ps after it (func, SS)
     - not read
     - -10.6 ps at global route (both corners in one session); -2.4 ps routed before the ECO (FF); scan shift +4.3 ps after its repair
     - 0
     - 0 after the router (30,352 after iteration 0), 2 h 27 min at 14 threads
     - 1,668 fanout buffers at placement; no pin over the slew limit on the routed database; SLVT 8.6% at global route; tree 379.9 / 462.5 / 440.4 ps on estimates, 359.5 / 419.2 / 400.6 ps final extracted, clk_d2 skew 82.5 ps (over 80)
   * - r19 tree stage alone on r18's placement
     - 839aa30 (synthesis to placement as r18), tree stage variants of bb6a017
     - the tree before repair (4_1_tree.odb), three variants
     - not read
     - not read
     - not read
     - not run
     - not run
     - clk_d2 span with the SRAMs counted 79.6 ps stock, 54.2 ps with the SRAMs on buffers of their own and the early registers lifted (estimates)

   * - r20 receive-path mends, new tree stage
     - bb6a017
     - global-route repair, then stopped
     - -6.2 ps at placement, -5.8 ps after the tree, +17.6 ps after the global-route repair
     - not read
     - not read
     - not read
     - not run
     - 85,936 instances after the placement repair; tree span with SRAMs 57.5 / 49.3 / 27.1 ps on estimates; SLVT 10.7%
   * - r21 final receive-path RTL
     - 44e426c
     - global-route repair, then detailed routing, stopped
     - -4.1 ps at placement, -36.4 ps after the tree, +18.1 ps after the global-route repair
     - not read
     - -29.4 ps at global route (both corners in one session, a scan input)
     - 0
     - not run
     - tree span with SRAMs 65.3 / 50.4 / 25.8 ps and crossing skew at most 55.4 ps on estimates; SLVT 9.2%

   * - r22 receive-path RTL routed and signed off
     - b24b529 (from detailed routing on r21's stages)
     - final database, hand-off views, sign-off: FAIL on clock slew at TT only
     - -0.0 ps routed before the ECO; +7.0 ps after it (func, SS)
     - 0
     - -1.5 ps routed before the ECO (FF); +1.0 ps after it
     - 0
     - 0 after the router (32,908 after iteration 0), 2 h 55 min at 14 threads; sign-off drc pass
     - 89,232 instances; SLVT 9.8%; insertion 355.9 / 412.6 / 409.5 ps and skew with SRAMs 56.7 / 46.5 / 22.2 ps extracted; 16 clock pins at TT up to 63.7 ps against 60 ps on one leaf
   * - r23 clock slew at TT mended in the ECO stage
     - c832411 to efb92ca (from the ECO stage on r22's routed database)
     - ECO stage complete, its judges all pass; final database and GDS written; stopped in the hand-off views, before sign-off
     - -0.0 ps before the ECO repair (func, SS), on the moved database; +7.0 ps after it
     - 0
     - -13.8 ps (func and scan_shift, FF) before the repair, on the moved database; +1.0 ps (func, FF) after it
     - 0
     - the clock step's route: 0 after two iterations (2 nets); the repair's route: 0 in its first round (4 nets)
     - clock pins at TT: 63.7 ps worst (18 over 55 ps) before the move, 45.2 ps worst after it
   * - r24 sign-off of r23's ECO'd database
     - bb58ae5 (every stage through GDS kept from r23)
     - hand-off views, sign-off and own checks: SIGNOFF FAIL, 25 checks passed; grid and ir failed on the two delay cells' supply pins (mended in fe716aa), clocks only on the pending TT row, whose check now passes
     - +7.0 ps (func, SS), sign-off
     - 0
     - +1.0 ps (func, FF), sign-off
     - 0
     - sign-off drc pass
     - clock slew at TT 45.175 ps (sign-off); every own check passes
   * - r24b the delay cells' supplies tied
     - bb58ae5 with fe716aa (from the ECO stage on r23's build folder, core 14)
     - ECO, final and GDS; then sign-off's grid and ir alone (``--only``): both pass
     - +7.0 ps (func, SS), ECO judge
     - 0
     - +1.0 ps (func, FF), ECO judge
     - 0
     - the ECO's route: 0 in its first round (4 nets)
     - IR drop 0.544% (VDD), 0.53% (VSS)
   * - r25 held-place mend, new layout
     - 7d4ceb8 to 27e40a6 (synthesis to detailed routing, empty build folder)
     - detailed routing complete; the ECO stage failed in its clock step's route (2 M2 shorts, then DRT-0053 in the second round)
     - +12.4 ps at global routing, after repair
     - not read
     - -43.7 ps at global routing (flow's SDC, scan enable free); scan shift +0.9 ps after its repair
     - 0 (full route after the repair; the increment had stopped with GRT-0116 in the first attempt)
     - 0 after 6 iterations (33,291 after iteration 0), 2 h 44 min at 14 threads
     - SLVT 9.6% at global routing; clock pins at TT 73.7 ps worst on the routed database, 45 over 55 ps, before the ECO
   * - r26 ECO route mended, sign-off of the held-place RTL
     - 4ed1ced (ECO to sign-off, on r25's kept route)
     - sign-off: SIGNOFF FAIL, 26 passed; routing and drc failed on 13 corner-to-corner spacing misses (M2, M3) between ECO-routed and held nets; own checks pass
     - +5.257 ps (every mode and corner, sign-off)
     - 0
     - +0.504 ps (every mode and corner, sign-off)
     - 0 (r25's)
     - router 0 on both ECO routes; sign-off 13 corner-spacing (routing), 6 in the deck's 89 windows (drc)
     - 89,269 instances without taps and fill; SLVT 10.3%; clock slew at TT 53.6 ps after the ECO
   * - r27 ECO stage with the corner check
     - 72cacfb (ECO stage on r26's build folder)
     - stopped in flow/eco.tcl's route; the clock step's route converged with corner keep-outs (13, 3, 0 misses)
     - +5.3 ps at SS after the ECO repair (ECO's own timing, before its route)
     - not read
     - not read
     - 0 (r25's)
     - router 0 in each of the clock step's three rounds
     - clock slew at TT 53.6 ps after the moves
   * - r28 whole flow from an empty build folder, ECO corner check
     - d2d9d49
     - sign-off command stopped before its end (no verdict); ECO, final database, GDS, hand-off views and own checks complete
     - +5.3 ps (ECO judge, func SS); sign-off ``slack`` pass
     - not read
     - +0.5 ps (ECO judges, FF); sign-off ``slack`` pass
     - 0 (full global route after the repair)
     - router 0 (33,291 after the first iteration); ECO routes 0 router violations and 0 corner misses (clock step 13, 3, 0); sign-off routing 1 corner-spacing miss on M3, drc pass (89 windows)
     - 86,790 instances after the placement repair; clock slew at TT 53.6 ps after the ECO; skew 68.6 / 69.9 / 21.0 ps
   * - r29 whole flow from an empty build folder, ECO corner check with the routed nets' patches
     - 1ad89ed (ECO stage onward; 209fdcd to detailed routing, same keys)
     - sign-off: SIGNOFF PASS, 28 checks passed; own checks pass but the whole-die spacing at line ends and corners (5 rules of the manual, as in the stock gcd block)
     - +5.257 ps (every mode and corner, sign-off)
     - 0
     - +0.504 ps (every mode and corner, sign-off)
     - 0 (full global route after the repair)
     - router 0 (1 h 00 min); ECO routes 0 router violations and 0 corner misses (clock step 13, 4, 0); sign-off routing 0, drc 0 in 89 windows; own spacing check 39,741 gaps under the manual's M1 and M3 tip and corner rules
     - 89,269 instances without taps and fill; SLVT 10.3%; clock slew at TT 53.6 ps; skew 68.6 / 69.9 / 21.0 ps
   * - r30 whole flow from an empty build folder with the manual's tip rule on M1 to M3 in the technology LEF (the flow routes with the kit's LEF since 047a210)
     - 5fb2ce2 (to the first ECO attempt); 47594c3 (second ECO attempt, same keys to detailed routing)
     - ECO clock step: its route did not converge; final database, GDS and sign-off from the router's database: routing and drc pass, slack, electrical and clocks fail
     - -44.0 ps (sign-off, func SS, no ECO)
     - 43 endpoints, -0.994 ns
     - -5.2 ps (sign-off, FF, no ECO); -48.2 ps at global routing
     - 0
     - router 0 (1 h 34 min); ECO clock-step route 6, 8, 36, 90 violations a round, and with the kit's end-of-line rules in its sessions 6, 7, 7, 17, 35, 8; sign-off routing 0, drc 0 in 89 windows; own spacing check 13,532 M1 gaps, none on M2 and M3
     - 89,310 instances without taps and fill; SLVT 10.1%; clock slew at TT 63.7 ps

Records: :doc:`r01_trial_synthesis`, :doc:`r02_first_placement`,
:doc:`r03_divided_clock_race`, :doc:`r04_placement_32_sessions`,
:doc:`r05_mutants`, :doc:`r06_clock_tree`,
:doc:`r07_clock_tree_32_sessions`, :doc:`r08_clock_tree_divider`, :doc:`r09_full_flow`,
:doc:`r10_whole_flow`, :doc:`r11_clean_signoff`,
:doc:`r12_insertion_delay`, :doc:`r13_tree_gap`,
:doc:`r14_tree_rounds` (with r15), :doc:`r16_routed_slew`,
:doc:`r17_grt_slew_repair`, :doc:`r18_fanout_lockup`,
:doc:`r19_tree_skew`, :doc:`r20_receive_path` (with r21),
:doc:`r22_routed_signoff`, :doc:`r23_clock_slew_eco`,
:doc:`r24_signoff_supplies` (with r24b), :doc:`r25_held_places`,
:doc:`r26_eco_route` (with r27),
:doc:`r28_signoff_corner_check`, :doc:`r29_eco_route_patches`,
:doc:`r30_tip_rule`.
