// Counter-mode AES engine. Each slot holds the ciphertext block and byte mask
// of its block in flight, and the plaintext leaves in the cycle the last round
// completes. Header blocks (S0 for CCMP, E(K, J0) for GCMP) end in the slot's
// tag mask instead.

module rra_aes_ctr (
  input logic clk,
  input logic scan_en,
  input logic turn_in,

  // New counter block for the slot in the second stage
  input logic load,
  input logic [127:0] counter_block,
  input logic [127:0] first_key,
  input logic [127:0] round_key,

  // Ciphertext of a payload block, taken when it is issued
  input logic text_load,
  input logic [127:0] text,
  input logic [15:0] text_bytes,

  // The slot's block completes this cycle as a tag mask
  input logic mask_capture,

  output logic [127:0] plaintext,
  output logic [127:0] tag_mask [2]
);

  // Local copy of turn, to keep its fanout inside this module
  logic turn;

  always_ff @(posedge clk) begin
    turn <= ~turn_in;
  end

  logic [127:0] keystream;

  rra_aes_round u_round (
    .clk(clk),
    .load(load),
    .load_state(counter_block),
    .first_key(first_key),
    .round_key(round_key),
    .final_state(keystream)
  );

  // Ciphertext and byte mask a slot
  logic [127:0] ciphertext [2];
  logic [15:0] byte_valid [2];
  logic [127:0] text_mask;
  logic [127:0] block_mask;

  for (genvar i = 0; i < 16; i++) begin : g_mask
    assign text_mask[8*i +: 8] = {8{text_bytes[i]}};
    assign block_mask[8*i +: 8] = {8{byte_valid[turn][i]}};
  end

  for (genvar s = 0; s < 2; s++) begin : g_text
    logic gated_clk;
    logic [127:0] text_value;
    logic [15:0] bytes_value;

    rra_clock_gate u_gate (
      .clk(clk),
      .enable(text_load & (turn == 1'(s))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      text_value <= text & text_mask;
      bytes_value <= text_bytes;
    end

    assign ciphertext[s] = text_value;
    assign byte_valid[s] = bytes_value;
  end

  assign plaintext = (keystream ^ ciphertext[turn]) & block_mask;

  // Tag masks, written once a frame
  for (genvar s = 0; s < 2; s++) begin : g_tag_mask
    logic gated_clk;

    rra_clock_gate u_gate (
      .clk(clk),
      .enable(mask_capture & (turn == 1'(s))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic [127:0] value;

    always_ff @(posedge gated_clk) begin
      value <= keystream;
    end

    assign tag_mask[s] = value;
  end

endmodule
