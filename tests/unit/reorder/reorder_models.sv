// Behavioral models of the macros and the clock gate for the unit testbench

module fakeram7_128x64 (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [6:0] addr_in,
  input logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];

  // Read data is garbage outside the cycle after an access
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {$urandom, $urandom};
    end
  end

endmodule

module fakeram7_64x256 (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [5:0] addr_in,
  input logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {8{$urandom}};
    end
  end

endmodule

module ICGx2_ASAP7_75t_R (
  input logic CLK,
  input logic ENA,
  input logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
