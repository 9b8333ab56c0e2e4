
  // Funnel holds 16 bytes or fewer in IDLE, from the first reset on
  logic formal_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      formal_reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (formal_reset_seen) begin
      assert (state != IDLE || funnel_count <= 6'd16);
    end
  end
