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

![routed layout, run r28](runs/r28/routed.png)

The picture is the final database of run r28, the current RTL: SRAMs
hatched, cells coloured by unit, clock-tree, repair and scan-enable buffers
and unnamed logic in grey, fill, decap and tap cells left out.

## Status

**The current RTL is not signed off.** Run r28 (`make signoff` at commit
d2d9d49 from an empty build folder, runs/r28_signoff_corner_check.rst) took
it through the whole flow with the ECO route's corner check. Every ECO
judge passed (setup +5.3 ps at SS, hold +0.5 ps at FF, clock slew at TT
53.6 ps), the ECO routes ended with 0 router violations and 0 corner misses,
and the final database, the GDS and the hand-off views were written. Every
own check passed. The sign-off command was stopped before its end, so the
run has no verdict. By then 24 checks had passed, `drc` among them, and
`routing` had failed on one corner-to-corner spacing miss on M3 between a
net that the ECO clock step routed and one that it held
(`_043317_` and `clock_delay_34_out`), which the ECO route's own corner
check did not see. It stands in `signoff/pending`.

The last finished sign-off of the current RTL is run r26 (commit 4ed1ced,
runs/r26_eco_route.rst): SIGNOFF FAIL with 26 checks passed, on 13
corner-to-corner spacing misses on M2 and M3 between nets that the ECO
route routed and nets that it held. The router checks no corner spacing
against held special wires, so the ECO route now checks those corners
after each round and routes again with keep-outs at the held corners
(commit ecbce82), which took the count from 13 to the one of r28.

**The last SIGNOFF PASS is run r11** (`make signoff` at commit 712d34b from
an empty build folder, all 28 checks that apply, in modes `func` and
`scan_shift` at SS, TT and FF; runs/r11_clean_signoff.rst). Its RTL has
six receive-path faults that the current RTL mends, so a hand-off built
from it loses frames:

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

A whole run with sign-off takes about six and a half hours on this machine
at 14 threads: about 1 h 15 min to global routing, 2 h 45 min of detailed
routing, an hour for the ECO stage, and 75 minutes for the hand-off views
and the sign-off command beside the own checks. The flow keeps each stage
by the content of its inputs (`make flow`, build/stamps). The outline is
fixed at RTL freeze (die 256.77 x 162.00 um, 41,597 um2 against the
specification's 41,600), and the planned size is corrected to about 86,000
instances after trial synthesis (doc/specification.rst, Planned size).

Also open:

- The default mutant draw on the current RTL leaves a survivor in the
  tracker's request for a held-frame place (rtl/rra_reorder.sv:282,
  `!record_free_available` stuck at 1). No bench case catches it and it is
  not proved. doc/verification.rst gives the reason. The draw still passes
  its bars.
- The ECO route's corner check measures corners on each net's rectangles
  with a convexity test, not on merged polygons. On r26's final database
  it named one pair more than sign-off, and in r28 it missed the one pair
  that sign-off's `routing` found.
- No routed repair that adds buffers for slew has run since r23, where a
  short on M2 at such a buffer's pin stood through every round. The ECO
  route now lets go of held wires over a new cell's pins from the first
  round, which cleared the same kind of short at r26's moved buffers.
- `.ci/run` was not run on this machine. CI passed at commit d2d9d49
  (3,144 s).

The design is flat, so flat timing across a hierarchy does not apply.
Timing and power rest on typical-only fakeram views, so they are
estimates.

| target | requirement | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS | current RTL: no verdict, the command stopped with 24 checks passed and `routing` failed on 1 corner-to-corner spacing miss on M3 (r28); r26 SIGNOFF FAIL on 13 such misses; last PASS r11 on older RTL, 28 checks | r28, d2d9d49; r26, 4ed1ced; r11, 712d34b |
| setup, every mode and corner, extracted | no negative slack | worst +5.257 ps; routed before the ECO -55.1 ps (func, SS, after the clock step's moves) | r26, 4ed1ced (ECO on r25's route) |
| hold, every mode and corner, extracted | no negative slack | worst +0.504 ps; routed before the ECO -13.0 ps (func, FF, after the clock step's moves) | r26, 4ed1ced |
| slew, capacitance, fanout | Liberty's and the SDC's limits; at most 60 ps at registers' clock pins at TT (sign-off's clock_slew_ps) | electrical pass (13 of 13), clock slew at TT included; the ECO stage read 73.7 ps worst before its buffer moves and 53.6 ps after | r26, 4ed1ced |
| DRC, LVS | the kit's deck; pins on their nets | DRC pass in 89 of 442 windows (r26: 1 of M2.S.6 and 5 of M3.S.6); LVS pass | r28, d2d9d49 |
| static IR drop | at most 3% | 0.55% VDD, 0.53% VSS | r26, 4ed1ced |
| power at the workload | reported | 44.6 mW (estimate: typical-only SRAM views, no glitch power) | r26, 4ed1ced |
| early sign-off, placed database | lock, placement, constrained, sdc, exceptions | 5 of 5 pass | r09, 0f1ba08 |
| clk_core setup at placement | WNS no worse than -52 ps | -4.1 ps | r21, 44e426c (r22's placement) |
| clk_d2 / clk_d4 setup at placement | -104 / -208 ps | +46.7 / +131.8 ps | r21, 44e426c |
| utilization at placement | 54% | 55.4% | r26, 4ed1ced (r25's placement) |
| die area | at most 41,600 um2 | 41,597 um2 (256.77 x 162.00 um) | r22, b24b529 |
| core aspect ratio | 1.6:1 | 1.601:1 | r22, b24b529 |
| SLVT share | at most 35% | 10.3% on the final database | r26, 4ed1ced |
| instances | about 50,000 estimated; about 86,000 planned after trial synthesis (at most 94,600) | 89,269 without taps and fill (r11: 85,814; the release queue adds about 2,200 cells) | r26, 4ed1ced |
| insertion delay clk_core / clk_d2 / clk_d4 | 350 / 420 / 420 ps, within 5% extracted | 345.5 / 439.0 / 415.6 ps mean on the final database (pass); r22 355.9 / 412.6 / 409.5 ps; r11 final 323.3 / 385.0 / 388.9 ps (missed) | r26, 4ed1ced; r22, b24b529; r11, 712d34b |
| skew in each domain | 80 ps, registers and SRAM clock pins | final: 68.6 / 69.9 / 21.0 ps (r26, pass); r22 56.7 / 46.5 / 22.2 ps; r11 62.3 / 80.7 / 33.6 ps (clk_d2 missed) | r26, 4ed1ced; r22, b24b529; r11, 712d34b |
| skew at crossing registers | 80 ps | at most 79.1 ps final (clk_core to clk_d2) | r26, 4ed1ced |
| global route overflow | none | none (full route after the repair) | r25, 27e40a6 (r26's global route) |
| detailed routing | no violation | 0 after 6 iterations (2 h 44 min at 14 threads) | r25, 27e40a6 (r26's route) |
| ECO | scripted stage | clock step at TT: 73.7 ps worst before, 53.6 ps after six buffer moves, their 12 nets and 32 held nets over the moved pins routed with 0 router violations; then 9 hold swaps, 57 setup swaps, 1 slew swap and 2 delay cells, 7 nets routed with 0 router violations; every judge passes. Sign-off then found 13 corner-spacing misses on the routed nets, which the router does not check against held nets | r26, 4ed1ced |
| scan chains | 9, chains 0 to 7 within 10% | 8 x 1,783 or 1,784 registers; chain 8 holds the 116 ring_clk registers | r26, 4ed1ced |
| scan shift, final netlist | every chain shifts | 9 of 9 chains pass | r26, 4ed1ced |
| four-state reset run | no control output unknown | pass | r26, 4ed1ced |
| crossing table, SS and FF | every crossing met | pass (worst FF hold clk_d2 to clk_core +20.9 ps) | r26, 4ed1ced |
| throughput, 128-bit keys | 20 clk_core cycles a block | 19.99 | sign-off goals, r26, 4ed1ced |
| throughput, 256-bit keys | 28 clk_core cycles a block | 27.92 | sign-off goals, r26, 4ed1ced |
| bench, gate-level bench | every run passes | bench 16 of 16 items, the held-places part included; gatesim 24 of 24 items on the final netlist | r26, 4ed1ced |
| mutants | 85% of 30, 70% of 20 | current RTL, default draw: 29 of 30 and 17 of 20 (runs/r25/rtl_signoff.txt; the new survivor is listed in doc/verification.rst); before the held-place mend 29 of 30 and 18 of 20, seeds 11, 23 and 37 28, 29 and 29 of 30 (runs/r20/rtl_signoff_final.txt) | a0a968d; d24499e |
| coverage | 90% of lines and branches | 99.59% of lines, 98.80% of branches | a0a968d |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, crossing report | all written from r26's final database, a session a corner, and both models agree with flat timing at every port (`make model-check`); not committed, since nothing after r11 is signed off | r26, 4ed1ced |

The own checks (`make own-checks`) ran on r26's final database at 4ed1ced
and all passed (runs/r26/own_checks.txt, runs/r26/own_reports.txt). On
r22's final database at b24b529, timing at FF failed on the order in which the script read
its inputs (-2.8 ps against sign-off's +1.0 ps), and read +1.0 ps with the
order of b98a8e2 (runs/r22/own_timing_fast_b98a8e2.txt). The r11 figures
were judged by the limits of 712d34b: the instance count against about
50,000 and the insertion delay against 10%.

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
| `make ci` | the CI test: model tests, unit testbenches, the reset check, sources, bench, coverage and mutants through `signoff run --only`, the flow through placement, the early sign-off and the floorplan check |
| `make bench` | every run of the top-level testbench |
| `make model` | the Murphi models of the reorder tracker (outside CI) |
| `make model-test`, `make cases` | the reference model's tests, and the cases regenerated |
| `make synth`, `make place` | the flow to placement, in build/flow |
| `make flow` | synthesis to GDS stage by stage (synth, floorplan, place, cts, grt, droute, eco, final, gds); a stage runs only when the SHA-256 key of its inputs, tool versions and settings differs from the one stored in build/stamps or its database is missing, and every later stage chains on its key |
| `make signoff` | `make flow`, the whole sign-off (recorded in runs/signoff.csv), the project's own checks and the hand-off views |
| `make own-checks` | scan shift through every chain of the final netlist, the four-state reset run, the report scripts (crossing table, sink latencies, timing at SS and FF, utilization and aspect, SLVT share, instance count) and the timing models against flat timing (`make model-check`) |
| `make formal-mutants`, `make formal-mutants-bad` | the proofs and the unit test that settle surviving mutants, and each shown failing on a non-equivalent twin |
| `make report-checks-bad`, `make scan-shift-bad`, `make reset-xcheck-bad`, `make check-floorplan-bad` | each own check run on a spoiled input, which must fail |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC (as written and as resolved), the crossing report, the sink-latency report and a manifest with sizes and SHA-256 in build/handoff, from the final database; `make signoff` runs it before the sign-off command |

The test command is `make ci`.
