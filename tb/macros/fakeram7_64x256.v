// Behavioural model of the fakeram7_64x256 macro for simulation

module fakeram7_64x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [255:0] rd_out;
  input [5:0] addr_in;
  input we_in;
  input [255:0] wd_in;
  input clk;
  input ce_in;

  reg [255:0] memory [0:63];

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
      rd_out <= scrambled(rd_out) ^ {256{1'bx}};
    end
  end

  function [255:0] scrambled;
    input [255:0] previous;
    integer i;
    begin
      for (i = 0; i < 256; i = i + 32) begin
        scrambled[i +: 32] = $urandom;
      end
      scrambled = scrambled ^ {previous[0], previous[255:1]};
    end
  endfunction

endmodule
