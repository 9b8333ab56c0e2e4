// Frame parser. It takes the receive descriptor and the MAC and security
// headers of each MPDU into the header store, looks the station up while the
// header streams in, and then sends the cipher sixteen words of descriptor,
// nonce and AAD followed by the body, realigned to the body's first byte, and
// one tail word with the final status. The input is stalled only while the
// sixteen header words go out, so back-to-back MPDUs keep the input rate.

module rra_parser
  import rra_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,

  // Words from the input port
  input logic word_valid,
  output logic word_ready,
  input logic [31:0] word_data,
  input logic [3:0] word_keep,
  input logic word_last,
  input logic word_user,

  // Station commands from the register bank
  input logic station_request,
  input logic [1:0] station_op,
  input logic [STATION_BITS-1:0] station_index,
  input logic [127:0] station_data,
  output logic station_acknowledge,
  output logic [STATION_BITS:0] station_result,

  // Quasi-static configuration from the register bank
  input logic [47:0] ap_mld_address,

  // Words to the cipher
  output logic cipher_valid,
  input logic cipher_ready,
  output word_t cipher_word
);

  typedef enum logic [2:0] {
    DESCRIPTOR,
    HEADER,
    LOOKUP,
    PREFIX,
    BODY,
    DRAIN
  } state_t;

  state_t state;

  // Input word, bytes outside keep cleared
  logic [31:0] byte_mask;
  logic [31:0] input_masked;
  logic [2:0] input_bytes;

  assign byte_mask = {{8{word_keep[3]}}, {8{word_keep[2]}}, {8{word_keep[1]}}, {8{word_keep[0]}}};
  assign input_masked = word_data & byte_mask;
  assign input_bytes = 3'(word_keep[0]) + 3'(word_keep[1]) + 3'(word_keep[2]) + 3'(word_keep[3]);

  // Output register
  logic output_free;

  assign output_free = ~cipher_valid | cipher_ready;

  // Frame bookkeeping
  logic [13:0] length;
  logic ended;
  logic [12:0] word_count;
  logic length_error;
  logic fcs_error;
  logic pop;
  logic [14:0] delivered;

  assign pop = word_valid & word_ready;
  assign delivered = {word_count, 2'b00} + 15'(input_bytes);

  // Header store
  logic header_step;
  logic [3:0] header_index;
  logic [3:0] header_last;
  logic [31:0] header_word;
  logic [15:0] frame_control;
  logic data_frame;
  logic secured;
  logic qos;
  logic [5:0] header_length;
  logic [5:0] body_offset;
  logic [47:0] address1;
  logic [47:0] address2;
  logic direction;
  logic group;
  logic [3:0] tid;
  logic amsdu;
  logic more_fragments;
  logic [3:0] fragment;
  logic [11:0] sequence_number;
  logic ext_iv;
  logic [1:0] key_id;
  logic [47:0] pn;
  logic [4:0] aad_length;
  logic [127:0] ccmp_nonce;
  logic [127:0] gcmp_nonce;
  logic [255:0] aad;

  assign header_word = ended ? 32'd0 : input_masked;

  // Header bytes beyond the descriptor length read as zero, as if the MPDU
  // ended there
  logic [31:0] header_stored;
  logic [3:0] header_keep;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      header_keep[k] = (length > 14'({header_index, 2'b00}) + 14'(k));
    end
  end

  assign header_stored = header_word & {{8{header_keep[3]}}, {8{header_keep[2]}}, {8{header_keep[1]}}, {8{header_keep[0]}}};

  // Multi-link substitution inputs, from the lookup
  logic lookup_hit;
  logic lookup_multi_link;
  logic [47:0] lookup_mld_address;
  logic multi_link;
  logic [47:0] ap_mld;

  assign multi_link = lookup_hit & lookup_multi_link & ~group;

  rra_parser_header u_header (
    .clk(clk),
    .scan_en(scan_en),
    .store(header_step),
    .store_index(header_index),
    .store_data(header_stored),
    .multi_link(multi_link),
    .station_mld(lookup_mld_address),
    .ap_mld(ap_mld),
    .frame_control(frame_control),
    .data_frame(data_frame),
    .secured(secured),
    .qos(qos),
    .header_length(header_length),
    .body_offset(body_offset),
    .address1(address1),
    .address2(address2),
    .direction(direction),
    .group(group),
    .tid(tid),
    .amsdu(amsdu),
    .more_fragments(more_fragments),
    .fragment(fragment),
    .sequence_number(sequence_number),
    .ext_iv(ext_iv),
    .key_id(key_id),
    .pn(pn),
    .aad_length(aad_length),
    .ccmp_nonce(ccmp_nonce),
    .gcmp_nonce(gcmp_nonce),
    .aad(aad)
  );

  // The last header word holds the byte before the body. Word 0 is never
  // the last, so its layout is known in time.
  assign header_last = 4'((body_offset - 6'd1) >> 2);

  // Station lookup
  logic lookup_start;
  logic [47:0] lookup_address;
  logic lookup_started;
  logic lookup_busy;
  logic lookup_done;
  logic [STATION_BITS-1:0] lookup_station;
  logic [KEY_BITS-1:0] lookup_key_index;
  logic [2:0] lookup_suite;
  logic lookup_key_generation;
  logic [KEY_BITS-1:0] lookup_group_key_base;
  logic [2:0] lookup_group_suite;
  logic memory_enable;
  logic memory_write;
  logic [STATION_BITS:0] memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;

  rra_station_table u_table (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .lookup_start(lookup_start),
    .lookup_address(lookup_address),
    .lookup_busy(lookup_busy),
    .lookup_hit(lookup_hit),
    .lookup_station(lookup_station),
    .lookup_key_index(lookup_key_index),
    .lookup_suite(lookup_suite),
    .lookup_key_generation(lookup_key_generation),
    .lookup_multi_link(lookup_multi_link),
    .lookup_mld_address(lookup_mld_address),
    .lookup_group_key_base(lookup_group_key_base),
    .lookup_group_suite(lookup_group_suite),
    .station_request(station_request),
    .station_op(station_op),
    .station_index(station_index),
    .station_data(station_data),
    .station_acknowledge(station_acknowledge),
    .station_result(station_result),
    .memory_enable(memory_enable),
    .memory_write(memory_write),
    .memory_address(memory_address),
    .memory_write_data(memory_write_data),
    .memory_read_data(memory_read_data)
  );

  rra_sram_128x64 u_stations (
    .clk(clk),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(memory_write_data),
    .read_data(memory_read_data)
  );

  assign lookup_done = lookup_started & ~lookup_busy & ~lookup_start;

  // The lookup starts as word 3 arrives, taking bytes 12 to 15 of address 2
  // straight from the input to save a cycle of stall per frame. A group frame
  // is looked up by its transmitter.
  assign lookup_start = header_step & (header_index == 4'd3);
  assign lookup_address = (direction & ~group) ? address1 : {header_stored, address2[15:0]};

  // AP MLD address, taken once a frame
  // The register bank writes it on clk_d2 and software changes it only
  // between traffic, so a copy taken at the lookup keeps one frame's nonce
  // and AAD consistent and ends the crossing at a flop.
  logic ap_mld_clk;

  rra_clock_gate u_ap_mld_gate (
    .clk(clk),
    .enable(lookup_start),
    .test_enable(scan_en),
    .gated_clk(ap_mld_clk)
  );

  always_ff @(posedge ap_mld_clk) begin
    ap_mld <= ap_mld_address;
  end

  // Key and suite: pairwise, or the group key that the key ID selects
  logic [KEY_BITS-1:0] key_index;
  logic [2:0] suite;

  assign key_index = group ? lookup_group_key_base + KEY_BITS'(key_id) : lookup_key_index;
  assign suite = group ? lookup_group_suite : lookup_suite;

  // Verdict before the body
  logic suite_known;
  logic [4:0] mic_length;
  logic [3:0] verdict;
  logic [13:0] body_bytes;
  logic [13:0] body_length;
  logic to_decrypt;
  frame_t frame;

  assign suite_known = (suite >= SUITE_CCMP128) & (suite <= SUITE_GCMP256);
  assign mic_length = (suite == SUITE_CCMP128) ? 5'd8 : 5'd16;

  always_comb begin
    if (secured) begin
      if ((length < 14'(body_offset)) | ~ext_iv) begin
        verdict = STATUS_FORMAT_ERROR;
      end else if (~lookup_hit) begin
        verdict = STATUS_NO_STATION;
      end else if (~suite_known) begin
        verdict = STATUS_NO_KEY;
      end else if (length < 14'(body_offset) + 14'(mic_length)) begin
        verdict = STATUS_FORMAT_ERROR;
      end else begin
        verdict = STATUS_DECRYPTED;
      end
    end else if (length < 14'(body_offset)) begin
      verdict = STATUS_FORMAT_ERROR;
    end else begin
      verdict = STATUS_CLEAR;
    end
  end

  assign to_decrypt = (verdict == STATUS_DECRYPTED);
  assign body_bytes = (verdict == STATUS_FORMAT_ERROR) ? 14'd0 : length - 14'(body_offset);
  assign body_length = to_decrypt ? body_bytes - 14'(mic_length) : body_bytes;

  always_comb begin
    frame = '0;
    frame.status = verdict;
    frame.aad_len = to_decrypt ? aad_length : 5'd0;
    frame.pn = secured ? pn : 48'd0;
    frame.key_index = (secured & lookup_hit) ? key_index : '0;
    frame.suite = (secured & lookup_hit) ? suite : SUITE_NONE;
    frame.key_generation = lookup_hit & ~group & lookup_key_generation;
    frame.body_len = body_length;
    frame.amsdu = amsdu;
    frame.more_frag = more_fragments;
    frame.fn = fragment;
    frame.sn = sequence_number;
    frame.group = group;
    frame.qos = qos;
    frame.tid = tid;
    frame.direction = direction;
    frame.station_valid = lookup_hit;
    frame.station = lookup_hit ? lookup_station : '0;
  end

  // Prefix words: descriptor, nonce, AAD
  logic [3:0] prefix_index;
  logic [127:0] descriptor_block;
  logic [127:0] nonce_block;
  logic [255:0] aad_block;
  word_t prefix_word;

  assign descriptor_block = 128'(frame);
  assign nonce_block = ~to_decrypt ? 128'd0 : (suite >= SUITE_GCMP128) ? gcmp_nonce : ccmp_nonce;
  assign aad_block = to_decrypt ? aad : 256'd0;

  always_comb begin
    prefix_word.keep = 4'hF;
    if (prefix_index < 4'd4) begin
      prefix_word.kind = WORD_DESC;
      prefix_word.data = descriptor_block[32 * prefix_index[1:0] +: 32];
    end else if (prefix_index < 4'd8) begin
      prefix_word.kind = WORD_NONCE;
      prefix_word.data = nonce_block[32 * prefix_index[1:0] +: 32];
    end else begin
      prefix_word.kind = WORD_AAD;
      prefix_word.data = aad_block[32 * prefix_index[2:0] +: 32];
    end
  end

  // Body words
  // Bodies start on an even byte, so a word is either an input word or the
  // upper half of one input word and the lower half of the next.
  logic offset_half;
  logic [15:0] carry;
  logic [13:0] remaining;
  logic need_input;
  logic body_step;
  logic body_final;
  logic [31:0] body_source;
  logic [3:0] body_keep;
  logic [31:0] body_mask;
  word_t body_word;

  assign offset_half = body_offset[1];
  assign need_input = ~ended & (~offset_half | (remaining > 14'd2));
  assign body_step = (state == BODY) & output_free & (~need_input | word_valid);
  assign body_final = (remaining <= 14'd4);
  assign body_source = offset_half ? {header_word[15:0], carry} : header_word;

  always_comb begin
    case (remaining)
      14'd1: body_keep = 4'b0001;
      14'd2: body_keep = 4'b0011;
      14'd3: body_keep = 4'b0111;
      default: body_keep = 4'b1111;
    endcase
  end

  assign body_mask = {{8{body_keep[3]}}, {8{body_keep[2]}}, {8{body_keep[1]}}, {8{body_keep[0]}}};
  assign body_word = '{kind: WORD_BODY, keep: body_keep, data: body_source & body_mask};

  // Tail word, sent once the input reached the end of the MPDU
  logic tail_pending;
  logic [3:0] tail_status;
  logic finish;
  logic [3:0] final_status;
  logic last_length_error;
  logic last_fcs_error;

  // A frame whose delivered bytes do not cover its header, security header
  // and MIC is malformed, whatever its descriptor says.
  logic [14:0] delivered_total;
  logic [14:0] required;
  logic last_short;

  assign required = 15'(body_offset) + (to_decrypt ? 15'(mic_length) : 15'd0);
  assign last_short = (pop & word_last) ? (delivered < required) & ~(&word_count) : (delivered_total < required);

  // The end of the MPDU may arrive in this cycle
  assign last_length_error = (pop & word_last) ? (delivered != {1'b0, length}) | (&word_count) : length_error;
  assign last_fcs_error = (pop & word_last) ? word_user : fcs_error;

  always_comb begin
    if ((verdict == STATUS_FORMAT_ERROR) | last_short) begin
      final_status = STATUS_FORMAT_ERROR;
    end else if (last_length_error) begin
      final_status = STATUS_LENGTH_ERROR;
    end else if (last_fcs_error) begin
      final_status = STATUS_FCS_ERROR;
    end else begin
      final_status = verdict;
    end
  end

  // Input acceptance
  always_comb begin
    case (state)
      DESCRIPTOR: word_ready = 1'b1;
      HEADER: word_ready = ~ended;
      BODY: word_ready = output_free & need_input;
      DRAIN: word_ready = 1'b1;
      default: word_ready = 1'b0;
    endcase
  end

  assign header_step = (state == HEADER) & (ended | word_valid);

  // Frame sequence
  always_comb begin
    finish = 1'b0;
    if ((state == PREFIX) & output_free & (prefix_index == 4'd15) & (body_bytes == 14'd0) & ended) begin
      finish = 1'b1;
    end
    if (body_step & body_final & (ended | (pop & word_last))) begin
      finish = 1'b1;
    end
    if ((state == DRAIN) & pop & word_last) begin
      finish = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= DESCRIPTOR;
      ended <= 1'b0;
      lookup_started <= 1'b0;
      tail_pending <= 1'b0;
    end else begin
      if (lookup_start) begin
        lookup_started <= 1'b1;
      end

      case (state)
        DESCRIPTOR: begin
          if (pop) begin
            state <= HEADER;
            ended <= word_last;
            lookup_started <= 1'b0;
          end
        end
        HEADER: begin
          if (pop & word_last) begin
            ended <= 1'b1;
          end
          if (header_step & (header_index == header_last) & (header_index != 4'd0)) begin
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          if (lookup_done & ~tail_pending) begin
            state <= PREFIX;
          end
        end
        PREFIX: begin
          if (output_free & (prefix_index == 4'd15)) begin
            if (body_bytes != 14'd0) begin
              state <= BODY;
            end else if (ended) begin
              state <= DESCRIPTOR;
            end else begin
              state <= DRAIN;
            end
          end
        end
        BODY: begin
          if (pop & word_last) begin
            ended <= 1'b1;
          end
          if (body_step & body_final) begin
            if (ended | (pop & word_last)) begin
              state <= DESCRIPTOR;
            end else begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (pop & word_last) begin
            state <= DESCRIPTOR;
          end
        end
        default: begin
          state <= DESCRIPTOR;
        end
      endcase

      if (finish) begin
        tail_pending <= 1'b1;
      end else if (tail_pending & output_free) begin
        tail_pending <= 1'b0;
      end
    end
  end

  // Counters and captured fields, no reset needed
  always_ff @(posedge clk) begin
    if ((state == DESCRIPTOR) & pop) begin
      length <= word_data[13:0];
      word_count <= 13'd0;
      header_index <= 4'd0;
      length_error <= word_last & (word_data[13:0] != 14'd0);
      fcs_error <= word_last & word_user;
      delivered_total <= 15'd0;
    end else begin
      if (pop & ~(&word_count)) begin
        word_count <= word_count + 13'd1;
      end
      if (pop & word_last) begin
        length_error <= last_length_error;
        fcs_error <= word_user;
        delivered_total <= (&word_count) ? 15'h7FFF : delivered;
      end
    end

    if (header_step) begin
      header_index <= header_index + 4'd1;
      if (header_index == header_last) begin
        carry <= header_word[31:16];
      end
    end

    if ((state == PREFIX) & output_free) begin
      prefix_index <= prefix_index + 4'd1;
      remaining <= body_bytes;
    end else if (state == LOOKUP) begin
      prefix_index <= 4'd0;
    end

    if (body_step) begin
      remaining <= body_final ? 14'd0 : remaining - 14'd4;
      if (need_input) begin
        carry <= header_word[31:16];
      end else begin
        carry <= 16'd0;
      end
    end

    if (finish) begin
      tail_status <= final_status;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      cipher_valid <= 1'b0;
    end else if (output_free) begin
      cipher_valid <= (state == PREFIX) | body_step | tail_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (state == PREFIX) begin
        cipher_word <= prefix_word;
      end else if (body_step) begin
        cipher_word <= body_word;
      end else begin
        cipher_word <= '{kind: WORD_TAIL, keep: 4'hF, data: {28'd0, tail_status}};
      end
    end
  end

endmodule
