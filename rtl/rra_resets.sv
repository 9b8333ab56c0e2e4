// Reset synchronizers and release order. rst_n is synchronized into
// clk_core, and the synchronous domains leave reset in the order clk_core,
// clk_d2, clk_d4 once a div_sync has been seen during the reset. ring_rst_n
// resets the ring node alone.

module rra_resets (
  input logic clk_core,
  input logic clk_d2,
  input logic clk_d4,
  input logic ring_clk,
  input logic rst_n,
  input logic ring_rst_n,
  input logic div_seen,
  output logic reset_asserted,
  output logic reset_core,
  output logic reset_d2,
  output logic reset_d4,
  output logic reset_ring
);

  // rst_n into clk_core
  logic rst_n_core;

  rra_sync u_core_sync (
    .clk(clk_core),
    .d(rst_n),
    .q(rst_n_core)
  );

  assign reset_asserted = ~rst_n_core;

  always_ff @(posedge clk_core) begin
    reset_core <= ~rst_n_core | ~div_seen;
  end

  // Release order, on the divided clocks
  // The paths from reset_core and reset_d2 are timed synchronous paths.
  logic reset_d2_early;
  logic reset_d4_early;

  always_ff @(posedge clk_d2) begin
    reset_d2_early <= reset_core;
    reset_d2 <= reset_d2_early | reset_core;
  end

  always_ff @(posedge clk_d4) begin
    reset_d4_early <= reset_d2;
    reset_d4 <= reset_d4_early | reset_d2;
  end

  // ring_rst_n into ring_clk
  logic ring_rst_n_sync;

  rra_sync u_ring_sync (
    .clk(ring_clk),
    .d(ring_rst_n),
    .q(ring_rst_n_sync)
  );

  assign reset_ring = ~ring_rst_n_sync;

endmodule
