// Behavioural model of the fakeram7_64x256 macro for simulation

module fakeram7_64x256 (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [5:0] addr_in,
  input logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // Read data is only defined in the cycle after an enabled access
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {8{32'hdeadbeef}};
    end
  end

endmodule
