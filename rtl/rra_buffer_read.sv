// Chunk read engine of the buffer manager
//
// A request starts with bank 0 and the link entry of its chunk in the same
// cycle. The entry returns the next cycle with the byte count, which decides
// how many of banks 1 to 3 follow, one a cycle in bank order. A bank that the
// write side takes in a cycle makes the read wait for one cycle. Returned
// beats bypass a two-entry queue when the reassembler is ready, and a chunk
// goes back to the free list once its last beat has left the SRAM.

module rra_buffer_read
  import rra_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,

  // Requests from the reassembler
  input logic request_valid,
  output logic request_ready,
  input logic [CHUNK_BITS-1:0] request_chunk,
  input logic request_data,

  // SRAM access, shared with the write side
  input logic [3:0] bank_busy,
  input logic links_busy,
  output logic [3:0] bank_read,
  output logic links_read,
  output logic [CHUNK_BITS-1:0] address,
  input logic [3:0][127:0] bank_data,
  input logic [31:0] links_data,

  // Beats to the reassembler
  output logic read_valid,
  input logic read_ready,
  output logic [127:0] read_data,
  output logic read_first,
  output logic read_last,
  output logic [CHUNK_BITS-1:0] read_next,
  output logic [6:0] read_bytes,
  output logic read_end,
  output logic [15:0] read_tag,

  // Chunk back to the free list
  output logic release_chunk,
  output logic [CHUNK_BITS-1:0] released
);

  // Beat record: data, first, last, link entry. The SN and TID half of the
  // entry is valid on the first beat only.
  localparam int BEAT_BITS = 128 + 2 + 32;

  logic active;
  logic [CHUNK_BITS-1:0] current_chunk;
  logic current_data;
  logic [2:0] issued;
  logic [2:0] total_saved;
  logic [15:0] entry_saved;

  logic return_valid;
  logic [1:0] return_beat;
  logic return_first;
  logic [CHUNK_BITS-1:0] return_chunk;

  logic [1:0] queue_count;
  logic queue_write;
  logic queue_read;

  // Beats of the current chunk
  logic [15:0] entry;
  logic [6:0] entry_bytes;
  logic [2:0] entry_beats;
  logic [2:0] total;

  assign entry = return_first ? links_data[15:0] : entry_saved;
  assign entry_bytes = links_data[14:8];

  always_comb begin
    entry_beats = 3'((entry_bytes + 7'd15) >> 4);
    if (!current_data || entry_beats == 3'd0) begin
      entry_beats = 3'd1;
    end
  end

  assign total = return_first ? entry_beats : total_saved;

  // Issue
  logic more;
  logic credit;
  logic issue_start;
  logic issue_more;

  assign more = active && (issued < total);
  assign credit = (3'(queue_count) + 3'(return_valid)) < 3'd2;
  assign request_ready = !more && !bank_busy[0] && !links_busy && credit;
  assign issue_start = request_valid && request_ready;
  assign issue_more = more && !bank_busy[issued[1:0]] && credit;

  always_comb begin
    bank_read = 4'b0000;
    if (issue_start) begin
      bank_read[0] = 1'b1;
    end
    if (issue_more) begin
      bank_read[issued[1:0]] = 1'b1;
    end
  end

  assign links_read = issue_start;
  assign address = issue_start ? request_chunk : current_chunk;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      if (issue_start) begin
        active <= 1'b1;
      end
      return_valid <= issue_start || issue_more;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_start) begin
      current_chunk <= request_chunk;
      current_data <= request_data;
      issued <= 3'd1;
    end else if (issue_more) begin
      issued <= issued + 3'd1;
    end
    if (return_first) begin
      total_saved <= entry_beats;
      entry_saved <= links_data[15:0];
    end
    return_beat <= issue_start ? 2'd0 : issued[1:0];
    return_first <= issue_start;
    return_chunk <= address;
  end

  // Returning beat
  logic return_last;
  logic [BEAT_BITS-1:0] beat;

  assign return_last = return_beat == 2'(total - 3'd1);
  assign beat = {bank_data[return_beat], return_first, return_last, links_data[31:16], entry};

  assign release_chunk = return_valid && return_last;
  assign released = return_chunk;

  // Two-entry queue with bypass
  logic queue_head;
  logic queue_tail;
  logic [BEAT_BITS-1:0] head;
  logic [1:0] entry_clk;

  assign head = queue_count == 2'd0 ? beat : queue_head ? g_entry[1].value : g_entry[0].value;
  assign read_valid = queue_count != 2'd0 || return_valid;
  assign queue_read = queue_count != 2'd0 && read_ready;
  assign queue_write = return_valid && !(queue_count == 2'd0 && read_ready);

  assign read_data = head[BEAT_BITS-1 -: 128];
  assign read_first = head[33];
  assign read_last = head[32];
  assign read_tag = head[31:16];
  assign read_end = head[15];
  assign read_bytes = head[14:8];
  assign read_next = head[7:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
    end else begin
      if (queue_write) begin
        queue_tail <= !queue_tail;
      end
      if (queue_read) begin
        queue_head <= !queue_head;
      end
      if (queue_write && !queue_read) begin
        queue_count <= queue_count + 2'd1;
      end else if (queue_read && !queue_write) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [BEAT_BITS-1:0] value;

    rra_clock_gate u_gate (
      .clk(clk),
      .enable(queue_write && queue_tail == 1'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      value <= beat;
    end
  end

endmodule
