// Cipher control. Frames take the two slots in turn: a frame's header words
// claim a slot, its header blocks run there while the previous frame's
// payload runs in the other slot, and then its own payload runs there. Each
// slot has a round counter that steps on the slot's own cycle (turn), and
// both AES engines load new blocks for a slot only at that slot's block
// boundary. Output blocks are allocated in frame order in a small reorder
// queue and cross to clk_d2 from there.

module rra_cipher_ctrl
  import rra_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic [1:0] phase,

  // Parser words, clk_d4
  input logic word_valid,
  output logic word_ready,
  input word_t word,

  // Key SRAM reads
  output logic key_read,
  output logic [KEY_BITS-1:0] key_read_index,
  input logic key_found,

  // Payload FIFO
  output logic fifo_write,
  output logic [1:0] fifo_position,
  output logic fifo_close,
  output logic [31:0] fifo_data,
  input logic [3:0] fifo_free,
  output logic aes_read,
  input logic aes_available,
  output logic hash_read,
  output logic hash_select,
  input logic hash_available,
  input logic [127:0] read_data,

  // Key schedule
  output logic [1:0] key_load,
  output logic turn,
  output logic [1:0] wide,
  output logic [3:0] round_now,
  output logic load_now,

  // CTR engine
  output logic ctr_load,
  output logic [127:0] counter_block,
  output logic text_load,
  output logic [15:0] text_bytes,
  output logic mask_capture,
  input logic [127:0] plaintext,
  input logic [127:0] tag_mask [2],

  // CBC-MAC engine
  output logic cbc_load,
  output logic cbc_restart,
  output logic chain_plaintext,
  output logic [127:0] header_block,
  output logic cbc_complete,
  input logic [127:0] chain [2],

  // GHASH
  output logic [1:0] hash_clear,
  output logic hash_start,
  output logic hash_slot,
  output logic [127:0] hash_block,
  input logic hash_busy,
  input logic [127:0] hash [2],

  // Blocks to the buffer, clk_d2
  output logic block_valid,
  input logic block_ready,
  output block_t block
);

  // ---------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------

  logic [31:0] header_word [2][16];
  logic [4:0] header_count [2];
  logic [1:0] active;
  logic [1:0] desc_done;
  logic [1:0] decrypt;
  logic [1:0] gcmp;
  logic [1:0] short_mic;
  logic [1:0] parser_decrypt;
  logic [1:0] header_done;
  logic [1:0] mac_done;
  logic [1:0] hash_done;
  logic [1:0] pay_done;
  logic [1:0] tail_seen;
  logic [1:0] verdict_valid;
  logic [3:0] tail_status [2];
  logic [3:0] verdict [2];
  logic [10:0] body_groups [2];
  logic [10:0] total_groups [2];
  logic [127:0] mic [2];
  logic [1:0] header_step [2];

  // Engine state
  logic [3:0] round [2];
  logic [1:0] ctr_busy;
  logic [1:0] cbc_busy;
  logic [1:0] ctr_payload;
  logic [1:0] ctr_last;
  logic [1:0] cbc_last;
  logic [1:0] ctr_entry [2];

  // Output queue of body blocks
  logic [3:0] entry_ready;
  logic [127:0] entry_data [4];
  logic [1:0] allocate_pointer;
  logic [1:0] head_pointer;
  logic [2:0] entries;

  // Frame fields of each slot
  frame_t desc [2];
  logic [103:0] nonce [2];
  logic [255:0] aad [2];

  for (genvar s = 0; s < 2; s++) begin : g_fields
    assign desc[s] = frame_t'({header_word[s][3][16:0], header_word[s][2], header_word[s][1], header_word[s][0]});
    assign nonce[s] = {header_word[s][7][7:0], header_word[s][6], header_word[s][5], header_word[s][4]};
    assign aad[s] = {header_word[s][15], header_word[s][14], header_word[s][13], header_word[s][12],
                     header_word[s][11], header_word[s][10], header_word[s][9], header_word[s][8]};
  end

  // ---------------------------------------------------------------------
  // Word capture from clk_d4
  // ---------------------------------------------------------------------

  // The parser's word and valid are clk_d4 flops and word_ready must be
  // stable for a whole clk_d4 cycle, so all three are sampled or loaded only
  // at the end of phase 3, the next clk_d4 edge. The constraints declare a
  // four-cycle multicycle path on exactly these registers.
  logic capture_valid;
  word_t capture;
  logic ready_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      word_ready <= 1'b0;
    end else if (phase == 2'd3) begin
      capture_valid <= word_valid & word_ready;
      word_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      capture <= word;
    end
  end

  capture_in_phase_3 : assert property (@(posedge clk) disable iff (reset) (phase != 2'd3) |=> ($stable(capture_valid) && $stable(capture)));
  ready_in_phase_3 : assert property (@(posedge clk) disable iff (reset) (phase != 2'd3) |=> $stable(word_ready));

  // ---------------------------------------------------------------------
  // Receive: header words, body words, tail
  // ---------------------------------------------------------------------

  localparam logic [1:0] RX_HEADER = 2'd0;
  localparam logic [1:0] RX_BODY = 2'd1;
  localparam logic [1:0] RX_TAIL = 2'd2;

  logic [1:0] rx_stage;
  logic [12:0] rx_index;
  logic [12:0] rx_words;
  logic rx_slot;
  logic take_word;
  logic claim;
  logic decode;
  logic body_last;

  assign take_word = capture_valid & (phase == 2'd0);
  assign claim = take_word & (rx_stage == RX_HEADER) & (rx_index[3:0] == 4'd0);
  assign decode = take_word & (rx_stage == RX_HEADER) & (rx_index[3:0] == 4'd3);
  assign body_last = rx_index == rx_words - 13'd1;

  // Descriptor decode
  frame_t arriving;
  logic arriving_decrypt;
  logic arriving_suite;
  logic arriving_gcmp;
  logic arriving_short;
  logic [14:0] arriving_extent;
  logic [10:0] arriving_body_groups;
  logic [10:0] arriving_total_groups;
  logic [12:0] arriving_words;

  assign arriving = frame_t'({capture.data[16:0], header_word[rx_slot][2], header_word[rx_slot][1], header_word[rx_slot][0]});
  assign arriving_decrypt = arriving.status == STATUS_DECRYPTED;
  assign arriving_suite = (arriving.suite >= SUITE_CCMP128) && (arriving.suite <= SUITE_GCMP256);
  assign arriving_gcmp = (arriving.suite == SUITE_GCMP128) || (arriving.suite == SUITE_GCMP256);
  assign arriving_short = arriving.suite == SUITE_CCMP128;
  assign arriving_extent = {1'b0, arriving.body_len} + (arriving_decrypt ? (arriving_short ? 15'd8 : 15'd16) : 15'd0);
  assign arriving_body_groups = 11'((arriving.body_len + 14'd15) >> 4);
  assign arriving_total_groups = 11'((arriving_extent + 15'd15) >> 4);
  assign arriving_words = 13'((arriving_extent + 15'd3) >> 2);

  assign key_read = decode & arriving_decrypt & arriving_suite;
  assign key_read_index = arriving.key_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_stage <= RX_HEADER;
      rx_index <= 13'd0;
      rx_slot <= 1'b0;
    end else if (take_word) begin
      case (rx_stage)
        RX_HEADER: begin
          if (rx_index[3:0] == 4'd15) begin
            rx_stage <= (rx_words == 13'd0) ? RX_TAIL : RX_BODY;
            rx_index <= 13'd0;
          end else begin
            rx_index <= rx_index + 13'd1;
          end
        end
        RX_BODY: begin
          if (body_last) begin
            rx_stage <= RX_TAIL;
          end
          rx_index <= rx_index + 13'd1;
        end
        default: begin
          rx_stage <= RX_HEADER;
          rx_index <= 13'd0;
          rx_slot <= ~rx_slot;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (decode) begin
      rx_words <= arriving_words;
      body_groups[rx_slot] <= arriving_body_groups;
      total_groups[rx_slot] <= arriving_total_groups;
      gcmp[rx_slot] <= arriving_gcmp;
      wide[rx_slot] <= (arriving.suite == SUITE_CCMP256) || (arriving.suite == SUITE_GCMP256);
      short_mic[rx_slot] <= arriving_short;
      parser_decrypt[rx_slot] <= arriving_decrypt;
    end
    if (take_word && rx_stage == RX_TAIL) begin
      tail_status[rx_slot] <= capture.data[3:0];
    end
  end

  // Header words, one clock gate a word
  for (genvar s = 0; s < 2; s++) begin : g_header_slot
    for (genvar w = 0; w < 16; w++) begin : g_header_word
      logic gated_clk;

      rra_clock_gate u_gate (
        .clk(clk),
        .enable(take_word && rx_stage == RX_HEADER && rx_index[3:0] == 4'(w) && rx_slot == 1'(s)),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      logic [31:0] value;

      always_ff @(posedge gated_clk) begin
        value <= capture.data;
      end

      assign header_word[s][w] = value;
    end
  end

  // Body words into the FIFO
  assign fifo_write = take_word & (rx_stage == RX_BODY);
  assign fifo_position = rx_index[1:0];
  assign fifo_close = (rx_index[1:0] == 2'd3) | body_last;
  assign fifo_data = capture.data;

  // Readiness for the next clk_d4 cycle, decided in phase 3 from the
  // position of the word that would follow a transfer at this edge
  logic transfer;
  logic [1:0] next_stage;
  logic [12:0] next_index;
  logic next_slot;
  logic [3:0] free_after;

  assign transfer = word_valid & word_ready;

  always_comb begin
    next_stage = rx_stage;
    next_index = rx_index;
    next_slot = rx_slot;
    if (transfer) begin
      case (rx_stage)
        RX_HEADER: begin
          if (rx_index[3:0] == 4'd15) begin
            next_stage = (rx_words == 13'd0) ? RX_TAIL : RX_BODY;
            next_index = 13'd0;
          end else begin
            next_index = rx_index + 13'd1;
          end
        end
        RX_BODY: begin
          next_stage = body_last ? RX_TAIL : RX_BODY;
          next_index = rx_index + 13'd1;
        end
        default: begin
          next_stage = RX_HEADER;
          next_index = 13'd0;
          next_slot = ~rx_slot;
        end
      endcase
    end
  end

  assign free_after = fifo_free - 4'(transfer && rx_stage == RX_BODY && rx_index[1:0] == 2'd0);

  always_comb begin
    ready_next = 1'b1;
    if (next_stage == RX_HEADER && next_index[3:0] == 4'd0) begin
      ready_next = ~active[next_slot];
    end else if (next_stage == RX_BODY && next_index[1:0] == 2'd0) begin
      ready_next = free_after != 4'd0;
    end
  end

  // ---------------------------------------------------------------------
  // Key fetch
  // ---------------------------------------------------------------------

  logic key_pending;
  logic key_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      key_pending <= 1'b0;
    end else begin
      key_pending <= key_read;
    end
    if (key_read) begin
      key_slot <= rx_slot;
    end
  end

  assign key_load[0] = key_pending & ~key_slot;
  assign key_load[1] = key_pending & key_slot;

  // ---------------------------------------------------------------------
  // Block issue for the slot on its turn
  // ---------------------------------------------------------------------

  logic s;
  logic [3:0] last_round;
  logic boundary;
  logic completing;
  logic ctr_complete;
  logic header_go;
  logic aad_first_go;
  logic aad_second_go;
  logic payload_go;
  logic chain_go;
  logic cbc_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= 1'b0;
    end else begin
      turn <= ~turn;
    end
  end

  // Block boundary of the next cycle's slot, decided one cycle ahead
  // because its round counter only moves on its own turn
  logic upcoming_idle;
  logic upcoming_completing;
  logic upcoming_chain;
  logic upcoming_cbc_free;

  assign s = turn;
  assign last_round = wide[~s] ? 4'd14 : 4'd10;

  always_ff @(posedge clk) begin
    if (reset) begin
      upcoming_idle <= 1'b1;
      upcoming_completing <= 1'b0;
      upcoming_chain <= 1'b0;
      upcoming_cbc_free <= 1'b1;
    end else begin
      upcoming_idle <= round[~s] == 4'd0;
      upcoming_completing <= round[~s] == last_round;
      upcoming_chain <= (round[~s] == last_round) & ctr_busy[~s] & ctr_payload[~s] & ~gcmp[~s];
      upcoming_cbc_free <= ~cbc_busy[~s] | (round[~s] == last_round);
    end
  end

  assign completing = upcoming_completing;
  assign boundary = upcoming_idle | upcoming_completing;
  assign ctr_complete = completing & ctr_busy[s];
  assign cbc_complete = completing & cbc_busy[s];
  assign cbc_free = upcoming_cbc_free;

  // Payload sequencer state, used below
  localparam logic [1:0] PAY_START = 2'd0;
  localparam logic [1:0] PAY_GROUPS = 2'd1;
  localparam logic [1:0] PAY_END = 2'd2;

  logic pay_slot;
  logic [1:0] pay_state;
  logic [10:0] popped;
  logic credit;
  logic pay_body;

  assign pay_body = popped < body_groups[pay_slot];

  // The slot terms of the issue decisions are also taken one cycle ahead.
  // Each of them either holds until the slot's turn or only becomes true
  // later, so a term taken early can only delay an issue.
  logic upcoming_header;
  logic upcoming_aad_first;
  logic upcoming_aad_second;
  logic upcoming_payload;

  always_ff @(posedge clk) begin
    if (reset) begin
      upcoming_header <= 1'b0;
      upcoming_aad_first <= 1'b0;
      upcoming_aad_second <= 1'b0;
      upcoming_payload <= 1'b0;
    end else begin
      upcoming_header <= active[~s] & desc_done[~s] & decrypt[~s] & (header_step[~s] == 2'd0) & (header_count[~s] >= 5'd8);
      upcoming_aad_first <= ~gcmp[~s] & (header_step[~s] == 2'd1) & (header_count[~s] >= 5'd12);
      upcoming_aad_second <= ~gcmp[~s] & (header_step[~s] == 2'd2) & (header_count[~s] == 5'd16);
      upcoming_payload <= decrypt[~s] & header_done[~s];
    end
  end

  assign header_go = boundary & upcoming_header;
  assign aad_first_go = boundary & cbc_free & upcoming_aad_first;
  assign aad_second_go = boundary & cbc_free & upcoming_aad_second;
  assign payload_go = boundary & upcoming_payload & (pay_slot == s) & (pay_state == PAY_GROUPS) & pay_body
                      & aes_available & credit;
  assign chain_go = upcoming_chain;

  assign ctr_load = header_go | payload_go;
  assign cbc_load = header_go | aad_first_go | aad_second_go | chain_go;
  assign cbc_restart = header_go;
  assign chain_plaintext = chain_go;
  assign load_now = ctr_load | cbc_load;
  assign round_now = round[s];
  assign mask_capture = ctr_complete & ~ctr_payload[s];

  // Counter blocks: CCMP A(i) and GCMP J0 + i
  logic [15:0] counter;
  logic [13:0] body_length;
  logic [4:0] aad_length;

  assign counter = header_go ? {15'd0, gcmp[s]} : (gcmp[s] ? 16'(popped) + 16'd2 : 16'(popped) + 16'd1);
  assign body_length = desc[s].body_len;
  assign aad_length = desc[s].aad_len;

  always_comb begin
    if (gcmp[s]) begin
      counter_block = {counter[7:0], counter[15:8], 16'd0, nonce[s][95:0]};
    end else begin
      counter_block = {counter[7:0], counter[15:8], nonce[s], 8'h01};
    end
  end

  // CCM header blocks: B0, then the AAD with its 2-byte length in front
  always_comb begin
    if (aad_first_go) begin
      header_block = {aad[s][111:0], 3'd0, aad_length, 8'h00};
    end else if (aad_second_go) begin
      header_block = aad[s][239:112];
    end else if (gcmp[s]) begin
      header_block = 128'd0;
    end else begin
      header_block = {body_length[7:0], 2'd0, body_length[13:8], nonce[s], short_mic[s] ? 8'h59 : 8'h79};
    end
  end

  // Round counters and engine occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      round[0] <= 4'd0;
      round[1] <= 4'd0;
      ctr_busy <= 2'b00;
      cbc_busy <= 2'b00;
    end else if (boundary) begin
      round[s] <= load_now ? 4'd1 : 4'd0;
      ctr_busy[s] <= ctr_load;
      cbc_busy[s] <= cbc_load;
    end else begin
      round[s] <= round[s] + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (boundary) begin
      ctr_payload[s] <= payload_go;
      ctr_last[s] <= popped == body_groups[s] - 11'd1;
      cbc_last[s] <= chain_go & ctr_last[s];
    end
    if (payload_go) begin
      ctr_entry[s] <= allocate_pointer;
    end
  end

  // Header progress and MAC completion
  always_ff @(posedge clk) begin
    if (reset) begin
      header_step[0] <= 2'd0;
      header_step[1] <= 2'd0;
      header_done <= 2'b00;
      mac_done <= 2'b00;
    end else begin
      if (claim) begin
        header_step[rx_slot] <= 2'd0;
        header_done[rx_slot] <= 1'b0;
        mac_done[rx_slot] <= 1'b0;
      end
      if (header_go) begin
        header_step[s] <= gcmp[s] ? 2'd3 : 2'd1;
      end
      if (aad_first_go) begin
        header_step[s] <= 2'd2;
      end
      if (aad_second_go) begin
        header_step[s] <= 2'd3;
      end
      if (cbc_complete && header_step[s] == 2'd3 && !header_done[s]) begin
        header_done[s] <= 1'b1;
        if (body_groups[s] == 11'd0) begin
          mac_done[s] <= 1'b1;
        end
      end
      if (cbc_complete && cbc_last[s]) begin
        mac_done[s] <= 1'b1;
      end
    end
  end

  chain_meets_free_engine : assert property (@(posedge clk) disable iff (reset) chain_go |-> cbc_free);

  // ---------------------------------------------------------------------
  // Payload sequencer: takes the pay slot's groups from the FIFO in order
  // ---------------------------------------------------------------------

  logic pass_go;
  logic skip_go;
  logic start_go;
  logic end_go;
  logic ctr_write;
  logic [10:0] group_index;
  logic [15:0] group_bytes;
  logic [13:0] pay_length;

  assign ctr_write = ctr_complete & ctr_payload[s];
  assign pay_length = desc[pay_slot].body_len;
  assign group_index = popped;

  always_comb begin
    if (group_index < 11'(pay_length[13:4])) begin
      group_bytes = 16'hffff;
    end else if (group_index == 11'(pay_length[13:4])) begin
      group_bytes = (16'd1 << pay_length[3:0]) - 16'd1;
    end else begin
      group_bytes = 16'd0;
    end
  end

  assign start_go = (pay_state == PAY_START) & active[pay_slot] & ~pay_done[pay_slot] & desc_done[pay_slot];
  assign end_go = pay_state == PAY_END;
  // The AES reader uses the FIFO read port on the pay slot's turn, and the
  // GHASH reader on the other turn
  assign pass_go = (pay_state == PAY_GROUPS) & (turn == pay_slot) & ~decrypt[pay_slot] & pay_body & aes_available & credit
                   & ~ctr_write;
  assign skip_go = (pay_state == PAY_GROUPS) & (turn == pay_slot) & ~pay_body & (popped != total_groups[pay_slot])
                   & aes_available;

  assign aes_read = payload_go | pass_go | skip_go;
  assign text_load = payload_go;
  assign text_bytes = group_bytes;

  always_ff @(posedge clk) begin
    if (reset) begin
      pay_slot <= 1'b0;
      pay_state <= PAY_START;
      pay_done <= 2'b00;
    end else begin
      if (claim) begin
        pay_done[rx_slot] <= 1'b0;
      end
      case (pay_state)
        PAY_START: begin
          if (start_go) begin
            pay_state <= PAY_GROUPS;
          end
        end
        PAY_GROUPS: begin
          if (popped == total_groups[pay_slot]) begin
            pay_state <= PAY_END;
          end
        end
        default: begin
          if (end_go) begin
            pay_state <= PAY_START;
            pay_done[pay_slot] <= 1'b1;
            pay_slot <= ~pay_slot;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_go) begin
      popped <= 11'd0;
    end else if (aes_read) begin
      popped <= popped + 11'd1;
    end
  end

  // MIC bytes: byte m of the MIC is byte (o + m) mod 16 of group a or a + 1,
  // where the body length is 16a + o
  logic [127:0] aes_data;
  logic [255:0] doubled;
  logic [127:0] rotated;
  logic [10:0] mic_group;

  assign aes_data = read_data;
  assign doubled = {aes_data, aes_data} >> {pay_length[3:0], 3'd0};
  assign rotated = doubled[127:0];
  assign mic_group = 11'(pay_length[13:4]);

  always_ff @(posedge clk) begin
    if (aes_read) begin
      for (int m = 0; m < 16; m++) begin
        if (5'(m) + 5'(pay_length[3:0]) < 5'd16) begin
          if (group_index == mic_group) begin
            mic[pay_slot][8*m +: 8] <= rotated[8*m +: 8];
          end
        end else begin
          if (group_index == mic_group + 11'd1) begin
            mic[pay_slot][8*m +: 8] <= rotated[8*m +: 8];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // GHASH sequencer: follows the word stream, one frame at a time
  // ---------------------------------------------------------------------

  localparam logic [2:0] HASH_WAIT = 3'd0;
  localparam logic [2:0] HASH_AAD_FIRST = 3'd1;
  localparam logic [2:0] HASH_AAD_SECOND = 3'd2;
  localparam logic [2:0] HASH_GROUPS = 3'd3;
  localparam logic [2:0] HASH_LENGTH = 3'd4;
  localparam logic [2:0] HASH_FINISH = 3'd5;

  logic [2:0] hash_step;
  logic hash_mode;
  logic [10:0] hashed;
  logic [13:0] hash_length;
  logic [15:0] hash_bytes;
  logic [127:0] hash_mask;
  logic hash_body;
  logic hash_group_go;
  logic hash_skip_go;
  logic [16:0] length_bits;
  logic [7:0] aad_bits;

  assign hash_length = desc[hash_slot].body_len;
  assign hash_body = hashed < body_groups[hash_slot];

  always_comb begin
    if (hashed < 11'(hash_length[13:4])) begin
      hash_bytes = 16'hffff;
    end else begin
      hash_bytes = (16'd1 << hash_length[3:0]) - 16'd1;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_hash_mask
    assign hash_mask[8*i +: 8] = {8{hash_bytes[i]}};
  end

  assign length_bits = {hash_length, 3'd0};
  assign aad_bits = {desc[hash_slot].aad_len, 3'd0};

  assign hash_group_go = (hash_step == HASH_GROUPS) & hash_mode & hash_body & hash_available & ~hash_busy & (turn != pay_slot);
  assign hash_skip_go = (hash_step == HASH_GROUPS) & ~(hash_mode & hash_body) & (hashed != total_groups[hash_slot]) & hash_available;
  assign hash_read = hash_group_go | hash_skip_go;
  assign hash_select = hash_group_go;

  always_comb begin
    hash_start = 1'b0;
    hash_block = read_data & hash_mask;
    case (hash_step)
      HASH_AAD_FIRST: begin
        hash_start = header_done[hash_slot] & (header_count[hash_slot] >= 5'd12) & ~hash_busy;
        hash_block = aad[hash_slot][127:0];
      end
      HASH_AAD_SECOND: begin
        hash_start = (header_count[hash_slot] == 5'd16) & ~hash_busy;
        hash_block = aad[hash_slot][255:128];
      end
      HASH_GROUPS: begin
        hash_start = hash_group_go;
      end
      HASH_LENGTH: begin
        hash_start = ~hash_busy;
        hash_block = {length_bits[7:0], length_bits[15:8], 7'd0, length_bits[16], 40'd0, aad_bits, 56'd0};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hash_step <= HASH_WAIT;
      hash_slot <= 1'b0;
      hash_done <= 2'b00;
    end else begin
      if (claim) begin
        hash_done[rx_slot] <= 1'b0;
      end
      case (hash_step)
        HASH_WAIT: begin
          if (active[hash_slot] && !hash_done[hash_slot] && desc_done[hash_slot]) begin
            hash_mode <= decrypt[hash_slot] & gcmp[hash_slot];
            hash_step <= (decrypt[hash_slot] && gcmp[hash_slot]) ? HASH_AAD_FIRST : HASH_GROUPS;
          end
          hashed <= 11'd0;
        end
        HASH_AAD_FIRST: begin
          if (hash_start) begin
            hash_step <= HASH_AAD_SECOND;
          end
        end
        HASH_AAD_SECOND: begin
          if (hash_start) begin
            hash_step <= HASH_GROUPS;
          end
        end
        HASH_GROUPS: begin
          if (hash_read) begin
            hashed <= hashed + 11'd1;
          end
          if (hashed == total_groups[hash_slot]) begin
            hash_step <= hash_mode ? HASH_LENGTH : HASH_FINISH;
          end
        end
        HASH_LENGTH: begin
          if (hash_start) begin
            hash_step <= HASH_FINISH;
          end
        end
        default: begin
          if (!hash_busy) begin
            hash_done[hash_slot] <= 1'b1;
            hash_slot <= ~hash_slot;
            hash_step <= HASH_WAIT;
          end
        end
      endcase
    end
  end

  assign hash_clear[0] = claim & ~rx_slot;
  assign hash_clear[1] = claim & rx_slot;

  // ---------------------------------------------------------------------
  // Slot claim, key decision, tail and verdict
  // ---------------------------------------------------------------------

  logic [1:0] release_slot;
  logic [1:0] verdict_go;
  logic [3:0] verdict_next [2];

  for (genvar v = 0; v < 2; v++) begin : g_verdict
    logic [127:0] difference;
    logic match;
    logic mac_ready;

    assign difference = (gcmp[v] ? hash[v] : chain[v]) ^ tag_mask[v] ^ mic[v];
    assign match = short_mic[v] ? (difference[63:0] == 64'd0) : (difference == 128'd0);
    assign mac_ready = ~decrypt[v] | (gcmp[v] ? hash_done[v] : mac_done[v]);
    assign verdict_go[v] = active[v] & ~verdict_valid[v] & pay_done[v] & tail_seen[v] & mac_ready;

    always_comb begin
      if (tail_status[v] != STATUS_DECRYPTED) begin
        verdict_next[v] = tail_status[v];
      end else if (!decrypt[v]) begin
        verdict_next[v] = parser_decrypt[v] ? STATUS_NO_KEY : tail_status[v];
      end else begin
        verdict_next[v] = match ? STATUS_DECRYPTED : STATUS_MIC_FAIL;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 2'b00;
      desc_done <= 2'b00;
      decrypt <= 2'b00;
      tail_seen <= 2'b00;
      verdict_valid <= 2'b00;
      header_count[0] <= 5'd0;
      header_count[1] <= 5'd0;
    end else begin
      for (int v = 0; v < 2; v++) begin
        if (release_slot[v]) begin
          active[v] <= 1'b0;
        end
        if (verdict_go[v]) begin
          verdict_valid[v] <= 1'b1;
        end
      end

      if (take_word && rx_stage == RX_HEADER) begin
        header_count[rx_slot] <= 5'(rx_index[3:0]) + 5'd1;
      end

      if (claim) begin
        active[rx_slot] <= 1'b1;
        desc_done[rx_slot] <= 1'b0;
        decrypt[rx_slot] <= 1'b0;
        tail_seen[rx_slot] <= 1'b0;
        verdict_valid[rx_slot] <= 1'b0;
      end

      if (decode && !key_read) begin
        desc_done[rx_slot] <= 1'b1;
      end

      if (key_pending) begin
        desc_done[key_slot] <= 1'b1;
        decrypt[key_slot] <= key_found;
      end

      if (take_word && rx_stage == RX_TAIL) begin
        tail_seen[rx_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      if (verdict_go[v]) begin
        verdict[v] <= verdict_next[v];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Output queue of body blocks, allocated in frame order
  // ---------------------------------------------------------------------

  logic allocate;
  logic [127:0] pass_block;
  logic [127:0] data_value;
  logic [1:0] data_pointer;
  logic data_write;
  logic head_pop;

  assign credit = entries != 3'd4;
  assign allocate = payload_go | pass_go;

  for (genvar i = 0; i < 16; i++) begin : g_pass_mask
    assign pass_block[8*i +: 8] = aes_data[8*i +: 8] & {8{group_bytes[i]}};
  end

  assign data_write = ctr_write | pass_go;
  assign data_pointer = ctr_write ? ctr_entry[s] : allocate_pointer;
  assign data_value = ctr_write ? plaintext : pass_block;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic gated_clk;
    logic [127:0] value;

    rra_clock_gate u_gate (
      .clk(clk),
      .enable(data_write && data_pointer == 2'(e)),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= data_value;
    end

    assign entry_data[e] = value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_pointer <= 2'd0;
      head_pointer <= 2'd0;
      entries <= 3'd0;
      entry_ready <= 4'd0;
    end else begin
      if (allocate) begin
        allocate_pointer <= allocate_pointer + 2'd1;
      end
      if (data_write) begin
        entry_ready[data_pointer] <= 1'b1;
      end
      if (head_pop) begin
        entry_ready[head_pointer] <= 1'b0;
        head_pointer <= head_pointer + 2'd1;
      end
      entries <= entries + 3'(allocate) - 3'(head_pop);
    end
  end

  // ---------------------------------------------------------------------
  // Block crossing to clk_d2
  // ---------------------------------------------------------------------

  // Every frame leaves as START, its body blocks from the queue, and END
  // once its verdict is known. The output slot follows the frame order.
  localparam logic [1:0] OUT_START = 2'd0;
  localparam logic [1:0] OUT_BODY = 2'd1;
  localparam logic [1:0] OUT_END = 2'd2;

  logic out_slot;
  logic [1:0] out_state;
  logic [10:0] sent;
  logic out_ready;
  logic crossing;
  logic send;
  logic last_body;

  always_comb begin
    case (out_state)
      OUT_START: out_ready = active[out_slot] & desc_done[out_slot];
      OUT_BODY: out_ready = entry_ready[head_pointer];
      default: out_ready = verdict_valid[out_slot];
    endcase
  end

  // block_valid and block load only at the end of phase 1 or 3, which are
  // clk_d2 edges, so they hold for a whole clk_d2 cycle and the constraints
  // give them a two-cycle multicycle path. The buffer's block_ready is used
  // only in phase 1 or 3. It has no exception and is timed at one clk_core
  // cycle from its clk_d2 register.
  assign crossing = phase[0] & (~block_valid | block_ready);
  assign send = crossing & out_ready;
  assign head_pop = send & (out_state == OUT_BODY);
  assign last_body = sent == body_groups[out_slot] - 11'd1;
  assign release_slot[0] = send & (out_state == OUT_END) & ~out_slot;
  assign release_slot[1] = send & (out_state == OUT_END) & out_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_valid <= 1'b0;
      out_slot <= 1'b0;
      out_state <= OUT_START;
    end else begin
      if (crossing) begin
        block_valid <= out_ready;
      end
      if (send) begin
        case (out_state)
          OUT_START: out_state <= (body_groups[out_slot] == 11'd0) ? OUT_END : OUT_BODY;
          OUT_BODY: out_state <= last_body ? OUT_END : OUT_BODY;
          default: begin
            out_state <= OUT_START;
            out_slot <= ~out_slot;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      sent <= (out_state == OUT_START) ? 11'd0 : sent + 11'd1;
      case (out_state)
        OUT_START: block <= '{kind: BLOCK_START, data: {15'd0, desc[out_slot]}};
        OUT_BODY: block <= '{kind: BLOCK_BODY, data: entry_data[head_pointer]};
        default: block <= '{kind: BLOCK_END, data: {124'd0, verdict[out_slot]}};
      endcase
    end
  end

  block_on_d2_edge : assert property (@(posedge clk) disable iff (reset) (phase[0] == 1'b0) |=> ($stable(block_valid) && $stable(block)));

endmodule
