// Byte-aligning funnel: 32-byte ring between bank words and output beats

module rra_reassembly_funnel (
  input logic clk,
  input logic reset,
  input logic clear,
  input logic write,
  input logic [4:0] write_bytes,
  input logic [127:0] write_data,
  input logic [3:0] take,
  input logic peek,
  output logic [5:0] count,
  output logic [63:0] window
);

  logic [31:0][7:0] ring;
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;

  // Write side: rotate the word to the write pointer
  logic [4:0][15:0][7:0] write_stage;

  always_comb begin
    write_stage[0] = write_data;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 16; k++) begin
        if (write_pointer[s]) begin
          write_stage[s+1][k] = write_stage[s][(k - (1 << s)) & 15];
        end else begin
          write_stage[s+1][k] = write_stage[s][k];
        end
      end
    end
  end

  // Byte enables: a run of write_bytes ones rotated to the write pointer
  logic [15:0] write_run;
  logic [5:0][31:0] enable_stage;
  logic [31:0] write_enable;

  assign write_run = 16'((17'd1 << write_bytes) - 17'd1);

  always_comb begin
    enable_stage[0] = {16'd0, write ? write_run : 16'd0};
    for (int s = 0; s < 5; s++) begin
      for (int i = 0; i < 32; i++) begin
        if (write_pointer[s]) begin
          enable_stage[s+1][i] = enable_stage[s][(i - (1 << s)) & 31];
        end else begin
          enable_stage[s+1][i] = enable_stage[s][i];
        end
      end
    end
  end

  assign write_enable = enable_stage[5];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (write_enable[i]) begin
        ring[i] <= write_stage[4][i & 15];
      end
    end
  end

  // Read side: eight bytes from the read pointer, or from eight bytes on
  // while a subframe header is examined
  logic [4:0] window_pointer;
  logic [5:0][31:0][7:0] read_stage;

  assign window_pointer = read_pointer + (peek ? 5'd8 : 5'd0);

  // Largest step first, so that each stage keeps fewer bytes
  always_comb begin
    read_stage[0] = ring;
    for (int s = 0; s < 5; s++) begin
      for (int k = 0; k < 32; k++) begin
        if (window_pointer[4-s]) begin
          read_stage[s+1][k] = read_stage[s][(k + (16 >> s)) & 31];
        end else begin
          read_stage[s+1][k] = read_stage[s][k];
        end
      end
    end
  end

  assign window = read_stage[5][7:0];

  // Pointers and fill
  logic [4:0] written;

  assign written = write ? write_bytes : 5'd0;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      count <= 6'd0;
    end else begin
      write_pointer <= write_pointer + written;
      read_pointer <= read_pointer + 5'(take);
      count <= count + 6'(written) - 6'(take);
    end
  end

endmodule
