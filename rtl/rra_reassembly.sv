// Reassembler: walks released chunk chains and splits A-MSDUs
//
// A release record starts a walk from its head chunk, and every chunk's link
// entry gives the next one until the chunk marked last, so fragments joined
// by the reorder tracker read as one body. Body bytes pass through a 32-byte
// funnel that packs the chunks' partial words into 8-byte beats. A plain
// frame sends its status beat at once and then its bytes. An A-MSDU sends a
// status beat and the bytes of each subframe in turn, skipping the padding,
// and a discarded or finished record walks the rest of its chain without
// data, so that every chunk returns to the free list. A record from the
// release queue has no SN and TID, and its status beat waits for them in
// the head chunk's link entry.

module rra_reassembly
  import rra_pkg::*;
(
  input logic clk,
  input logic reset,

  // Release records from the reorder tracker
  input logic release_valid,
  output logic release_ready,
  input release_t released,
  input logic release_queued = 1'b0,

  // Chunk reads from the buffer manager
  output logic read_request_valid,
  input logic read_request_ready,
  output logic [CHUNK_BITS-1:0] read_request_chunk,
  output logic read_request_data,
  input logic read_valid,
  output logic read_ready,
  input logic [127:0] read_data,
  input logic read_first,
  input logic read_last,
  input logic [CHUNK_BITS-1:0] read_next,
  input logic [6:0] read_bytes,
  input logic read_end,
  input logic [15:0] read_tag = '0,

  // Beats to the output port
  output logic frame_valid,
  input logic frame_ready,
  output logic [63:0] frame_data,
  output logic [7:0] frame_keep,
  output logic frame_last,
  output logic frame_status,

  // No record in progress and no beat waiting
  output logic idle
);

  typedef enum logic [2:0] {
    IDLE,
    PLAIN,
    HEADER,
    SUBFRAME,
    PAD,
    DRAIN,
    TAG
  } state_t;

  state_t state;
  state_t state_next;

  // Output beat register
  logic out_free;
  logic emit;
  logic [63:0] emit_data;
  logic [7:0] emit_keep;
  logic emit_last;
  logic emit_status;

  assign out_free = !frame_valid || frame_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_valid <= 1'b0;
    end else if (emit) begin
      frame_valid <= 1'b1;
    end else if (frame_ready) begin
      frame_valid <= 1'b0;
    end
  end

  // The control bits are reset, since the output port copies them to its
  // pins while out_tvalid is low
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_keep <= '0;
      frame_last <= 1'b0;
      frame_status <= 1'b0;
    end else if (emit) begin
      frame_keep <= emit_keep;
      frame_last <= emit_last;
      frame_status <= emit_status;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      frame_data <= emit_data;
    end
  end

  // Release record
  frame_t new_frame;
  status_word_t new_status;
  logic new_split;
  logic accept;

  assign new_frame = released.stored.frame;
  assign new_split = !released.discard && new_frame.amsdu && (new_frame.status == STATUS_DECRYPTED || new_frame.status == STATUS_CLEAR);
  assign release_ready = state == IDLE && out_free;
  assign accept = release_valid && release_ready;

  always_comb begin
    new_status = '0;
    new_status.sn = new_frame.sn;
    new_status.tid = new_frame.tid;
    new_status.station = new_frame.station;
    new_status.station_valid = new_frame.station_valid;
    new_status.direction = new_frame.direction;
    new_status.amsdu = new_frame.amsdu;
    new_status.reassembled = released.reassembled;
    new_status.flushed = released.flushed;
    new_status.unordered = released.unordered;
    new_status.forced = released.forced;
    new_status.reordered = released.reordered;
    new_status.status = new_frame.status;
    if (!released.discard) begin
      new_status.length = new_frame.body_len;
    end
  end

  status_word_t base;
  logic [13:0] body_len;
  logic [13:0] body_left;
  logic [13:0] left;
  logic [5:0] subframe;

  // Chain walk
  logic funnel_clear;
  logic funnel_write;
  logic [3:0] funnel_take;
  logic [5:0] funnel_count;
  logic [63:0] window;

  logic walk_done;
  logic [6:0] chunk_left;
  logic beat_take;
  logic [6:0] beat_chunk_bytes;
  logic [4:0] beat_bytes;

  assign read_ready = state == IDLE || state == DRAIN || (state == TAG ? out_free : funnel_count <= 6'd16);
  assign beat_take = read_valid && read_ready;
  assign read_request_data = state != DRAIN;
  assign beat_chunk_bytes = read_first ? read_bytes : chunk_left;
  assign beat_bytes = beat_chunk_bytes > 7'd16 ? 5'd16 : 5'(beat_chunk_bytes);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_request_valid <= 1'b0;
      walk_done <= 1'b0;
    end else begin
      if (accept) begin
        read_request_valid <= 1'b1;
        walk_done <= 1'b0;
      end else if (beat_take && read_first && !read_end) begin
        read_request_valid <= 1'b1;
      end else if (read_request_ready) begin
        read_request_valid <= 1'b0;
      end
      if (beat_take && read_last && read_end) begin
        walk_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      read_request_chunk <= released.stored.head;
    end else if (beat_take && read_first) begin
      read_request_chunk <= read_next;
    end
    if (beat_take) begin
      chunk_left <= beat_chunk_bytes - 7'(beat_bytes);
    end
  end

  // Funnel
  assign funnel_clear = state == DRAIN || state == IDLE;
  assign funnel_write = beat_take && !funnel_clear;

  rra_reassembly_funnel u_funnel (
    .clk(clk),
    .reset(reset),
    .clear(funnel_clear),
    .write(funnel_write),
    .write_bytes(beat_bytes),
    .write_data(read_data),
    .take(funnel_take),
    .peek(state == HEADER),
    .count(funnel_count),
    .window(window)
  );

  // Byte steps
  logic [3:0] step;
  logic step_ready;
  logic [3:0] step_taken;
  logic [7:0] step_keep;
  logic [1:0] pad;
  logic header_here;
  logic header_early;
  logic [15:0] header_length;
  logic [16:0] subframe_length;
  logic malformed;

  assign step = left >= 14'd8 ? 4'd8 : 4'(left);
  assign step_ready = {2'b00, step} <= funnel_count || walk_done;
  assign step_taken = {2'b00, step} <= funnel_count ? step : 4'(funnel_count);
  assign step_keep = 8'((9'd1 << step) - 9'd1);
  assign pad = 2'(body_left - body_len);

  // The first subframe header is taken straight from the arriving bank word
  // when the funnel is empty, which saves a cycle of release latency.
  assign header_here = funnel_count >= 6'd14;
  assign header_early = funnel_count == 6'd0 && funnel_write && beat_bytes >= 5'd14;
  assign header_length = header_early ? {read_data[103:96], read_data[111:104]} : {window[39:32], window[47:40]};
  assign subframe_length = 17'd14 + 17'(header_length);
  assign malformed = subframe_length > 17'(body_left);

  // Status word of a queued record, with the SN and TID of its head chunk
  status_word_t tagged_status;
  logic tag_split;
  logic tag_last;

  always_comb begin
    tagged_status = base;
    tagged_status.sn = read_tag[11:0];
    tagged_status.tid = read_tag[15:12];
    tagged_status.length = tag_last ? 14'd0 : body_len;
  end

  // Subframe status words
  status_word_t subframe_status;
  status_word_t format_error_status;

  always_comb begin
    subframe_status = base;
    subframe_status.amsdu = 1'b1;
    subframe_status.subframe = subframe;
    subframe_status.length = subframe_length[13:0];
    format_error_status = subframe_status;
    format_error_status.status = STATUS_FORMAT_ERROR;
    format_error_status.length = 14'd0;
  end

  always_comb begin
    state_next = state;
    emit = 1'b0;
    emit_data = base;
    emit_keep = 8'hFF;
    emit_last = 1'b0;
    emit_status = 1'b1;
    funnel_take = 4'd0;
    case (state)
      IDLE: begin
        if (accept) begin
          emit_data = new_status;
          if (release_queued) begin
            state_next = TAG;
          end else if (new_split) begin
            state_next = HEADER;
          end else begin
            emit = 1'b1;
            emit_last = released.discard || new_frame.body_len == 14'd0;
            state_next = emit_last ? DRAIN : PLAIN;
          end
        end
      end
      PLAIN, SUBFRAME: begin
        for (int k = 0; k < 8; k++) begin
          emit_data[8*k +: 8] = step_keep[k] ? window[8*k +: 8] : 8'd0;
        end
        emit_keep = step_keep;
        emit_last = left <= 14'd8;
        emit_status = 1'b0;
        if (out_free && step_ready) begin
          emit = 1'b1;
          funnel_take = step_taken;
          if (emit_last) begin
            if (state == PLAIN || body_left == 14'(step)) begin
              state_next = DRAIN;
            end else begin
              state_next = PAD;
            end
          end
        end
      end
      TAG: begin
        emit_data = tagged_status;
        if (beat_take && read_first) begin
          if (tag_split) begin
            state_next = HEADER;
          end else begin
            emit = 1'b1;
            emit_last = tag_last;
            state_next = emit_last ? DRAIN : PLAIN;
          end
        end
      end
      PAD: begin
        if (body_left <= 14'(pad)) begin
          state_next = DRAIN;
        end else if ({4'd0, pad} <= funnel_count) begin
          funnel_take = 4'(pad);
          state_next = HEADER;
        end
      end
      HEADER: begin
        if (out_free) begin
          emit_data = subframe_status;
          if (body_left < 14'd14 || ((header_here || header_early) && malformed) || (!header_here && !header_early && walk_done)) begin
            emit = 1'b1;
            emit_data = format_error_status;
            emit_last = 1'b1;
            state_next = DRAIN;
          end else if (header_here || header_early) begin
            emit = 1'b1;
            state_next = SUBFRAME;
          end
        end
      end
      default: begin
        if (walk_done) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      base <= new_status;
      base.length <= 14'd0;
      tag_split <= new_split;
      tag_last <= released.discard || new_frame.body_len == 14'd0;
      body_len <= new_frame.body_len;
      body_left <= new_frame.body_len;
      left <= new_frame.body_len;
      subframe <= 6'd0;
    end
    if ((state == PLAIN || state == SUBFRAME) && emit) begin
      left <= left - 14'(step);
      body_left <= body_left - 14'(step);
    end
    if (state == PAD && state_next == HEADER) begin
      body_left <= body_left - 14'(pad);
    end
    if (state == HEADER && state_next == SUBFRAME) begin
      left <= subframe_length[13:0];
      subframe <= subframe + 6'd1;
    end
    if (state == TAG && beat_take) begin
      base.sn <= read_tag[11:0];
      base.tid <= read_tag[15:12];
    end
  end

  assign idle = state == IDLE && !frame_valid;

endmodule
