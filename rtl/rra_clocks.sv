// Clock divider, test bypass and crossing phase counter. The divider runs
// from the first clk_core edge and is never reset, so clk_d2 and clk_d4 keep
// toggling while the synchronous domains are in reset. A div_sync pulse seen
// while rst_n is asserted moves the divider and the phase counter to phase 0,
// and div_seen then lets the domains leave reset.

module rra_clocks (
  input logic clk_core,
  input logic test_mode,
  input logic div_sync,
  input logic reset_asserted,
  output logic clk_d2,
  output logic clk_d4,
  output logic [1:0] phase,
  output logic div_seen
);

  // div_sync capture, at the pin
  logic div_sync_q;
  logic realign;

  always_ff @(posedge clk_core) begin
    div_sync_q <= div_sync;
  end

  assign realign = div_sync_q & reset_asserted;

  // Divider on the early clk_core branch
  // Each divided clock is clk_core passed by a clock gate in one cycle of
  // two or four, so it rises together with clk_core from the same root.
  // A clock taken from a divider flop would rise a clock-to-output later,
  // and in zero-delay simulation its registers would then sample data that
  // clk_core registers launched on that same edge. test_mode opens both
  // gates, which bypasses the divider in scan shift.
  logic [1:0] divider_count;
  logic d2_enable;
  logic d4_enable;

  always_ff @(posedge clk_core) begin
    if (realign) begin
      divider_count <= 2'd0;
    end else begin
      divider_count <= divider_count + 2'd1;
    end
  end

  assign d2_enable = realign | divider_count[0];
  assign d4_enable = realign | (divider_count == 2'd3);

  // Generated clocks are defined on these gate outputs
  rra_clock_gate u_d2_gate (
    .clk(clk_core),
    .enable(d2_enable),
    .test_enable(test_mode),
    .gated_clk(clk_d2)
  );

  rra_clock_gate u_d4_gate (
    .clk(clk_core),
    .enable(d4_enable),
    .test_enable(test_mode),
    .gated_clk(clk_d4)
  );

  // Phase counter on the ordinary clk_core leaf
  // phase is 0 in the clk_core cycle that begins at a clk_d4 rising edge.
  always_ff @(posedge clk_core) begin
    if (realign) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // div_sync seen during the current reset
  logic reset_asserted_q;

  always_ff @(posedge clk_core) begin
    reset_asserted_q <= reset_asserted;
    if (reset_asserted & ~reset_asserted_q) begin
      div_seen <= realign;
    end else if (realign) begin
      div_seen <= 1'b1;
    end
  end

endmodule
