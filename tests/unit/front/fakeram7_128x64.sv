// Behavioral model of the 128x64 station SRAM for the unit benches

module fakeram7_128x64 (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [6:0] addr_in,
  input logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];

  // Read data lasts one cycle: a cycle without enable scrambles it, so a
  // late use shows up as a mismatch.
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
