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

![placed layout](runs/placed.png)

## Status

RTL, testbench, reference model, constraints and the flow through the clock
tree exist, and global routing has been reached once. The design is not
signed off: clk_core skew and hold after the tree, detailed routing, the GDS and the whole
sign-off run are open. The design is flat, so flat timing across a hierarchy
does not apply. Figures come from the runs named, at
the commit given, and timing rests on typical-only fakeram views, so it is
an estimate.

| target | requirement | measured | run, commit |
|---|---|---|---|
| clk_core setup at placement | WNS no worse than -52 ps | +7.7 ps | r07, aeeafa0 |
| clk_d2 / clk_d4 setup at placement | -104 / -208 ps | +177.9 / +181.8 ps | r07, aeeafa0 |
| utilization | 54% | 54% | r04, 9de38fa |
| core aspect ratio | 1.6:1 | 1.600 | r02, 576cf33 |
| SLVT share | at most 35% | 6.6% | r04, 9de38fa |
| throughput, 128-bit keys | 20 clk_core cycles a block | 19.98 | bench workload, RTL |
| throughput, 256-bit keys | 28 clk_core cycles a block | 27.92 | bench workload, RTL |
| bench | every run passes | 12 of 12 | bench on the RTL |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff --only mutants |
| coverage | 90% of lines and branches | pass | signoff --only coverage |
| instances | about 50,000 | 78,163 cells at 32 sessions | r04, 9de38fa |
| insertion delay clk_core / clk_d2 / clk_d4 | 350 / 420 / 420 ps | 355.3 / 443.6 / 411.2 ps | r07, aeeafa0 |
| skew in each domain | 80 ps | 86.8 (missed) / 72.7 / 21.2 ps | r07, aeeafa0 |
| skew at crossing registers | 80 ps | at most 75.7 ps | r07, aeeafa0 |
| setup after the tree, SS | no negative slack | +0.43 ps worst | r07, aeeafa0 |
| hold after the tree | no negative slack | -183.8 ps at SS (r07); -117.6 ps at FF (r06) | r07, aeeafa0 |
| global route overflow | none | none | r06, e59f90e |
| detailed routing, GDS, sign-off | SIGNOFF PASS | not run yet | |

Open items stand in `signoff/pending` and `tb/pending`.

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
| `make ci` | the CI test: sources, bench and mutants through `signoff run --only`, the flow through global placement, the early sign-off and the floorplan check |
| `make bench` | every run of the top-level testbench |
| `make model` | the Murphi models of the reorder tracker (outside CI) |
| `make model-test`, `make cases` | the reference model's tests, and the cases regenerated |
| `make synth`, `make place` | the flow to placement, in build/flow |
| `make signoff` | the whole flow to GDS and the whole sign-off |

The test command is `make ci`.
