// GHASH multiplier, digit-serial at 8 bits a cycle, with one accumulator per
// slot. A job folds one 16-byte block into the slot's accumulator,
// Z = (Z xor X) * H, by Horner's rule over the 16 bytes from the highest
// degree down, and takes 16 cycles after the cycle it is accepted in.
// Internally bit i of a vector is the coefficient of x^i, which is the GCM
// bit order (the most significant bit of byte 0 is x^0) with every byte
// reversed.

module rra_ghash (
  input logic clk,
  input logic reset,
  input logic scan_en,

  input logic [1:0] clear,

  input logic start,
  input logic start_slot,
  input logic [127:0] data,
  // H of each slot, stable while its frame is hashed
  input logic [127:0] hash_key [2],

  output logic busy,
  output logic [127:0] hash [2]
);

  function automatic logic [127:0] reflect(input logic [127:0] value);
    for (int k = 0; k < 16; k++) begin
      for (int j = 0; j < 8; j++) begin
        reflect[8*k + j] = value[8*k + 7 - j];
      end
    end
  endfunction

  // x^128 = x^7 + x^2 + x + 1
  function automatic logic [14:0] fold(input logic [7:0] overflow);
    fold = {overflow, 7'd0} ^ {5'd0, overflow, 2'd0} ^ {6'd0, overflow, 1'd0} ^ {7'd0, overflow};
  endfunction

  logic [127:0] accumulator [2];
  logic [127:0] operand;
  logic [127:0] product;
  logic [3:0] count;
  logic slot;

  // H * x^j for the eight digit bits
  logic [127:0] key;
  logic [127:0] key_power [8];

  assign key = reflect(hash_key[slot]);

  for (genvar j = 0; j < 8; j++) begin : g_power
    if (j == 0) begin : g_first
      assign key_power[j] = key;
    end else begin : g_shifted
      logic [7:0] overflow;

      assign overflow = 8'(key[127 -: j] );
      assign key_power[j] = (key << j) ^ 128'(fold(overflow));
    end
  end

  // One Horner step
  logic [7:0] digit;
  logic [127:0] step;

  assign digit = operand[127:120];

  always_comb begin
    step = {product[119:0], 8'd0} ^ 128'(fold(product[127:120]));
    for (int j = 0; j < 8; j++) begin
      if (digit[j]) begin
        step = step ^ key_power[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      count <= 4'd0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 4'd0;
    end else if (busy) begin
      count <= count + 4'd1;
      if (count == 4'd15) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot <= start_slot;
      operand <= accumulator[start_slot] ^ reflect(data);
      product <= 128'd0;
    end else if (busy) begin
      operand <= {operand[119:0], 8'd0};
      product <= step;
    end
  end

  // Accumulators, one clock gate a slot
  for (genvar s = 0; s < 2; s++) begin : g_accumulator
    logic gated_clk;
    logic [127:0] value;

    rra_clock_gate u_gate (
      .clk(clk),
      .enable(clear[s] | (busy & (count == 4'd15) & (slot == 1'(s)))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= clear[s] ? 128'd0 : step;
    end

    assign accumulator[s] = value;
  end

  assign hash[0] = reflect(accumulator[0]);
  assign hash[1] = reflect(accumulator[1]);

endmodule
