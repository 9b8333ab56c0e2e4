// AES encryption round in two register stages, used by both slots.
// The substituted register takes the S-box inversion of the state register
// every cycle, and the state register takes the rest of the round (the
// S-box output map, ShiftRows, MixColumns and AddRoundKey), so one slot's
// block sits in each stage and the slots swap stages every cycle. A load
// replaces the round result with the new block plus the first round key, and
// final_state is the last round's output (no MixColumns) for the slot in the
// second stage.
//
// The state register holds the state in the tower-field basis of
// rra_aes_inverse, so the linear parts of the S-box move into the second
// stage and the two stages have about the same depth.

module rra_aes_round (
  input logic clk,
  input logic load,
  input logic [127:0] load_state,
  input logic [127:0] first_key,
  input logic [127:0] round_key,
  output logic [127:0] final_state
);

  // Images of x^0 to x^7 in the tower basis, and the S-box affine map
  // applied to the images of the tower basis bits
  localparam logic [63:0] TO_TOWER = 64'he5_34_d5_3c_4c_46_20_01;
  localparam logic [63:0] FROM_TOWER = 64'h60_65_3e_52_36_ab_b2_1f;

  function automatic logic [7:0] transform(input logic [7:0] x, input logic [63:0] columns);
    transform = 8'd0;
    for (int i = 0; i < 8; i++) begin
      if (x[i]) begin
        transform = transform ^ columns[8*i +: 8];
      end
    end
  endfunction

  logic [127:0] state;
  logic [127:0] inverted;
  logic [127:0] substituted;
  logic [127:0] sub_bytes;
  logic [127:0] shifted;
  logic [127:0] mixed;
  logic [127:0] next_state;

  // SubBytes, inversion part
  for (genvar i = 0; i < 16; i++) begin : g_inverse
    rra_aes_inverse u_inverse (
      .in(state[8*i +: 8]),
      .out(inverted[8*i +: 8])
    );
  end

  always_ff @(posedge clk) begin
    substituted <= inverted;
  end

  // SubBytes, output map and constant
  for (genvar i = 0; i < 16; i++) begin : g_affine
    assign sub_bytes[8*i +: 8] = transform(substituted[8*i +: 8], FROM_TOWER) ^ 8'h63;
  end

  // ShiftRows: byte 4c+r is row r of column c
  for (genvar c = 0; c < 4; c++) begin : g_shift_column
    for (genvar r = 0; r < 4; r++) begin : g_shift_row
      assign shifted[8*(4*c + r) +: 8] = sub_bytes[8*(4*((c + r) % 4) + r) +: 8];
    end
  end

  // MixColumns
  function automatic logic [7:0] xtime(input logic [7:0] a);
    xtime = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  for (genvar c = 0; c < 4; c++) begin : g_mix
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    logic [7:0] all;

    assign a0 = shifted[32*c +: 8];
    assign a1 = shifted[32*c + 8 +: 8];
    assign a2 = shifted[32*c + 16 +: 8];
    assign a3 = shifted[32*c + 24 +: 8];
    assign all = a0 ^ a1 ^ a2 ^ a3;

    assign mixed[32*c +: 8] = a0 ^ all ^ xtime(a0 ^ a1);
    assign mixed[32*c + 8 +: 8] = a1 ^ all ^ xtime(a1 ^ a2);
    assign mixed[32*c + 16 +: 8] = a2 ^ all ^ xtime(a2 ^ a3);
    assign mixed[32*c + 24 +: 8] = a3 ^ all ^ xtime(a3 ^ a0);
  end

  // AddRoundKey, or a new block, then into the tower basis
  assign next_state = load ? (load_state ^ first_key) : (mixed ^ round_key);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      state[8*i +: 8] <= transform(next_state[8*i +: 8], TO_TOWER);
    end
  end

  assign final_state = shifted ^ round_key;

endmodule
