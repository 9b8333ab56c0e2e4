// Clock divider, test bypass and crossing phase counter. The divider runs
// from the first clk_core edge and is never reset, so clk_d2 and clk_d4 keep
// toggling while the synchronous domains are in reset. A div_sync pulse seen
// while rst_n is asserted moves the divider and the phase counter to phase 0,
// and reset_release then lets the domains leave reset.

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
  // Phase 0 is the state in which both divided clocks are high.
  logic d2_state;
  logic d4_state;
  logic d2_divided;
  logic d4_divided;

  always_ff @(posedge clk_core) begin
    if (realign) begin
      d2_state <= 1'b1;
      d4_state <= 1'b1;
    end else begin
      d2_state <= ~d2_state;
      d4_state <= d4_state ^ ~d2_state;
    end
  end

  // Generated clocks are defined on these buffer outputs
  BUFx4_ASAP7_75t_R u_d2_buffer (
    .A(d2_state),
    .Y(d2_divided)
  );

  BUFx4_ASAP7_75t_R u_d4_buffer (
    .A(d4_state),
    .Y(d4_divided)
  );

  rra_clock_mux u_d2_mux (
    .clk_func(d2_divided),
    .clk_test(clk_core),
    .select_test(test_mode),
    .clk_out(clk_d2)
  );

  rra_clock_mux u_d4_mux (
    .clk_func(d4_divided),
    .clk_test(clk_core),
    .select_test(test_mode),
    .clk_out(clk_d4)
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
