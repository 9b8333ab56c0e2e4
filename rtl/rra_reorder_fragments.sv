// Fragment joiner: chains the fragments of one MSDU into one record.
//
// Each entry holds a partial MSDU of one (station, direction, TID): its first
// fragment's record, the running tail, length and PN, and the next FN. A
// fragment that continues an entry is chained through the link port; the
// last one sends the joined record on. A break in FN, SN or PN discards the
// partial MSDU and the fragment as FRAGMENT_ERROR, and a copy of the last
// fragment taken is discarded as DUPLICATE. Eviction takes the entry opened
// first.

module rra_reorder_fragments
  import rra_pkg::*;
#(
  parameter int ENTRIES = 4
) (
  input logic clk,
  input logic reset,
  input logic force_needed,
  output logic evicted,

  input logic in_valid,
  output logic in_ready,
  input stored_t in,

  output logic out_valid,
  input logic out_ready,
  output stored_t out,
  output logic out_reassembled,
  output logic out_discard,

  output logic link_valid,
  input logic link_ready,
  output logic [CHUNK_BITS-1:0] link_tail,
  output logic [CHUNK_BITS-1:0] link_head
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0] valid;
  stored_t entry [ENTRIES];
  logic [3:0] next_fn [ENTRIES];

  // Opening order: older[a][b] is set when entry a was opened before entry b
  logic [ENTRIES-1:0] older [ENTRIES];
  logic [ENTRIES-1:0] opened_first;
  logic oldest_valid;
  logic [INDEX_BITS-1:0] oldest;

  always_comb begin
    opened_first = valid;
    for (int a = 0; a < ENTRIES; a++) begin
      for (int b = 0; b < ENTRIES; b++) begin
        if (b != a && valid[b] && !older[a][b]) begin
          opened_first[a] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    oldest_valid = 1'b0;
    oldest = '0;
    for (int a = 0; a < ENTRIES; a++) begin
      if (opened_first[a]) begin
        oldest_valid = 1'b1;
        oldest = INDEX_BITS'(a);
      end
    end
  end

  // Entry of the fragment's key
  logic hit;
  logic [INDEX_BITS-1:0] hit_index;
  logic free_available;
  logic [INDEX_BITS-1:0] free_index;

  always_comb begin
    hit = 1'b0;
    hit_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (valid[e] && entry[e].frame.station_valid == in.frame.station_valid && entry[e].frame.station == in.frame.station &&
          entry[e].frame.direction == in.frame.direction && entry[e].frame.tid == in.frame.tid) begin
        hit = 1'b1;
        hit_index = INDEX_BITS'(e);
      end
    end
  end

  always_comb begin
    free_available = 1'b0;
    free_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        free_available = 1'b1;
        free_index = INDEX_BITS'(e);
      end
    end
  end

  // Actions for the fragment at the input
  stored_t current;
  logic first;
  logic continues;
  logic copy;
  logic drop_old;
  logic do_link;
  logic emit_joined;
  logic emit_discard;
  logic [INDEX_BITS-1:0] target;
  logic [INDEX_BITS-1:0] old_index;

  assign current = entry[hit_index];
  assign first = in.frame.fn == 4'd0;
  assign continues = hit && !first && current.frame.sn == in.frame.sn && next_fn[hit_index] == in.frame.fn &&
                     current.frame.status == in.frame.status &&
                     (in.frame.status != STATUS_DECRYPTED || in.frame.pn == current.frame.pn + 48'd1);

  // A retransmitted copy of the last fragment taken leaves the entry as it is
  assign copy = hit && current.frame.sn == in.frame.sn && next_fn[hit_index] == in.frame.fn + 4'd1 &&
                current.frame.status == in.frame.status &&
                (in.frame.status != STATUS_DECRYPTED || in.frame.pn == current.frame.pn);

  always_comb begin
    drop_old = 1'b0;
    old_index = hit_index;
    target = hit_index;
    do_link = 1'b0;
    emit_joined = 1'b0;
    emit_discard = 1'b0;
    if (copy) begin
      emit_discard = 1'b1;
    end else if (first) begin
      if (hit) begin
        drop_old = 1'b1;
      end else if (!free_available) begin
        drop_old = 1'b1;
        old_index = oldest;
        target = oldest;
      end else begin
        target = free_index;
      end
    end else if (continues) begin
      do_link = 1'b1;
      emit_joined = !in.frame.more_frag;
    end else begin
      drop_old = hit;
      emit_discard = 1'b1;
    end
  end

  // Force a partial MSDU out while space is needed and no fragment waits
  logic evict;

  assign evict = !in_valid && force_needed && oldest_valid;
  assign evicted = evict && out_ready;

  // Progress through the actions
  logic old_done;
  logic link_done;
  logic step_old;
  logic step_link;
  logic step_emit;
  logic finish;

  assign step_old = in_valid && drop_old && !old_done;
  assign step_link = in_valid && !step_old && do_link && !link_done;
  assign step_emit = in_valid && !step_old && !step_link && (emit_joined || emit_discard);
  assign finish = in_valid && !step_old && !step_link && (!step_emit || out_ready);
  assign in_ready = finish;

  assign link_valid = step_link;
  assign link_tail = current.tail;
  assign link_head = in.head;

  always_comb begin
    out_valid = 1'b0;
    out = in;
    out_reassembled = 1'b0;
    out_discard = 1'b0;
    if (step_old || evict) begin
      out_valid = 1'b1;
      out = entry[evict ? oldest : old_index];
      out.frame.status = STATUS_FRAGMENT_ERROR;
      out_reassembled = 1'b1;
      out_discard = 1'b1;
    end else if (step_emit && emit_joined) begin
      out_valid = 1'b1;
      out = current;
      out.frame.body_len = current.frame.body_len + in.frame.body_len;
      out.frame.pn = in.frame.pn;
      out.frame.fn = 4'd0;
      out.frame.more_frag = 1'b0;
      out.tail = in.tail;
      out_reassembled = 1'b1;
    end else if (step_emit) begin
      out_valid = 1'b1;
      out.frame.status = copy ? STATUS_DUPLICATE : STATUS_FRAGMENT_ERROR;
      out_discard = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      old_done <= 1'b0;
      link_done <= 1'b0;
    end else begin
      if (evicted) begin
        valid[oldest] <= 1'b0;
      end
      if (step_old && out_ready) begin
        old_done <= 1'b1;
        valid[old_index] <= 1'b0;
      end
      if (step_link && link_ready) begin
        link_done <= 1'b1;
      end
      if (finish) begin
        old_done <= 1'b0;
        link_done <= 1'b0;
        if (first && !copy) begin
          valid[target] <= 1'b1;
        end else if (continues && in.frame.more_frag) begin
          valid[target] <= 1'b1;
        end else if (!copy && hit) begin
          valid[hit_index] <= 1'b0;
        end
      end
    end
  end

  // The entry opened now is younger than every other
  always_ff @(posedge clk) begin
    if (finish && first && !copy) begin
      for (int a = 0; a < ENTRIES; a++) begin
        for (int b = 0; b < ENTRIES; b++) begin
          if (a == int'(target)) begin
            older[a][b] <= 1'b0;
          end else if (b == int'(target)) begin
            older[a][b] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish && !copy) begin
      if (first) begin
        entry[target] <= in;
        next_fn[target] <= 4'd1;
      end else if (continues && in.frame.more_frag) begin
        entry[target].frame.body_len <= current.frame.body_len + in.frame.body_len;
        entry[target].frame.pn <= in.frame.pn;
        entry[target].tail <= in.tail;
        next_fn[target] <= next_fn[target] + 4'd1;
      end
    end
  end

endmodule
