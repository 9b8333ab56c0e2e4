// One SRAM macro in two copies of a unit. The copies write alike in every
// cycle, so their contents stay equal, and a read returns the same word to
// both only when both read the same address in the cycle before.

module sram_pair #(
  parameter int ADDRESS_BITS = 8,
  parameter int WIDTH = 32
) (
  input logic clk,
  input logic real_enable,
  input logic real_write,
  input logic [ADDRESS_BITS-1:0] real_address,
  input logic [WIDTH-1:0] real_write_data,
  input logic [WIDTH-1:0] real_read_data,
  input logic copy_enable,
  input logic copy_write,
  input logic [ADDRESS_BITS-1:0] copy_address,
  input logic [WIDTH-1:0] copy_write_data,
  input logic [WIDTH-1:0] copy_read_data
);

  logic same_read;

  always_ff @(posedge clk) begin
    same_read <= real_enable && copy_enable && real_address == copy_address;
  end

  always_comb begin
    if (same_read) begin
      assume (real_read_data == copy_read_data);
    end
  end

  always_comb begin
    assert ((real_enable && real_write) == (copy_enable && copy_write));
    if (real_enable && real_write) begin
      assert (real_address == copy_address);
      assert (real_write_data == copy_write_data);
    end
  end

endmodule
