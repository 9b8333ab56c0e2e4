Gmundena-RRA
============

Gmundena-RRA is the 802.11 receive decrypt, reorder and reassembly engine of
one link of our Wi-Fi 7 protocol analyzer, built in ASAP7 at 960 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   verification
   units/input
   units/parser
   units/cipher
   units/buffer
   units/reorder
   units/queue
   units/reassembly
   units/output
   units/ring
   units/registers
   units/physical
   model
   design_review
   integration
