// Single-port SRAM wrapper around the fakeram_256x128 macro

module rra_sram_256x128 (
  input logic clk,
  input logic enable,
  input logic write,
  input logic [7:0] address,
  input logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Read data is valid only in the cycle after an enabled access. A write
  // returns the old word, and a cycle without enable leaves it unknown.
  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
