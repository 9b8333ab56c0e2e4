// Behavioural model of the fakeram7_128x64 macro for simulation

module fakeram7_128x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input [6:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  reg [63:0] memory [0:127];

  // A write stores the word as given and returns the old one. A cycle
  // without enable leaves the read data unknown: X in a four-state
  // simulator, and a random word in Verilator, which has no X.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= scrambled(rd_out) ^ {64{1'bx}};
    end
  end

  function [63:0] scrambled;
    input [63:0] previous;
    integer i;
    begin
      for (i = 0; i < 64; i = i + 32) begin
        scrambled[i +: 32] = $urandom;
      end
      scrambled = scrambled ^ {previous[0], previous[63:1]};
    end
  endfunction

endmodule
