// Shared sizes, codes and inter-unit records of Gmundena-RRA

package rra_pkg;

  // Sizing
  localparam int SESSIONS = 32;
  localparam int SESSION_BITS = $clog2(SESSIONS);
  localparam int STATIONS = 64;
  localparam int STATION_BITS = 6;
  localparam int KEYS = 64;
  localparam int KEY_BITS = 6;
  localparam int CHUNKS = 256;
  localparam int CHUNK_BITS = 8;
  localparam int WINDOW = 32;

  // Byte order: byte k of a word or block sits at bits [8k+7:8k], as on
  // AXI4-Stream. AES state byte 0 (FIPS 197 in[0]) is therefore bits [7:0].

  // Cipher suites
  localparam logic [2:0] SUITE_NONE = 3'd0;
  localparam logic [2:0] SUITE_CCMP128 = 3'd1;
  localparam logic [2:0] SUITE_CCMP256 = 3'd2;
  localparam logic [2:0] SUITE_GCMP128 = 3'd3;
  localparam logic [2:0] SUITE_GCMP256 = 3'd4;

  // Frame status codes, in the output status word
  localparam logic [3:0] STATUS_DECRYPTED = 4'd0;
  localparam logic [3:0] STATUS_CLEAR = 4'd1;
  localparam logic [3:0] STATUS_NO_STATION = 4'd2;
  localparam logic [3:0] STATUS_NO_KEY = 4'd3;
  localparam logic [3:0] STATUS_FCS_ERROR = 4'd4;
  localparam logic [3:0] STATUS_LENGTH_ERROR = 4'd5;
  localparam logic [3:0] STATUS_FORMAT_ERROR = 4'd6;
  localparam logic [3:0] STATUS_MIC_FAIL = 4'd7;
  localparam logic [3:0] STATUS_REPLAY = 4'd8;
  localparam logic [3:0] STATUS_DUPLICATE = 4'd9;
  localparam logic [3:0] STATUS_OLD = 4'd10;
  localparam logic [3:0] STATUS_FRAGMENT_ERROR = 4'd11;

  // Frame record, built by the parser and carried to the output. The cipher
  // rebuilds it from 113 descriptor bits, so its width must stay 113.
  typedef struct packed {
    logic [3:0] status;
    logic [4:0] aad_len;
    logic [47:0] pn;
    logic [5:0] key_index;
    logic [2:0] suite;
    logic key_generation;
    logic [13:0] body_len;
    logic amsdu;
    logic more_frag;
    logic [3:0] fn;
    logic [11:0] sn;
    logic group;
    logic qos;
    logic [3:0] tid;
    logic direction;
    logic station_valid;
    logic [STATION_BITS-1:0] station;
  } frame_t;

  // Parser to cipher words (clk_d4 to clk_core)
  localparam logic [2:0] WORD_DESC = 3'd0;
  localparam logic [2:0] WORD_NONCE = 3'd1;
  localparam logic [2:0] WORD_AAD = 3'd2;
  localparam logic [2:0] WORD_BODY = 3'd3;
  localparam logic [2:0] WORD_TAIL = 3'd4;

  typedef struct packed {
    logic [2:0] kind;
    logic [3:0] keep;
    logic [31:0] data;
  } word_t;

  // Cipher to buffer blocks (clk_core to clk_d2)
  localparam logic [1:0] BLOCK_START = 2'd0;
  localparam logic [1:0] BLOCK_BODY = 2'd1;
  localparam logic [1:0] BLOCK_END = 2'd2;

  typedef struct packed {
    logic [1:0] kind;
    logic [127:0] data;
  } block_t;

  // Buffer to reorder tracker: one record per stored MPDU
  typedef struct packed {
    frame_t frame;
    logic [CHUNK_BITS-1:0] head;
    logic [CHUNK_BITS-1:0] tail;
  } stored_t;

  // Reorder tracker to reassembler: one record per released MSDU or
  // discarded MPDU. A discarded record only returns its chunks and gives a
  // status-only output record.
  typedef struct packed {
    stored_t stored;
    logic discard;
    logic reordered;
    logic forced;
    logic unordered;
    logic flushed;
    logic reassembled;
  } release_t;

  // Output status word, the first beat of every output record
  typedef struct packed {
    logic [8:0] reserved;
    logic [11:0] sn;
    logic [3:0] tid;
    // The station field keeps 7 bits, the top one always 0
    logic station_spare;
    logic [STATION_BITS-1:0] station;
    logic station_valid;
    logic direction;
    logic [5:0] subframe;
    logic amsdu;
    logic reassembled;
    logic flushed;
    logic unordered;
    logic forced;
    logic reordered;
    logic [3:0] status;
    logic [13:0] length;
  } status_word_t;

endpackage
