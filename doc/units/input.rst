Input port
==========

The input port (``rra_input``, clk_d4) is the AXI4-Stream slave on the west
edge. It holds the incoming beats in a two-entry queue, and the parser pops
them from the head of that queue. The queue lets ``in_tready`` come from a
register: the register is loaded with "fewer than two entries after this
cycle", so whenever it is high there is room for the one beat that the
sender may transfer at the next edge.

Operation
---------

A beat transfers at a clk_d4 edge with ``in_tvalid`` and ``in_tready`` both
high. The beat (data, keep, last and user) goes into the queue unchanged, and
the parser sees it as ``word_valid`` with ``word_data``, ``word_keep``,
``word_last`` and ``word_user`` from the head entry's flops. The port does not
look into the packet. Framing, the receive descriptor and the length and FCS
checks are all done by the parser.

When the parser pops a word in every cycle, the queue holds one entry and
``in_tready`` stays high, so the port runs at one beat per clk_d4 cycle. When
the parser stops, the second entry fills and ``in_tready`` falls in the next
cycle. It rises again in the cycle after the parser takes a word.

.. list-table:: Ports
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Dir
     - Use
   * - ``in_tdata[31:0]``
     - in
     - byte *k* in bits [8k+7:8k]
   * - ``in_tkeep[3:0]``
     - in
     - all ones except on the last beat of a packet
   * - ``in_tlast``, ``in_tuser``
     - in
     - end of the packet, FCS error on the last beat
   * - ``in_tvalid``
     - in
     - beat offered
   * - ``in_tready``
     - out
     - ready register masked by reset
   * - ``word_*``
     - out/in
     - head of the queue to the parser, popped with ``word_ready``

The data and control inputs pass through one 2:1 multiplexer to the queue
registers, and ``in_tready`` leaves through one AND gate after its register.
Against the 1.88 ns input and output budgets of the 4.167 ns clk_d4 period,
about 2.2 ns remain inside the block on both sides.

Reset
-----

``in_tready`` is the AND of its register and the inverse of ``reset_d4``, so
it is low in every cycle in which ``reset_d4`` is high, the first one
included, and no beat is taken while the port is in reset. The register is
set during reset, so ``in_tready`` is high in the first cycle after
``reset_d4`` falls and a beat offered then is taken at the first edge. Reset
empties the queue, and a beat that was in the queue is lost.

The sender is not reset with the block, so it may carry on with a packet that
the reset cut. The first beat taken after reset is always read as a receive
descriptor. A cut packet therefore yields one frame whose descriptor is a
payload word, which the parser reports as LENGTH_ERROR or FORMAT_ERROR, and
framing is back in step from the beat after that packet's ``in_tlast``.
