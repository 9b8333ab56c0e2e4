// Buffer manager: 64-byte chunk lists in the frame buffer
//
// Blocks from the cipher are captured at the clk_d2 edge of their transfer
// and written one cycle later, word w of a chunk into bank w. A START reserves
// the frame's chunks against the free count and waits, with space_needed
// asserted, until they fit. Chunks are taken from the free bitmap as the
// frame crosses each 64-byte boundary, and their link entries are written as
// they fill. The write side has priority on the banks and never uses one bank
// in two consecutive cycles, so a read waits at most one cycle for it. On the
// link SRAM the first read of a chunk goes first, and a link write that meets
// it waits.

module rra_buffer
  import rra_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,

  // Blocks from the cipher
  input logic block_valid,
  output logic block_ready,
  input block_t block,

  // Stored records to the reorder tracker
  output logic stored_valid,
  input logic stored_ready,
  output stored_t stored,
  output logic space_needed,

  // Fragment links from the reorder tracker
  input logic link_valid,
  output logic link_ready,
  input logic [CHUNK_BITS-1:0] link_tail,
  input logic [CHUNK_BITS-1:0] link_head,

  // Chunk reads for the reassembler
  input logic read_request_valid,
  output logic read_request_ready,
  input logic [CHUNK_BITS-1:0] read_request_chunk,
  input logic read_request_data,
  output logic read_valid,
  input logic read_ready,
  output logic [127:0] read_data,
  output logic read_first,
  output logic read_last,
  output logic [CHUNK_BITS-1:0] read_next,
  output logic [6:0] read_bytes,
  output logic read_end,
  output logic [15:0] read_tag,

  output logic [CHUNK_BITS:0] free_chunks
);

  // Crossing capture
  logic block_take;
  logic captured;
  logic [1:0] captured_kind;
  logic [127:0] captured_data;
  logic capture_clk;

  assign block_take = block_valid && block_ready;

  rra_clock_gate u_capture_gate (
    .clk(clk),
    .enable(block_take),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_kind <= block.kind;
    captured_data <= block.data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      captured <= 1'b0;
    end else begin
      captured <= block_take;
    end
  end

  // Write side state
  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_RESERVE,
    WRITE_BODY,
    WRITE_STORE
  } write_state_t;

  write_state_t write_state;
  write_state_t write_next;
  frame_t frame;
  frame_t captured_frame;
  logic [3:0] end_status;
  logic [8:0] needed;
  logic [10:0] blocks_left;
  logic [6:0] last_bytes;
  logic [1:0] word;
  logic [CHUNK_BITS-1:0] head;
  logic [CHUNK_BITS-1:0] chunk;

  logic take_start;
  logic take_body;
  logic take_end;
  logic fits;
  logic allocate_head;
  logic crossing;
  logic allocate;
  logic [CHUNK_BITS-1:0] next_free;
  logic [CHUNK_BITS:0] free_count;

  assign captured_frame = frame_t'(captured_data[$bits(frame_t)-1:0]);
  assign take_start = captured && captured_kind == BLOCK_START && write_state == WRITE_IDLE;
  assign take_body = captured && captured_kind == BLOCK_BODY && write_state == WRITE_BODY;
  assign take_end = captured && captured_kind == BLOCK_END && write_state == WRITE_BODY;

  assign fits = needed <= free_count;
  assign allocate_head = write_state == WRITE_RESERVE && fits;
  assign crossing = take_body && word == 2'd3 && blocks_left > 11'd1;
  assign allocate = allocate_head || crossing;

  always_comb begin
    write_next = write_state;
    case (write_state)
      WRITE_IDLE: begin
        if (take_start) begin
          write_next = WRITE_RESERVE;
        end
      end
      WRITE_RESERVE: begin
        if (fits) begin
          write_next = WRITE_BODY;
        end
      end
      WRITE_BODY: begin
        if (take_end) begin
          write_next = WRITE_STORE;
        end
      end
      default: begin
        if (stored_ready) begin
          write_next = WRITE_IDLE;
        end
      end
    endcase
  end

  // The cipher sees ready low for a cycle after every START and END, which
  // gives the reservation and the stored record a cycle to settle before
  // the next block can arrive.
  logic ready_next;

  assign ready_next = (write_next == WRITE_IDLE || write_next == WRITE_BODY) && !(block_take && block.kind != BLOCK_BODY);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_state <= WRITE_IDLE;
      block_ready <= 1'b0;
      space_needed <= 1'b0;
    end else begin
      write_state <= write_next;
      block_ready <= ready_next;
      space_needed <= write_state == WRITE_RESERVE && !fits;
    end
  end

  // Frame record, held until the reorder tracker takes it
  logic frame_clk;

  rra_clock_gate u_frame_gate (
    .clk(clk),
    .enable(take_start),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame <= captured_frame;
  end

  always_ff @(posedge clk) begin
    if (take_start) begin
      if (captured_frame.body_len == 14'd0) begin
        needed <= 9'd1;
        last_bytes <= 7'd0;
      end else begin
        needed <= 9'(({1'b0, captured_frame.body_len} + 15'd63) >> 6);
        last_bytes <= {1'b0, 6'(captured_frame.body_len - 14'd1)} + 7'd1;
      end
      blocks_left <= 11'(({1'b0, captured_frame.body_len} + 15'd15) >> 4);
    end
    if (allocate_head) begin
      head <= next_free;
      chunk <= next_free;
      word <= 2'd0;
    end
    if (take_body) begin
      word <= word + 2'd1;
      blocks_left <= blocks_left - 11'd1;
    end
    if (crossing) begin
      chunk <= next_free;
    end
    if (take_end) begin
      end_status <= captured_data[3:0];
    end
  end

  always_comb begin
    stored.frame = frame;
    stored.frame.status = end_status;
    stored.head = head;
    stored.tail = chunk;
  end

  assign stored_valid = write_state == WRITE_STORE;

  // Link entries written by the write side
  logic links_write_side;
  logic [31:0] write_entry;

  assign links_write_side = crossing || take_end;

  // Every entry carries the MPDU's SN and TID, so that a release record
  // that waits in the release queue need not keep them
  always_comb begin
    write_entry = 32'd0;
    write_entry[31:16] = {frame.tid, frame.sn};
    if (take_end) begin
      write_entry[15] = 1'b1;
      write_entry[14:8] = last_bytes;
    end else begin
      write_entry[14:8] = 7'd64;
      write_entry[7:0] = next_free;
    end
  end

  // A write-side entry that meets the first read of a chunk is held and
  // written in the next cycle. The write side writes an entry at most every
  // second cycle, so a held entry never meets a new one.
  logic links_read;
  logic entry_held;
  logic [CHUNK_BITS-1:0] held_chunk;
  logic [31:0] held_entry;
  logic links_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_held <= 1'b0;
    end else begin
      entry_held <= links_write_side && links_read;
    end
  end

  always_ff @(posedge clk) begin
    if (links_write_side && links_read) begin
      held_chunk <= chunk;
      held_entry <= write_entry;
    end
  end

  assign links_taken = entry_held || links_read || links_write_side;

  held_entry_alone : assert property (@(posedge clk) disable iff (reset) entry_held |-> !links_write_side);

  // Fragment link: read the tail entry, then rewrite it
  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_LOOKUP,
    LINK_REWRITE
  } link_state_t;

  link_state_t link_state;
  logic [6:0] link_bytes;
  logic [15:0] link_tag;
  logic link_read;
  logic link_write;
  logic [31:0] link_entry;

  assign link_read = link_state == LINK_IDLE && link_valid && !links_taken;
  assign link_write = link_state == LINK_REWRITE && !links_taken;
  assign link_ready = link_write;

  always_comb begin
    link_entry = 32'd0;
    link_entry[31:16] = link_tag;
    link_entry[14:8] = link_bytes;
    link_entry[7:0] = link_head;
  end

  logic [31:0] links_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_state <= LINK_IDLE;
    end else begin
      case (link_state)
        LINK_IDLE: begin
          if (link_read) begin
            link_state <= LINK_LOOKUP;
          end
        end
        LINK_LOOKUP: begin
          link_state <= LINK_REWRITE;
        end
        default: begin
          if (link_write) begin
            link_state <= LINK_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (link_state == LINK_LOOKUP) begin
      link_bytes <= links_data[14:8];
      link_tag <= links_data[31:16];
    end
  end

  // Read engine
  logic [3:0] bank_busy;
  logic links_busy;
  logic [3:0] bank_read;
  logic [CHUNK_BITS-1:0] read_address;
  logic [3:0][127:0] bank_data;
  logic release_chunk;
  logic [CHUNK_BITS-1:0] released;

  always_comb begin
    bank_busy = 4'b0000;
    if (take_body) begin
      bank_busy[word] = 1'b1;
    end
  end

  assign links_busy = entry_held;

  rra_buffer_read u_read (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .request_valid(read_request_valid),
    .request_ready(read_request_ready),
    .request_chunk(read_request_chunk),
    .request_data(read_request_data),
    .bank_busy(bank_busy),
    .links_busy(links_busy),
    .bank_read(bank_read),
    .links_read(links_read),
    .address(read_address),
    .bank_data(bank_data),
    .links_data(links_data),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_data(read_data),
    .read_first(read_first),
    .read_last(read_last),
    .read_next(read_next),
    .read_bytes(read_bytes),
    .read_end(read_end),
    .read_tag(read_tag),
    .release_chunk(release_chunk),
    .released(released)
  );

  // Free list
  rra_buffer_free u_free (
    .clk(clk),
    .reset(reset),
    .allocate(allocate),
    .release_chunk(release_chunk),
    .released(released),
    .next_free(next_free),
    .free_count(free_count)
  );

  assign free_chunks = free_count;

  // Frame buffer banks
  logic [3:0] bank_enable;
  logic [3:0][CHUNK_BITS-1:0] bank_address;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = bank_busy[b] || bank_read[b];
      bank_address[b] = bank_busy[b] ? chunk : read_address;
    end
  end

  rra_sram_256x128 u_bank0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_busy[0]),
    .address(bank_address[0]),
    .write_data(captured_data),
    .read_data(bank_data[0])
  );

  rra_sram_256x128 u_bank1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_busy[1]),
    .address(bank_address[1]),
    .write_data(captured_data),
    .read_data(bank_data[1])
  );

  rra_sram_256x128 u_bank2 (
    .clk(clk),
    .enable(bank_enable[2]),
    .write(bank_busy[2]),
    .address(bank_address[2]),
    .write_data(captured_data),
    .read_data(bank_data[2])
  );

  rra_sram_256x128 u_bank3 (
    .clk(clk),
    .enable(bank_enable[3]),
    .write(bank_busy[3]),
    .address(bank_address[3]),
    .write_data(captured_data),
    .read_data(bank_data[3])
  );

  // Chunk links, in priority order: held entry, read lookup, write side,
  // fragment link
  logic links_enable;
  logic links_write;
  logic [CHUNK_BITS-1:0] links_address;
  logic [31:0] links_write_data;

  always_comb begin
    links_enable = 1'b1;
    links_write = 1'b0;
    links_address = read_address;
    links_write_data = write_entry;
    if (entry_held) begin
      links_write = 1'b1;
      links_address = held_chunk;
      links_write_data = held_entry;
    end else if (links_write_side && !links_read) begin
      links_write = 1'b1;
      links_address = chunk;
    end else if (link_read) begin
      links_address = link_tail;
    end else if (link_write) begin
      links_write = 1'b1;
      links_address = link_tail;
      links_write_data = link_entry;
    end else begin
      links_enable = links_read;
    end
  end

  rra_sram_256x32 u_links (
    .clk(clk),
    .enable(links_enable),
    .write(links_write),
    .address(links_address),
    .write_data(links_write_data),
    .read_data(links_data)
  );

endmodule
