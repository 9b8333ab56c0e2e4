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

![routed layout, run r11](runs/r11/routed.png)

The picture is the final database of run r11: SRAMs hatched, cells coloured
by unit, clock-tree, repair and scan-enable buffers and unnamed logic in
grey, fill, decap and tap cells left out.

## Status

**Last SIGNOFF PASS: run r11**, `make signoff` from a clean checkout of
commit 712d34b, with an empty build folder: the machine's `signoff` command
passed all 28 checks that apply, in modes `func` and `scan_shift` at SS, TT
and FF (runs/r11_clean_signoff.rst, runs/r11/signoff.txt).

**The current commit is not signed off.** Since r11 the RTL has changed
for six receive-path faults, each shown by a bench case that fails on the
old RTL and passes on the new (runs/r20_receive_path.rst): control frames
were taken for fragments, one lack of room discarded several partial
MSDUs, an arrival at the start of its session's timeout flush was flushed
with it, an output stall stopped the input after about eight MPDUs, the
release-latency assertion fired on legal input, and release took 14 clk_d2
cycles after a short fragment. The output-stall mend adds a release queue
in the unused rows of the slot and session SRAMs (doc/units/queue.rst,
design review rows DR23 and DR24). Commit 9bc6964 had already fixed the
fragment joiner (the joiner_lone case).

The skew inside each domain now counts every SRAM clock pin as a sink of
its clock. Counted that way, r11's clk_d2 skew is 80.7 ps, over the 80 ps
limit (`make clock-latency-r11`), r16's 78.2 ps and r18's 82.5 ps. The
cause is in the tree (runs/r19_tree_skew.rst): the tree builder gave small
gated trees of clk_d2 a depth of 11 and the ungated registers 14, and the
SRAMs hung on a leaf came out late. The tree stage now clocks each SRAM
from a buffer of its own and moves the early registers behind one delay
buffer, which took clk_d2 from 79.6 to 54.2 ps on r18's placement
(estimates).

Run r20 (`make flow` in a clean clone of bb6a017, the mended RTL before
the last mend) reached the end of the global-route repair with setup
+17.6, +39.2 and +50.0 ps for clk_core, clk_d2 and clk_d4 and no slew
violation, and its tree read 57.5, 49.3 and 27.1 ps of skew with the SRAMs
counted, on estimates. It was stopped there so that run r21 could start on
the final RTL (44e426c). Run r21 reached the end of the global-route repair
with +18.1, +21.3 and +30.7 ps, no overflow and no slew violation, and a
tree skew of 65.3, 50.4 and 25.8 ps on estimates; its detailed routing was
stopped by the end of the working time. No build of the current RTL has
been routed yet, so its extracted skew and its sign-off verdict are not
measured.

Earlier runs: r16 (12739c7) reached SIGNOFF FAIL on slew alone, one
96-load placement buffer at 381 ps against 320 ps; r17 met the same kind
of miss. r18 limits the placement repair's nets to 40 loads and takes out
the scan lockup latch in front of the divider counter; it routed with 0
violations and no slew miss, and its swap-only ECO took setup from -48.3
to +8.4 ps, but it was stopped in the hand-off step with no verdict
(runs/r18_fanout_lockup.rst).
The flow keeps each stage by the content of its inputs (`make flow`,
build/stamps), and a whole run with sign-off takes about five and a half
hours on this machine. The
outline is fixed at RTL freeze (die 256.77 x 162.00 um, 41,597 um2 against
the specification's 41,600), and the planned size is corrected to about
86,000 instances after trial synthesis (doc/specification.rst, Planned size).

Also open: the ECO's routed path (delay cells or buffers, then routing)
has never run to completion. The
design is flat, so flat timing across a hierarchy does not apply. Timing and
power rest on typical-only fakeram views, so they are estimates.

| target | requirement | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | r11, 712d34b |
| setup, every mode and corner, extracted | no negative slack | worst +5.25 ps (func, SS); routed before the ECO -2.1 ps | r11, 712d34b |
| hold, every mode and corner, extracted | no negative slack | worst +0.54 ps; routed before the ECO -1.9 ps (scan_shift, FF) | r11, 712d34b |
| slew, capacitance, fanout | Liberty's and the SDC's limits | electrical pass (13 of 13) | r11, 712d34b |
| DRC, LVS | the kit's deck; pins on their nets | pass, pass | r11, 712d34b |
| static IR drop | at most 3% | ir pass | r11, 712d34b |
| power at the workload | reported | 44.4 mW (estimate: typical-only SRAM views, no glitch power) | r11, 712d34b |
| early sign-off, placed database | lock, placement, constrained, sdc, exceptions | 5 of 5 pass | r09, 0f1ba08 |
| clk_core setup at placement | WNS no worse than -52 ps | +19.7 ps | r11, 712d34b |
| clk_d2 / clk_d4 setup at placement | -104 / -208 ps | +195.3 / +167.0 ps | r11, 712d34b |
| utilization at placement | 54% | 54.4% | r11, 712d34b |
| die area | at most 41,600 um2 | 41,597 um2 (256.77 x 162.00 um) | r11, 712d34b |
| core aspect ratio | 1.6:1 | 1.601:1 | r11, 712d34b |
| SLVT share | at most 35% | 11.1% on the final database | r11, 712d34b |
| instances | about 50,000 estimated; about 86,000 planned after trial synthesis (at most 94,600) | 85,814 without taps and fill | r11, 712d34b |
| insertion delay clk_core / clk_d2 / clk_d4 | 350 / 420 / 420 ps, within 5% extracted | 359.5 / 419.2 / 400.6 ps on the final database (pass); r16 final 354.6 / 417.2 / 411.1 ps (pass); r11 final 323.3 / 385.0 / 388.9 ps (missed) | r18, 8513ac7; r16, 12739c7; r11, 712d34b |
| skew in each domain | 80 ps, registers and SRAM clock pins | final: 62.3 / 80.7 / 33.6 ps (r11, clk_d2 missed), 49.7 / 78.2 / 30.9 ps (r16), 64.8 / 82.5 / 32.8 ps (r18, clk_d2 missed); new tree stage on estimates 57.5 / 49.3 / 27.1 ps, not yet extracted | r11, 712d34b; r16, 12739c7; r18, 8513ac7; r20, bb6a017 |
| skew at crossing registers | 80 ps | at most 69.9 ps final (r16, 12739c7); at most 51.8 ps final (r11, 712d34b) | r16; r11 |
| global route overflow | none | none | r11, 712d34b |
| detailed routing | no violation | 0 after 6 iterations (5,254 s) | r11, 712d34b |
| ECO | scripted stage | 18 cells swapped between flavours, every wire kept | r11, 712d34b |
| scan chains | 9, chains 0 to 7 within 10% | 8 x 1,760 or 1,761 registers; chain 8 holds the 116 ring_clk registers | r11, 712d34b |
| scan shift, final netlist | every chain shifts | 9 of 9 chains pass | r11, 712d34b |
| four-state reset run | no control output unknown | pass | r11, 712d34b |
| crossing table, SS and FF | every crossing met | pass (worst FF hold clk_d2 to clk_core +5.9 ps) | r11, 712d34b |
| throughput, 128-bit keys | 20 clk_core cycles a block | 19.99 | sign-off goals, r11 |
| throughput, 256-bit keys | 28 clk_core cycles a block | 27.92 | sign-off goals, r11 |
| bench, gate-level bench | every run passes | bench 16 of 16 with assertions; gatesim 24 of 24 items on r11 | d24499e; r11, 712d34b |
| mutants | 85% of 30, 70% of 20 | default draw 29 of 30 and 18 of 20; seeds 11, 23 and 37 28, 29 and 29 of 30 (runs/r20/rtl_signoff_final.txt) | d24499e |
| coverage | 90% of lines and branches | 99.51% of lines, 98.72% of branches | d24499e |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, crossing report | all written from r11's final database; every port but scan_en and test_mode has Liberty arcs | r11, c38d718 |

The own checks (`make own-checks`) ran on r11's final database; the
instance count then judged against about 50,000 and the insertion delay
against 10%, the limits of that commit.

Open items stand in `signoff/pending`, each with its figure and reason.

### RTL freeze

The RTL was frozen at commit 0f1ba08. From there an RTL change needs a
reason from a report, a review or a failing test. Since then the fragment
joiner has been fixed (it dropped joiner entry 0 when a fragment matched no
partial MSDU, the joiner_lone case), and so have the six receive-path
faults of runs/r20_receive_path.rst, each with a bench case that fails on
the RTL before its mend. The output-stall mend changes the architecture: a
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
