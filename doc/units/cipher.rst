Cipher unit
===========

The cipher unit (``rra_cipher``, clk_core) decrypts CCMP-128, CCMP-256,
GCMP-128 and GCMP-256 MPDUs and checks their MIC (IEEE Std 802.11-2020,
12.5.3 and 12.5.5, NIST SP 800-38C and SP 800-38D). It takes the parser's
word stream from clk_d4 and hands plaintext blocks and a per-frame result to
the buffer manager on clk_d2. Frames that are not decrypted pass through with
the same block framing.

It contains a counter-mode AES engine (``rra_aes_ctr``) and a CBC-MAC AES
engine (``rra_aes_cbc``) that share one on-the-fly key schedule
(``rra_key_schedule``), a GHASH multiplier (``rra_ghash``), the 36-word
payload FIFO (``rra_payload_fifo``), the key SRAM ``u_keys`` and the control
(``rra_cipher_ctrl``).

Rounds and slots
----------------

Each AES round takes two register stages: SubBytes, then ShiftRows,
MixColumns and AddRoundKey. The two stages of an engine always hold two
different blocks, which belong to the two slots, and the slots swap stages on
every cycle. A free-running bit ``turn`` names the slot whose block is in the
second stage. Every slot therefore finishes one round every two cycles.

A new block enters a slot in the cycle its previous block leaves the last
round (or in any cycle of that slot's turn when the slot is idle). The block
plus the first round key is written where the round result would have gone,
so blocks follow each other without a gap.

.. list-table:: Block timing per slot
   :header-rows: 1

   * - Suite
     - Key
     - Rounds
     - Cycles from load to result
   * - CCMP-128, GCMP-128
     - 128 bits
     - 10
     - 20
   * - CCMP-256, GCMP-256
     - 256 bits
     - 14
     - 28

Both engines run a slot's frame in lockstep. Each slot has one round counter,
and the CTR and CBC engines load their blocks for that slot only at the
slot's block boundary, so the key schedule serves both engines with one
round key per slot and cycle. A slot's counter moves only on its own turn,
so its boundary and the slot terms of the issue decisions are registered in
the cycle before, and the load selects of the 128-bit datapaths come almost
straight from flops.

Frames take the slots in turn (frame *k* uses slot *k* mod 2). While frame
*k* runs its payload in one slot, frame *k*\ +1 runs its own blocks in the
other slot. These are the blocks that do not depend on the payload:

.. list-table:: Header blocks of a frame, in its own slot
   :header-rows: 1

   * - Suite
     - Boundary 0
     - Boundary 1
     - Boundary 2
     - Header done at
   * - CCMP
     - CTR: A0 (gives S0). CBC: B0
     - CBC: AAD block 1
     - CBC: AAD block 2
     - 60 cycles (84 for CCMP-256)
   * - GCMP
     - CTR: J0 (gives E(K, J0)). CBC: zero block (gives H)
     -
     -
     - 20 cycles (28 for GCMP-256)

Boundary 0 needs the descriptor, the key and the nonce. AAD block 1 needs AAD
words 0 to 3, and block 2 needs all eight. The CCM AAD is always two blocks,
because the AAD is 22 to 30 bytes long plus its two length bytes. For GCMP
the two AAD blocks are hashed by GHASH once H is known.

Payload
-------

The payload of a frame runs in its slot once its header blocks are done and
the previous frame has issued all its payload blocks. At every boundary of
that slot the CTR engine takes the next counter block (CCMP: A1, A2 and so
on, GCMP: J0 + 1, J0 + 2 and so on) and the next ciphertext group from the
FIFO. When the counter block completes, the plaintext is the keystream XOR the
ciphertext, with the bytes beyond the body length cleared. For CCMP the same
plaintext is loaded into the CBC engine in that cycle. The chaining value
comes straight from the CBC engine's last round when the previous MAC block
completes in the same cycle, so the CBC-MAC chain costs no extra cycle and
the MAC trails the counter blocks by one block.

When a frame has issued its last payload block, the next frame's first
counter block enters the other slot about seven cycles later. It does not wait for
the last block to complete. This overlap hides the frame's tail (its last
block, the last MAC block and the MIC check) behind the next frame and keeps
the sustained rate just under one block per round time.

Example with CCMP-128, frame 1 in slot 0 and frame 2 in slot 1. Frame 1's
last counter block is loaded at cycle *x* and completes at *x* + 20, its last
MAC block completes at *x* + 40, and its END can leave at about *x* + 42.
Frame 2's first counter block is loaded at about *x* + 7 and completes at
about *x* + 27.

Key schedule
------------

Each slot keeps its cipher key (256 bits, loaded from the key SRAM at the
frame's descriptor) and its two newest round keys. In the cycle a slot is in
the second stage, its next round key is derived from these and from the
substituted word that the four common S-boxes made for it in the cycle
before. For a 256-bit key, round key 1 is the upper half of the key and round
key *r* is derived from round key *r* - 2. The first round key of a new block
is the cipher key itself, so a block can start in the cycle the previous one
finishes.

The four S-boxes of the key schedule are case tables. Their input word is
selected by flops only (the rotation and round constant for a slot are
registered in the slot's own turn), and a table S-box alone is about
390 ps from flop to flop at SS, so it fits the cycle with room to spare.

The 32 S-boxes of the engines use the composite field GF((2^4)^2) instead.
Its inversion is 131 cells against 344 for the whole case table. A whole
composite S-box is about 850 ps deep at SS, too slow for one stage, so only
the inversion sits in the SubBytes stage. The engines keep their state in the
tower-field basis: the second stage applies the S-box output map, ShiftRows,
MixColumns and AddRoundKey, and then the map into the tower basis before the
state register. Both stages are then about 13 gates deep.

Word intake and the payload FIFO
--------------------------------

The descriptor, nonce and AAD words of a frame go into the header registers
of the frame's slot. The first descriptor word claims the slot, so it is
accepted only while the slot is free, that is after the END of the frame two
earlier has left. Body words go into the payload FIFO, and the tail word
gives the slot its final parser status.

The FIFO keeps 9 groups of 4 words (16 bytes). Every frame's body starts a
new group, and a group is closed when it is full or holds the frame's last
body word. A protected frame's MIC follows its body in the same byte stream,
so the last body group can hold MIC bytes, and the MIC may spill into one
more group. Two readers take closed groups in order and share one read port:

* The AES reader takes the groups of the frame that runs its payload. It
  pops a group when the counter block is issued, and it pops a group that
  holds only MIC bytes at once. Pass-through frames pop their groups straight
  into the output queue.
* The GHASH reader takes every group of a GCMP frame's body, and skips the
  groups of other frames. It may run ahead of the AES reader.

The AES reader uses the read port only on the turn of the frame that runs
its payload, and the GHASH reader only on the other turn, so the port select
comes from flops.

A group is freed when both readers have passed it. The frame's MIC bytes are
collected into the slot's MIC register as the AES reader pops the groups that
hold them.

The FIFO lets the next frame's header words arrive while the current frame's
last groups are still queued. In steady state with 1,500-byte frames the FIFO
is full when a frame's last body word arrives, which leaves about 8 groups
(160 cycles with 128-bit keys) of work. The next frame's tail word, 16 header
words and first body group need 84 cycles to arrive, and its header blocks
are done about 100 cycles after its first descriptor word.

``word_ready`` for the next clk_d4 cycle is decided in phase 3 from the
position of the word that follows a transfer at the coming edge:

.. list-table:: Word acceptance
   :header-rows: 1

   * - Next word
     - Accepted when
   * - First descriptor word of a frame
     - The frame's slot is free
   * - Body word that starts a group
     - A FIFO group is free after the word now arriving
   * - Any other word
     - Always

GHASH
-----

GHASH folds one 16-byte block into a slot's accumulator in 16 cycles, 8 bits
a cycle, by Horner's rule from the highest-degree byte down, with H taken
from the CBC engine's chaining register of the slot. A job is accepted when
the multiplier is idle, so jobs start at most every 17 cycles. The jobs follow
the word stream one frame at a time: AAD block 1, AAD block 2, the ciphertext
groups (the last one masked to the body length) and the length block. The
multiplier is faster than the AES engines (17 against 20 cycles a block), so
it keeps ahead of the payload and never decides the end of a frame in the
sustained workload.

MIC check and END status
------------------------

The END status is decided when the frame's last group has been popped, its
tail word has arrived, and (for decrypted frames) the MAC is complete. The
computed tag is the CBC-MAC value XOR S0 for CCMP and the GHASH value XOR
E(K, J0) for GCMP. It is compared with the received MIC on 8 bytes for
CCMP-128 and on 16 bytes otherwise.

.. list-table:: END status
   :header-rows: 1

   * - Condition, in order
     - END status
   * - Tail status is not DECRYPTED
     - The tail status
   * - Descriptor status DECRYPTED and the suite is NONE or the key invalid
     - NO_KEY
   * - Not to be decrypted
     - The tail status
   * - MIC matches
     - DECRYPTED
   * - MIC differs
     - MIC_FAIL

A frame that is not decrypted sends its body groups unchanged, with bytes
beyond the body length cleared, and drops its MIC groups.

Output
------

Every frame leaves as START (the descriptor as received), exactly
ceil(body_len/16) BODY blocks and END. BODY blocks take an entry in a
4-entry output queue when they are issued, in frame order, and are written
when their plaintext is ready, which may be out of order across the two
slots. START and END are not queued. The output side sends START as soon as
the frame's descriptor is decoded, then the frame's queue entries, then END
once the status is decided. The END transfer frees the slot.

Crossings
---------

The three clocks are synchronous, and the crossings rest on phase enables
decoded from ``phase``. Each enable below is checked by an assertion in the
RTL, and the constraints declare the multicycle path on exactly these
registers.

.. list-table:: Crossing registers
   :header-rows: 1

   * - Path
     - Registers
     - Load enable
     - Multicycle
     - Reason
   * - clk_d4 to clk_core
     - ``capture_valid``, ``capture``
     - End of phase 3
     - Setup 4 clk_core cycles
     - The parser's word changes only at clk_d4 edges, and a transfer happens
       at the clk_d4 edge that ends phase 3
   * - clk_core to clk_d4
     - ``word_ready``
     - End of phase 3
     - Setup 4 clk_core cycles
     - The parser must see it stable for a whole clk_d4 cycle
   * - clk_core to clk_d2
     - ``block_valid``, ``block``
     - End of phase 1 or 3
     - Setup 2 clk_core cycles
     - The buffer captures at clk_d2 edges, which end phases 1 and 3
   * - clk_d2 to clk_core
     - ``block_ready`` (sampled)
     - Used in phase 1 or 3 only
     - Setup 2 clk_core cycles
     - It is a clk_d2 flop and is only looked at in the cycle before a
       clk_d2 edge

The key write port (``key_request``, ``key_invalidate``, ``key_index``,
``key_data``) and ``key_acknowledge`` are single-cycle timed paths without
an exception. ``key_request`` is registered once, and the key data is
written straight into the SRAM while the request is held.

Key table
---------

``u_keys`` (rra_sram_64x256) holds 64 keys of 256 bits, a 128-bit key in
bits 127:0. The 64 valid bits are flops cleared by reset. A key write uses
the four-phase handshake from clk_d2: the unit writes the SRAM (or, for
``key_invalidate``, only clears the valid bit) one cycle after it sees
``key_request``, raises ``key_acknowledge``, and drops it once the request
is low. A frame reads its key and valid bit in the cycle after its fourth
descriptor word is captured, which is always a phase 0 cycle. A key write
happens in the cycle after ``key_request`` is first seen, and since the
request is a clk_d2 flop that cycle is phase 1 or 3. The two therefore never
meet on the SRAM port. The read is still given priority, so that a change in
either timing cannot corrupt a frame's key.

Reset
-----

``reset`` (reset_core) clears every frame in flight, the FIFO, the output
queue and all 64 key valid bits. ``word_ready`` and ``block_valid`` are low
from the first reset edge until the first phase 3 or phase 1 after reset.
Keys must be written again after a reset.

Decisions
---------

* A key write meets a frame start: a frame whose fourth descriptor word is
  captured before the write reaches the SRAM keeps the old key, and a frame
  that starts after ``key_acknowledge`` rises uses the new key. A frame
  already started keeps the key it read in its slot register, even when its
  key is rewritten or invalidated while it runs.
* The MIC length is 8 bytes for CCMP-128 and 16 bytes for every other suite
  value, including NONE, which sets the body word count of a protected frame
  whose suite is NONE.
* A tail status other than DECRYPTED (for example FCS_ERROR) wins over
  NO_KEY and over the MIC result.
* A NO_KEY frame sends its ciphertext unchanged as its body.
* The first descriptor word of a frame waits while its slot still holds the
  frame two earlier. This cannot deadlock, because that frame needs no more
  input to finish.
* The FIFO read port belongs to the AES reader on the turn of the slot that
  runs its payload and to the GHASH reader on the other turn. Pass-through
  groups therefore move at most every second cycle, which is the output
  rate anyway.
* The buffer's ``block_ready`` may stall the output at any time. The engines
  then stop issuing new payload blocks when the 4-entry queue is full, and
  no block is lost.

Verification
------------

The unit testbench (``make unit-cipher``, Verilator) plays stimulus files
with key writes and words at one word per clk_d4 cycle, models clk_d4 and
clk_d2 edges from ``phase``, and checks every block against the expected
file. ``tests/unit/cipher/make_vectors.py`` writes the vectors with the
``cryptography`` package (AESCCM, AESGCM). The known-answer case
(``tests/cases/cipher_known``) holds the CCMP-128 test vector of IEEE Std
802.11-2020, J.6.4, and the GCMP-256 test vector of its Annex J, typed in and
checked against the package. The other cases are generated into
build/cipher/cases.

.. list-table:: Unit testbench cases
   :header-rows: 1

   * - Case
     - Contents
   * - cipher_known
     - The two IEEE test vectors, a multi-link uplink frame (CCMP-256, nonce
       and AAD from the MLD addresses), the same frame sealed with its link
       addresses (MIC_FAIL), a multi-link downlink fragment (GCMP-128) and a
       group frame (GCMP-256, key index from the group base and key ID),
       sealed by the generator with the ``cryptography`` package
   * - cipher_random
     - 400 frames of all four suites, lengths 0 to 1,500 bytes, MIC
       failures, NO_KEY (invalid or invalidated key, suite NONE), CLEAR and
       NO_STATION pass-through, FCS and length errors in the tail, key
       rewrites between frames and during a frame, idle gaps, random
       ``block_ready`` in the second half, key rewrites with the same value
       while frames flow, and a reset in mid-frame with a word offered in the
       first cycle after it
   * - cipher_sustained_128
     - 12 back-to-back 1,500-byte frames, CCMP-128 and GCMP-128 alternating,
       8 keys
   * - cipher_sustained_256
     - The same with CCMP-256 and GCMP-256

The sustained figure counts clk_core cycles from the first payload word
accepted to the last END transferred, divided by the payload blocks
(ceil(1500/16) = 94 a frame).

Results
-------

.. list-table:: Unit testbench results (Verilator 5.046)
   :header-rows: 1

   * - Case
     - Result
   * - cipher_known
     - Pass, 32 blocks: both IEEE vectors and the four frames above
   * - cipher_random
     - Pass, 7,086 blocks
   * - cipher_sustained_128
     - Pass, 19.904 cycles a block (22,452 cycles, 1,128 blocks); target 20
   * - cipher_sustained_256
     - Pass, 27.848 cycles a block (31,412 cycles, 1,128 blocks); target 28

A 1,500-byte frame costs 94 blocks, so the round time alone would give
exactly 20 and 28. The figures stay below because the next frame's first
block starts about seven cycles after the last block of the frame before.
The margin is about 9 cycles a frame with 128-bit keys and 14 with 256-bit
keys, and the testbench fails a run above its target. In every case the
count of key writes deferred by a key read is 0, so the random case never
makes a key write meet a frame's key read on the SRAM port; that collision
is not exercised by this testbench.
Each crossing assertion was seen to fire once on an RTL copy with its enable
removed, and the testbench was seen to fail on a corrupted expected block
and on missing vectors.

The unit was synthesized alone with yosys (``synth``, then ``abc -D 1041``
on the ASAP7 RVT SS libraries) to 31,164 cells, of which 6,268 are flops and
84 clock gates, against a plan of 26,500. The flops are mostly storage that
the plan asks for: the FIFO (1,152), the two cipher keys and round keys
(1,024), the header registers (914), the two engines' stages (512), the GHASH
registers (512), the output queue (512), and the per-slot ciphertext, tag
mask, chaining and MIC registers (1,056). The 36 S-boxes and the GHASH
multiplier take about 5,900 and 3,500 cells.

Timing was estimated with OpenSTA at SS on a second run of the same
synthesis with ABC buffering and sizing (33,306 cells), with ideal clocks
and no wire load. The longest
clk_core path arrives at 902 ps (CBC load select into the state register),
a slack of 117 ps at 1041 ps. These figures are estimates: no placement was
run, and the key SRAM uses its typical-only model.
