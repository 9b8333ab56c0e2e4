Verification
============

Scan shift simulation
---------------------

The flow stitches nine scan chains after the first global placement. Chains 0
to 7 hold the clk_core, clk_d2 and clk_d4 registers and shift on clk_core,
because test_mode opens the divider gates. Chain 8 holds the ring_clk
registers and shifts on ring_clk. A DLLx1 lockup latch sits wherever a chain
changes clock tree. Every register is an SDFHx1, which has only QN, so each
stage inverts.

``make scan-shift`` writes the netlist of the placed database (the make
variable ``SCAN_ODB``, 3_place.odb by default) with OpenROAD and checks it in
Icarus Verilog. The script first traces each chain from its scan_in pin
through SI, QN, lockup latches, buffers and inverters to its scan_out pin,
which gives the chain's length and whether it inverts. It compares the length
with the flow's own stitch report. The testbench then holds test_mode and
scan_en at 1, runs clk_core and ring_clk in phase at 100 MHz and shifts the
same stream into all nine scan_in pins: a 0011 pattern longer than the longest
chain, a single one in as many zeros, and a short 0011 tail. A chain passes
when its scan_out repeats the stream after exactly the traced number of cycles
and with the traced polarity, and at no other shift. ``make scan-shift-final``
does the same on 6_final.odb.

The cell models come from the kit's typical Liberty files through Yosys
(read_liberty), for all three threshold voltages. Liberty gives no model for
the clock gate, so the testbench's ICGx2 model is used, and the SRAMs use
their testbench models. Every flop and latch gets 10 ps of clock-to-output
delay. Without it, a register on a deeper clock buffer would take the new
value of its neighbour in a zero-delay run, which matters once the clock tree
is in the netlist.

.. list-table:: Scan shift on 3_place.odb
   :header-rows: 1

   * - Chain
     - Clocks
     - Registers
     - Inverts
     - Lockups
     - Result
   * - 0
     - clk_d4, clk_core
     - 1800
     - no
     - 1
     - pass
   * - 1, 2
     - clk_core
     - 1800
     - no
     - 0
     - pass
   * - 3
     - clk_core, clk_d2
     - 1800
     - no
     - 1
     - pass
   * - 4 to 6
     - clk_d2
     - 1800
     - no
     - 0
     - pass
   * - 7
     - clk_d2
     - 1801
     - yes
     - 0
     - pass
   * - 8
     - ring_clk
     - 116
     - no
     - 0
     - pass

``make scan-shift-bad`` cuts chain 4 in its middle (tests/cases holds the
script that ties one register's SI to scan_en) and must see the check fail.

The run has no timing, so it says nothing about hold on the shift paths,
which static timing covers in the scan shift mode. It leaves out capture and
any test pattern for faults, and it shifts only from the scan pins with the
functional inputs held at 0.

Four-state reset run
--------------------

``make reset-xcheck`` runs the RTL from an all-unknown start in Icarus
Verilog. rst_n and ring_rst_n are held low for 64 clk_core cycles with a
div_sync pulse in the middle, then released, and the design idles for 200
clk_core cycles with in_tvalid low and out_tready high. Over the next 64
cycles none of these outputs may be unknown: in_tready, out_tvalid,
out_tlast, out_tuser, out_tkeep, ring_out_valid and scan_out, and
ring_out_data while ring_out_valid is high. The testbench is
tests/xcheck/reset_xcheck_tb.sv.

Icarus 13 cannot read the RTL directly. It rejects concurrent assertions with
disable iff and implication, and assignment patterns keyed by member name
(``'{kind: ..., data: ...}``), whatever the -g flags. It also stops with an
internal assertion on a member of an element of an unpacked struct array
(``desc[s].body_len``). The script therefore elaborates the RTL with Yosys
(read_slang with assertions ignored, then proc) and runs the Verilog that
Yosys writes. In that form an if statement becomes a multiplexer, so an
unknown condition gives an unknown result where the RTL would take the else
branch. The run can only be stricter than the RTL, never looser.

``make reset-xcheck-bad`` applies tests/cases/reset_xcheck_undriven.patch to a
copy of the RTL, which leaves scan_out undriven, and must see scan_out
reported as unknown.

At present the run fails on the RTL: out_tlast, out_tuser and out_tkeep stay
unknown after reset while out_tvalid is low. The reassembler's frame_keep,
frame_last and frame_status registers are loaded only with a frame and have no
reset, and the output register copies them in every cycle that out_tready is
high. The run does not cover a reset of one domain alone or a reset in
mid-traffic, which the testbench covers.
