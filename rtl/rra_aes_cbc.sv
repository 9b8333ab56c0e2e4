// CBC-MAC AES engine. The chaining value of a slot is taken straight from
// the last round when the slot's previous block completes in the same cycle,
// so a chain of blocks costs exactly the round time of each. Otherwise it
// comes from the slot's chaining register. For GCMP the same engine computes
// H = E(K, 0), which then stays in the chaining register for GHASH.

module rra_aes_cbc (
  input logic clk,
  input logic scan_en,
  input logic turn_in,

  input logic load,
  // Start a new chain (B0, or the zero block for H)
  input logic restart,
  // Chain the CTR engine's plaintext instead of a header block
  input logic chain_plaintext,
  input logic [127:0] header_block,
  input logic [127:0] plaintext,
  input logic [127:0] first_key,
  input logic [127:0] round_key,

  // The slot's block completes this cycle
  input logic complete,

  output logic [127:0] chain [2]
);

  // Local copy of turn, to keep its fanout inside this module
  logic turn;

  always_ff @(posedge clk) begin
    turn <= ~turn_in;
  end

  logic [127:0] final_state;
  logic [127:0] previous;
  logic [127:0] block;
  logic [127:0] load_state;

  assign previous = restart ? 128'd0 : (complete ? final_state : chain[turn]);
  assign block = chain_plaintext ? plaintext : header_block;
  assign load_state = previous ^ block;

  rra_aes_round u_round (
    .clk(clk),
    .load(load),
    .load_state(load_state),
    .first_key(first_key),
    .round_key(round_key),
    .final_state(final_state)
  );

  // Chaining values, one clock gate a slot
  for (genvar s = 0; s < 2; s++) begin : g_chain
    logic gated_clk;
    logic [127:0] value;

    rra_clock_gate u_gate (
      .clk(clk),
      .enable(complete & (turn == 1'(s))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= final_state;
    end

    assign chain[s] = value;
  end

endmodule
