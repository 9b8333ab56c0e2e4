// Single-port SRAM wrapper around the fakeram7_64x256 macro

module rra_sram_64x256 (
  input logic clk,
  input logic enable,
  input logic write,
  input logic [5:0] address,
  input logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Read data is valid only in the cycle after an enabled access. A write
  // returns the old word, and a cycle without enable leaves it unknown.
  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
