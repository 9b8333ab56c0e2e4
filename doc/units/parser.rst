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
CCMP header and MIC) with the cipher always ready: 4,644 beats take 4,848
clk_d4 cycles, 17 cycles of stall a frame. The parser sends 394 words a frame
in those 404 cycles, while the cipher needs about 470 clk_d4 cycles for the
frame's 94 blocks, so the cipher's ready, not the parser, sets the input rate.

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
     - from the station entry for a protected data frame with a hit, else 0
   * - ``pn``
     - from the security header of a protected data frame, else 0
   * - ``aad_len``
     - 22 to 30 for DECRYPTED, else 0
   * - ``station_valid``, ``station``
     - the lookup result, for every frame

The nonce and AAD words carry the CCMP or GCMP nonce and the AAD only for a
DECRYPTED frame, and are zero for every other frame. The body is every byte
after the header and security header up to the descriptor length, so a
DECRYPTED frame's body words end with the MIC, and a NO_STATION frame's body
holds the ciphertext and MIC. The last body word has keep bits for its valid
bytes, and its other bytes are zero.

The tail status is the descriptor status with these overrides, the first that
applies winning: FORMAT_ERROR when fewer bytes were delivered than the
header, security header and (for DECRYPTED) the MIC, LENGTH_ERROR when the
delivered bytes differ from the descriptor length, and FCS_ERROR when
``in_tuser`` was set on the last beat.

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

Station table
-------------

The table has 128 entries in 32 buckets of 4 ways, with the 64-bit entries in
``u_stations`` and the 128 valid bits in flops. An entry's index is
bucket * 4 + way, and the bucket is the low five bits of the XOR of the six
address bytes.

A lookup starts in the cycle that header word 3 arrives. Address 2 ends in
that word, so its last four bytes come straight from the input. The four ways
are read on four consecutive cycles, and each word is compared with the
address, and its valid bit checked, in the cycle after its read. The lowest
matching way wins. The result is ready five cycles after the start, before the
header of a protected QoS frame (nine words) has finished arriving.

Commands come from the register bank by a four-phase handshake. The parser
registers ``station_request`` and serves the command in one cycle, then holds
``station_acknowledge`` high until the request is seen low.

.. list-table:: Station commands
   :header-rows: 1
   :widths: 15 85

   * - Op
     - Action and ``station_result``
   * - 01 add
     - writes ``station_data`` to the first free way of its address's bucket
       and sets the valid bit; result [6:0] the entry index, [7] 0. With all
       four ways valid nothing is written and the result is [7] 1 with
       [6:0] the bucket's way 0
   * - 10 delete
     - clears the valid bit of ``station_index``; the SRAM is not written
   * - 00, 11
     - acknowledged without effect

An add does not look for its address in the bucket. Adding an address that is
already there makes a second entry, and lookups return the lower way. A
station is changed by deleting its entry and adding it again, or by writing
a new key to the same key index.

Commands against lookups
------------------------

Lookups and commands share the SRAM port and the valid bits. A lookup has
priority: a command waits while a lookup runs and in the cycle a lookup
starts, and it executes in one cycle when neither holds. A lookup therefore
sees the table wholly before or wholly after any command. A frame whose
lookup started before the command's cycle uses the old table, and a frame
whose lookup starts after it uses the new one. Lookups take 5 of at least 24
cycles a frame, so a command waits at most 5 cycles. The bench runs about
240 adds and deletes on one bucket while 40 frames look up stations in another,
and checks that no write reaches the SRAM during a lookup and that every
lookup result is unchanged.

Reset
-----

``reset_d4`` returns the parser to DESCRIPTOR, drops the word in the output
register and any tail word still due, and clears all 128 valid bits, so every
station is unknown after reset and software must add them again. The header
store and SRAM contents are not cleared and are not used before they are
written again. A command that is pending when the reset ends is served
afterwards, since the request stays high until acknowledged. The cipher is
reset with the parser by the same ``rst_n``, so a frame cut by the reset ends
in neither unit.

The first input beat after reset is taken as a descriptor (see
:doc:`input`). A station command acknowledged before a reset has no lasting
effect, because the reset clears the valid bits.
