// Release queue: released frames wait here, in release order, while the
// reassembler is busy.
//
// A release record passes straight to the reassembler when nothing waits and
// the reassembler is ready. Otherwise it is packed into 48 bits, stored in the
// spare rows of the reorder tracker's slot macro (32 bits, 8 to a row) and
// session macro (16 bits, 4 to a row), and read back in order. Every waiting
// record holds a chunk, so 256 entries always suffice, and the SN and TID stay
// behind in the head chunk's link entry.

module rra_release_queue
  import rra_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,

  // Release records from the reorder tracker
  input logic in_valid,
  output logic in_ready,
  input release_t in,

  // Release records to the reassembler
  output logic out_valid,
  input logic out_ready,
  output release_t out,
  output logic out_queued,

  // Spare rows of the slot and session macros
  output logic spare_valid,
  output logic spare_write,
  output logic [5:0] spare_slot_address,
  output logic [6:0] spare_session_address,
  output logic [255:0] spare_slot_data,
  output logic [63:0] spare_session_data,
  input logic spare_ready,
  input logic [255:0] slot_read_data,
  input logic [63:0] session_read_data,

  output logic empty
);

  // The queue takes the rows above the sessions' own
  if (SESSIONS > 32) begin : g_rows
    $fatal(1, "rra_release_queue needs the upper half of the slot and session macros, so SESSIONS must be at most 32");
  end

  // Entry: slot lane in [31:0], session lane in [47:32]
  typedef struct packed {
    logic [6:0] zero;
    logic [STATION_BITS-1:0] station;
    logic station_valid;
    logic direction;
    logic amsdu;
    logic reassembled;
    logic flushed;
    logic unordered;
    logic forced;
    logic reordered;
    logic discard;
    logic [3:0] status;
    logic [13:0] body_len;
    logic [CHUNK_BITS-1:0] head;
  } entry_t;

  entry_t incoming;

  always_comb begin
    incoming = '0;
    incoming.station = in.stored.frame.station;
    incoming.station_valid = in.stored.frame.station_valid;
    incoming.direction = in.stored.frame.direction;
    incoming.amsdu = in.stored.frame.amsdu;
    incoming.reassembled = in.reassembled;
    incoming.flushed = in.flushed;
    incoming.unordered = in.unordered;
    incoming.forced = in.forced;
    incoming.reordered = in.reordered;
    incoming.discard = in.discard;
    incoming.status = in.stored.frame.status;
    incoming.body_len = in.stored.frame.body_len;
    incoming.head = in.stored.head;
  end

  // Pointers and count
  logic [CHUNK_BITS-1:0] write_pointer;
  logic [CHUNK_BITS-1:0] read_pointer;
  logic [CHUNK_BITS:0] count;
  logic write_half;
  logic read_data_due;
  logic [2:0] read_lane;
  logic held_valid;
  entry_t held;

  // A record goes straight through only when nothing waits ahead of it
  logic through;
  logic store;
  logic fetch;

  assign through = count == '0 && !held_valid && !read_data_due && !write_half;
  assign empty = through;

  assign store = in_valid && !write_half && !(through && out_ready);
  assign fetch = count != '0 && !held_valid && !read_data_due;

  // A fetch goes ahead of a store. The write half of a store follows its
  // grant by one cycle and keeps the port, so nothing is asked for then.
  logic [CHUNK_BITS-1:0] index;

  assign spare_valid = (store || fetch) && !write_half;
  assign spare_write = !fetch;
  assign index = (write_half || !fetch) ? write_pointer : read_pointer;
  assign spare_slot_address = {1'b1, index[7:3]};
  assign spare_session_address = {1'b1, index[7:2]};

  // Write half: the rows as read, with this entry's lanes replaced
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (index[2:0] == 3'(lane)) begin
        spare_slot_data[32 * lane +: 32] = incoming[31:0];
      end else begin
        spare_slot_data[32 * lane +: 32] = slot_read_data[32 * lane +: 32];
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (index[1:0] == 2'(lane)) begin
        spare_session_data[16 * lane +: 16] = incoming[47:32];
      end else begin
        spare_session_data[16 * lane +: 16] = session_read_data[16 * lane +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      write_half <= 1'b0;
      read_data_due <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      write_half <= spare_valid && spare_ready && spare_write;
      read_data_due <= spare_valid && spare_ready && !spare_write;
      if (write_half) begin
        write_pointer <= write_pointer + 1'b1;
        count <= count + 1'b1;
      end else if (spare_valid && spare_ready && !spare_write) begin
        read_pointer <= read_pointer + 1'b1;
        count <= count - 1'b1;
      end
      if (read_data_due) begin
        held_valid <= 1'b1;
      end else if (out_ready) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spare_valid && spare_ready && !spare_write) begin
      read_lane <= read_pointer[2:0];
    end
  end

  // Entry read back, held for the reassembler
  entry_t fetched;
  logic held_clk;

  always_comb begin
    fetched = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (read_lane == 3'(lane)) begin
        fetched[31:0] = slot_read_data[32 * lane +: 32];
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (read_lane[1:0] == 2'(lane)) begin
        fetched[47:32] = session_read_data[16 * lane +: 16];
      end
    end
  end

  rra_clock_gate u_held_gate (
    .clk(clk),
    .enable(read_data_due),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= fetched;
  end

  // Records to the reassembler
  release_t queued;

  always_comb begin
    queued = '0;
    queued.stored.frame.station = held.station;
    queued.stored.frame.station_valid = held.station_valid;
    queued.stored.frame.direction = held.direction;
    queued.stored.frame.amsdu = held.amsdu;
    queued.stored.frame.status = held.status;
    queued.stored.frame.body_len = held.body_len;
    queued.stored.head = held.head;
    queued.reassembled = held.reassembled;
    queued.flushed = held.flushed;
    queued.unordered = held.unordered;
    queued.forced = held.forced;
    queued.reordered = held.reordered;
    queued.discard = held.discard;
  end

  assign out_valid = through ? in_valid : held_valid;
  assign out = through ? in : queued;
  assign out_queued = !through;
  assign in_ready = through ? out_ready : write_half;

  // Each waiting record holds a chunk, so the queue never overflows
  assert property (@(posedge clk) disable iff (reset) write_half |-> count != 9'(CHUNKS));

endmodule
