Parser
======

The parser (``rra_parser``, clk_d4) turns each MPDU from the input port into
the word stream that the cipher expects: four descriptor words, four nonce
words, eight AAD words, the body and one tail word. It keeps the first 44
bytes of each MPDU (the longest MAC header plus the security header) in
eleven clock-gated words (``rra_parser_header``), looks the station up in the
four ways of its bucket while the header streams in (``rra_station_table``
with the SRAM ``u_stations``), and then sends the words from one output
register. The header rules, the status codes and the word formats are those
of :doc:`../interface`. This page describes how the parser meets them.

Frame sequence
--------------

A frame goes through these states:

.. list-table:: Parser states
   :header-rows: 1
   :widths: 18 82

   * - State
     - Work
   * - DESCRIPTOR
     - takes the receive descriptor and keeps its length
   * - HEADER
     - stores header words 0 to *n*-1, where *n* covers the header and, for a
       protected data frame, the security header; starts the lookup with word 3
   * - LOOKUP
     - waits for the lookup and for the previous frame's tail word to leave
   * - PREFIX
     - sends the 16 descriptor, nonce and AAD words; takes no input
   * - BODY
     - sends one body word for each input word
   * - DRAIN
     - drops input words beyond the descriptor length up to ``in_tlast``

The layout is known from word 0 (frame control), so word 0 fixes *n* and the
offset of the body. The body starts at an even byte (the header is 24, 26,
30, 32 or 36 bytes and the security header 8). When it starts at byte 2 of a
word, each body word is the upper half of one input word and the lower half
of the next, and the last header word leaves its upper half in a 16-bit carry
register.

The tail word goes out when the frame's last body word has been sent and the
input has reached ``in_tlast``. It does not hold up the next frame: it leaves
the output register while the next descriptor and header come in.

Each frame therefore stalls the input only in PREFIX (16 cycles) and, for
short headers, for a cycle or two in LOOKUP. The unit bench sends twelve
back-to-back MPDUs of 1,542 bytes (a 1,500-byte payload with a QoS header,
CCMP header and MIC) with the cipher always ready: 4,644 beats take 4,860
clk_d4 cycles, 18 cycles of stall a frame, one more than before the lookup
read the second entry word. The parser sends 394 words a frame in those 405
cycles, while the cipher needs about 470 clk_d4 cycles for the frame's 94
blocks, so the cipher's ready, not the parser, sets the input rate.

Input words are masked by their keep bits. Header bytes beyond the
descriptor length, and every byte after ``in_tlast``, are stored as zero, so
a short packet is parsed as if its missing bytes were zero.

Verdict and words
-----------------

When the lookup is done the parser has all it needs for the descriptor. The
descriptor status follows this order for a protected data frame:
FORMAT_ERROR when the descriptor length is below the header and security
header or ExtIV is clear, NO_STATION without a hit, NO_KEY when the entry's
suite is not 1 to 4, FORMAT_ERROR when the length is below the header,
security header and MIC, and DECRYPTED otherwise. Any other frame is
FORMAT_ERROR when the length is below its header and CLEAR otherwise.

.. list-table:: Descriptor fields that depend on the verdict
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Value
   * - ``body_len``
     - length - header - 8 - MIC for DECRYPTED, length - header - 8 for
       NO_STATION and NO_KEY, length - header for CLEAR, 0 for FORMAT_ERROR
   * - ``suite``, ``key_index``
     - for a protected data frame with a hit: the pairwise suite and key
       index of word 0, or for a group-addressed frame the group suite of
       word 1 and (group key base + key ID) mod 64. Else 0
   * - ``key_generation``
     - word 0 bit 57 of the hit for an individually addressed frame, else 0
   * - ``pn``
     - from the security header of a protected data frame, else 0
   * - ``aad_len``
     - 22 to 30 for DECRYPTED, else 0
   * - ``station_valid``, ``station``
     - the lookup result, for every frame

The nonce and AAD words carry the CCMP or GCMP nonce and the AAD only for a
DECRYPTED frame, and are zero for every other frame. The suite that picks
the nonce format and the MIC length is the one in the descriptor, so a group
frame uses its transmitter's group suite. The body is every byte
after the header and security header up to the descriptor length, so a
DECRYPTED frame's body words end with the MIC, and a NO_STATION frame's body
holds the ciphertext and MIC. The last body word has keep bits for its valid
bytes, and its other bytes are zero.

A FORMAT_ERROR descriptor status is kept in the tail whatever was delivered.
Any other descriptor status takes these overrides, the first that applies
winning: FORMAT_ERROR when fewer bytes were delivered than the header,
security header and (for DECRYPTED) the MIC, LENGTH_ERROR when the delivered
bytes differ from the descriptor length, and FCS_ERROR when ``in_tuser`` was
set on the last beat.

.. list-table:: Examples
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Packet
     - Body words
     - Descriptor
     - Tail
     - Input beats
   * - QoS CCMP-128, 100-byte payload, length 142
     - 27
     - DECRYPTED
     - DECRYPTED
     - 37
   * - Same, packet cut after 61 bytes
     - 27, zero from byte 61
     - DECRYPTED
     - LENGTH_ERROR
     - 17
   * - Same, 9 extra bytes before ``in_tlast``
     - 27
     - DECRYPTED
     - LENGTH_ERROR
     - 39, 2 dropped
   * - Same, descriptor length 40
     - 0
     - FORMAT_ERROR
     - FORMAT_ERROR
     - 37, 27 dropped
   * - ACK frame, length 10
     - 0
     - FORMAT_ERROR
     - FORMAT_ERROR
     - 4
   * - Descriptor beat only, length 80
     - 14, all zero
     - CLEAR
     - FORMAT_ERROR
     - 1

Multi-link addresses
--------------------

The nonce and AAD are built in ``rra_parser_header`` from the stored header,
and three address multiplexers sit in front of them. They switch to the MLD
addresses when the lookup hit an entry with its multi-link bit set, the frame
is individually addressed, and exactly one of ToDS and FromDS is set. The
station's MLD address comes from word 1 of its entry, and the AP's from
AP_MLD_ADDRESS.

.. list-table:: Addresses in the nonce and AAD between two MLDs
   :header-rows: 1
   :widths: 28 36 36

   * - Field
     - ToDS (uplink)
     - FromDS (downlink)
   * - nonce address, AAD A2
     - station MLD
     - AP MLD
   * - AAD A1
     - AP MLD
     - station MLD
   * - AAD A3
     - AP MLD when A3 = A1, else A3
     - AP MLD when A3 = A2, else A3

AP_MLD_ADDRESS lives in the register bank on clk_d2. We copy it into 48
clock-gated flops when a lookup starts, so every frame sees one value even
if software writes the register while frames flow, and the clk_d2 to clk_d4
path ends at a flop with nothing in front of it. The multiplexer selects and
the A3 compares settle during LOOKUP, well before PREFIX reads the AAD words.

For example, a client with link address 02:00:00:00:01:10 and MLD address
02:00:00:00:00:10 sends a QoS data frame to the AP link 02:00:00:00:01:01
with A3 = A1. With AP_MLD_ADDRESS = 02:00:00:00:00:01 the CCMP nonce
carries 02:00:00:00:00:10, and AAD A1, A2 and A3 are 02:00:00:00:00:01,
02:00:00:00:00:10 and 02:00:00:00:00:01.

Station table
-------------

The table has 64 entries in 16 buckets of 4 ways. Each entry has two 64-bit
words in ``u_stations``: word 0 (link address, pairwise key index and suite,
key generation, multi-link bit) at address *i* and word 1 (MLD address,
group key base, group suite) at address 64 + *i*. The 64 valid bits are
flops. An entry's index is bucket * 4 + way, and the bucket is the low four
bits of the XOR of the six address bytes.

A lookup starts in the cycle that header word 3 arrives. The lookup address
is address 1 for a downlink frame that is not group-addressed and address 2
otherwise. Address 2 ends in word 3, so its last four bytes come straight
from the input. The table then runs six steps, one a cycle:

.. list-table:: Lookup steps (the start is cycle 0)
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 1 to 4
     - read word 0 of ways 0 to 3
   * - 2 to 5
     - compare the word read in the cycle before with the address, and check
       its valid bit. The first match loads the station index and the word 0
       fields
   * - 5
     - read word 1 of the matching way, or of way 3 when ways 0 to 2 missed
   * - 6
     - load word 1 into 57 clock-gated flops

The result is complete in cycle 7, one cycle later than with single-word
entries, and still before the header of a protected QoS frame (nine words)
has arrived at full rate. We read word 1 in cycle 5 before way 3's compare is
known, so no SRAM output drives the SRAM address in the same cycle. When way
3 misses too, the word read is never used.

Commands come from the register bank by a four-phase handshake. The parser
registers ``station_request``, serves the command, then holds
``station_acknowledge`` high until the request is seen low. An add or
rewrite writes word 0 in its first cycle and word 1 in the second, and
raises the acknowledge after the second.

.. list-table:: Station commands
   :header-rows: 1
   :widths: 15 85

   * - Op
     - Action and ``station_result``
   * - 01 add
     - writes both staged words to the first free way of the bucket of the
       word 0 address and sets the valid bit. The result is [6] 0 and [5:0]
       the entry index. With all four ways valid nothing is written and the
       result is [6] 1 with [5:0] the bucket's way 0
   * - 11 rewrite
     - writes both staged words to entry ``station_index`` and sets its
       valid bit, with result [6] 0 and [5:0] the index. When the staged
       address's bucket differs from index / 4 nothing is written and the
       result is [6] 1 with [5:0] way 0 of the staged address's bucket
   * - 10 delete
     - clears the valid bit of ``station_index``; the SRAM is not written
   * - 00
     - acknowledged without effect

An add does not look for its address in the bucket. Adding an address that is
already there makes a second entry, and lookups return the lower way. A
station keeps its entry index, and so its sessions, when software rewrites
the entry, for example to move it to a new pairwise key with the key
generation bit toggled.

Commands against lookups
------------------------

Lookups and commands share the SRAM port and the valid bits. A lookup has
priority: a command waits while a lookup runs and in the cycle a lookup
starts. A lookup may start in the second cycle of an add or rewrite, because
its first read comes a cycle later, after both words are written. A lookup
therefore sees every command wholly or not at all, and never a new word 0
with an old word 1. A frame whose lookup started before the command's first
cycle uses the old table, and a frame whose lookup starts after it uses the
new one. Lookups take 7 of at least 24 cycles a frame, so a command waits at
most 7 cycles.

The bench runs about 240 adds, rewrites and deletes on one bucket while 40
frames look up stations in another, and checks that no write reaches the
SRAM during a lookup and that every lookup result is unchanged. Directed
parts cover a rewrite with a new key, suite and generation, a rewrite refused
for its bucket, a rewrite of a deleted entry, group frames with key IDs 2
and 1 against a group key base of 62 (key indices 0 and 63), and MLD frames
in both directions with A3 equal to and different from the AP's link
address.

Reset
-----

``reset_d4`` returns the parser to DESCRIPTOR, drops the word in the output
register and any tail word still due, and clears all 64 valid bits, so every
station is unknown after reset and software must add them again. The header
store and SRAM contents are not cleared and are not used before they are
written again. A command that is pending when the reset ends is served
afterwards, since the request stays high until acknowledged. The cipher is
reset with the parser by the same ``rst_n``, so a frame cut by the reset ends
in neither unit.

The first input beat after reset is taken as a descriptor (see
:doc:`input`). A station command acknowledged before a reset has no lasting
effect, because the reset clears the valid bits.
