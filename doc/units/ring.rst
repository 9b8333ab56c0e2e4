Ring node
=========

The ring node (``rra_ring``, ring_clk) is this block's stop on the 16-bit
daisy-chained register ring. It passes every beat on with a fixed delay of
two ring_clk cycles, and it takes the packet addressed to it off the ring,
performs the access through the register bank on clk_d2 and sends the packet
on marked done. It is reset by ``ring_rst_n`` alone and keeps working while
the synchronous domains are in reset.

Packets
-------

A packet is three consecutive beats with ``ring_in_valid`` high: header,
address and data. A beat that follows a gap in ``ring_in_valid``, or follows
a third beat, is a header.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15:14]
     - op: 01 write, 10 read, 00 and 11 passed unchanged
   * - [13:10]
     - hop count
   * - [9]
     - done
   * - [8]
     - error
   * - [7:0]
     - reserved, passed unchanged

A packet with op 01 or 10, done clear and hop count 0 is addressed to this
node. Any other packet with op 01 or 10 and done clear leaves with its hop
count one less. Every other beat leaves unchanged. For example, a read with
hop count 3 comes out as the same read with hop count 2, two cycles after it
came in, and reaches the fourth node with hop count 0.

Forwarding
----------

Every beat goes through an input register and an output register, and
``ring_out_data`` and ``ring_out_valid`` come straight from the output
register. A forwarded beat therefore leaves exactly two ring_clk cycles after
it arrived, with the hop count decrement between the two registers. Both
ports have 4.0 ns of the 10 ns period outside the block.

Serving an access
-----------------

The three beats of the addressed packet are kept, and ``ring_out_valid`` stays
low for them. The node then raises ``request`` with ``write``, ``address``
and ``write_data`` already on flops, and keeps them stable while ``request``
is high. ``acknowledge`` comes back through an ``rra_sync`` synchronizer. When
it is seen high, the node takes ``read_data`` and ``error`` (held on flops by
the register bank while ``acknowledge`` is high), drops ``request``, and sends
the packet on: the header with done set and the bank's error bit, the
address, and for a read the read data in place of the data beat. A write
keeps its data beat.

The node raises a new request only while the synchronized ``acknowledge`` is
low, so each handshake completes all four phases. The data paths between
the two sides run flop to flop, with nothing but the capture enable in
front of the receiving flop. The constraints bound them, and the request and
acknowledge, with a 2.0 ns maximum delay.

.. list-table:: Access timing, in ring_clk cycles from the header's arrival
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - header, address, data beats in
     - 0 to 2
   * - ``request`` high
     - 5
   * - ``acknowledge`` seen (about 5 clk_d2 cycles in the bank, then two syncs)
     - about 9 to 10
   * - done header leaves
     - about 11 to 12
   * - done header leaves while the synchronous domains are in reset
     - 6

The ring carries one transaction at a time, so no other packet arrives while
the node holds one. Should a beat arrive then, it is forwarded as usual and
the held packet waits for a cycle without a forwarded beat.

Synchronous domains in reset
----------------------------

``domains_in_reset`` (``reset_d2``) reaches the node through an ``rra_sync``
synchronizer. While it is seen high, an addressed packet is answered at once
without a request: its header leaves six cycles after it arrived, with done
and error set, and its data beat is unchanged. If the flag rises while the node waits
for an acknowledge, the node drops ``request`` and answers the same way. If
the acknowledge and the flag are seen in the same cycle, the acknowledge wins
and the answer is the normal one.

An access that meets the start of a reset is either performed and answered
normally, or answered with the error bit. It is never left without an
answer. The bench checks both kinds, and a read in the first ring_clk cycle
after ``reset_d2`` falls, which gets either the error bit or the register's
reset value.

Ring reset alone
----------------

``ring_rst_n`` resets the node's state, its output valid and ``request``. A
packet inside the node when the reset comes is lost, and the ring master
must send it again. If the bank had already seen the request, it may still
perform the access. The configuration in the register bank is kept. Beats are
neither taken nor sent while the node is in reset. The first packet after the
reset is served as usual, once any acknowledge left from before the reset has
fallen.
