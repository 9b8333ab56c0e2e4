Register bank
=============

The register bank (``rra_regs``, clk_d2) serves the accesses that the ring
node passes over, one at a time. It holds the configuration (with the AP's
MLD address), the key and station staging, and the event counters, and it passes key writes to the
cipher and station commands to the parser by four-phase handshakes.

Access sequence
---------------

The ring node's ``request`` goes through an ``rra_sync`` synchronizer. When
the synchronized request is high and the bank is idle, the bank loads
``write``, ``address`` and ``write_data`` into clock-gated flops straight
from the ring node's flops. In the next cycle it performs the access, loads
the read data and the error bit into their flops and raises ``acknowledge``.
It holds all three until the synchronized request falls, then drops
``acknowledge``. A read of a write-only register returns 0, and a write to a
read-only register is ignored. Neither sets the error bit. An address outside
the map gets the error bit, a read of it returns 0, and a write to it has no
effect.

A write to KEY_DATA0 to 15 or KEY_COMMAND waits while a key write is in
progress, and a write to STATION_DATA0 to 7 or STATION_COMMAND waits while a
station command is in progress. The ring access is then acknowledged only
after the command in progress is acknowledged, so the staging that a command
uses is stable for its whole handshake. Reads never wait.

Register map
------------

All registers are 16 bits. Bits not listed read as 0.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 20 8 58

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x5241
   * - 0x0001
     - CONTROL
     - RW
     - [0] reorder enable, reset 1
   * - 0x0002
     - TIMEOUT
     - RW
     - session timeout in units of 256 clk_d2 cycles, 0 for none; reset 0x0100
   * - 0x0003
     - FREE_CHUNKS
     - RO
     - free chunks, 0 to 256
   * - 0x0004 to 0x0006
     - AP_MLD_ADDRESS0 to 2
     - RW
     - AP MLD address, AP_MLD_ADDRESS0 = address bits 15:0 with address
       byte 0 in [7:0]; reset 0
   * - 0x0010 to 0x001F
     - KEY_DATA0 to 15
     - RW
     - key staging, KEY_DATA0 = key bits 15:0 with key byte 0 in [7:0];
       reset 0
   * - 0x0020
     - KEY_COMMAND
     - W
     - [15] 1 starts a command, [14] 1 invalidates instead of writing,
       [5:0] key index. A write with [15] clear does nothing
   * - 0x0021
     - KEY_STATUS
     - RO
     - [0] busy
   * - 0x0030 to 0x0033
     - STATION_DATA0 to 3
     - RW
     - entry word 0 staging, STATION_DATA0 = word 0 bits 15:0; reset 0
   * - 0x0034
     - STATION_COMMAND
     - W
     - [15:14] 01 add, 10 delete entry [5:0], 11 rewrite entry [5:0]; 00
       does nothing
   * - 0x0035
     - STATION_STATUS
     - RO
     - [5:0] entry index of the last add or rewrite, [8] busy, [9] last add
       or rewrite refused
   * - 0x0036 to 0x0039
     - STATION_DATA4 to 7
     - RW
     - entry word 1 staging, STATION_DATA4 = word 1 bits 15:0; reset 0
   * - 0x0040
     - FRAMES_STORED
     - RO
     - every MPDU taken from the input, error frames, fragments and
       descriptor-only packets included
   * - 0x0041 to 0x004C
     - STATUS_0 to STATUS_11
     - RO
     - output status words with status code 0 to 11
   * - 0x004D
     - FORCED
     - RO
     - status words with the forced bit
   * - 0x004E
     - UNORDERED
     - RO
     - status words with the unordered bit
   * - 0x004F
     - FLUSHED
     - RO
     - status words with the flushed bit
   * - 0x0050
     - FRAMES_OUT
     - RO
     - status words sent
   * - 0x0051
     - STATION_REFUSED
     - RO
     - station adds refused for a full bucket and rewrites refused for a
       bucket that does not hold the entry

A key for a 128-bit suite uses KEY_DATA0 to 7. The counters are 16 bits,
wrap around and are cleared by reset. The status counters count
``status_event`` pulses from the output stage, one per status word, and so
count A-MSDU subframes one by one.

Key and station commands
------------------------

A KEY_COMMAND write with bit 15 set raises ``key_request`` with
``key_index``, ``key_invalidate`` and ``key_data`` (the staging registers
themselves). The cipher performs the write or the invalidation and raises
``key_acknowledge``. The bank drops the request, and the cipher drops its
acknowledge in turn. KEY_STATUS busy is set from the command until the
acknowledge has fallen. Which frames use the new key is given in
:doc:`cipher`.

A STATION_COMMAND write with op 01, 10 or 11 raises ``station_request``
with ``station_op``, ``station_index`` and ``station_data`` (all eight staging
words, 128 bits) to the parser, by the same handshake. When an add or a
rewrite is acknowledged, its 7-bit result is stored in STATION_STATUS, and a
refused one also counts in STATION_REFUSED. A delete leaves STATION_STATUS
[5:0] and [9] as they were. The outcome of a command that meets a lookup is
given in :doc:`parser`.

Software writes the eight STATION_DATA words, then STATION_COMMAND, and may
read STATION_STATUS straight away, since the status read cannot overtake the
command write that it follows on the ring. For example, four adds of
addresses in bucket 9 return indices 36 to 39, a fifth returns 36 with bit 9
set, and after a delete of entry 38 the next add returns 38. A rewrite of
entry 37 with an address of bucket 10 then returns 40 with bit 9 set and
leaves entry 37 as it was.

AP_MLD_ADDRESS goes to the parser on clk_d4 as a plain timed path with no
handshake, and the parser copies it at each lookup. A frame looked up between
the three register writes sees a partly written address, so software must
write it before MLD traffic starts.

Both handshakes cross between synchronous clocks (clk_d2 to clk_core and to
clk_d4) without synchronizers, as timed paths.

Reset
-----

``reset_d2`` restores CONTROL and TIMEOUT to their reset values, clears
AP_MLD_ADDRESS, the key and station staging, STATION_STATUS, the counters
and both command requests, and drops ``acknowledge``. AP_MLD_ADDRESS and the
staging words are cleared through their clock gates, so reset needs no hold
multiplexer in front of those 432 flops. Keys and station entries are cleared by the resets of the
cipher and the parser, which the same ``rst_n`` drives.

Ring requests are ignored during reset and for two clk_d2 cycles after
``reset_d2`` falls, while the request synchronizer, which has no reset,
flushes. The ring node answers accesses with the error bit until it sees
the reset end, which takes about two ring_clk cycles, far longer than these
two cycles. The first access that reaches the bank after a reset therefore
sees the reset values. An access whose request was already seen when the
reset came is not acknowledged before the reset. If the ring node still holds
its request after the reset, the access is performed then, so a write that
meets a reset may take effect after it.

A reset of the ring node alone (``ring_rst_n``) leaves the bank and its
configuration as they are. If the bank was serving an access then, it
completes the handshake when the request falls.
