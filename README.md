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

![routed layout, run r10](runs/r10/routed.png)

The picture is the final database of run r10: SRAMs hatched, cells coloured
by unit, clock-tree, repair and scan-enable buffers and unnamed logic in
grey, fill, decap and tap cells left out.

## Status

**SIGNOFF PASS**: the machine's `signoff` command passed all 28 checks
that apply on the final database and GDS of run r10, in modes `func` and
`scan_shift` at SS, TT and FF (runs/r10/signoff.txt). Frozen, antenna,
rebuilt, levels and faults have nothing to judge in this design, and record
wrote its first runs/signoff.csv, which later runs are held to.

Run r10 took the frozen RTL from an empty build folder through `make
signoff` to a routed database with no detailed-routing violation. The run
is not yet the single-commit run from a clean checkout that the hand-off
asks for: its checkout was moved forward three times to scripts of later
stages while it ran, and its ECO stage was stopped once and run again by
hand, so the sign-off below comes from the routed database of r10, repaired
by `make eco` at commit 82f5bf6 and followed by `make final gds` and the
sign-off command (runs/r10_whole_flow.rst). The design is flat, so flat
timing across a hierarchy does not apply. Timing and power rest on
typical-only fakeram views, so they are estimates.

| target | requirement | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | r10, 82f5bf6 |
| setup, every mode and corner, extracted | no negative slack | worst +5.25 ps (func, SS); routed before the ECO -2.1 ps | r10, 82f5bf6 |
| hold, every mode and corner, extracted | no negative slack | worst +0.54 ps; routed before the ECO -1.9 ps (scan_shift, FF) | r10, 82f5bf6 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | electrical pass (13 of 13) | r10, 82f5bf6 |
| DRC, LVS | the kit's deck; pins on their nets | pass, pass | r10, 82f5bf6 |
| static IR drop | at most 3% | ir pass | r10, 82f5bf6 |
| power at the workload | reported | 44.4 mW (estimate: typical-only SRAM views, no glitch power) | r10, 82f5bf6 |
| early sign-off, placed database | lock, placement, constrained, sdc, exceptions | 5 of 5 pass | r09, 0f1ba08 |
| clk_core setup at placement | WNS no worse than -52 ps | +19.7 ps | r10, 099f202 |
| clk_d2 / clk_d4 setup at placement | -104 / -208 ps | +195.3 / +167.0 ps | r10, 099f202 |
| utilization at placement | 54% | 54.4% | r10, 099f202 |
| core aspect ratio | 1.6:1 | 1.601:1 | r10, 099f202 |
| SLVT share | at most 35% | 11.1% on the final database | r10, 82f5bf6 |
| instances | about 50,000 | 85,814 without taps and fill (missed, in signoff/pending) | r10, 82f5bf6 |
| insertion delay clk_core / clk_d2 / clk_d4 | 350 / 420 / 420 ps | 340.5 / 428.8 / 418.0 ps after the tree; 323.3 / 385.0 / 388.9 ps extracted on the final database | r10 |
| skew in each domain | 80 ps | 66.1 / 72.8 / 21.9 ps after the tree; 62.3 / 72.8 / 22.0 ps final | r10 |
| skew at crossing registers | 80 ps | at most 51.8 ps final | r10, 82f5bf6 |
| global route overflow | none | none | r10, 099f202 |
| detailed routing | no violation | 0 after 6 iterations (6,015 s) | r10, 099f202 |
| ECO | scripted stage | 18 cells swapped between flavours, every wire kept | r10, 82f5bf6 |
| scan chains | 9, chains 0 to 7 within 10% | 8 x 1,760 or 1,761 registers, chain 8 116 (ring_clk, in signoff/pending) | r10 |
| scan shift, final netlist | every chain shifts | 9 of 9 chains pass | r10 |
| four-state reset run | no control output unknown | pass | r10 |
| crossing table, SS and FF | every crossing met | pass (worst FF hold clk_d2 to clk_core +5.9 ps) | r10, 82f5bf6 |
| throughput, 128-bit keys | 20 clk_core cycles a block | 19.99 | sign-off goals, r10 |
| throughput, 256-bit keys | 28 clk_core cycles a block | 27.92 | sign-off goals, r10 |
| bench, gate-level bench | every run passes | bench 16 of 16, gatesim 24 of 24 items | r10 |
| mutants | 85% of 30, 70% of 20 | pass | r10 |
| coverage | 90% of lines and branches | pass | r10 |

The own checks (`make own-checks`) ran on the same final database.

Open items stand in `signoff/pending`, each with its figure and reason.

### RTL freeze

The RTL is frozen at commit 0f1ba08. From here an RTL change needs a reason
from a report, a review or a failing test. At freeze the block measures:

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
packages, and rumur for the Murphi models.

## Use

| command | what it does |
|---|---|
| `make ci` | the CI test: model tests, unit testbenches, the reset check, sources, bench, coverage and mutants through `signoff run --only`, the flow through placement, the early sign-off and the floorplan check |
| `make bench` | every run of the top-level testbench |
| `make model` | the Murphi models of the reorder tracker (outside CI) |
| `make model-test`, `make cases` | the reference model's tests, and the cases regenerated |
| `make synth`, `make place` | the flow to placement, in build/flow |
| `make signoff` | the whole flow to GDS, the whole sign-off (recorded in runs/signoff.csv), the project's own checks and the hand-off views |
| `make own-checks` | scan shift through every chain of the final netlist, the four-state reset run and the report scripts (crossing table, sink latencies, timing at SS and FF, utilization and aspect, SLVT share, instance count) |
| `make report-checks-bad`, `make scan-shift-bad`, `make reset-xcheck-bad`, `make check-floorplan-bad` | each own check run on a spoiled input, which must fail |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC (as written and as resolved), the crossing report and the sink-latency report in build/handoff, from the final database; the last step of `make signoff` |

The test command is `make ci`.
