# Gmundena-RRA

Gmundena-RRA is the 802.11 receive decrypt, reorder and reassembly block of a
Wi-Fi 7 protocol analyzer. It takes the MPDUs of one captured link from the
PHY deframer on a 32-bit AXI4-Stream at 240 MHz, decrypts and verifies
CCMP-128/256 and GCMP-128/256, puts every block-ack session back into
sequence order with a PN replay check, rejoins fragments, splits A-MSDUs and
streams the frames with a status word each on a 64-bit AXI4-Stream at
480 MHz. Keys, stations, configuration and counters sit behind a 16-bit
daisy-chained register ring. It is one flat level, `gmundena_rra`, in ASAP7 at
960 MHz (SS, 0.63 V, 100 C), with nine SRAMs.

![routed layout, run r29](runs/r29/routed.png)

The picture is the final database of run r29, the current RTL: SRAMs
hatched, cells coloured by unit, clock-tree, repair and scan-enable buffers
and unnamed logic in grey, fill, decap and tap cells left out.

## Status

**The sign-off command passes the current RTL.** Run r29 (`make signoff`
at commit 1ad89ed from an empty build folder,
runs/r29_eco_route_patches.rst) gives SIGNOFF PASS with 28 checks passed,
in modes `func` and `scan_shift` at SS, TT and FF, `routing` and `drc`
included. Every own check passes but one. The hand-off views come from this
run (runs/r29/handoff.txt holds their manifest).

**The one own check that fails is the spacing at line ends and corners**
(`make metal-gaps`, scripts/metal_gaps.py), which measures the whole die
against the edge-length rules of the ASAP7 design rule manual, since
sign-off's `drc` samples 89 of the die's 442 windows and the flow's deck
drops tip-to-side markers. Five rules are broken, each by gaps with a
routing shape in them, and the stock gcd block built here breaks the same
five. The router holds the technology LEF's rules, which ask less than the
manual there. So `make signoff` ends with a failure, and the design is not
fully signed off. The misses stand in `signoff/pending`:

| rule | spacing | gaps under it in r29 (smallest) | stock gcd block |
|---|---|---|---|
| M1.S.2, tip to side | 25 nm | 15,193 (18.0 nm) | 84 (18.0 nm) |
| M1.S.4, two tips under 24 nm | 31 nm | 9,373 (19.0 nm) | 19 (19.0 nm) |
| M1.S.5, tips of 24 to 36 nm and under 24 nm | 31 nm | 4,307 (18.0 nm) | 10 (20.0 nm) |
| M1.S.6, corner to corner | 20 nm | 7,229 (19.3 nm) | 17 (19.3 nm) |
| M3.S.2, tip to side | 25 nm | 3,639 (21.0 nm) | 8 (21.0 nm) |

In the places that the report lists, the M1 gaps are at the router's V1
pads (the kit's VIA12, 18 by 22 nm of M1), set off the middle of a cell's
18 nm pin bar so that they stand out of the cell's M1, and the M3 gaps are
between wire ends or via pads and wires. Run r30 (runs/r30_tip_rule.rst)
took the design through the flow with a copy of the LEF that carries the
manual's tip rule on M1 to M3 (`make tech-lef`, flow/tech_lef.py):
detailed routing ended with 0 violations and left no M3.S.2 gap and M1
gaps at 13,532 of r29's 36,102, but the ECO stage's route of its clock step
did not converge on that layout (6, 8, 36 and 90 violations in four
rounds), so it has no ECO'd or signed-off layout. On its unrepaired
database, sign-off passed `routing` and `drc` and failed `slack` (setup
-44.0 ps), `electrical` and `clocks`, which the ECO stage mends. The flow therefore
routes with the kit's LEF, and r29's layout stands. On the stock gcd block,
the same LEF with via-in-pin access on M1 left 9 M1 gaps, against 41
without it. A 20 nm corner rule on M1 did not converge on gcd.
r29's layout has no other gap under the manual's M1 to M3 and M8 rules, and
no corner miss on M2 or M3.

Before r29, the current RTL had no finished sign-off that passed: r26
(4ed1ced) failed on 13 corner-to-corner misses between nets that the ECO
route routed and nets that it held, and r28 (d2d9d49) on one. The ECO
route now checks those corners after each round, with the routed nets'
patches read from a DEF like the held nets' (5fd96f7), and routes again
with keep-outs at the held corners.

Run r11 (712d34b), the sign-off before r29 that passed, is of RTL with six
receive-path faults that the current RTL mends:

| fault | mend | bench case, before and after |
|---|---|---|
| control frames taken for fragments (FRAGMENT_ERROR for a compressed Block Ack) | 90cc9e7 | `control` (errors run): FRAGMENT_ERROR with length 0, then CLEAR with bytes 24 to 27 |
| one lack of room discarded several partial MSDUs | 3d07b40, e06d225 | `room` (fragments run): 5 FRAGMENT_ERROR words, then 1 and 3 reassembled MSDUs |
| an arrival in the cycle of its session's timeout was flushed with it | a6ac48a | `timeout`, sweep and paired scan: a frame flushed 178 clk_core cycles after its last beat, then every step passes |
| with `out_tready` low the input stopped after 6 to 8 MPDUs | the release queue, 895cd15 to 4fca4e8 | `backpressure`: input stopped after 8 of 40 MPDUs, then all 40 taken |
| with `out_tready` low, a frame finding all 32 held-frame places taken stopped the input | 7d4ceb8 | held-places part of `backpressure`: input stopped after 52 of 65 MPDUs, then all 65 taken |
| the release-latency assertion fired on legal input | d622908 | `amsdu_latency` (security run): assertion failure, then none |

The cases and runs are in runs/r20_receive_path.rst and
runs/r25_held_places.rst. The release queue sits in the unused rows of the
slot and session SRAMs (doc/units/queue.rst, design review rows DR23 and
DR24).

A whole run with sign-off takes about 3 h 10 min on this machine at 14
threads: 44 minutes to global routing, an hour of detailed routing, half an
hour for the ECO stage, a quarter of an hour for the final database, the
GDS and the hand-off views, and 40 minutes for the sign-off command beside
the own checks (r29; r28 took twice as long on a slower machine). The flow keeps
each stage by the content of its inputs (`make flow`, build/stamps). The
outline is fixed at RTL freeze (die 256.77 x 162.00 um, 41,597 um2 against
the specification's 41,600), and the planned size is corrected to about
86,000 instances after trial synthesis (doc/specification.rst, Planned
size).

Also open:

- The default mutant draw on the current RTL leaves a survivor in the
  tracker's request for a held-frame place (rtl/rra_reorder.sv:282,
  `!record_free_available` stuck at 1). No bench case catches it and it is
  not proved. doc/verification.rst gives the reason. The draw still passes
  its bars.
- The ECO route's corner check measures corners on each net's rectangles
  with a convexity test, not on merged polygons. On r26's final database
  it named one pair more than sign-off. Its handling of patches has no
  drawn test case; it was shown on r29's clock-routed database.
- No routed repair that adds buffers for slew has run since r23, where a
  short on M2 at such a buffer's pin stood through every round. The ECO
  route now lets go of held wires over a new cell's pins from the first
  round, which cleared the same kind of short at r26's moved buffers.
- The ECO route's rounds did not converge on run r30's layout (the
  manual's tip rule in the LEF): each round let go of more nets (13 to 912),
  and those, routed again whole, met held wires at their far pins, with
  6 to 90 violations a round, the same with the kit's end-of-line rules in
  its sessions. So a layout that needs more than r29's ECO may not close.
- `.ci/run` was not run on this machine. CI passed at commit 048af08
  (2,200 s).

The design is flat, so flat timing across a hierarchy does not apply.
Timing and power rest on typical-only fakeram views, so they are
estimates.

| target | requirement | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (r29); before it, on the current RTL, r26 SIGNOFF FAIL on 13 corner misses and r28 stopped with 1; r11 PASS on older RTL | r29, 1ad89ed; r26, 4ed1ced; r28, d2d9d49; r11, 712d34b |
| setup, every mode and corner, extracted | no negative slack | worst +5.257 ps; routed before the ECO -55.1 ps (func, SS, after the clock step's moves) | r29, 1ad89ed |
| hold, every mode and corner, extracted | no negative slack | worst +0.504 ps; routed before the ECO -13.0 ps (func, FF, after the clock step's moves) | r29, 1ad89ed |
| slew, capacitance, fanout | Liberty's and the SDC's limits; at most 60 ps at registers' clock pins at TT (sign-off's clock_slew_ps) | electrical pass (13 of 13); clock slew at TT 53.6 ps (the ECO stage read 73.7 ps worst before its buffer moves) | r29, 1ad89ed |
| DRC, LVS | the kit's deck; pins on their nets | DRC pass in 89 of 442 windows, 0 markers outside the rules that stock blocks break (44,804 in them), and pass in 89 others with `--seed 2`, among them the place of r28's corner miss; LVS pass (7 of 7) | r29, 1ad89ed |
| spacing at line ends and corners, whole die (own check) | the manual's M1 to M3 and M8 spacing rules | fail: M1.S.2 15,193 gaps (18.0 nm), M1.S.4 9,373, M1.S.5 4,307, M1.S.6 7,229 (19.3 nm), M3.S.2 3,639 (21.0 nm); none on M2, none of M3.S.6; the stock gcd block breaks the same five | r29, 1ad89ed |
| static IR drop | at most 3% | 0.55% worst (3.9 mV) | r29, 1ad89ed |
| power at the workload | reported | 44.6 mW (estimate: typical-only SRAM views, no glitch power) | r29, 1ad89ed |
| early sign-off, placed database | lock, placement, constrained, sdc, exceptions | 5 of 5 pass | r09, 0f1ba08 |
| clk_core setup at placement | WNS no worse than -52 ps | -4.1 ps | r21, 44e426c (r22's placement) |
| clk_d2 / clk_d4 setup at placement | -104 / -208 ps | +46.7 / +131.8 ps | r21, 44e426c |
| utilization at placement | 54% | 55.4% | r29, 1ad89ed |
| die area | at most 41,600 um2 | 41,597 um2 (256.77 x 162.00 um) | r22, b24b529 |
| core aspect ratio | 1.6:1 | 1.601:1 | r22, b24b529 |
| SLVT share | at most 35% | 10.3% on the final database | r29, 1ad89ed |
| instances | about 50,000 estimated; about 86,000 planned after trial synthesis (at most 94,600) | 89,269 without taps and fill (r11: 85,814; the release queue adds about 2,200 cells) | r29, 1ad89ed |
| insertion delay clk_core / clk_d2 / clk_d4 | 350 / 420 / 420 ps, within 5% extracted | 345.5 / 439.0 / 415.6 ps mean on the final database (pass); r22 355.9 / 412.6 / 409.5 ps; r11 final 323.3 / 385.0 / 388.9 ps (missed) | r29, 1ad89ed; r22, b24b529; r11, 712d34b |
| skew in each domain | 80 ps, registers and SRAM clock pins | final: 68.6 / 69.9 / 21.0 ps (r29, pass); r22 56.7 / 46.5 / 22.2 ps; r11 62.3 / 80.7 / 33.6 ps (clk_d2 missed) | r29, 1ad89ed; r22, b24b529; r11, 712d34b |
| skew at crossing registers | 80 ps | at most 79.1 ps final (clk_core to clk_d2) | r29, 1ad89ed |
| global route overflow | none | none (full route after the repair) | r29, 1ad89ed (the key of r25's global route) |
| detailed routing | no violation | 0 after 6 iterations (1 h 00 min at 14 threads) | r29, 1ad89ed (the key of r25's route) |
| ECO | scripted stage | clock step at TT: 73.7 ps worst before, 53.6 ps after six buffer moves; their 12 nets and 32 held nets over the moved pins routed in three rounds with 0 router violations and 13, 4 and 0 corner misses; then 9 hold swaps, 57 setup swaps, 1 slew swap and 2 delay cells, 7 nets routed with 0 violations and 0 corner misses; every judge passes, and sign-off's `routing` finds no miss | r29, 1ad89ed |
| scan chains | 9, chains 0 to 7 within 10% | 8 x 1,783 or 1,784 registers; chain 8 holds the 116 ring_clk registers | r29, 1ad89ed |
| scan shift, final netlist | every chain shifts | 9 of 9 chains pass | r29, 1ad89ed |
| four-state reset run | no control output unknown | pass | r29, 1ad89ed |
| crossing table, SS and FF | every crossing met | pass (worst FF hold clk_d2 to clk_core +20.9 ps) | r29, 1ad89ed |
| throughput, 128-bit keys | 20 clk_core cycles a block | 19.99 | sign-off goals, r29, 1ad89ed |
| throughput, 256-bit keys | 28 clk_core cycles a block | 27.92 | sign-off goals, r29, 1ad89ed |
| bench, gate-level bench | every run passes | bench 16 of 16 items, the held-places part included; gatesim 24 of 24 items on the final netlist | r29, 1ad89ed |
| mutants | 85% of 30, 70% of 20 | current RTL, default draw: 29 of 30 and 17 of 20 (runs/r29/signoff.txt; the survivor in the held-place request is listed in doc/verification.rst); before the held-place mend 29 of 30 and 18 of 20, seeds 11, 23 and 37 28, 29 and 29 of 30 (runs/r20/rtl_signoff_final.txt) | r29, 1ad89ed; d24499e |
| coverage | 90% of lines and branches | 99.59% of lines, 98.80% of branches | r29, 1ad89ed |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, crossing report | all written from r29's final database, a session a corner, and both models agree with flat timing at every port (`make model-check`); their manifest is runs/r29/handoff.txt | r29, 1ad89ed |

The own checks (`make own-checks`) ran on r29's final database at 1ad89ed
(runs/r29/own_checks.txt, runs/r29/own_reports.txt, runs/r29/metal_gaps.txt).
All passed but the spacing at line ends and corners. The r11 figures were
judged by the limits of 712d34b: the instance count against about 50,000
and the insertion delay against 10%.

Open items stand in `signoff/pending`, each with its figure and reason.

### RTL freeze

The RTL was frozen at commit 0f1ba08. From there an RTL change needs a
reason from a report, a review or a failing test. Since then the fragment
joiner has been fixed (it dropped joiner entry 0 when a fragment matched no
partial MSDU, the joiner_lone case), and so have the six receive-path
faults of runs/r20_receive_path.rst, each with a bench case that fails on
the RTL before its mend, and the wait after a release forced for a
held-frame place (runs/r25_held_places.rst). The output-stall mend changes the architecture: a
release queue of 256 records in the unused rows of the slot and session
SRAMs, with SN and TID in each chunk link entry, reviewed as DR23 and DR24
of doc/design_review.rst. It adds about 2,200 cells. At freeze the block
measures:

| figure | value | source |
|---|---|---|
| standard-cell area | 12,551.5 um2 without taps and fill, at global routing | r09, global-route database |
| macro area (9 SRAMs) | 9,803.5 um2 | r09, global-route database |
| die outline | 0 x 0 to 256.77 x 162.00 um | r09, floorplan |
| core outline | 2.16 x 2.16 to 254.61 x 159.84 um (252.45 x 157.68 um) | r09, floorplan |
| utilization, scripts/utilization.tcl | 53.8% at placement | r09 |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `gmundena_rra.sv` is the top |
| tb/ | self-checking top-level testbench and the SRAM simulation models |
| model/ | Python reference model, case generator and Murphi models of the reorder tracker |
| tests/cases/ | generated bench cases; tests/unit/ holds the unit benches |
| constraints/ | SDC by mode (`func`, `scan_shift`) |
| flow/ | the Tcl flow: synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review, integration notes, unit sections |
| runs/ | run table, run records, layout picture and report excerpts |

## Tools

The project needs the `signoff` command of the machine, which is its
sign-off; only SIGNOFF PASS is signed off. It also uses Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator,
Icarus Verilog, KLayout, Python 3 with the `cryptography` and `pytest`
packages, rumur for the Murphi models, and SymbiYosys with ABC and Yices for
the mutant proofs.

## Use

| command | what it does |
|---|---|
| `make ci` | the CI test: model tests, unit testbenches, the reset check, the tests of the spacing check and the ECO corner check, sources, bench, coverage and mutants through `signoff run --only`, the flow through placement, the early sign-off and the floorplan check |
| `make bench` | every run of the top-level testbench |
| `make model` | the Murphi models of the reorder tracker (outside CI) |
| `make model-test`, `make cases` | the reference model's tests, and the cases regenerated |
| `make synth`, `make place` | the flow to placement, in build/flow |
| `make flow` | synthesis to GDS stage by stage (synth, floorplan, place, cts, grt, droute, eco, final, gds); a stage runs only when the SHA-256 key of its inputs, tool versions and settings differs from the one stored in build/stamps or its database is missing, and every later stage chains on its key |
| `make signoff` | `make flow`, the whole sign-off (recorded in runs/signoff.csv), the project's own checks and the hand-off views |
| `make own-checks` | scan shift through every chain of the final netlist, the four-state reset run, the report scripts (crossing table, sink latencies, timing at SS and FF, utilization and aspect, SLVT share, instance count), the timing models against flat timing (`make model-check`) and the spacing at line ends and corners of the final GDS (`make metal-gaps`) |
| `make metal-gaps-stock` | the same spacing measurement of the flow's stock gcd block, built in build/stock_gcd |
| `make formal-mutants`, `make formal-mutants-bad` | the proofs and the unit test that settle surviving mutants, and each shown failing on a non-equivalent twin |
| `make report-checks-bad`, `make scan-shift-bad`, `make reset-xcheck-bad`, `make check-floorplan-bad`, `make metal-gaps-bad` | each own check run on a spoiled input, which must fail |
| `make eco-corner-case` | the ECO route's corner check on drawn pairs |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC (as written and as resolved), the crossing report, the sink-latency report and a manifest with sizes and SHA-256 in build/handoff, from the final database; `make signoff` runs it before the sign-off command |

The test command is `make ci`.
