Floorplan and clocking
======================

Gmundena-RRA is placed flat on one core, 1.6 times as wide as it is high,
with the data flowing from the input port on the west edge to the output
port on the east edge. The flow is OpenROAD-flow-scripts driven by
``flow/config.mk`` and the hook scripts in ``flow/``, started from
``mk/flow.mk``. Every script finds its objects by query (macros by unit and
wrapper instance, ports by name, registers by the tree that clocks them), so
it follows the RTL as the units change.

Core size
---------

The core is sized from the synthesized netlist, after scan replacement, each
time the floorplan is made (``flow/floorplan.tcl``). Cells are counted at
their LEF area, which is the area that placement and the utilization target
count. The floorplan's timing repair removes about as many buffers as the
taps, port buffers and placement repair add, so we allow only 1% for
placement and the placed design lands at the 54% target:

.. math::

   A_{core} = \frac{1.01\,A_{cells} + A_{macros}}{0.54}

The clock tree and the hold buffers come on top, a few percent more by the
end of the flow.

The nine macros cover 9,804 um². Synthesis of the complete RTL gives about
82,100 cells (14,517 flip-flops), far more than the 50,000 of the first
estimate, and 11,988 um² of cells after scan replacement. The core is then
40,590 um², or 254.8 um by 159.3 um, where the first estimate had been 222 um
by 139 um.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - synthesis
   * - cells
     - 52,000
     - 82,100
   * - flip-flops
     -
     - 14,517
   * - cell area after scan replacement
     - 6,800 um²
     - 11,988 um²
   * - macro area
     - 9,804 um²
     - 9,804 um²
   * - core
     - 222 x 139 um
     - 254.8 x 159.3 um

The die adds a 2.16 um margin (8 rows) on every side for the pins.

Macro placement
---------------

The fakeram macros have all their pins on the left edge, on M4. Each macro is
placed R0 (pins facing west) or MY (pins facing east), never rotated, so that
its pins face the logic that drives it. ``flow/macros.tcl`` places them with
``place_macro``, which puts the pins on the M4 tracks, and fixes them.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - place
     - orientation
   * - ``u_parser/u_stations``
     - fakeram7_128x64
     - 16.72 x 21.60
     - north-west corner, beside the parser
     - MY
   * - ``u_cipher/u_keys``
     - fakeram7_64x256
     - 33.25 x 46.80
     - north edge at 18% of the width, west end of the cipher
     - MY
   * - ``u_buffer/u_links``
     - fakeram7_256x32
     - 8.36 x 42.00
     - south edge, 10 um west of bank 0
     - MY
   * - ``u_buffer/u_bank0`` to ``u_bank3``
     - fakeram_256x128
     - 16.72 x 84.00
     - south edge of the east half, 25 um short of the east edge
     - MY, R0, MY, R0
   * - ``u_reorder/u_slots``
     - fakeram7_64x256
     - 33.25 x 46.80
     - north edge, above bank 0 and its channel
     - MY
   * - ``u_reorder/u_sessions``
     - fakeram7_128x64
     - 16.72 x 21.60
     - north edge, 24 um east of the slots
     - R0

The banks are 84 um tall, more than half the core height, so they cannot
stack. They stand in two facing pairs, bank 0 and bank 1 around one 20 um
channel and bank 2 and bank 3 around another. The backs of bank 1 and bank 2
are exactly two halos (2 um) apart, so that no row is left between them,
since a row of a micron there would get no rail. The buffer manager's bank
logic sits in the two channels. The row spans 108.9 um and ends 25 um short
of the east edge, which leaves room for the reassembler and for the output
registers, which must sit within about 25 um of the east edge to meet the
0.73 ns that the output port leaves inside the block. The chunk-link macro faces the back of bank 0 across a
10 um channel. The slot and session macros hang from the north edge and face
each other across the reorder tracker's update pipeline, which reads both in
one arrival. The station table sits in the corner at the parser, and the key
SRAM at the west end of the cipher, facing the key schedule.

Every macro keeps a 1 um halo free of rows, for the grid and the pin access.
In front of each pin edge a 5 um strip is held at half density during global
placement, so that the hold buffers at the SRAM inputs (about 50 ps at every
corner, five buffers an input) find room beside the pins later. The strips
are removed after global placement, because the detailed placer takes a
partial blockage for a hard one.

Pins
----

Signal pins are on M4 (west and east edges) and M5 (north and south edges),
and signals route on M2 to M7.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - span
   * - west
     - ``in_*`` (input stream)
     - 15% to 75% of the height, level with the parser
   * - east
     - ``out_*`` (output stream)
     - 10% to 90% of the height
   * - north
     - ``ring_in_*``, ``ring_out_*``
     - 35% to 50% of the width, over the ring node and register bank
   * - south
     - ``clk_core``, ``div_sync``
     - 30% to 33% of the width, under the cipher
   * - south
     - ``rst_n``, ``ring_rst_n``, ``ring_clk``
     - 33% to 40% of the width
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 10% to 30% of the width

``div_sync`` leaves only 0.49 ns inside the block, so it shares the clock
pin's span and its first register sits at the divider beside the pin.

Power grid
----------

The grid (``flow/pdn.tcl``) runs from the M1 and M2 rails up to M8, where the
block's supply pins are.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - vertical straps, also over the macros' M4 supply stripes
     - 0.12
     - 5.4
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
   * - M7
     - vertical straps
     - 0.544
     - 10.8
   * - M8
     - horizontal straps and supply pins
     - 1.6
     - 21.6

The vias between M6 and M7 get a cut pitch of 0.34 by 0.08 um, because
pdngen's default arrays put the cuts 34 nm apart where the rules want 45 nm.
The platform gives M8 and M9 no resistance, so the flow's own drop analysis
needs ``set_layer_rc`` for M8 (8.4e-3) before it runs. Sign-off takes the
resistances from the kit.

The limit is 3% of the supply on each rail, 21 mV at the typical 0.7 V where
sign-off measures it. The block's drop adds to the drop in the chip grid
above its pins, so we give the block's own grid half of it, 1.5%. The macros
draw 10.8 mW (six large macros at 1.5 mW and three small ones at 0.6 mW). For
the logic we take 50 mW until the workload gives a figure, about 90 mA in
all. With straps every 5.4 um, the rails carry the current of at most 2.7 um
of row each way, and most of the drop falls in the M7 and M8 straps between
the pins and the middle of the block. These figures are estimates until the
routed design has its IR analysis.

Clock plan
----------

``clk_core`` enters on the south edge under the cipher. The divided clocks are
made by two clock gates on clk_core (``u_clocks/u_d2_gate`` and
``u_clocks/u_d4_gate``, ICGx2 cells) whose enables come from the divider
counter. The generated clocks ``clk_d2`` and ``clk_d4`` are defined on the
gates' GCLK pins, which the constraints find by query. OpenSTA lets clk_core
itself pass the gates too, so that every divided register would also be
timed at clk_core's period. The constraints stop clk_core at the loads of
each gate's output, after the gate, which keeps the generated clocks' source
path from the pin. Before the tree is built the gates drive registers
directly, and a stop on a register's clock pin does nothing, so placement
still sees about 4,200 divided registers on both clocks.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - insertion target at SS
     - skew over registers and SRAM clock pins
   * - clk_core
     - cipher, phase counter, reset synchronizer
     - 350 ps
     - 80 ps
   * - clk_d2
     - buffer, reorder, reassembly, output, registers
     - 420 ps from the ``clk_core`` pin
     - 80 ps
   * - clk_d4
     - input, parser
     - 420 ps from the ``clk_core`` pin
     - 80 ps
   * - ring_clk
     - ring node
     - none
     - 80 ps

The tree is built by the flow's tree builder from SLVT BUFx12 cells, with
clock wires estimated on M5 (19 ohm/um) rather than the platform's 51 ohm/um.
With LVT buffers clk_core's registers sat at about 410 ps, too late for the
350 ps target. ``flow/cts_prepare.tcl`` and ``flow/clock_tree.tcl`` then do
what the tree builder can't:

* The SRAM clock pins are taken off before the tree is built and hung beside
  the nearest leaf of their own clock's register tree after it, so that an
  SRAM is clocked with the flops that talk to it. Left alone, the tree builder
  puts the SRAMs on a macro tree of their own, well ahead of the registers.
  Each SRAM gets a buffer of its own at its pin, fed from the net that feeds
  that leaf's buffer. Hung on the leaf itself, the SRAM's pin and wire made
  the leaf and the SRAM 15 to 35 ps later than the rest of clk_d2 (run r19).
* The tree builder gives a clock gate with a few dozen registers a shallower
  tree than the thousands of ungated registers of its clock. On clk_d2 the
  reorder tracker's gated entries came out at 423 to 455 ps on estimates and
  the ungated registers at 461 to 497 ps, 80 ps in all, and the extracted
  skew of run r18 was 82.5 ps. The registers of every clk_d2 and clk_d4 tree
  net whose latest register arrives more than 50 ps ahead of its clock's
  latest sink are moved behind one BUFx4 delay buffer, about 24 ps later,
  before the insertion delays are tuned. In run r19 that took 2,093 clk_d2
  registers on 224 nets and brought clk_d2 from 79.6 to 54.2 ps on
  estimates. clk_core is left alone, since its crossing registers sit late
  on purpose.
* The two divider gates and the two divider counter flops are taken off
  clk_core before the tree is built and hung on a dedicated early branch, one
  BUFx12 from the pin. On clk_core's net they would count as sinks with the
  whole divided trees behind them, and the tree builder would delay every
  clk_core register to match. They are clock-generation cells and are kept
  out of clk_core's skew and insertion figures, because counting them as
  sinks would force the crossing registers early and the divided clocks late
  (the design review's case DR10). The crossing enables come from a second
  phase counter on the ordinary clk_core leaf, and the first ``div_sync``
  register sits on that leaf at its pin, so neither sees the early branch.
* Each tree gets its insertion delay from a chain of BUFx4 cells at its head:
  between the pin and clk_core's first buffer, and between each divider gate
  and its clock's first buffer. The script measures the mean register
  latency at the slow corner without derates and adds buffers of about
  24 ps until each clock lies within half a buffer of its target, or none
  where the tree alone already does. Every clock is measured again after
  each round, because the chains interact. The first clk_core buffer takes
  the clk_core loads off the root net, and the divider gates, which stay on
  that net, then switch about 24 ps earlier. A chain behind a gate is part
  of the generated clock, so its delay counts at each corner on its own.
* The insertion targets hold on the extracted database, but the chains are
  tuned on placement estimates, which read the tree slower. On the final
  database of run r11 the extraction gave 323.3, 385.0 and 388.9 ps where
  the tree stage had read 340.5, 428.8 and 418.0 ps for the same tree, and
  the divider branch alone came 23 ps earlier at the divider gates.
  Global-route parasitics read the same tree like the estimate (348.6,
  419.9 and 409.3 ps), and no single clock-wire RC brought every tree to
  its extracted figure (runs/r12_insertion_delay.rst). The chains are
  therefore tuned to each target plus its clock's measured difference
  (``TREE_EXTRACTION_GAP`` in ``flow/config.mk``: 17.2, 43.8 and 29.1 ps).
* The clk_core registers at the crossings (those that launch into or capture
  from clk_d2 and clk_d4) get one more buffer on their leaf. That moves them
  about 25 ps towards the divided clocks' registers, so that the skew at a
  crossing stays inside 80 ps while clk_core keeps its own 80 ps.

Only then are the constraints read again against the built tree (the port
budgets then count from the registers' mean clock arrival), and setup and
hold are repaired at both corners, with 5 ps of hold margin. Clock gates are
ICG cells with ``scan_en`` as test enable, and the tree builder balances
their branches against the ungated ones. Hold repair in this stage is capped
at 3% of the instances in buffers, for the same reason as after global
routing.

In scan shift ``test_mode`` holds both divider gates open, so ``clk_core``
reaches every clk_core, clk_d2 and clk_d4 register at 100 MHz.

Routing
-------

The router holds only the technology LEF's rules. The flow routes with the
kit's LEF, which asks less at line ends than the ASAP7 design rule manual
(Table 3.12.1): on M2 and M3, 18 nm in front of a line end under 25 nm
wide, and only with a parallel edge beside the end; on M1, a tip-to-tip
keep-out of 18.25 nm and 18 nm between corners. ``make tech-lef``
(``flow/tech_lef.py``) writes a copy with one end-of-line rule on M1, M2
and M3 in their place, 25 nm in front of an end under 37 nm and 31 nm
between two such ends, which are the manual's M1.S.2 to M1.S.5 and the same
rules of M2 and M3. Run r30 took the design through the flow with that
copy: detailed routing ended with 0 violations, but the ECO stage's route
of the clock step did not converge on that layout (runs/r30_tip_rule.rst),
so the flow keeps the kit's LEF. With a 20 nm M1 corner rule in the LEF,
the flow's stock gcd block did not converge in detailed routing.
``make metal-gaps`` (:doc:`../verification`, Spacing at line ends)
measures the final GDS against the manual's rules.

Global routing runs on M2 to M7 and fails on any overflow. The repair on
its parasitics is ``flow/global_route_repair.tcl``, the flow's own steps
with hold repair capped at 1% of the instances in buffers, because the
uncapped repair kept adding buffers without gain after the tree.
``flow/global_route_check.tcl`` then writes a verdict, and detailed routing
starts only when setup is within 5% of each clock's period and hold within
10 ps, since the router gains back only a few tens of picoseconds.
Filler cells close every row after routing. ``make eco`` repairs what is left
on the routed database with extracted parasitics, and writes it back
unchanged when nothing fails. Its first step times the clock pins at TT,
where sign-off allows 60 ps of slew and no repair of the flow looks
(``flow/eco_clock.tcl``): a leaf whose pins read over 55 ps, with its
buffer more than 10 um from its registers' centre, gets the buffer moved
there. Hold and setup are then judged in each mode at each corner and
mended by threshold-voltage swaps, and by delay cells where swaps fall
short. Swaps keep the wires. A moved buffer, delay cells and the rare
buffer for slew need routing: this OpenROAD's detailed router routes every
regular net of a database again from its guides, so ``flow/eco_route.py``
holds every other routed net as fixed special wires, routes the new nets
alone, and gives the held nets their own wires and global-route guides
back. A held net with a
shape on M1, V1 or M2 within 50 nm of a pin of a new or moved cell is let
go and routed with the new nets, since a held wire over such a pin can
leave it no access (run r25). Where a round leaves violations, the held
nets within 1 um of each are let go for the next; the router checks no
corner-to-corner spacing against the held wires (run r26), so after a
clean round the script checks the corners on M2 and M3 itself, and the
rounds after it route the nets again with a small obstruction outside each
held corner that was too close. There are six rounds at most, each
in an OpenROAD session of its own on the input database: a second
``detailed_route`` in one session stopped on DRT-0053. ``flow/eco_hold.tcl``
holds the SHA-256 of ``flow/eco_clock.tcl`` and ``flow/eco_route.py``,
which the stage's key in ``mk/flow.mk`` does not list, and the stage stops
when either file differs.

``make flow`` runs the stages in order and keeps a stage whose inputs have
not changed. Each stage has a key, the SHA-256 of the key before it, the
tool versions, its own scripts, the files every stage reads
(``flow/config.mk``, ``mk/flow.mk``, the constraints and the shared
scripts) and its make settings. A stage runs when its key differs from
the one in ``build/stamps`` or its database is missing, and writes its key
only when it ends without error. A kept stage's results are touched, so
that the flow's own date rules do not rebuild them in a fresh checkout.
Detailed routing took 1 h 00 min in run r29 and 1 h 34 min in run r30, at
14 threads, so a run that stops there starts again after global routing.

Scan
----

Every flip-flop is replaced by the SDFH of the same drive after synthesis
(``flow/scan_replace.tcl``), with ``scan_en`` on SE. The chains are stitched
by location after the first global placement (``flow/scan_stitch.tcl``).
Chains 0 to 7 take the clk_d4, clk_core and clk_d2 registers in that order,
which is their order from west to east, cut into eight equal parts, so a
chain changes tree at most once. A DLLx1 lockup latch on the launching
register's clock sits where it does. The divider counter is the exception:
its early branch at the root of clk_core clocks it about 400 ps before any
tree's registers, so a transfer into it cannot miss hold, and a latch there
would open half a period late and leave its SI too little setup time in mode
func (-28.7 ps at global routing, run r18). The global-route repair
(``flow/global_route_repair.tcl``) takes that latch out and joins the
counter's SI to the launching register's QN. The latches behind the counter,
whose launch comes early, stay. Chain 8 takes the ring_clk registers.
No chain ends on a synchronizer's first stage.

Checks
------

``make ci-flow`` runs the flow through global placement and detailed
placement, and fails on an illegal macro, an unconnected supply pin, a
supply grid that does not reach every cell, an unconstrained endpoint or a
constraint that matches nothing. ``make check-floorplan`` then holds the
placed design to the targets below, and ``make check-floorplan-bad`` shows it
failing on the spoiled design in ``tests/cases/floorplan_bad.tcl`` (a bank
turned R90 and chain 3 cut).

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - utilization (cells, taps and macros over the core)
     - 54% +-2
   * - core aspect, width over height
     - 1.6 +-2%
   * - macros
     - inside the core, R0 or MY, on the manufacturing grid, no cell in the
       1 um halo, pin strip at most 60% full
   * - pins
     - on their edges as above, on M7 or below
   * - scan chains
     - 9, each from its ``scan_in`` to its ``scan_out``, chains 0 to 7
       within 10% in length, every flip-flop a scan flop in one chain
   * - routing layers
     - M2 to M7
