// Reorder tracker beside its copy with the joiner's in_valid left high during
// reset, both on the same inputs and the same SRAM read data

module reorder_miter
  import rra_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic config_reorder_enable,
  input logic [15:0] config_timeout,
  input logic stored_valid,
  input stored_t stored,
  input logic space_needed,
  input logic output_idle,
  input logic link_ready,
  input logic release_ready
);

  typedef struct packed {
    logic stored_ready;
    logic link_valid;
    logic [CHUNK_BITS-1:0] link_tail;
    logic [CHUNK_BITS-1:0] link_head;
    logic release_valid;
    release_t released;
  } outputs_t;

  outputs_t real_out;
  outputs_t mutant_out;

  rra_reorder u_real (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .config_reorder_enable(config_reorder_enable),
    .config_timeout(config_timeout),
    .stored_valid(stored_valid),
    .stored_ready(real_out.stored_ready),
    .stored(stored),
    .space_needed(space_needed),
    .output_idle(output_idle),
    .link_valid(real_out.link_valid),
    .link_ready(link_ready),
    .link_tail(real_out.link_tail),
    .link_head(real_out.link_head),
    .release_valid(real_out.release_valid),
    .release_ready(release_ready),
    .released(real_out.released)
  );

  rra_reorder_mutant u_mutant (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .config_reorder_enable(config_reorder_enable),
    .config_timeout(config_timeout),
    .stored_valid(stored_valid),
    .stored_ready(mutant_out.stored_ready),
    .stored(stored),
    .space_needed(space_needed),
    .output_idle(output_idle),
    .link_valid(mutant_out.link_valid),
    .link_ready(link_ready),
    .link_tail(mutant_out.link_tail),
    .link_head(mutant_out.link_head),
    .release_valid(mutant_out.release_valid),
    .release_ready(release_ready),
    .released(mutant_out.released)
  );

  // The buffer manager holds a stored record until stored_ready, into the
  // first reset cycle too. Its own proof gives this.
  logic reset_before;
  logic stored_waiting;
  stored_t stored_before;

  always_ff @(posedge clk) begin
    reset_before <= reset;
    stored_waiting <= !reset && stored_valid && !real_out.stored_ready;
    stored_before <= stored;
  end

  always_comb begin
    if (stored_waiting) begin
      assume (stored_valid);
      assume (stored == stored_before);
    end
  end

  // SRAM read data is shared only in the cycle after an enabled access. The
  // macros leave it unknown otherwise, so each copy then reads its own word.
  logic sessions_accessed;
  logic slots_accessed;

  always_ff @(posedge clk) begin
    sessions_accessed <= u_real.u_sessions.enable;
    slots_accessed <= u_real.u_slots.enable;
  end

  always_comb begin
    if (sessions_accessed) begin
      assume (u_real.u_sessions.read_data == u_mutant.u_sessions.read_data);
    end
    if (slots_accessed) begin
      assume (u_real.u_slots.read_data == u_mutant.u_slots.read_data);
    end
  end

  // Equal accesses in every cycle, reset included, keep the SRAM contents
  // equal, which the shared read data above relies on
  always_comb begin
    assert (u_real.u_sessions.enable == u_mutant.u_sessions.enable);
    if (u_real.u_sessions.enable) begin
      assert (u_real.u_sessions.write == u_mutant.u_sessions.write);
      assert (u_real.u_sessions.address == u_mutant.u_sessions.address);
      assert (!u_real.u_sessions.write || u_real.u_sessions.write_data == u_mutant.u_sessions.write_data);
    end
    assert (u_real.u_slots.enable == u_mutant.u_slots.enable);
    if (u_real.u_slots.enable) begin
      assert (u_real.u_slots.write == u_mutant.u_slots.write);
      assert (u_real.u_slots.address == u_mutant.u_slots.address);
      assert (!u_real.u_slots.write || u_real.u_slots.write_data == u_mutant.u_slots.write_data);
    end
  end

  // Register correspondence. The copies differ only through the joiner in
  // reset, where the mutant can take a fragment. That writes joiner entries
  // that reset then leaves invalid, and loads the match stage and the release
  // record, which reset leaves empty. These registers keep a flop in each
  // copy and are compared only where they are read. Every other flop of the
  // mutant is replaced by its twin in the real tracker (tests/formal/share.py),
  // with an assertion that both load the same value in every cycle.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (u_real.u_fragments.valid[e]) begin
        assert (u_real.u_fragments.entry[e] == u_mutant.u_fragments.entry[e]);
        assert (u_real.u_fragments.next_fn[e] == u_mutant.u_fragments.next_fn[e]);
      end
      for (int f = 0; f < 4; f++) begin
        if (e != f && u_real.u_fragments.valid[e] && u_real.u_fragments.valid[f]) begin
          assert (u_real.u_fragments.older[e][f] == u_mutant.u_fragments.older[e][f]);
        end
      end
    end
    if (!reset_before) begin
      assert (u_real.match_record == u_mutant.match_record);
      assert (u_real.match_reassembled == u_mutant.match_reassembled);
      assert (u_real.match_discard == u_mutant.match_discard);
    end
    if (u_real.release_valid) begin
      assert (u_real.released == u_mutant.released);
    end
  end

  // Facts of one copy that the correspondence needs. Reset leaves the match
  // and update stages and the drain and flush requests empty, so nothing
  // reads the match record in the cycle after reset. An update and the PN
  // read of a walk follow a macro access, so their read words are shared.
  // The walk queue holds at most one walk behind the active one, and only a
  // walk that started at once can have read its PN early. Release state 0
  // is STATE_IDLE and 2 is STATE_PN_DATA.
  always_comb begin
    if (reset_before) begin
      assert (!u_real.match_valid);
      assert (!u_real.update_valid);
      assert (u_real.u_table.drain_pending == '0);
      assert (!u_real.u_table.flush_valid);
    end
    if (u_real.update_valid) begin
      assert (sessions_accessed);
      assert (slots_accessed);
    end
    if (u_real.u_release.state == 3'd2) begin
      assert (sessions_accessed);
    end
    assert (u_real.u_release.count != 2'd3);
    assert ((u_real.u_release.count == 2'd0) == (u_real.u_release.state == 3'd0));
    assert (u_real.u_release.write_pointer == (u_real.u_release.read_pointer ^ (u_real.u_release.count == 2'd1)));
    if (u_real.u_release.count == 2'd2) begin
      assert (!u_real.update_valid);
      assert (!u_real.u_release.queued[!u_real.u_release.read_pointer].pn_read);
    end
  end

  // Ports. The release record counts only with release_valid, and the link
  // request only outside reset, with its chunks only with link_valid.
  always_comb begin
    assert (real_out.stored_ready == mutant_out.stored_ready);
    assert (real_out.release_valid == mutant_out.release_valid);
    assert (!real_out.release_valid || real_out.released == mutant_out.released);
    if (!reset) begin
      assert (real_out.link_valid == mutant_out.link_valid);
      assert (!real_out.link_valid || real_out.link_tail == mutant_out.link_tail);
      assert (!real_out.link_valid || real_out.link_head == mutant_out.link_head);
    end
  end

  // A link request stays until link_ready, and in the first reset cycle
  // after a waiting request the chunks are still those of the request
  logic link_waiting;

  always_ff @(posedge clk) begin
    link_waiting <= !reset && real_out.link_valid && !link_ready;
  end

  always_comb begin
    if (!reset && link_waiting) begin
      assert (real_out.link_valid);
    end
    if (reset && !reset_before && link_waiting) begin
      assert (real_out.link_tail == mutant_out.link_tail);
      assert (real_out.link_head == mutant_out.link_head);
    end
  end

endmodule
