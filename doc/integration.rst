Integration notes
=================

The analyzer carries four instances of ``gmundena_rra``, one for each link of
a multi-link capture. Each instance is a hard block with its own supply pins on
M8, its signal pins on M4 and M5, its signal routing on M2 to M7, and the views
listed below. Every instance faces the PHY deframer of its link on the west,
the capture DMA on the east, the register ring on the north, and clocks,
resets and test on the south. The ports and registers are specified in
:doc:`interface`.


Instances and ring order
------------------------

The instances sit on the register ring in link order. Every node passes each
beat on exactly two ring_clk cycles later, and a node serves the packet that
reaches it with done clear and a hop count of 0. The ring master therefore
addresses an instance with the number of nodes that lie between the master
and that instance.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Instance
     - Hop count
     - Position on the ring
   * - link 0
     - 0
     - first node after the ring master
   * - link 1
     - 1
     - after link 0
   * - link 2
     - 2
     - after link 1
   * - link 3
     - 3
     - last node, its ``ring_out`` returns to the master

When other nodes of the chip sit between the master and these four, their
count is added to every hop count. The hop count field has 4 bits, so at most
16 nodes can be addressed. A packet that passes all four instances without
being served spends 8 ring_clk cycles in them. The addressed instance sends
the done header on about 11 to 12 ring_clk cycles after the header arrived
(6 while its synchronous logic is in reset), by the estimate in
:doc:`units/ring`. The ring run of the testbench measures it. The master must
send one packet at a time and wait for it to come back.


Reset and div_sync sequence
---------------------------

The dividers of the four instances and of the neighbors on the same PLL
output must be started by one ``div_sync`` pulse, so that every clk_d2 and
clk_d4 in the chip rises at the same clk_core edges. An instance takes the
pulse only while its ``rst_n`` is asserted, and its synchronous logic stays in
reset until it has seen one. The chip must follow this sequence at power-up
and at every later reset.

1. Run ``clk_core`` and ``ring_clk``. Both resets are synchronized inside the
   block and act only on clock edges.
2. Drive ``rst_n`` low to all four instances.
3. At least three clk_core cycles later, drive ``div_sync`` high for exactly
   one clk_core cycle, launched from a clk_core register, to all four
   instances and to the neighbors' dividers from one source. It is timed
   with 0.52 ns of external delay.
4. Keep ``rst_n`` low for at least four more clk_core cycles, and for at
   least 40 ns (four ring_clk cycles) in all, so that every ring node sees
   the reset.
5. Release ``rst_n``. The input ports open within 16 clk_core cycles.
6. Write the configuration, keys and stations through the ring. An access
   that reaches an instance too soon after step 5 comes back with the error
   bit and must be sent again.

If ``div_sync`` is sampled high at clk_core edge *n*, phase 0 begins at edge
*n* + 1, and clk_d2 and clk_d4 rise at that edge. The neighbors' dividers must
follow the same rule. ``div_sync`` must never be pulsed outside a reset. The
block ignores it then, but a neighbor that obeyed it would lose phase with
the block.

``ring_rst_n`` resets the ring nodes alone and can be asserted at any time
while the ring is idle. It must stay low for at least three ring_clk cycles.
A packet on the ring when it is asserted is lost.


Clocks and insertion delay
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Clock
     - Insertion target
     - Balancing
   * - clk_core
     - 350 ps
     - From the ``clk_core`` pin to the cipher's registers. The chip tree
       must deliver ``clk_core`` to the four instances and to the neighbors
       so that their registers line up with these.
   * - clk_d2
     - 420 ps
     - From the ``clk_core`` pin, through the divider, to the clk_d2
       registers. The capture DMA's clk_d2 registers must see their edge at
       the same time.
   * - clk_d4
     - 420 ps
     - From the ``clk_core`` pin to the clk_d4 registers. The deframer's
       clk_d4 registers must see their edge at the same time.
   * - ring_clk
     - none
     - asynchronous, 80 ps skew inside the block

The measured insertion delays and the crossing-register skew of each build
are in the sink-latency report, which is handed over with the views.


Port budgets and pin placement
------------------------------

Port budgets count from the mean clock arrival at the block's port
registers, and the max figure carries the neighbor's clock-to-output and the
route flight time.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 28 32

   * - Interface
     - Edge
     - Clock
     - Budget outside, max/min (ns)
     - Neighbor
   * - input stream
     - west
     - clk_d4
     - data in 1.88/0.20, ready out 1.88/0.10
     - PHY deframer, adjacent
   * - output stream
     - east
     - clk_d2
     - data out 1.35/0.15, ready in 1.35/0.15
     - capture DMA, across the die beside the DRAM controller
   * - register ring
     - north
     - ring_clk
     - 4.0/0 both ways
     - previous and next ring node
   * - ``div_sync``
     - south
     - clk_core
     - 0.52/0
     - the chip's reset sequencer
   * - ``rst_n``, ``ring_rst_n``
     - south
     - async
     - none, synchronized inside
     - the chip's reset sequencer
   * - scan
     - south
     - clk_core, ring_clk
     - 5.0/0 in scan shift
     - the chip's scan controller

The pins sit in these ranges, measured from the south-west corner of the
die. Pins on the west and east edges are on M4, and pins on the north and
south edges on M5.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Pins
     - Edge
     - Range
   * - ``in_*``
     - west
     - 15% to 75% of the height
   * - ``out_*``
     - east
     - 10% to 90% of the height
   * - ``ring_in_*``, ``ring_out_*``
     - north
     - 35% to 50% of the width
   * - ``clk_core``, ``div_sync``
     - south
     - 30% to 33% of the width
   * - ``rst_n``, ``ring_rst_n``, ``ring_clk``
     - south
     - 33% to 40% of the width
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 10% to 30% of the width

The output stream is the tight one. The chip gets 1.35 ns from the block's
clk_d2 edge for the route to the DMA and the DMA's own setup, so the DMA's
registers should be balanced to the block's clk_d2 arrival and the route
across the die must fit in that. ``out_tready`` needs the same on its way
back. The input stream is adjacent to its deframer and has 1.88 ns outside.


Scan
----

The block has full scan in nine chains, each from ``scan_in[i]`` to
``scan_out[i]``. For shift, ``test_mode`` and ``scan_en`` are held at 1 and
``clk_core`` and ``ring_clk`` run at 100 MHz. ``test_mode`` holds both divider
clock gates open, so ``clk_core`` clocks every register of the three
synchronous domains. Capture uses ``test_mode`` at 1 and ``scan_en`` at 0. In
functional operation both are tied to 0. The scan ports are timed at half
the 10 ns shift period (5.0 ns outside, min 0).

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Chains
     - Registers each
     - Clock
     - Notes
   * - 0, 2, 4, 6
     - 1,760
     - clk_core
     - ``scan_out`` gives the bits as shifted in
   * - 1, 3, 5, 7
     - 1,761
     - clk_core
     - ``scan_out`` gives the bits inverted, because every ASAP7 scan flop
       passes its data on through QN and the chain has an odd length
   * - 8
     - 116
     - ring_clk
     - every ring_clk register, and only those

Chains 0 to 7 hold the clk_d4, clk_core and clk_d2 registers, cut by
location, and change clock tree at most once, with a lockup latch where
they do (none in front of the divider counter, whose clock comes first). Shift time follows the longest chain, 1,761 cycles at 100 MHz, so
a load and unload takes 17.6 us. The chain lengths and polarities are those
of the final netlist, traced and shifted by ``scripts/scan_shift_sim.py``.


Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - GDS
     - the routed block
   * - LEF
     - abstract with pins, obstructions and the M8 supply pins
   * - Liberty, SS and FF
     - timing model of the block at both corners, each written in a session
       with only its own corner loaded. A Liberty model can relate arcs only
       to the block's clock pins, so the views are written from
       ``flow/handoff_views.sdc``, which declares clk_core and ring_clk only:
       every arc of the stream ports and ``div_sync`` is related to the
       ``clk_core`` pin and carries the real latency through the divider
       clock gates. The integrator times ``in_*`` at the clk_d4 period and
       ``out_*`` at the clk_d2 period, on the clk_core edges at which the
       divided clocks rise (Reset and div_sync sequence above). Paths
       through the SRAMs rest on their typical-only views, and the models
       carry no derate and no uncertainty, so their figures are estimates.
   * - netlist
     - Verilog netlist of the routed block, with scan chains
   * - SPEF
     - extracted parasitics of the routed block, from the final report's
       extraction (the kit has one set of extraction rules for every corner)
   * - SDC
     - the constraints of the func and scan_shift modes as used for
       sign-off (``func.sdc``, ``scan_shift.sdc``, which source the sign-off
       command's ``sdc.tcl``), and each mode resolved on the final database
       by ``write_sdc`` (``gmundena_rra_func.sdc``,
       ``gmundena_rra_scan_shift.sdc``), with the reference registers that
       the port budgets count from written out
   * - crossing report
     - worst setup and hold slack of every crossing direction between
       clk_core, clk_d2, clk_d4 and ring_clk, at SS and FF
   * - sink-latency report
     - insertion delay and skew of every clock (registers and SRAM clock
       pins), with the divider branch and the crossing registers shown apart

``make handoff`` writes them all to build/handoff from the final database,
with a manifest of each file's size and SHA-256, and ``make signoff`` runs
it before the sign-off command. The LEF, both Liberty models, the two
reports and the manifest of a signed-off build are to be committed under
handoff/, for the sign-off command's rebuilt check to compare with the
views of every later build. No build of the current flow has written them
yet, so handoff/ does not exist and the rebuilt check has nothing to judge.

Timing models
~~~~~~~~~~~~~

``scripts/model_check.tcl`` (``make model-check``) compares each Liberty
model with flat timing of the final database at its own corner, for a few
ports of every interface (``in_tdata``, ``in_tready``, ``out_tdata``,
``out_tready``, ``div_sync``, ``ring_in_data``, ``ring_out_data``). Both sides
use the constraints that the model was written from, with ideal input slew,
4 fF on every output, propagated clocks, no derate and no uncertainty,
because the model carries none of these. An input's setup and hold are
single values in the model, taken from the flat paths, so they must agree
to rounding (0.5 ps). A clock-to-output arc is a table over the output load,
and the model lumps the port net's wire with the external load, where flat
timing sees a resistive wire. Each output is therefore allowed 0.5 ps plus
the table's slope at 4 fF times that net's wire capacitance. The model
writes only the latest arrival at an output, so its hold slack there is
larger than flat timing's by the spread between the port's latest and
earliest arrival, which the check takes from the flat side as the expected
difference.

The models cannot carry:

* on-chip variation and clock uncertainty, which the chip's timing must
  apply, as the block's own sign-off does (5% derate, 3% of the period for
  setup, 8 ps for hold)
* the divided periods: every stream-port arc is related to the ``clk_core``
  pin, and the integrator times ``in_*`` at the clk_d4 period and ``out_*``
  at the clk_d2 period on the clk_core edges at which the divided clocks
  rise
* real SRAM corners: the arcs through the SRAMs come from their typical-only
  views at both corners, so those figures are estimates

The models must be timed with propagated clocks. With ideal clocks OpenSTA
takes the model's clock-tree path off the clock-to-output.

All views come from one signed-off build. The README states whether the build
that produced them is signed off.


Power
-----

For IR analysis the requirements take 1.5 mW for each of the six large macros
(four 256x128 and two 64x256) and 0.6 mW for each of the three small ones,
10.8 mW for an instance, or 15.4 mA at 0.7 V. The four banks draw 6.0 mW of
that from the south-east quarter of the block. The static IR limit is 3% of the
supply on each rail, measured from the block's M8 pins at the typical 0.7 V.
Drops add through the hierarchy, so the block's grid is designed to take half
of that, 1.5%, and the chip grid must keep its own drop to those pins within
the other half.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure, one instance
     - Value
   * - macros, for IR analysis
     - 10.8 mW
   * - standard cells, sustained workload
     - to be measured
   * - clock tree
     - to be measured
   * - leakage at SS
     - to be measured
   * - worst static IR drop
     - to be measured

The cell and clock figures will come from the activity of the workload run of
the testbench.
