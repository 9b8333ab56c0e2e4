// Payload FIFO of 36 words, kept as nine 16-byte groups. Every frame's body
// starts a new group, and a group is closed when it is full or holds the
// frame's last word. Two readers take closed groups in order: the AES reader
// and the GHASH reader, which may run ahead of it. They share one read port,
// and the AES reader has it whenever it reads. A group is freed when both
// have read it.

module rra_payload_fifo (
  input logic clk,
  input logic reset,
  input logic scan_en,

  // Word writes
  input logic write,
  input logic [1:0] write_position,
  input logic write_close,
  input logic [31:0] write_data,
  output logic [3:0] free_groups,

  // AES reader
  input logic aes_read,
  output logic aes_available,

  // GHASH reader
  input logic hash_read,
  input logic hash_select,
  output logic hash_available,

  output logic [127:0] read_data
);

  localparam int GROUPS = 9;

  function automatic logic [3:0] advance(input logic [3:0] pointer);
    advance = (pointer == 4'(GROUPS - 1)) ? 4'd0 : pointer + 4'd1;
  endfunction

  logic [31:0] storage [GROUPS*4];
  logic [GROUPS-1:0] aes_done;
  logic [GROUPS-1:0] hash_done;
  logic [3:0] allocate_pointer;
  logic [3:0] write_pointer;
  logic [3:0] aes_pointer;
  logic [3:0] hash_pointer;
  logic [3:0] free_pointer;
  logic [3:0] used;
  logic [3:0] aes_count;
  logic [3:0] hash_count;
  logic allocate;
  logic release_group;
  logic [3:0] target;

  // Word write
  assign allocate = write & (write_position == 2'd0);
  assign target = allocate ? allocate_pointer : write_pointer;

  // One clock gate a word
  for (genvar i = 0; i < GROUPS * 4; i++) begin : g_word
    logic gated_clk;
    logic [31:0] value;

    rra_clock_gate u_gate (
      .clk(clk),
      .enable(write && target == 4'(i / 4) && write_position == 2'(i % 4)),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_data;
    end

    assign storage[i] = value;
  end

  // Group bookkeeping
  assign release_group = (used != 4'd0) & aes_done[free_pointer] & hash_done[free_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_pointer <= 4'd0;
      write_pointer <= 4'd0;
      aes_pointer <= 4'd0;
      hash_pointer <= 4'd0;
      free_pointer <= 4'd0;
      used <= 4'd0;
      aes_count <= 4'd0;
      hash_count <= 4'd0;
      aes_done <= '0;
      hash_done <= '0;
    end else begin
      if (allocate) begin
        write_pointer <= allocate_pointer;
        allocate_pointer <= advance(allocate_pointer);
      end

      used <= used + 4'(allocate) - 4'(release_group);
      aes_count <= aes_count + 4'(write & write_close) - 4'(aes_read);
      hash_count <= hash_count + 4'(write & write_close) - 4'(hash_read);

      if (aes_read) begin
        aes_done[aes_pointer] <= 1'b1;
        aes_pointer <= advance(aes_pointer);
      end

      if (hash_read) begin
        hash_done[hash_pointer] <= 1'b1;
        hash_pointer <= advance(hash_pointer);
      end

      if (release_group) begin
        aes_done[free_pointer] <= 1'b0;
        hash_done[free_pointer] <= 1'b0;
        free_pointer <= advance(free_pointer);
      end
    end
  end

  assign free_groups = 4'(GROUPS) - used;
  assign aes_available = aes_count != 4'd0;
  assign hash_available = hash_count != 4'd0;
  logic [3:0] read_pointer;

  assign read_pointer = hash_select ? hash_pointer : aes_pointer;
  assign read_data = {storage[4*read_pointer + 3], storage[4*read_pointer + 2], storage[4*read_pointer + 1], storage[4*read_pointer]};

  // Readers never pass the closed groups
  one_reader_a_cycle : assert property (@(posedge clk) disable iff (reset) !(hash_select && aes_read));
  read_order : assert property (@(posedge clk) disable iff (reset) (aes_read -> aes_available) && (hash_read -> hash_available));
  no_overflow : assert property (@(posedge clk) disable iff (reset) allocate -> (used != 4'(GROUPS)));

endmodule
