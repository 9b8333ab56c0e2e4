Output port
===========

The output port (``rra_output``) is the AXI4-Stream master toward the capture
DMA, 64 bits on clk_d2. It has two beat registers. The output register drives
``out_tdata``, ``out_tkeep``, ``out_tlast``, ``out_tuser`` and ``out_tvalid``
directly, with no logic between the flops and the pins. The skid register
takes the one beat that the reassembler may hand over while the output
register is held, so ``frame_ready`` toward the reassembler is a flop
(the skid register is empty). The registers are placed within about 25 um of
the east edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``frame_valid``
     - in
     - 1
     - beat from the reassembler
   * - ``frame_ready``
     - out
     - 1
     - flop (skid register empty), low during reset
   * - ``frame_data``, ``frame_keep``
     - in
     - 64, 8
     - 
   * - ``frame_last``, ``frame_status``
     - in
     - 1, 1
     - ``frame_status`` becomes ``out_tuser``
   * - ``out_tdata``, ``out_tkeep``
     - out
     - 64, 8
     - flops
   * - ``out_tlast``, ``out_tuser``
     - out
     - 1, 1
     - flops
   * - ``out_tvalid``
     - out
     - 1
     - flop, low during reset
   * - ``out_tready``
     - in
     - 1
     - 
   * - ``status_event``
     - out
     - 1
     - high for one cycle for each status beat sent
   * - ``status_word``
     - out
     - 64
     - the status beat sent, valid with the event
   * - ``idle``
     - out
     - 1
     - neither the output register nor the skid register holds a beat

Operation
---------

A beat is sent at a clk_d2 edge at which ``out_tvalid`` and ``out_tready`` are
both high, as AXI4-Stream defines. The output register then loads the skid
register if it holds a beat, or else the beat offered by the reassembler. While
``out_tvalid`` is high and ``out_tready`` low, the output register holds its
beat, and a beat offered by the reassembler is taken into the skid register.
With ``out_tready`` high the port carries one beat each cycle, 8 bytes a cycle.

``status_event`` is high for one cycle, one cycle after the edge at which a
status beat (``out_tuser`` high) is sent, and ``status_word`` holds that beat
meanwhile. The register bank counts frames out and statuses from it.

``idle`` is high while ``out_tvalid`` is low and the skid register is
empty. The reorder tracker waits for it, together with the reassembler's
``idle``, before it forces a release for room or starts another forced
release (:doc:`reorder`).

Port timing
-----------

The port leaves about 0.63 ns inside the block for both directions, after the
external delay of 1.35 ns, the uncertainty and the derate. The outputs come
straight from flops. ``out_tready`` cannot go only into a flop, because an
AXI4-Stream master must present the next beat in the cycle right after a
transfer and hold the current one otherwise, and so must decide with the
edge's own ``out_tready``. We therefore prepare both next values of the output
register and of the skid valid bit from flops during the cycle, and
``out_tready`` only selects between them. The path from the pin is an input
buffer, the fanout tree to 76 mux selects and one mux. A synthesis estimate at
SS without wires gives 319 ps for it, against about 640 ps available. Nothing
else in the block depends on ``out_tready``.

Reset
-----

The unit resets synchronously. ``out_tvalid`` and the skid register are
cleared and ``frame_ready`` is low while ``reset`` is high, and a beat can be
accepted from the reassembler in the first cycle after reset. A beat that was
shown but not yet sent when reset rose is lost.
