// Two buffer managers on the same inputs, apart from the fragment link
// request, which may differ while reset is high, and the chunk numbers of a
// link or a read request, which count only with their valid. A link request
// in reset starts a lookup in one copy alone, so the chunk link SRAM's
// enables may differ, but no port does.

module buffer_miter
  import rra_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic block_valid,
  input block_t block,
  input logic stored_ready,
  input logic real_link_valid,
  input logic [CHUNK_BITS-1:0] real_link_tail,
  input logic [CHUNK_BITS-1:0] real_link_head,
  input logic copy_link_valid,
  input logic [CHUNK_BITS-1:0] copy_link_tail,
  input logic [CHUNK_BITS-1:0] copy_link_head,
  input logic read_request_valid,
  input logic [CHUNK_BITS-1:0] real_read_request_chunk,
  input logic real_read_request_data,
  input logic [CHUNK_BITS-1:0] copy_read_request_chunk,
  input logic copy_read_request_data,
  input logic read_ready
);

  typedef struct packed {
    logic block_ready;
    logic stored_valid;
    stored_t stored;
    logic space_needed;
    logic link_ready;
    logic read_request_ready;
    logic read_valid;
    logic [127:0] read_data;
    logic read_first;
    logic read_last;
    logic [CHUNK_BITS-1:0] read_next;
    logic [6:0] read_bytes;
    logic read_end;
    logic [15:0] read_tag;
    logic [CHUNK_BITS:0] free_chunks;
  } outputs_t;

  outputs_t real_out;
  outputs_t copy_out;

  // The tracker holds a link request until link_ready, and in the first
  // reset cycle its joiner still shows the chunks of a request in progress.
  // Its own proof gives both.
  logic reset_before;
  logic link_waiting;

  always_ff @(posedge clk) begin
    reset_before <= reset;
    link_waiting <= !reset && real_link_valid && !real_out.link_ready;
  end

  always_comb begin
    if (!reset && link_waiting) begin
      assume (real_link_valid);
    end
    if (reset && !reset_before && link_waiting) begin
      assume (real_link_tail == copy_link_tail);
      assume (real_link_head == copy_link_head);
    end
  end

  always_comb begin
    if (!reset) begin
      assume (real_link_valid == copy_link_valid);
      if (real_link_valid) begin
        assume (real_link_tail == copy_link_tail);
        assume (real_link_head == copy_link_head);
      end
    end
    if (read_request_valid) begin
      assume (real_read_request_chunk == copy_read_request_chunk);
      assume (real_read_request_data == copy_read_request_data);
    end
  end

  rra_buffer u_real (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .block_valid(block_valid),
    .block_ready(real_out.block_ready),
    .block(block),
    .stored_valid(real_out.stored_valid),
    .stored_ready(stored_ready),
    .stored(real_out.stored),
    .space_needed(real_out.space_needed),
    .link_valid(real_link_valid),
    .link_ready(real_out.link_ready),
    .link_tail(real_link_tail),
    .link_head(real_link_head),
    .read_request_valid(read_request_valid),
    .read_request_ready(real_out.read_request_ready),
    .read_request_chunk(real_read_request_chunk),
    .read_request_data(real_read_request_data),
    .read_valid(real_out.read_valid),
    .read_ready(read_ready),
    .read_data(real_out.read_data),
    .read_first(real_out.read_first),
    .read_last(real_out.read_last),
    .read_next(real_out.read_next),
    .read_bytes(real_out.read_bytes),
    .read_end(real_out.read_end),
    .read_tag(real_out.read_tag),
    .free_chunks(real_out.free_chunks)
  );

  rra_buffer u_copy (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .block_valid(block_valid),
    .block_ready(copy_out.block_ready),
    .block(block),
    .stored_valid(copy_out.stored_valid),
    .stored_ready(stored_ready),
    .stored(copy_out.stored),
    .space_needed(copy_out.space_needed),
    .link_valid(copy_link_valid),
    .link_ready(copy_out.link_ready),
    .link_tail(copy_link_tail),
    .link_head(copy_link_head),
    .read_request_valid(read_request_valid),
    .read_request_ready(copy_out.read_request_ready),
    .read_request_chunk(copy_read_request_chunk),
    .read_request_data(copy_read_request_data),
    .read_valid(copy_out.read_valid),
    .read_ready(read_ready),
    .read_data(copy_out.read_data),
    .read_first(copy_out.read_first),
    .read_last(copy_out.read_last),
    .read_next(copy_out.read_next),
    .read_bytes(copy_out.read_bytes),
    .read_end(copy_out.read_end),
    .read_tag(copy_out.read_tag),
    .free_chunks(copy_out.free_chunks)
  );

  // Macros
  `define SRAM_PAIR(name, address_bits, width) \
    sram_pair #(.ADDRESS_BITS(address_bits), .WIDTH(width)) u_pair_``name ( \
      .clk(clk), \
      .real_enable(u_real.u_``name.enable), \
      .real_write(u_real.u_``name.write), \
      .real_address(u_real.u_``name.address), \
      .real_write_data(u_real.u_``name.write_data), \
      .real_read_data(u_real.u_``name.read_data), \
      .copy_enable(u_copy.u_``name.enable), \
      .copy_write(u_copy.u_``name.write), \
      .copy_address(u_copy.u_``name.address), \
      .copy_write_data(u_copy.u_``name.write_data), \
      .copy_read_data(u_copy.u_``name.read_data) \
    );

  `SRAM_PAIR(bank0, 8, 128)
  `SRAM_PAIR(bank1, 8, 128)
  `SRAM_PAIR(bank2, 8, 128)
  `SRAM_PAIR(bank3, 8, 128)
  `SRAM_PAIR(links, 8, 32)

  // A stored record is held until stored_ready, into the first reset cycle
  logic stored_waiting;
  stored_t stored_before;

  always_ff @(posedge clk) begin
    stored_waiting <= !reset && real_out.stored_valid && !stored_ready;
    stored_before <= real_out.stored;
  end

  always_comb begin
    if (stored_waiting) begin
      assert (real_out.stored_valid);
      assert (real_out.stored == stored_before);
    end
  end

  // Register correspondence. The copies differ only through the link
  // request in reset, which can start a chunk read in one copy alone. Such a
  // read leaves its chunk, beat count and returned link entry behind, but
  // reset clears active and return_valid, and these registers are read only
  // under those flags, so they are compared only there. Every other register
  // is equal in every cycle. These assertions make the claim inductive.
  always_comb begin
    assert (u_real.captured == u_copy.captured);
    assert (u_real.captured_kind == u_copy.captured_kind);
    assert (u_real.captured_data == u_copy.captured_data);
    assert (u_real.write_state == u_copy.write_state);
    assert (u_real.block_ready == u_copy.block_ready);
    assert (u_real.space_needed == u_copy.space_needed);
    assert (u_real.frame == u_copy.frame);
    assert (u_real.needed == u_copy.needed);
    assert (u_real.last_bytes == u_copy.last_bytes);
    assert (u_real.blocks_left == u_copy.blocks_left);
    assert (u_real.head == u_copy.head);
    assert (u_real.chunk == u_copy.chunk);
    assert (u_real.word == u_copy.word);
    assert (u_real.end_status == u_copy.end_status);
    assert (u_real.link_state == u_copy.link_state);
    assert (u_real.link_bytes == u_copy.link_bytes);
    assert (u_real.link_tag == u_copy.link_tag);
    assert (u_real.entry_held == u_copy.entry_held);
    if (u_real.entry_held) begin
      assert (u_real.held_chunk == u_copy.held_chunk);
      assert (u_real.held_entry == u_copy.held_entry);
    end
    assert (u_real.u_free.free_map == u_copy.u_free.free_map);
    assert (u_real.u_free.free_count == u_copy.u_free.free_count);
    assert (u_real.u_read.active == u_copy.u_read.active);
    assert (u_real.u_read.return_valid == u_copy.u_read.return_valid);
    assert (u_real.u_read.queue_count == u_copy.u_read.queue_count);
    assert (u_real.u_read.queue_head == u_copy.u_read.queue_head);
    assert (u_real.u_read.queue_tail == u_copy.u_read.queue_tail);
    // A queued beat (162 bits) holds its link entry's tag in [31:16] only
    // on the chunk's first beat (bit 33)
    assert ({u_real.u_read.g_entry[0].value[161:32], u_real.u_read.g_entry[0].value[15:0]} ==
            {u_copy.u_read.g_entry[0].value[161:32], u_copy.u_read.g_entry[0].value[15:0]});
    assert ({u_real.u_read.g_entry[1].value[161:32], u_real.u_read.g_entry[1].value[15:0]} ==
            {u_copy.u_read.g_entry[1].value[161:32], u_copy.u_read.g_entry[1].value[15:0]});
    if (u_real.u_read.g_entry[0].value[33]) begin
      assert (u_real.u_read.g_entry[0].value[31:16] == u_copy.u_read.g_entry[0].value[31:16]);
    end
    if (u_real.u_read.g_entry[1].value[33]) begin
      assert (u_real.u_read.g_entry[1].value[31:16] == u_copy.u_read.g_entry[1].value[31:16]);
    end
    if (!reset_before) begin
      assert (u_real.u_read.return_first == u_copy.u_read.return_first);
    end
    if (u_real.u_read.active) begin
      assert (u_real.u_read.current_chunk == u_copy.u_read.current_chunk);
      assert (u_real.u_read.current_data == u_copy.u_read.current_data);
      assert (u_real.u_read.issued == u_copy.u_read.issued);
    end
    if (u_real.u_read.active && !u_real.u_read.return_first) begin
      assert (u_real.u_read.total_saved == u_copy.u_read.total_saved);
      assert (u_real.u_read.entry_saved == u_copy.u_read.entry_saved);
    end
    if (u_real.u_read.return_valid) begin
      assert (u_real.u_read.return_beat == u_copy.u_read.return_beat);
      assert (u_real.u_read.return_chunk == u_copy.u_read.return_chunk);
    end
  end

  // Facts of one copy that the correspondence needs. Reset clears the read
  // engine, and a read or link lookup in flight was issued alike in both
  // copies, so its SRAM word is shared. Link state 0 is LINK_IDLE and 1 is
  // LINK_LOOKUP.
  always_comb begin
    if (reset_before) begin
      assert (!u_real.u_read.active);
      assert (!u_real.u_read.return_valid);
    end
    if (u_real.u_read.return_valid) begin
      assert (u_real.u_read.active);
      assert (u_pair_bank0.same_read || u_real.u_read.return_beat != 2'd0);
      assert (u_pair_bank1.same_read || u_real.u_read.return_beat != 2'd1);
      assert (u_pair_bank2.same_read || u_real.u_read.return_beat != 2'd2);
      assert (u_pair_bank3.same_read || u_real.u_read.return_beat != 2'd3);
    end
    if (u_real.u_read.return_first && !reset_before) begin
      assert (u_pair_links.same_read);
    end
    if (u_real.link_state != 2'd0) begin
      assert (link_waiting);
    end
    if (u_real.link_state == 2'd1) begin
      assert (u_pair_links.same_read);
    end
  end

  // The cipher, the reorder tracker and the register bank see equal ports in
  // every cycle. A read beat counts only with read_valid.
  always_comb begin
    assert (real_out.block_ready == copy_out.block_ready);
    assert (real_out.stored_valid == copy_out.stored_valid);
    assert (real_out.stored == copy_out.stored);
    assert (real_out.space_needed == copy_out.space_needed);
    assert (real_out.link_ready == copy_out.link_ready);
    assert (real_out.free_chunks == copy_out.free_chunks);
    assert (real_out.read_valid == copy_out.read_valid);
    if (real_out.read_valid) begin
      assert (real_out.read_data == copy_out.read_data);
      assert (real_out.read_first == copy_out.read_first);
      assert (real_out.read_last == copy_out.read_last);
      assert (real_out.read_next == copy_out.read_next);
      assert (real_out.read_bytes == copy_out.read_bytes);
      assert (real_out.read_end == copy_out.read_end);
      // The tag holds only on a chunk's first beat, which is where the
      // reassembler takes it
      if (real_out.read_first) begin
        assert (real_out.read_tag == copy_out.read_tag);
      end
    end
    assert (real_out.read_request_ready == copy_out.read_request_ready);
`ifdef LINK_READ_ALIKE
    assert (u_real.u_links.enable == u_copy.u_links.enable);
`endif
  end

endmodule
