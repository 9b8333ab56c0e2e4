// Gmundena-RRA: 802.11 receive decrypt, reorder and reassembly for one link

module gmundena_rra
  import rra_pkg::*;
(
  // Clocks and control
  input logic clk_core,
  input logic ring_clk,
  input logic rst_n,
  input logic ring_rst_n,
  input logic div_sync,

  // Input stream, clk_d4
  input logic [31:0] in_tdata,
  input logic [3:0] in_tkeep,
  input logic in_tlast,
  input logic in_tuser,
  input logic in_tvalid,
  output logic in_tready,

  // Output stream, clk_d2
  output logic [63:0] out_tdata,
  output logic [7:0] out_tkeep,
  output logic out_tlast,
  output logic out_tuser,
  output logic out_tvalid,
  input logic out_tready,

  // Register ring, ring_clk
  input logic [15:0] ring_in_data,
  input logic ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic ring_out_valid,

  // Test
  input logic test_mode,
  input logic scan_en,
  input logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = 9'd0;

  // Clocks and resets
  logic clk_d2;
  logic clk_d4;
  logic [1:0] phase;
  logic div_seen;
  logic reset_asserted;
  logic reset_core;
  logic reset_d2;
  logic reset_d4;
  logic reset_ring;

  rra_clocks u_clocks (
    .clk_core(clk_core),
    .test_mode(test_mode),
    .div_sync(div_sync),
    .reset_asserted(reset_asserted),
    .clk_d2(clk_d2),
    .clk_d4(clk_d4),
    .phase(phase),
    .div_seen(div_seen)
  );

  rra_resets u_resets (
    .clk_core(clk_core),
    .clk_d2(clk_d2),
    .clk_d4(clk_d4),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .div_seen(div_seen),
    .reset_asserted(reset_asserted),
    .reset_core(reset_core),
    .reset_d2(reset_d2),
    .reset_d4(reset_d4),
    .reset_ring(reset_ring)
  );

  // Input port to parser, clk_d4
  logic input_valid;
  logic input_ready;
  logic [31:0] input_data;
  logic [3:0] input_keep;
  logic input_last;
  logic input_user;

  rra_input u_input (
    .clk(clk_d4),
    .reset(reset_d4),
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tlast(in_tlast),
    .in_tuser(in_tuser),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .word_valid(input_valid),
    .word_ready(input_ready),
    .word_data(input_data),
    .word_keep(input_keep),
    .word_last(input_last),
    .word_user(input_user)
  );

  // Station commands and the AP MLD address, clk_d2 to clk_d4
  logic station_request;
  logic [1:0] station_op;
  logic [STATION_BITS-1:0] station_index;
  logic [127:0] station_data;
  logic station_acknowledge;
  logic [STATION_BITS:0] station_result;
  logic [47:0] ap_mld_address;

  // Parser to cipher words, clk_d4 to clk_core
  logic parser_valid;
  logic parser_ready;
  word_t parser_word;

  rra_parser u_parser (
    .clk(clk_d4),
    .reset(reset_d4),
    .scan_en(scan_en),
    .word_valid(input_valid),
    .word_ready(input_ready),
    .word_data(input_data),
    .word_keep(input_keep),
    .word_last(input_last),
    .word_user(input_user),
    .station_request(station_request),
    .station_op(station_op),
    .station_index(station_index),
    .station_data(station_data),
    .station_acknowledge(station_acknowledge),
    .station_result(station_result),
    .ap_mld_address(ap_mld_address),
    .cipher_valid(parser_valid),
    .cipher_ready(parser_ready),
    .cipher_word(parser_word)
  );

  // Key writes, clk_d2 to clk_core
  logic key_request;
  logic key_invalidate;
  logic [KEY_BITS-1:0] key_index;
  logic [255:0] key_data;
  logic key_acknowledge;

  // Cipher to buffer blocks, clk_core to clk_d2
  logic cipher_valid;
  logic cipher_ready;
  block_t cipher_block;

  rra_cipher u_cipher (
    .clk(clk_core),
    .reset(reset_core),
    .scan_en(scan_en),
    .phase(phase),
    .word_valid(parser_valid),
    .word_ready(parser_ready),
    .word(parser_word),
    .key_request(key_request),
    .key_invalidate(key_invalidate),
    .key_index(key_index),
    .key_data(key_data),
    .key_acknowledge(key_acknowledge),
    .block_valid(cipher_valid),
    .block_ready(cipher_ready),
    .block(cipher_block)
  );

  // Buffer manager, reorder tracker, reassembler, clk_d2
  logic stored_valid;
  logic stored_ready;
  stored_t stored;
  logic space_needed;
  logic link_valid;
  logic link_ready;
  logic [CHUNK_BITS-1:0] link_tail;
  logic [CHUNK_BITS-1:0] link_head;
  logic release_valid;
  logic release_ready;
  release_t released;
  logic [CHUNK_BITS:0] free_chunks;

  logic read_request_valid;
  logic read_request_ready;
  logic [CHUNK_BITS-1:0] read_request_chunk;
  logic read_request_data;
  logic read_valid;
  logic read_ready;
  logic [127:0] read_data;
  logic read_first;
  logic read_last;
  logic [CHUNK_BITS-1:0] read_next;
  logic [6:0] read_bytes;
  logic read_end;
  logic [15:0] read_tag;

  rra_buffer u_buffer (
    .clk(clk_d2),
    .reset(reset_d2),
    .scan_en(scan_en),
    .block_valid(cipher_valid),
    .block_ready(cipher_ready),
    .block(cipher_block),
    .stored_valid(stored_valid),
    .stored_ready(stored_ready),
    .stored(stored),
    .space_needed(space_needed),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .link_tail(link_tail),
    .link_head(link_head),
    .read_request_valid(read_request_valid),
    .read_request_ready(read_request_ready),
    .read_request_chunk(read_request_chunk),
    .read_request_data(read_request_data),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_data(read_data),
    .read_first(read_first),
    .read_last(read_last),
    .read_next(read_next),
    .read_bytes(read_bytes),
    .read_end(read_end),
    .read_tag(read_tag),
    .free_chunks(free_chunks)
  );

  // Configuration, clk_d2
  logic config_reorder_enable;
  logic [15:0] config_timeout;

  logic reassembly_idle;
  logic output_empty;
  logic queue_empty;

  logic spare_valid;
  logic spare_write;
  logic spare_ready;
  logic [5:0] spare_slot_address;
  logic [6:0] spare_session_address;
  logic [255:0] spare_slot_data;
  logic [63:0] spare_session_data;
  logic [255:0] slot_read_data;
  logic [63:0] session_read_data;

  rra_reorder u_reorder (
    .clk(clk_d2),
    .reset(reset_d2),
    .scan_en(scan_en),
    .config_reorder_enable(config_reorder_enable),
    .config_timeout(config_timeout),
    .stored_valid(stored_valid),
    .stored_ready(stored_ready),
    .stored(stored),
    .space_needed(space_needed),
    .output_idle(queue_empty && reassembly_idle && output_empty),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .link_tail(link_tail),
    .link_head(link_head),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .released(released),
    .spare_valid(spare_valid),
    .spare_write(spare_write),
    .spare_slot_address(spare_slot_address),
    .spare_session_address(spare_session_address),
    .spare_slot_data(spare_slot_data),
    .spare_session_data(spare_session_data),
    .spare_ready(spare_ready),
    .slot_read_data(slot_read_data),
    .session_read_data(session_read_data)
  );

  // Release queue, in the spare rows of the tracker's macros
  logic record_valid;
  logic record_ready;
  release_t record;
  logic record_queued;

  rra_release_queue u_queue (
    .clk(clk_d2),
    .reset(reset_d2),
    .scan_en(scan_en),
    .in_valid(release_valid),
    .in_ready(release_ready),
    .in(released),
    .out_valid(record_valid),
    .out_ready(record_ready),
    .out(record),
    .out_queued(record_queued),
    .spare_valid(spare_valid),
    .spare_write(spare_write),
    .spare_slot_address(spare_slot_address),
    .spare_session_address(spare_session_address),
    .spare_slot_data(spare_slot_data),
    .spare_session_data(spare_session_data),
    .spare_ready(spare_ready),
    .slot_read_data(slot_read_data),
    .session_read_data(session_read_data),
    .empty(queue_empty)
  );

  logic frame_valid;
  logic frame_ready;
  logic [63:0] frame_data;
  logic [7:0] frame_keep;
  logic frame_last;
  logic frame_status;

  rra_reassembly u_reassembly (
    .clk(clk_d2),
    .reset(reset_d2),
    .release_valid(record_valid),
    .release_ready(record_ready),
    .released(record),
    .release_queued(record_queued),
    .read_request_valid(read_request_valid),
    .read_request_ready(read_request_ready),
    .read_request_chunk(read_request_chunk),
    .read_request_data(read_request_data),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_data(read_data),
    .read_first(read_first),
    .read_last(read_last),
    .read_next(read_next),
    .read_bytes(read_bytes),
    .read_end(read_end),
    .read_tag(read_tag),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .frame_data(frame_data),
    .frame_keep(frame_keep),
    .frame_last(frame_last),
    .frame_status(frame_status),
    .idle(reassembly_idle)
  );

  // Output port, clk_d2
  logic status_event;
  logic [63:0] status_word;

  rra_output u_output (
    .clk(clk_d2),
    .reset(reset_d2),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .frame_data(frame_data),
    .frame_keep(frame_keep),
    .frame_last(frame_last),
    .frame_status(frame_status),
    .out_tdata(out_tdata),
    .out_tkeep(out_tkeep),
    .out_tlast(out_tlast),
    .out_tuser(out_tuser),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .status_event(status_event),
    .status_word(status_word),
    .idle(output_empty)
  );

  // Register ring, ring_clk to clk_d2
  logic ring_request;
  logic ring_write;
  logic [15:0] ring_address;
  logic [15:0] ring_write_data;
  logic ring_acknowledge;
  logic [15:0] ring_read_data;
  logic ring_error;

  rra_ring u_ring (
    .clk(ring_clk),
    .reset(reset_ring),
    .domains_in_reset(reset_d2),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .request(ring_request),
    .write(ring_write),
    .address(ring_address),
    .write_data(ring_write_data),
    .acknowledge(ring_acknowledge),
    .read_data(ring_read_data),
    .error(ring_error)
  );

  rra_regs u_regs (
    .clk(clk_d2),
    .reset(reset_d2),
    .scan_en(scan_en),
    .ring_request(ring_request),
    .ring_write(ring_write),
    .ring_address(ring_address),
    .ring_write_data(ring_write_data),
    .ring_acknowledge(ring_acknowledge),
    .ring_read_data(ring_read_data),
    .ring_error(ring_error),
    .config_reorder_enable(config_reorder_enable),
    .config_timeout(config_timeout),
    .ap_mld_address(ap_mld_address),
    .key_request(key_request),
    .key_invalidate(key_invalidate),
    .key_index(key_index),
    .key_data(key_data),
    .key_acknowledge(key_acknowledge),
    .station_request(station_request),
    .station_op(station_op),
    .station_index(station_index),
    .station_data(station_data),
    .station_acknowledge(station_acknowledge),
    .station_result(station_result),
    .stored_event(stored_valid & stored_ready),
    .status_event(status_event),
    .status_word(status_word),
    .free_chunks(free_chunks)
  );

  // Release latency
  // The stored record follows the END transfer by one clk_d2 cycle, and the
  // reorder tracker holds its own part. A release record taken with the
  // output idle shows its status beat within 2 cycles when it needs no bank
  // read (a plain MSDU or a discard), and an A-MSDU within 4, or 5 when a
  // block write to bank 0 holds its first chunk read for a cycle. Reassembled
  // records are left out, because a first fragment shorter than a subframe
  // header sends the reassembler on to the next chunk before the status beat.
  // A record from the release queue had frames ahead of it, so no bound
  // applies to it.
  logic end_taken;
  logic release_taken;
  logic output_idle;
  logic timed_release;
  logic timed_plain;

  assign end_taken = cipher_valid & cipher_ready & (cipher_block.kind == BLOCK_END);
  assign release_taken = record_valid & record_ready & ~record_queued;
  assign output_idle = ~frame_valid & ~out_tvalid & out_tready;
  assign timed_release = release_taken & output_idle & ~record.reassembled;
  assign timed_plain = timed_release & (record.discard | ~record.stored.frame.amsdu |
                       (record.stored.frame.status != STATUS_DECRYPTED & record.stored.frame.status != STATUS_CLEAR));

  end_to_stored : assert property (@(posedge clk_d2) disable iff (reset_d2)
    $past(end_taken && !stored_valid, 2) |-> (stored_valid || $past(stored_valid)));

  logic status_shown;

  assign status_shown = (out_tvalid & out_tuser) | ~out_tready;

  release_to_status_plain : assert property (@(posedge clk_d2) disable iff (reset_d2)
    $past(timed_plain, 2) |-> (status_shown || $past(status_shown)));

  // The first chunk read is requested in the cycle after the record is taken
  release_to_status : assert property (@(posedge clk_d2) disable iff (reset_d2)
    $past(timed_release, 4) && $past(read_request_ready, 3) |->
      (status_shown || $past(status_shown) || $past(status_shown, 2) || $past(status_shown, 3)));

  release_to_status_held : assert property (@(posedge clk_d2) disable iff (reset_d2)
    $past(timed_release, 5) && !$past(read_request_ready, 4) |->
      (status_shown || $past(status_shown) || $past(status_shown, 2) || $past(status_shown, 3) || $past(status_shown, 4)));

endmodule
