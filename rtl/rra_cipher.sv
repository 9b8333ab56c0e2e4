// Cipher unit: CCMP-128/256 and GCMP-128/256 decryption and MIC check on
// clk_core. Words from the parser fill the payload FIFO and the slot header
// registers, the CTR and CBC-MAC engines share the key schedule and run two
// frames interleaved, and the results cross to clk_d2 as blocks. Keys live
// in the key SRAM with a valid bit per key in flops.

module rra_cipher
  import rra_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic [1:0] phase,

  // Parser words, clk_d4
  input logic word_valid,
  output logic word_ready,
  input word_t word,

  // Key writes from the register bank, clk_d2
  input logic key_request,
  input logic key_invalidate,
  input logic [KEY_BITS-1:0] key_index,
  input logic [255:0] key_data,
  output logic key_acknowledge,

  // Blocks to the buffer, clk_d2
  output logic block_valid,
  input logic block_ready,
  output block_t block
);

  // ---------------------------------------------------------------------
  // Key table
  // ---------------------------------------------------------------------

  logic key_read;
  logic [KEY_BITS-1:0] key_read_index;
  logic key_found;
  logic [KEYS-1:0] key_valid;
  logic request_seen;
  logic key_write;
  logic [255:0] key_value;

  // Frame key reads come in phase 0 and writes in phase 1 or 3, one cycle
  // after the clk_d2 request is seen, so they do not meet. The read keeps
  // priority anyway: a frame decoded before the write keeps the old key, and
  // every later frame gets the new one.
  assign key_write = request_seen & ~key_acknowledge & ~key_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen <= 1'b0;
      key_acknowledge <= 1'b0;
      key_valid <= '0;
    end else begin
      request_seen <= key_request;
      if (key_write) begin
        key_acknowledge <= 1'b1;
        key_valid[key_index] <= ~key_invalidate;
      end else if (key_acknowledge && !request_seen) begin
        key_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (key_read) begin
      key_found <= key_valid[key_read_index];
    end
  end

  rra_sram_64x256 u_keys (
    .clk(clk),
    .enable(key_read | (key_write & ~key_invalidate)),
    .write(~key_read),
    .address(key_read ? key_read_index : key_index),
    .write_data(key_data),
    .read_data(key_value)
  );

  // ---------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------

  logic fifo_write;
  logic [1:0] fifo_position;
  logic fifo_close;
  logic [31:0] fifo_data;
  logic [3:0] fifo_free;
  logic aes_read;
  logic aes_available;
  logic hash_read;
  logic hash_select;
  logic hash_available;
  logic [127:0] read_data;

  logic [1:0] key_load;
  logic turn;
  logic [1:0] wide;
  logic [3:0] round_now;
  logic load_now;
  logic [127:0] first_key;
  logic [127:0] round_key;

  logic ctr_load;
  logic [127:0] counter_block;
  logic text_load;
  logic [15:0] text_bytes;
  logic mask_capture;
  logic [127:0] plaintext;
  logic [127:0] tag_mask [2];

  logic cbc_load;
  logic cbc_restart;
  logic chain_plaintext;
  logic [127:0] header_block;
  logic cbc_complete;
  logic [127:0] chain [2];

  logic [1:0] hash_clear;
  logic hash_start;
  logic hash_slot;
  logic [127:0] hash_block;
  logic hash_busy;
  logic [127:0] hash [2];

  rra_cipher_ctrl u_ctrl (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .phase(phase),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word(word),
    .key_read(key_read),
    .key_read_index(key_read_index),
    .key_found(key_found),
    .fifo_write(fifo_write),
    .fifo_position(fifo_position),
    .fifo_close(fifo_close),
    .fifo_data(fifo_data),
    .fifo_free(fifo_free),
    .aes_read(aes_read),
    .aes_available(aes_available),
    .hash_read(hash_read),
    .hash_select(hash_select),
    .hash_available(hash_available),
    .read_data(read_data),
    .key_load(key_load),
    .turn(turn),
    .wide(wide),
    .round_now(round_now),
    .load_now(load_now),
    .ctr_load(ctr_load),
    .counter_block(counter_block),
    .text_load(text_load),
    .text_bytes(text_bytes),
    .mask_capture(mask_capture),
    .plaintext(plaintext),
    .tag_mask(tag_mask),
    .cbc_load(cbc_load),
    .cbc_restart(cbc_restart),
    .chain_plaintext(chain_plaintext),
    .header_block(header_block),
    .cbc_complete(cbc_complete),
    .chain(chain),
    .hash_clear(hash_clear),
    .hash_start(hash_start),
    .hash_slot(hash_slot),
    .hash_block(hash_block),
    .hash_busy(hash_busy),
    .hash(hash),
    .block_valid(block_valid),
    .block_ready(block_ready),
    .block(block)
  );

  // ---------------------------------------------------------------------
  // Datapath
  // ---------------------------------------------------------------------

  rra_payload_fifo u_fifo (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write(fifo_write),
    .write_position(fifo_position),
    .write_close(fifo_close),
    .write_data(fifo_data),
    .free_groups(fifo_free),
    .aes_read(aes_read),
    .aes_available(aes_available),
    .hash_read(hash_read),
    .hash_select(hash_select),
    .hash_available(hash_available),
    .read_data(read_data)
  );

  rra_key_schedule u_schedule (
    .clk(clk),
    .scan_en(scan_en),
    .key_load(key_load),
    .key_value(key_value),
    .turn_in(turn),
    .wide(wide),
    .round_now(round_now),
    .load_now(load_now),
    .first_key(first_key),
    .round_key(round_key)
  );

  rra_aes_ctr u_ctr (
    .clk(clk),
    .scan_en(scan_en),
    .turn_in(turn),
    .load(ctr_load),
    .counter_block(counter_block),
    .first_key(first_key),
    .round_key(round_key),
    .text_load(text_load),
    .text(read_data),
    .text_bytes(text_bytes),
    .mask_capture(mask_capture),
    .plaintext(plaintext),
    .tag_mask(tag_mask)
  );

  rra_aes_cbc u_cbc (
    .clk(clk),
    .scan_en(scan_en),
    .turn_in(turn),
    .load(cbc_load),
    .restart(cbc_restart),
    .chain_plaintext(chain_plaintext),
    .header_block(header_block),
    .plaintext(plaintext),
    .first_key(first_key),
    .round_key(round_key),
    .complete(cbc_complete),
    .chain(chain)
  );

  // H of a GCMP frame is the CBC engine's chaining value of its slot
  rra_ghash u_ghash (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .clear(hash_clear),
    .start(hash_start),
    .start_slot(hash_slot),
    .data(hash_block),
    .hash_key(chain),
    .busy(hash_busy),
    .hash(hash)
  );

endmodule
