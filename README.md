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

![layout after global routing, run r09](runs/r09/global_route.png)

The picture is the r09 database after global routing: SRAMs hatched, cells coloured by unit, clock-tree and repair buffers and unnamed logic in grey.

## Status

The RTL is frozen (see below). Run r09 took it from an empty build folder
through `make signoff` as far as a routed database with fill: detailed
routing ended with no violation. The design is not signed off. The ECO stage
then failed (its one-corner judgement most likely read no parasitics, and
the repair's incremental global route stopped on congestion, GRT-0116), so
the final database, the GDS and the whole sign-off run in modes `func` and
`scan_shift` have not run, and the timing of the routed design is not
measured; the timing figures below stop at global routing.
The design is flat, so flat timing across a hierarchy does not apply.
Figures come from the runs named, at the commit given. Timing rests on
typical-only fakeram views, so it is an estimate.

| target | requirement | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS | not run on r09 yet | |
| early sign-off, placed database | lock, placement, constrained, sdc, exceptions | 5 of 5 pass | r09, 0f1ba08 |
| clk_core setup at placement | WNS no worse than -52 ps | +21.7 ps | r09, 0f1ba08 |
| clk_d2 / clk_d4 setup at placement | -104 / -208 ps | +195.3 / +169.4 ps | r09, 0f1ba08 |
| utilization at placement | 54% | 53.8% | r09, 0f1ba08 |
| core aspect ratio | 1.6:1 | 1.601:1 | r09, 0f1ba08 |
| SLVT share | at most 35% | 11.2% at global routing | r09, 0f1ba08 |
| instances | about 50,000 | 84,857 at global routing (missed, in signoff/pending) | r09, 0f1ba08 |
| insertion delay clk_core / clk_d2 / clk_d4 | 350 / 420 / 420 ps | 340.5 / 428.9 / 417.2 ps | r09, 0f1ba08 |
| skew in each domain | 80 ps | 64.2 / 73.6 / 24.0 ps | r09, 0f1ba08 |
| skew at crossing registers | 80 ps | at most 67.4 ps | r09, 0f1ba08 |
| global route overflow | none | none | r09, 0f1ba08 |
| setup and hold at global routing, one corner a session | no negative slack at SS and FF | setup +1.1 ps (SS), hold +3.3 ps (FF), placement-style parasitics | r09, 0f1ba08 |
| detailed routing | no violation | 0 violations after 6 iterations | r09, 0f1ba08 |
| ECO stage, final database, GDS | built | ECO failed (GRT-0116); not built | r09, 0f1ba08 |
| DRC, LVS, routed timing, power, IR | sign-off checks | not run on r09 yet | |
| scan chains | 9, chains 0 to 7 within 10% | 8 x 1,760 or 1,761 registers, chain 8 116 (ring_clk) | r09, 0f1ba08 |
| scan shift, placed netlist | every chain shifts | 9 of 9 chains pass; the final netlist is not yet built | r09, 0f1ba08 |
| throughput, 128-bit keys | 20 clk_core cycles a block | 19.99 | bench workload, RTL |
| throughput, 256-bit keys | 28 clk_core cycles a block | 27.92 | bench workload, RTL |
| bench | every run passes | 12 of 12 | bench on the RTL |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | signoff --only mutants |
| coverage | 90% of lines and branches | 99.26% / 98.23% | signoff --only coverage |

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
| `make signoff` | the whole flow to GDS, the whole sign-off (recorded in runs/signoff.csv) and the project's own checks |
| `make own-checks` | scan shift through every chain of the final netlist, the four-state reset run and the report scripts (crossing table, sink latencies, timing at SS and FF, utilization and aspect, SLVT share, instance count) |
| `make report-checks-bad`, `make scan-shift-bad`, `make reset-xcheck-bad`, `make check-floorplan-bad` | each own check run on a spoiled input, which must fail |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC and the crossing report in build/handoff |

The test command is `make ci`.
