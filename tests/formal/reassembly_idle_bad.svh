
  // Bytes never stay in the funnel in PLAIN, which is false
  logic formal_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      formal_reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (formal_reset_seen) begin
      assert (state != PLAIN || funnel_count == 6'd0);
    end
  end
