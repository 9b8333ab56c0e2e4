// Fragment joiner as the reorder tracker drives it, and with in_valid left
// high during reset as in the mutant

module fragments_miter
  import rra_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic force_needed,
  input logic fragment_valid,
  input stored_t in,
  input logic out_ready,
  input logic link_ready
);

  typedef struct packed {
    logic in_ready;
    logic out_valid;
    stored_t out;
    logic out_reassembled;
    logic out_discard;
    logic link_valid;
    logic [CHUNK_BITS-1:0] link_tail;
    logic [CHUNK_BITS-1:0] link_head;
    logic evicted;
  } outputs_t;

  outputs_t real_out;
  outputs_t mutant_out;

  rra_reorder_fragments u_real (
    .clk(clk),
    .reset(reset),
    .force_needed(force_needed),
    .evicted(real_out.evicted),
    .in_valid(fragment_valid && !reset),
    .in_ready(real_out.in_ready),
    .in(in),
    .out_valid(real_out.out_valid),
    .out_ready(out_ready),
    .out(real_out.out),
    .out_reassembled(real_out.out_reassembled),
    .out_discard(real_out.out_discard),
    .link_valid(real_out.link_valid),
    .link_ready(link_ready),
    .link_tail(real_out.link_tail),
    .link_head(real_out.link_head)
  );

  rra_reorder_fragments u_mutant (
    .clk(clk),
    .reset(reset),
    .force_needed(force_needed),
    .evicted(mutant_out.evicted),
    .in_valid(fragment_valid && `MUTANT_TERM),
    .in_ready(mutant_out.in_ready),
    .in(in),
    .out_valid(mutant_out.out_valid),
    .out_ready(out_ready),
    .out(mutant_out.out),
    .out_reassembled(mutant_out.out_reassembled),
    .out_discard(mutant_out.out_discard),
    .link_valid(mutant_out.link_valid),
    .link_ready(link_ready),
    .link_tail(mutant_out.link_tail),
    .link_head(mutant_out.link_head)
  );

  // The link addresses are compared only with link_valid, since link_tail
  // shows entry 0 while no link is asked for
  always_comb begin
    if (!reset) begin
      assert (real_out.in_ready == mutant_out.in_ready);
      assert (real_out.out_valid == mutant_out.out_valid);
      assert (real_out.out == mutant_out.out);
      assert (real_out.out_reassembled == mutant_out.out_reassembled);
      assert (real_out.out_discard == mutant_out.out_discard);
      assert (real_out.link_valid == mutant_out.link_valid);
      assert (real_out.evicted == mutant_out.evicted);
      assert (!real_out.link_valid || real_out.link_tail == mutant_out.link_tail);
      assert (real_out.link_head == mutant_out.link_head);
    end
  end

endmodule
