// Reorder tracker: puts every block-ack session back into SN order.
//
// A stored frame waits in the match stage, finds or allocates its session and
// reads the session's word 0 and slot entry. The next cycle the update stage
// advances the window, and the cycle after that the result is written back;
// an update that follows on the same session takes the pending write-back
// instead of its stale read. Released frames go to the release engine, which
// applies the PN check. Timeout flushes, forced skips and drains are updates
// too.

module rra_reorder
  import rra_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic config_reorder_enable,
  input logic [15:0] config_timeout,

  input logic stored_valid,
  output logic stored_ready,
  input stored_t stored,
  input logic space_needed,
  input logic output_idle,

  output logic link_valid,
  input logic link_ready,
  output logic [CHUNK_BITS-1:0] link_tail,
  output logic [CHUNK_BITS-1:0] link_head,

  output logic release_valid,
  input logic release_ready,
  output release_t released,

  // Spare macro rows, lent to the release queue. The inputs default to
  // idle for an instance without the queue.
  input logic spare_valid = 1'b0,
  input logic spare_write = 1'b0,
  input logic [5:0] spare_slot_address = '0,
  input logic [6:0] spare_session_address = '0,
  input logic [255:0] spare_slot_data = '0,
  input logic [63:0] spare_session_data = '0,
  output logic spare_ready,
  output logic [255:0] slot_read_data,
  output logic [63:0] session_read_data
);

  localparam int RECORDS = 32;
  localparam int RECORD_BITS = 5;

  localparam logic [1:0] KIND_ARRIVE = 2'd0;
  localparam logic [1:0] KIND_TIMEOUT = 2'd1;
  localparam logic [1:0] KIND_FORCE = 2'd2;
  localparam logic [1:0] KIND_DRAIN = 2'd3;

  // Fragments go through the joiner
  logic stored_fragment;
  logic joiner_in_ready;
  logic joiner_valid;
  logic joiner_ready;
  stored_t joiner_record;
  logic joiner_reassembled;
  logic joiner_discard;
  logic evict_allowed;
  logic evicted;

  assign stored_fragment = (stored.frame.fn != 4'd0 || stored.frame.more_frag) &&
                           (stored.frame.status == STATUS_DECRYPTED || stored.frame.status == STATUS_CLEAR);

  rra_reorder_fragments u_fragments (
    .clk(clk),
    .reset(reset),
    .force_needed(evict_allowed),
    .in_valid(stored_valid && stored_fragment && !reset),
    .in_ready(joiner_in_ready),
    .in(stored),
    .out_valid(joiner_valid),
    .out_ready(joiner_ready),
    .out(joiner_record),
    .out_reassembled(joiner_reassembled),
    .out_discard(joiner_discard),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .link_tail(link_tail),
    .link_head(link_head),
    .evicted(evicted)
  );

  // Match stage register
  logic match_valid;
  stored_t match_record;
  logic match_reassembled;
  logic match_discard;
  logic match_done;

  assign joiner_ready = !match_valid;
  assign stored_ready = !reset && (stored_fragment ? joiner_in_ready : (!match_valid && !joiner_valid));

  always_ff @(posedge clk) begin
    if (reset) begin
      match_valid <= 1'b0;
    end else if (!match_valid) begin
      match_valid <= joiner_valid || (stored_valid && !stored_fragment);
    end else if (match_done) begin
      match_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!match_valid) begin
      match_record <= joiner_valid ? joiner_record : stored;
      match_reassembled <= joiner_valid && joiner_reassembled;
      match_discard <= joiner_valid && joiner_discard;
    end
  end

  // Sessions
  logic session_hit;
  logic session_retiring;
  logic [SESSION_BITS-1:0] session_hit_index;
  logic session_free_available;
  logic [SESSION_BITS-1:0] session_free_index;
  logic session_allocate;
  logic session_touch;
  logic [SESSION_BITS-1:0] session_touch_index;
  logic held_valid;
  logic held_any;
  logic session_free;
  logic [SESSION_BITS-1:0] session_free_session;
  logic flush_valid;
  logic flush_timeout;
  logic [SESSION_BITS-1:0] flush_index;
  logic flush_accept;
  logic timeout_due;
  logic drain_valid;
  logic [SESSION_BITS-1:0] drain_index;
  logic drain_forced;
  logic writeback_drain;
  logic writeback_forced;
  logic issue_drain;
  logic [SESSION_BITS-1:0] key_index;
  logic [STATION_BITS-1:0] key_station;
  logic key_direction;
  logic [3:0] key_tid;
  logic key_latest_generation;
  logic force_allowed;

  // Update stage register, write-back register
  logic update_valid;
  logic [1:0] update_kind;
  logic update_forced;
  logic update_fresh;
  logic [SESSION_BITS-1:0] update_session;
  logic [11:0] update_sn;
  logic [11:0] update_sn_back;
  logic arrival_update;
  logic writeback_valid;
  logic [SESSION_BITS-1:0] writeback_session;
  logic [63:0] writeback_word;
  logic [32*RECORD_BITS-1:0] writeback_slots;

  rra_reorder_sessions u_table (
    .clk(clk),
    .reset(reset),
    .config_timeout(config_timeout),
    .force_needed(force_allowed),
    .match_station(match_record.frame.station),
    .match_direction(match_record.frame.direction),
    .match_tid(match_record.frame.tid),
    .match_hit(session_hit),
    .match_retiring(session_retiring),
    .match_index(session_hit_index),
    .free_available(session_free_available),
    .free_index(session_free_index),
    .allocate(session_allocate),
    .touch(session_touch),
    .touch_index(session_touch_index),
    .touch_generation(match_record.frame.key_generation),
    .held_valid(held_valid),
    .held_index(writeback_session),
    .held_any(held_any),
    .free(session_free),
    .free_session(session_free_session),
    .drain_set(writeback_valid && writeback_drain),
    .drain_set_index(writeback_session),
    .drain_set_forced(writeback_forced),
    .drain_valid(drain_valid),
    .drain_index(drain_index),
    .drain_forced(drain_forced),
    .drain_accept(issue_drain),
    .flush_valid(flush_valid),
    .flush_timeout(flush_timeout),
    .flush_index(flush_index),
    .flush_accept(flush_accept),
    .timeout_due(timeout_due),
    .key_index(key_index),
    .key_station(key_station),
    .key_direction(key_direction),
    .key_tid(key_tid),
    .key_generation(key_latest_generation)
  );

  // Held-frame records
  logic record_free_available;
  logic [RECORD_BITS-1:0] record_free_index;
  logic record_write_enable;
  logic record_allocate;
  logic [81:0] record_write;
  logic [RECORD_BITS-1:0] record_read_index;
  logic [81:0] record_read;
  logic record_release;
  logic [RECORDS-1:0] records_used;

  // Record: head, tail, body length, A-MSDU, reassembled, PN, clear (not
  // decrypted), key generation. The SN follows from the slot, the key from
  // the session.
  assign record_write = {match_record.frame.key_generation, match_record.frame.status == STATUS_CLEAR,
                         match_record.frame.pn, match_reassembled, match_record.frame.amsdu,
                         match_record.frame.body_len, match_record.tail, match_record.head};

  rra_reorder_records #(
    .RECORDS(RECORDS),
    .WIDTH(82)
  ) u_records (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .free_available(record_free_available),
    .free_index(record_free_index),
    .write(record_write_enable),
    .allocate(record_allocate),
    .write_data(record_write),
    .read_index(record_read_index),
    .read_data(record_read),
    .release_entry(record_release),
    .release_index(record_read_index),
    .used(records_used)
  );

  // Match stage decision
  logic match_error;
  logic match_reorderable;
  logic match_session;
  logic match_wait;
  logic match_immediate;
  logic match_delivered;

  // NO_STATION and NO_KEY frames keep their body and go out at once
  assign match_delivered = match_record.frame.status == STATUS_DECRYPTED || match_record.frame.status == STATUS_CLEAR;
  assign match_error = match_discard || !(match_delivered || match_record.frame.status == STATUS_NO_STATION ||
                                          match_record.frame.status == STATUS_NO_KEY);
  assign match_reorderable = !match_error && match_delivered && match_record.frame.qos && !match_record.frame.group &&
                             match_record.frame.station_valid && config_reorder_enable;
  assign match_session = match_reorderable && ((session_hit && !session_retiring) || (!session_hit && session_free_available));
  assign match_wait = match_reorderable && session_hit && session_retiring;
  assign match_immediate = !match_reorderable || (!session_hit && !session_free_available);

  // An arrival stays in the match stage through its update, which refuses
  // it when it is to be held and no held-frame record is free. It then
  // waits for a record, and forces release like a full buffer.
  logic arrival_refused;
  logic match_blocked;
  logic records_needed;
  logic quiet;

  assign arrival_update = update_valid && update_kind == KIND_ARRIVE;

  always_ff @(posedge clk) begin
    if (reset) begin
      match_blocked <= 1'b0;
    end else if (match_done) begin
      match_blocked <= 1'b0;
    end else if (arrival_update && arrival_refused) begin
      match_blocked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      records_needed <= 1'b0;
    end else begin
      records_needed <= match_blocked && !record_free_available;
    end
  end

  // A full buffer counts only while nothing released is on its way out.
  // Those frames return their chunks once the output moves, and a forced
  // frame would only wait behind them. A partial MSDU holds chunks but no
  // held-frame record, so the joiner evicts for room only.
  logic room_needed;

  always_ff @(posedge clk) begin
    if (reset) begin
      room_needed <= 1'b0;
    end else begin
      room_needed <= space_needed && quiet;
    end
  end

  // Release engine
  logic job_valid;
  logic job_pn_read;
  logic release_idle;
  logic release_pending;
  logic pn_read_request;
  logic pn_write_request;
  logic pn_grant;
  logic [SESSION_BITS-1:0] pn_session;
  logic [63:0] pn_write_data;
  logic [63:0] session_read;
  logic walk_valid;
  logic walk_taken;
  release_t walk_record;

  // Window update
  logic [63:0] update_word;
  logic [32*RECORD_BITS-1:0] update_slots;
  logic forwarded;
  logic [11:0] new_head;
  logic [31:0] new_held;
  logic [11:0] walk_start;
  logic [63:0] release_mask;
  logic arrival_released;
  logic arrival_held;
  logic arrival_old;
  logic arrival_duplicate;
  logic window_drain;
  logic [255:0] slots_read;
  logic [255:0] slots_write;
  logic [32*RECORD_BITS-1:0] slots_packed;
  logic [32*RECORD_BITS-1:0] new_slots;

  // Port of the session and slot macros, in priority order: write-back,
  // the write half of a spare-row write, release engine, word 1 read for the
  // update in progress, spare-row access, new update.
  logic port_writeback;
  logic spare_rmw;
  logic port_walk;
  logic port_early_pn;
  logic port_spare;
  logic port_issue;
  logic jobs_have_room;
  logic issue_flush;
  logic issue_arrival;
  logic [SESSION_BITS-1:0] issue_session;

  assign port_writeback = writeback_valid;
  assign port_walk = !port_writeback && !spare_rmw && (pn_read_request || pn_write_request);
  assign pn_grant = port_walk;

  // Word 1 is read in the update cycle when the release engine is idle, so a
  // hole-filler's PN check needs no extra read cycle.
  assign port_early_pn = !port_writeback && !spare_rmw && !port_walk && update_valid && update_kind == KIND_ARRIVE &&
                         !update_fresh && release_idle;

  // The macros have no write mask, so a spare-row write reads its rows and
  // writes them back with one lane replaced in the next cycle. It starts only
  // when no update is in its stage, so no write-back can meet its write half.
  assign port_spare = spare_valid && !port_writeback && !spare_rmw && !port_walk && !port_early_pn &&
                      !(spare_write && update_valid);
  assign spare_ready = port_spare;

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_rmw <= 1'b0;
    end else begin
      spare_rmw <= port_spare && spare_write;
    end
  end

  assign slot_read_data = slots_read;
  assign session_read_data = session_read;

  assign jobs_have_room = !release_pending && (release_idle || !update_valid);
  assign port_issue = !port_writeback && !spare_rmw && !port_walk && !port_early_pn && !port_spare && jobs_have_room;
  // A drain goes first, so that a window is left with a held frame at its
  // head only for the few cycles until its drain
  assign issue_drain = port_issue && drain_valid;
  assign issue_flush = port_issue && !drain_valid && flush_valid;
  // No arrival issues while the sweep finds a session due. Its retiring bit
  // is set only at the next edge, so the arrival would enter the session
  // right ahead of the flush and leave with it.
  assign issue_arrival = port_issue && !drain_valid && !flush_valid && !timeout_due && match_valid && match_session && !arrival_update &&
                         (!match_blocked || record_free_available);
  assign flush_accept = issue_flush;

  always_comb begin
    if (issue_drain) begin
      issue_session = drain_index;
    end else if (issue_flush) begin
      issue_session = flush_index;
    end else if (session_hit) begin
      issue_session = session_hit_index;
    end else begin
      issue_session = session_free_index;
    end
  end
  assign session_allocate = issue_arrival && !session_hit;
  assign session_touch = issue_arrival;
  assign session_touch_index = issue_session;
  assign record_write_enable = arrival_update && record_free_available;
  assign record_allocate = arrival_update && arrival_held;

  // Immediate releases use the output when the release engine does not
  logic output_free;
  logic immediate;

  assign output_free = !release_valid || release_ready;
  assign walk_taken = walk_valid && output_free;
  assign immediate = match_valid && !arrival_update && !match_wait && match_immediate && output_free && !walk_valid;
  assign match_done = (arrival_update && !arrival_refused) || immediate;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else if (output_free) begin
      release_valid <= walk_valid || immediate;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (walk_valid) begin
        released <= walk_record;
      end else begin
        released <= '0;
        released.stored <= match_record;
        released.discard <= match_error;
        released.unordered <= match_reorderable;
        released.reassembled <= match_reassembled;
      end
    end
  end

  // Session macro: word 0 at address s, word 1 at address SESSIONS + s
  logic session_enable;
  logic session_write;
  logic [6:0] session_address;
  logic [63:0] session_write_data;

  assign session_enable = port_writeback || spare_rmw || port_walk || port_early_pn || port_spare || issue_drain ||
                          issue_flush || issue_arrival;
  assign session_write = port_writeback || spare_rmw || (port_walk && pn_write_request);

  always_comb begin
    if (port_writeback) begin
      session_write_data = writeback_word;
    end else if (spare_rmw) begin
      session_write_data = spare_session_data;
    end else begin
      session_write_data = pn_write_data;
    end
  end

  always_comb begin
    if (port_writeback) begin
      session_address = {1'b0, writeback_session};
    end else if (spare_rmw || port_spare) begin
      session_address = spare_session_address;
    end else if (port_walk) begin
      session_address = {1'b1, pn_session};
    end else if (port_early_pn) begin
      session_address = {1'b1, update_session};
    end else begin
      session_address = {1'b0, issue_session};
    end
  end

  rra_sram_128x64 u_sessions (
    .clk(clk),
    .enable(session_enable),
    .write(session_write),
    .address(session_address),
    .write_data(session_write_data),
    .read_data(session_read)
  );

  logic [5:0] slot_address;

  always_comb begin
    if (port_writeback) begin
      slot_address = 6'(writeback_session);
    end else if (spare_rmw || port_spare) begin
      slot_address = spare_slot_address;
    end else begin
      slot_address = 6'(issue_session);
    end
  end

  rra_sram_64x256 u_slots (
    .clk(clk),
    .enable(port_writeback || spare_rmw || port_spare || issue_drain || issue_flush || issue_arrival),
    .write(port_writeback || spare_rmw),
    .address(slot_address),
    .write_data(spare_rmw ? spare_slot_data : slots_write),
    .read_data(slots_read)
  );

  // Read stage to update stage
  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= issue_drain || issue_flush || issue_arrival;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_drain || issue_flush || issue_arrival) begin
      if (issue_drain) begin
        update_kind <= KIND_DRAIN;
      end else if (issue_flush) begin
        update_kind <= flush_timeout ? KIND_TIMEOUT : KIND_FORCE;
      end else begin
        update_kind <= KIND_ARRIVE;
      end
      update_forced <= issue_drain && drain_forced;
      update_fresh <= issue_arrival && !session_hit;
      update_session <= issue_session;
      update_sn <= match_record.frame.sn;
      update_sn_back <= match_record.frame.sn - 12'd31;
    end
  end

  // Only the record index bits of a slot are kept between the macro reads
  always_comb begin
    slots_write = '0;
    for (int p = 0; p < 32; p++) begin
      slots_packed[p * RECORD_BITS +: RECORD_BITS] = slots_read[p * 8 +: RECORD_BITS];
      slots_write[p * 8 +: RECORD_BITS] = writeback_slots[p * RECORD_BITS +: RECORD_BITS];
    end
  end

  // Update stage. The forward select is decided at the read, one cycle
  // early, to keep the compare out of the window advance loop.
  always_ff @(posedge clk) begin
    if (reset) begin
      forwarded <= 1'b0;
    end else begin
      forwarded <= (issue_drain || issue_flush || issue_arrival) && update_valid && update_session == issue_session;
    end
  end

  assign update_word = forwarded ? writeback_word : session_read;
  assign update_slots = forwarded ? writeback_slots : slots_packed;

  rra_reorder_window u_window (
    .kind(update_kind),
    .fresh(update_fresh),
    .head(update_word[11:0]),
    .held(update_word[43:12]),
    .sn(update_sn),
    .sn_back(update_sn_back),
    .no_record(!record_free_available),
    .new_head(new_head),
    .new_held(new_held),
    .start(walk_start),
    .release_mask(release_mask),
    .arrival_released(arrival_released),
    .arrival_held(arrival_held),
    .arrival_old(arrival_old),
    .arrival_duplicate(arrival_duplicate),
    .arrival_refused(arrival_refused),
    .drain(window_drain)
  );

  // The slot write is decoded with constant slices. Yosys turns a variable
  // part-select write into a part-select with a negative base, and Verilator
  // reads that as zero, so a simulated netlist would lose the record index.
  always_comb begin
    new_slots = update_slots;
    for (int p = 0; p < 32; p++) begin
      if (arrival_held && update_sn[4:0] == 5'(p)) begin
        new_slots[p * RECORD_BITS +: RECORD_BITS] = record_free_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      writeback_session <= update_session;
      writeback_word <= {20'd0, new_held, new_head};
      writeback_slots <= new_slots;
    end
  end

  // The sweep's held flag follows from the write-back register, a cycle
  // late, to keep it out of the window advance
  logic writeback_timeout;

  always_ff @(posedge clk) begin
    if (update_valid) begin
      writeback_timeout <= update_kind == KIND_TIMEOUT;
      writeback_drain <= window_drain;
      writeback_forced <= update_kind == KIND_FORCE;
    end
  end

  // A forced release for room, or an eviction by the joiner, waits until
  // every frame released by the one before it has left the output and its
  // chunks are free again, so that a frame that fits after one of them does
  // not cause another. A forced release for a held-frame record waits only
  // until the tracker has walked the one before it, because the walk frees
  // the records. The tracker is quiet with no update, drain, walk or release
  // record in flight, and quiet adds an empty reassembler and output. Three
  // cycles of either cover the free counts, the buffer's space_needed and
  // the records_needed and room_needed registers.
  logic force_wait;
  logic records_wait;
  logic force_start;
  logic tracker_quiet;
  logic [1:0] quiet_cycles;
  logic [1:0] tracker_cycles;

  assign tracker_quiet = !update_valid && !writeback_valid && !drain_valid && release_idle && !release_pending &&
                         !release_valid;
  assign quiet = tracker_quiet && output_idle;

  // The sweep requests nothing in the cycle of an eviction, and the joiner
  // holds off while a forced request is pending. That request issues a few
  // cycles later and would otherwise issue under the eviction's wait.
  assign force_allowed = ((room_needed && !force_wait) || (records_needed && !records_wait)) && !evicted;
  assign evict_allowed = room_needed && !force_wait && !(flush_valid && !flush_timeout);
  assign force_start = (issue_flush && !flush_timeout) || evicted;

  always_ff @(posedge clk) begin
    if (reset) begin
      force_wait <= 1'b0;
      records_wait <= 1'b0;
      quiet_cycles <= 2'd0;
      tracker_cycles <= 2'd0;
    end else begin
      if (force_start) begin
        force_wait <= 1'b1;
      end else if (quiet_cycles == 2'd3) begin
        force_wait <= 1'b0;
      end
      if (!quiet || !force_wait || force_start) begin
        quiet_cycles <= 2'd0;
      end else if (quiet_cycles != 2'd3) begin
        quiet_cycles <= quiet_cycles + 2'd1;
      end

      if (force_start) begin
        records_wait <= 1'b1;
      end else if (tracker_cycles == 2'd3) begin
        records_wait <= 1'b0;
      end
      if (!tracker_quiet || !records_wait || force_start) begin
        tracker_cycles <= 2'd0;
      end else if (tracker_cycles != 2'd3) begin
        tracker_cycles <= tracker_cycles + 2'd1;
      end
    end
  end

  // No forced release issues under the tracker's wait, and no eviction
  // under the output's
  assert property (@(posedge clk) disable iff (reset) issue_flush && !flush_timeout |-> !records_wait);
  assert property (@(posedge clk) disable iff (reset) evicted |-> !force_wait);

  assign held_valid = writeback_valid && !writeback_timeout;
  assign held_any = writeback_word[43:12] != 32'd0;

  assign job_valid = update_valid && (release_mask != 64'd0 || arrival_old || arrival_duplicate ||
                                      update_kind == KIND_TIMEOUT || update_fresh);
  assign job_pn_read = port_early_pn;

  rra_reorder_release #(
    .RECORD_BITS(RECORD_BITS)
  ) u_release (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .job_write(update_valid),
    .job_valid(job_valid),
    .job_pn_read(job_pn_read),
    .job_session(update_session),
    .job_kind(update_kind),
    .job_forced(update_forced),
    .job_fresh(update_fresh),
    .job_start((arrival_old || arrival_duplicate) ? update_sn : walk_start),
    .job_mask(release_mask),
    .job_slots(update_slots),
    .job_arrival(record_write),
    .job_arrival_position(update_sn[5:0] - walk_start[5:0]),
    .job_arrival_released(arrival_released),
    .job_discard(arrival_old || arrival_duplicate),
    .job_discard_status(arrival_old ? STATUS_OLD : STATUS_DUPLICATE),
    .idle(release_idle),
    .pending(release_pending),
    .pn_read_request(pn_read_request),
    .pn_write_request(pn_write_request),
    .pn_grant(pn_grant),
    .pn_session(pn_session),
    .pn_write_data(pn_write_data),
    .pn_read_data(session_read),
    .record_index(record_read_index),
    .record_data(record_read),
    .record_release(record_release),
    .key_index(key_index),
    .key_station(key_station),
    .key_direction(key_direction),
    .key_tid(key_tid),
    .key_latest_generation(key_latest_generation),
    .free(session_free),
    .free_session(session_free_session),
    .release_valid(walk_valid),
    .release_taken(walk_taken),
    .released(walk_record)
  );

  // The window advances in the cycle after the read, and the write-back
  // follows in the next cycle
  assert property (@(posedge clk) disable iff (reset) update_valid |=> writeback_valid && writeback_session == $past(update_session));
  assert property (@(posedge clk) disable iff (reset) writeback_valid |-> session_enable && session_write && session_address == {1'b0, writeback_session});

  // An update right behind another on the same session takes its write-back
  assert property (@(posedge clk) disable iff (reset)
    update_valid && writeback_valid && writeback_session == update_session |-> update_word == writeback_word && update_slots == writeback_slots);

  // A retiring session takes no arrival
  assert property (@(posedge clk) disable iff (reset) issue_arrival && session_hit |-> !session_retiring);

  // The write half of a spare-row write never meets a write-back
  assert property (@(posedge clk) disable iff (reset) spare_rmw |-> !writeback_valid);

endmodule
