// Free-chunk bitmap of the frame buffer

module rra_buffer_free
  import rra_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic allocate,
  input logic release_chunk,
  input logic [CHUNK_BITS-1:0] released,
  output logic [CHUNK_BITS-1:0] next_free,
  output logic [CHUNK_BITS:0] free_count
);

  logic [CHUNKS-1:0] free_map;

  // Lowest free chunk, found per group of 16
  logic [15:0] group_any;
  logic [3:0] group;
  logic [15:0] group_map;
  logic [3:0] member;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free_map[16*g +: 16];
    end
  end

  always_comb begin
    group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
  end

  assign group_map = free_map[16*group +: 16];

  always_comb begin
    member = 4'd0;
    for (int m = 15; m >= 0; m--) begin
      if (group_map[m]) begin
        member = 4'(m);
      end
    end
  end

  assign next_free = {group, member};

  // Bitmap and count
  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
      free_count <= (CHUNK_BITS+1)'(CHUNKS);
    end else begin
      if (allocate) begin
        free_map[next_free] <= 1'b0;
      end
      if (release_chunk) begin
        free_map[released] <= 1'b1;
      end
      if (allocate && !release_chunk) begin
        free_count <= free_count - 1'b1;
      end else if (release_chunk && !allocate) begin
        free_count <= free_count + 1'b1;
      end
    end
  end

endmodule
