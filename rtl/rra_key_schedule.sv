// On-the-fly AES key expansion for the two slots of both engines. Each slot
// keeps its cipher key and its two newest round keys. In the cycle a slot
// runs its second round stage, the next round key is derived from those and
// from the substituted word that the four common S-boxes made for that slot
// in the cycle before, while the S-boxes serve the other slot.

module rra_key_schedule (
  input logic clk,
  input logic scan_en,

  // Cipher key from the key SRAM
  input logic [1:0] key_load,
  input logic [255:0] key_value,

  // Slot in the second round stage and its round (0 when idle)
  input logic turn_in,
  input logic [1:0] wide,
  input logic [3:0] round_now,
  input logic load_now,

  output logic [127:0] first_key,
  output logic [127:0] round_key
);

  // Local copy of turn, to keep its fanout inside this module
  logic turn;

  always_ff @(posedge clk) begin
    turn <= ~turn_in;
  end

  // Cipher keys, one clock gate a slot
  logic [255:0] cipher_key [2];

  for (genvar s = 0; s < 2; s++) begin : g_key
    logic gated_clk;
    logic [255:0] value;

    rra_clock_gate u_gate (
      .clk(clk),
      .enable(key_load[s]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= key_value;
    end

    assign cipher_key[s] = value;
  end

  // Round keys: older is K(r-2), newer is K(r-1)
  logic [127:0] older [2];
  logic [127:0] newer [2];
  logic [31:0] substituted;

  function automatic logic [127:0] expand(input logic [127:0] previous, input logic [31:0] substitute);
    logic [31:0] w0;
    logic [31:0] w1;
    logic [31:0] w2;
    logic [31:0] w3;
    w0 = previous[31:0] ^ substitute;
    w1 = previous[63:32] ^ w0;
    w2 = previous[95:64] ^ w1;
    w3 = previous[127:96] ^ w2;
    expand = {w3, w2, w1, w0};
  endfunction

  logic [127:0] base;
  logic [127:0] derived;

  assign first_key = cipher_key[turn][127:0];
  assign base = wide[turn] ? older[turn] : newer[turn];
  assign derived = expand(base, substituted);
  assign round_key = (wide[turn] && round_now == 4'd1) ? cipher_key[turn][255:128] : derived;

  // Round keys, one clock gate a slot
  logic [127:0] next_newer;

  assign next_newer = load_now ? first_key : round_key;

  for (genvar s = 0; s < 2; s++) begin : g_round_key
    logic gated_clk;
    logic [127:0] older_value;
    logic [127:0] newer_value;

    rra_clock_gate u_gate (
      .clk(clk),
      .enable((turn == 1'(s)) & (load_now | (round_now != 4'd0))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      older_value <= newer_value;
      newer_value <= next_newer;
    end

    assign older[s] = older_value;
    assign newer[s] = newer_value;
  end

  // SubWord for the other slot. Its next round is known in its own turn,
  // so the rotation and round constant are registered a cycle ahead.
  logic other;
  logic rotate;
  logic [3:0] next_round;
  logic [3:0] rcon_index;
  logic [7:0] rcon;
  logic [7:0] rcon_value;
  logic [31:0] last_word;
  logic [31:0] sbox_in;
  logic [31:0] sbox_out;

  assign next_round = load_now ? 4'd1 : round_now + 4'd1;
  assign rcon_index = wide[turn] ? {1'b0, next_round[3:1]} : next_round;

  always_ff @(posedge clk) begin
    rotate <= ~wide[turn] | ~next_round[0];
    rcon_value <= (~wide[turn] | ~next_round[0]) ? rcon : 8'h00;
  end

  // Its own copy of the slot select, away from the wide round-key muxes
  always_ff @(posedge clk) begin
    other <= turn_in;
  end
  assign last_word = newer[other][127:96];
  assign sbox_in = rotate ? {last_word[7:0], last_word[31:8]} : last_word;

  always_comb begin
    case (rcon_index)
      4'd1: rcon = 8'h01;
      4'd2: rcon = 8'h02;
      4'd3: rcon = 8'h04;
      4'd4: rcon = 8'h08;
      4'd5: rcon = 8'h10;
      4'd6: rcon = 8'h20;
      4'd7: rcon = 8'h40;
      4'd8: rcon = 8'h80;
      4'd9: rcon = 8'h1b;
      4'd10: rcon = 8'h36;
      default: rcon = 8'h00;
    endcase
  end

  for (genvar i = 0; i < 4; i++) begin : g_sbox
    rra_aes_sbox u_sbox (
      .in(sbox_in[8*i +: 8]),
      .out(sbox_out[8*i +: 8])
    );
  end

  always_ff @(posedge clk) begin
    substituted <= sbox_out ^ {24'd0, rcon_value};
  end

endmodule
