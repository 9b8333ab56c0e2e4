// Unit testbench of the reorder tracker: random sessions against a reference

module reorder_tb;
  import rra_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic config_reorder_enable = 1'b1;
  logic [15:0] config_timeout = 16'd0;
  logic stored_valid = 1'b0;
  logic stored_ready;
  stored_t stored;
  logic space_needed = 1'b0;
  logic output_idle = 1'b1;
  logic link_valid;
  logic link_ready = 1'b1;
  logic [CHUNK_BITS-1:0] link_tail;
  logic [CHUNK_BITS-1:0] link_head;
  logic release_valid;
  logic release_ready;
  release_t released;

  always #5 clk = ~clk;

  rra_reorder u_dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .config_reorder_enable(config_reorder_enable),
    .config_timeout(config_timeout),
    .stored_valid(stored_valid),
    .stored_ready(stored_ready),
    .stored(stored),
    .space_needed(space_needed),
    .output_idle(output_idle),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .link_tail(link_tail),
    .link_head(link_head),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .released(released)
  );

  // Reference model: one entry per key, SN order and PN check as specified
  localparam int KEYS = 6;

  typedef struct packed {
    logic valid;
    int sn;
    longint pn;
    int chunk;
    logic clear;
    logic generation;
  } held_t;

  typedef struct packed {
    int sn;
    logic discard;
    int status;
    int chunk;
    logic flushed;
    logic forced;
    longint pn;
    logic generation;
  } expect_t;

  bit started [KEYS];
  int head [KEYS];
  held_t held [KEYS][32];
  longint last_pn [KEYS];
  bit last_valid [KEYS];
  bit last_generation [KEYS];
  bit latest_generation [KEYS];
  // Expected releases, one ring per key and one for immediate releases
  expect_t expected [KEYS + 1][4096];
  int expected_write [KEYS + 1];
  int expected_read [KEYS + 1];
  int expected_check [KEYS];
  int errors = 0;
  int released_count = 0;
  int forced_count = 0;
  int timeout_count = 0;
  int link_count = 0;
  int forward_count = 0;

  always @(negedge clk) begin
    if (!reset && u_dut.update_valid && u_dut.forwarded) begin
      forward_count++;
    end
  end
  int chain [256];
  bit space_phase = 0;
  bit force_space = 0;
  int chunk_owner [256];

  function automatic void push(int k, expect_t e);
    expected[k][expected_write[k] % 4096] = e;
    expected_write[k]++;
  endfunction

  // PN checked later by check_frame
  function automatic void release_frame(int k, int sn, longint pn, int chunk, bit clear, bit generation, bit flushed,
                                        bit forced = 0);
    expect_t e;
    e.forced = forced;
    e.sn = sn;
    e.chunk = chunk;
    e.flushed = flushed;
    e.discard = 0;
    e.status = clear ? STATUS_CLEAR : STATUS_DECRYPTED;
    e.pn = pn;
    e.generation = generation;
    push(k, e);
  endfunction

  // PN check of the next release of a key. A frame of another key generation
  // than the last PN is checked as if the session had no last PN when its
  // generation is that of the latest arrival, and is a replay when it is not.
  function automatic void check_frame(int k);
    expect_t e;
    e = expected[k][expected_check[k] % 4096];
    expected_check[k]++;
    if (e.discard || e.status != STATUS_DECRYPTED) begin
      return;
    end
    if (last_valid[k] && (e.generation == last_generation[k] ? e.pn <= last_pn[k]
                                                             : e.generation != latest_generation[k])) begin
      e.discard = 1;
      e.status = STATUS_REPLAY;
    end else begin
      last_pn[k] = e.pn;
      last_valid[k] = 1;
      last_generation[k] = e.generation;
    end
    expected[k][(expected_check[k] - 1) % 4096] = e;
  endfunction

  function automatic void release_head(int k, bit flushed, bit forced = 0);
    int slot;
    slot = head[k] % 32;
    if (held[k][slot].valid) begin
      release_frame(k, held[k][slot].sn, held[k][slot].pn, held[k][slot].chunk, held[k][slot].clear,
                    held[k][slot].generation, flushed, forced);
      held[k][slot].valid = 0;
    end
    head[k] = (head[k] + 1) % 4096;
  endfunction

  // Forced release, applied when the design reports one, since the session
  // it picks depends on its sweep
  function automatic void reference_force(int k);
    bit any;
    any = 0;
    for (int p = 0; p < 32; p++) begin
      any |= held[k][p].valid;
    end
    if (!any) begin
      return;
    end
    while (!held[k][head[k] % 32].valid) begin
      head[k] = (head[k] + 1) % 4096;
    end
  endfunction

  function automatic void reference(int k, int sn, longint pn, int chunk, bit clear, bit generation);
    int delta;
    expect_t e;
    if (!started[k]) begin
      started[k] = 1;
      head[k] = sn;
      last_valid[k] = 0;
    end
    delta = (sn - head[k] + 4096) % 4096;
    if (delta == 0 && held[k][sn % 32].valid) begin
      // a frame held at the head waits for its drain
      e.sn = sn;
      e.discard = 1;
      e.status = STATUS_DUPLICATE;
      e.chunk = chunk;
      e.flushed = 0;
      e.forced = 0;
      push(k, e);
    end else if (delta == 0) begin
      release_frame(k, sn, pn, chunk, clear, generation, 0);
      head[k] = (head[k] + 1) % 4096;
      while (held[k][head[k] % 32].valid) begin
        release_head(k, 0);
      end
    end else if (delta >= 2048) begin
      e.sn = sn;
      e.discard = 1;
      e.status = STATUS_OLD;
      e.chunk = chunk;
      e.flushed = 0;
      e.forced = 0;
      push(k, e);
    end else if (delta < 32) begin
      if (held[k][sn % 32].valid) begin
        e.sn = sn;
        e.discard = 1;
        e.status = STATUS_DUPLICATE;
        e.chunk = chunk;
        e.flushed = 0;
        e.forced = 0;
        push(k, e);
      end else begin
        held[k][sn % 32] = {1'b1, sn, pn, chunk, clear, generation};
      end
    end else begin
      while ((sn - head[k] + 4096) % 4096 >= 32) begin
        release_head(k, 0);
      end
      held[k][sn % 32] = {1'b1, sn, pn, chunk, clear, generation};
    end
  endfunction

  // The run at the new head leaves by a drain update
  function automatic void reference_drain(int k, bit forced);
    while (held[k][head[k] % 32].valid) begin
      release_head(k, 0, forced);
    end
  endfunction

  // Stimulus: each key sends its frames in SN order with local swaps,
  // duplicates, stale frames and jumps past the window
  int next_sn [KEYS];
  longint next_pn [KEYS];
  bit generation [KEYS];
  int chunks_free [$];
  stored_t backlog [KEYS];
  bit backlog_valid [KEYS];

  function automatic stored_t frame(int k, int sn, longint pn, int chunk);
    stored_t s;
    s = '0;
    s.frame.status = (k == 5) ? STATUS_CLEAR : STATUS_DECRYPTED;
    s.frame.pn = 48'(pn);
    s.frame.key_generation = generation[k];
    s.frame.body_len = 14'(100 + k);
    s.frame.sn = 12'(sn);
    s.frame.qos = 1'b1;
    s.frame.tid = 4'(k % 3);
    s.frame.direction = k[0];
    s.frame.station_valid = 1'b1;
    s.frame.station = STATION_BITS'(10 + k / 2);
    s.head = 8'(chunk);
    s.tail = 8'(chunk);
    return s;
  endfunction

  function automatic int key_of(stored_t s);
    for (int k = 0; k < KEYS; k++) begin
      if (s.frame.station == STATION_BITS'(10 + k / 2) && s.frame.direction == k[0] && s.frame.tid == 4'(k % 3)) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Inputs change at the falling edge and the handshake is sampled before
  // the rising edge, so the testbench never races the design.
  task automatic handshake(stored_t s);
    @(negedge clk);
    stored = s;
    stored_valid = 1'b1;
    forever begin
      #2;
      if (stored_ready) begin
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    stored_valid = 1'b0;
  endtask

  task automatic send(stored_t s);
    int k;
    handshake(s);
    k = key_of(s);
    if ($test$plusargs("debug")) $display("%0t send key %0d sn %0d pn %0d chunk %0d qos %0d status %0d", $time, k, s.frame.sn, s.frame.pn, s.head, s.frame.qos, s.frame.status);
    chunk_owner[s.head] = 1;
    repeat ($urandom_range(9, 1)) @(posedge clk);
  endtask

  function automatic int take_chunk();
    int c;
    c = chunks_free.pop_front();
    return c;
  endfunction

  // The reference follows the design's own order of operations: an arrival
  // that waits for a held-frame record can be overtaken by a forced release.
  int session_key [64];

  always @(negedge clk) begin
    #3;
    // Counted at the window update: an arrival refused for want of a record
    // comes back through the pipeline.
    if (!reset && u_dut.arrival_update && !u_dut.arrival_refused) begin
      stored_t m;
      int k;
      m = u_dut.match_record;
      k = key_of(m);
      session_key[u_dut.update_session] = k;
      if ($test$plusargs("debug")) $display("%0t issue key %0d sn %0d chunk %0d session %0d fresh %0d", $time, k, m.frame.sn, m.head, u_dut.issue_session, !u_dut.session_hit);
      reference(k, m.frame.sn, m.frame.pn, m.head, m.frame.status == STATUS_CLEAR, m.frame.key_generation);
    end
    if (!reset && u_dut.immediate) begin
      expect_t e;
      e.sn = u_dut.match_record.frame.sn;
      e.discard = !(u_dut.match_record.frame.status == STATUS_DECRYPTED || u_dut.match_record.frame.status == STATUS_CLEAR);
      e.status = u_dut.match_record.frame.status;
      e.chunk = u_dut.match_record.head;
      e.flushed = 0;
      e.forced = 0;
      push(KEYS, e);
    end
    if (!reset && u_dut.issue_flush && !u_dut.flush_timeout) begin
      forced_count++;
      if ($test$plusargs("debug")) begin
        int kk;
        kk = session_key[u_dut.flush_index];
        $display("%0t forced session %0d key %0d head %0d started %0d", $time, u_dut.flush_index, kk, head[kk], started[kk]);
        for (int p = 0; p < 32; p++) if (held[kk][p].valid) $display("   held sn %0d", held[kk][p].sn);
      end
      reference_force(session_key[u_dut.flush_index]);
    end
    if (!reset && u_dut.issue_drain) begin
      reference_drain(session_key[u_dut.drain_index], u_dut.drain_forced);
    end
    if (!reset && u_dut.issue_flush && u_dut.flush_timeout) begin
      int k;
      timeout_count++;
      if ($test$plusargs("debug")) $display("%0t timeout session %0d key %0d", $time, u_dut.flush_index, session_key[u_dut.flush_index]);
      k = session_key[u_dut.flush_index];
      for (int i = 0; i < 32; i++) begin
        release_head(k, 1);
      end
      started[k] = 0;
    end
    if (!reset && link_valid && link_ready) begin
      chain[link_tail] = link_head;
      link_count++;
    end
  end

  // The latest arrival counts from its issue, and a frame meets it in the
  // check stage, which can be a whole walk after the update that released it.
  // A frame checked in the cycle of an issue still sees the arrival before,
  // since the session flop changes at the next edge.
  always @(negedge clk) begin
    #3;
    if (!reset && u_dut.walk_taken) begin
      check_frame(session_key[u_dut.key_index]);
    end
    if (!reset && u_dut.issue_arrival) begin
      latest_generation[key_of(u_dut.match_record)] = u_dut.match_record.frame.key_generation;
    end
  end

  // Checker: a transfer seen before the rising edge. The last status of
  // each (key, SN) is kept for the directed checks.
  int seen_status [int];

  always @(negedge clk) begin
    #3;
    if (!reset && release_valid && release_ready) begin
      expect_t e;
      int k;
      released_count++;
      if ($test$plusargs("debug")) $display("%0t release sn %0d chunk %0d discard %0d status %0d reordered %0d", $time, released.stored.frame.sn, released.stored.head, released.discard, released.stored.frame.status, released.reordered);
      if (chunk_owner[released.stored.head] != 1) begin
        $display("ERROR chunk %0d released without being stored", released.stored.head);
        errors++;
      end
      begin
        int c;
        c = released.stored.head;
        while (c >= 0) begin
          int n;
          chunk_owner[c] = 0;
          chunks_free.push_back(c);
          n = chain[c];
          chain[c] = -1;
          c = n;
        end
      end
      if (released.reordered) begin
        k = key_of(released.stored);
        if (k < 0 || expected_read[k] == expected_write[k]) begin
          $display("ERROR unexpected release key %0d sn %0d", k, released.stored.frame.sn);
          errors++;
        end else begin
          e = expected[k][expected_read[k] % 4096];
          expected_read[k]++;
          seen_status[k * 4096 + int'(released.stored.frame.sn)] = int'(released.stored.frame.status);
          if (e.sn != int'(released.stored.frame.sn) || e.discard != released.discard || e.status != int'(released.stored.frame.status) ||
              e.chunk != int'(released.stored.head) || e.flushed != released.flushed || e.forced != released.forced) begin
            $display("ERROR key %0d: expected sn %0d discard %0d status %0d chunk %0d flushed %0d, got sn %0d discard %0d status %0d chunk %0d flushed %0d",
                     k, e.sn, e.discard, e.status, e.chunk, e.flushed, released.stored.frame.sn, released.discard,
                     released.stored.frame.status, released.stored.head, released.flushed);
            errors++;
          end
        end
      end else begin
        e = expected[KEYS][expected_read[KEYS] % 4096];
        expected_read[KEYS]++;
        if (e.chunk != int'(released.stored.head) || e.discard != released.discard) begin
          $display("ERROR immediate: expected chunk %0d discard %0d, got chunk %0d discard %0d", e.chunk, e.discard,
                   released.stored.head, released.discard);
          errors++;
        end
      end
    end
  end

  always @(negedge clk) begin
    release_ready = ($urandom_range(3, 0) != 0);
    // the reassembler and output are busy now and then
    output_idle = ($urandom_range(3, 0) != 0);
    link_ready = ($urandom_range(1, 0) != 0);
    space_needed = force_space || (space_phase && ($urandom_range(1, 0) == 0));
  end

  int trace_from = 0;
  int trace_to = 0;

  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  always @(negedge clk) begin
    if ($time >= trace_from && $time < trace_to) begin
      $display("%0t sv %0d sr %0d head %0d | match %0d wait %0d imm %0d issue %0d | update %0d kind %0d sess %0d fresh %0d fwd %0d | job %0d mask %h rel %0d held %0d | state %0d count %0d check %0d | out %0d",
               $time, stored_valid, stored_ready, stored.head, u_dut.match_valid, u_dut.match_wait, u_dut.match_immediate, u_dut.issue_arrival,
               u_dut.update_valid, u_dut.update_kind, u_dut.update_session, u_dut.update_fresh, u_dut.forwarded,
               u_dut.job_valid, u_dut.release_mask, u_dut.arrival_released, u_dut.arrival_held,
               u_dut.u_release.state, u_dut.u_release.count, u_dut.u_release.check_valid, release_valid);
    end
  end

  // Latency monitor, sampling between edges
  int latency_chunk = -1;
  int latency_edges = -1;
  int edge_count = 0;
  int accept_edge = 0;

  always @(negedge clk) begin
    #3;
    edge_count++;
    if (stored_valid && stored_ready && int'(stored.head) == latency_chunk) begin
      accept_edge = edge_count;
    end
    if (release_valid && int'(released.stored.head) == latency_chunk && latency_edges < 0) begin
      latency_edges = edge_count - 1 - accept_edge;
    end
  end

  // Latency of a hole-filler with the engine idle and the output ready
  task automatic latency_check();
    int cycles;
    stored_t s;
    s = frame(0, next_sn[0], next_pn[0], take_chunk());
    next_sn[0] = (next_sn[0] + 1) % 4096;
    next_pn[0]++;
    @(negedge clk);
    force release_ready = 1'b1;
    repeat (40) @(posedge clk);
    latency_chunk = s.head;
    handshake(s);
    chunk_owner[s.head] = 1;

    // Edges from the accepting edge to the edge that raises release_valid
    wait (latency_edges >= 0);
    cycles = latency_edges;
    $display("FIGURE release_latency_cycles %0d", cycles);
    if (cycles > 4) begin
      $display("ERROR release latency %0d cycles", cycles);
      errors++;
    end
    @(negedge clk);
    release release_ready;
  endtask

  task automatic flush_all();
    repeat (200) @(posedge clk);
    @(negedge clk);
    config_timeout = 16'd1;
    repeat (2000) @(posedge clk);
  endtask

  initial begin
    for (int c = 0; c < 256; c++) begin
      chunks_free.push_back(c);
      chunk_owner[c] = 0;
      chain[c] = -1;
    end
    for (int k = 0; k < KEYS; k++) begin
      next_sn[k] = 4000 + 17 * k;
      next_pn[k] = 1000 * k + 1;
      started[k] = 0;
      last_valid[k] = 0;
      generation[k] = 0;
      backlog_valid[k] = 0;
      for (int p = 0; p < 32; p++) begin
        held[k][p].valid = 0;
      end
    end
    for (int k = 0; k <= KEYS; k++) begin
      expected_write[k] = 0;
      expected_read[k] = 0;
    end
    for (int k = 0; k < KEYS; k++) begin
      expected_check[k] = 0;
    end
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    repeat (5) @(posedge clk);

    for (int n = 0; n < 3000; n++) begin
      int k;
      int pick;
      k = $urandom_range(KEYS - 1, 0);
      pick = $urandom_range(99, 0);
      wait (chunks_free.size() > 8);
      if (pick < 8 && !backlog_valid[k]) begin
        // swap: hold this one back behind the next
        backlog[k] = frame(k, next_sn[k], next_pn[k], take_chunk());
        backlog_valid[k] = 1;
        next_sn[k] = (next_sn[k] + 1) % 4096;
        next_pn[k]++;
      end else if (pick < 11) begin
        // duplicate of a recent SN with its PN
        send(frame(k, (next_sn[k] + 4095) % 4096, next_pn[k] - 1, take_chunk()));
      end else if (pick < 13) begin
        // stale frame far behind
        send(frame(k, (next_sn[k] + 3000) % 4096, next_pn[k] - 50, take_chunk()));
      end else if (pick < 14) begin
        // forged frame ahead in the window with an old PN
        send(frame(k, (next_sn[k] + 2) % 4096, next_pn[k] - 3, take_chunk()));
      end else if (pick < 15) begin
        // forged frame that repeats the PN of the frame before it
        send(frame(k, (next_sn[k] + 1) % 4096, next_pn[k], take_chunk()));
      end else if (pick < 16 && k == 1) begin
        // a fragmented MSDU, broken now and then
        bit broken;
        broken = $urandom_range(4, 0) == 0;
        for (int f = 0; f < 3; f++) begin
          stored_t s;
          if (!(broken && f == 1)) begin
            s = frame(k, next_sn[k], next_pn[k] + f, take_chunk());
            s.frame.fn = 4'(f);
            s.frame.more_frag = f != 2;
            send(s);
          end
        end
        next_sn[k] = (next_sn[k] + 1) % 4096;
        next_pn[k] += 3;
      end else if (pick < 20 && k == 3) begin
        // new pairwise key: the PN restarts under the other generation
        generation[k] = !generation[k];
        next_pn[k] = $urandom_range(4, 1);
        send(frame(k, next_sn[k], next_pn[k], take_chunk()));
        next_sn[k] = (next_sn[k] + 1) % 4096;
        next_pn[k]++;
      end else if (pick < 18) begin
        // not subject to reordering, or an error
        stored_t s;
        s = frame(k, next_sn[k], 0, take_chunk());
        if (pick < 17) begin
          s.frame.qos = 1'b0;
        end else begin
          s.frame.status = STATUS_MIC_FAIL;
        end
        send(s);
      end else begin
        send(frame(k, next_sn[k], next_pn[k], take_chunk()));
        next_sn[k] = (next_sn[k] + 1) % 4096;
        next_pn[k]++;
        if (backlog_valid[k]) begin
          backlog_valid[k] = 0;
          send(backlog[k]);
        end
      end
      if (n == 600) begin
        space_phase = 1;
      end
      if (n == 900) begin
        space_phase = 0;
      end
      if (n == 1000 || n == 1100) begin
        // one key pauses past the timeout while the others go on
        @(negedge clk);
        config_timeout = 16'd1;
      end
      if (n == 1050 || n == 1150) begin
        @(negedge clk);
        config_timeout = 16'd0;
      end
      if (n == 1500) begin
        for (int j = 0; j < KEYS; j++) begin
          if (backlog_valid[j]) begin
            backlog_valid[j] = 0;
            send(backlog[j]);
          end
        end
        latency_check();
      end
    end
    for (int j = 0; j < KEYS; j++) begin
      if (backlog_valid[j]) begin
        backlog_valid[j] = 0;
        send(backlog[j]);
      end
    end

    // Drain, then flush every session on timeout
    flush_all();

    // Sweep against arrival: a session with a held frame times out while its
    // next frame arrives, at every offset around the flush
    for (int offset = 0; offset < 130; offset++) begin
      @(negedge clk);
      config_timeout = 16'd1;
      send(frame(2, next_sn[2], next_pn[2], take_chunk()));
      send(frame(2, (next_sn[2] + 2) % 4096, next_pn[2] + 2, take_chunk()));
      repeat (250 + offset) @(posedge clk);
      send(frame(2, (next_sn[2] + 3) % 4096, next_pn[2] + 3, take_chunk()));
      next_sn[2] = (next_sn[2] + 4) % 4096;
      next_pn[2] += 4;
    end
    flush_all();

    // A forced release issued in the cycle before an arrival on the same
    // session, so the arrival reads right behind it and must take its
    // write-back
    @(negedge clk);
    config_timeout = 16'd0;
    for (int round = 0; round < 12; round++) begin
      int session;
      send(frame(2, next_sn[2], next_pn[2], take_chunk()));
      send(frame(2, (next_sn[2] + 2) % 4096, next_pn[2] + 2, take_chunk()));
      session = -1;
      for (int q = 0; q < 64; q++) begin
        if (u_dut.u_table.valid[q] && session_key[q] == 2) begin
          session = q;
        end
      end
      force_space = 1'b1;
      do begin
        @(negedge clk);
      end while (u_dut.u_table.sweep != 6'(session) || u_dut.flush_valid || !stored_ready);
      stored = frame(2, (next_sn[2] + 1) % 4096, next_pn[2] + 1, take_chunk());
      stored_valid = 1'b1;
      chunk_owner[stored.head] = 1;
      @(negedge clk);
      stored_valid = 1'b0;
      force_space = 1'b0;
      next_sn[2] = (next_sn[2] + 3) % 4096;
      next_pn[2] += 3;
      repeat (20) @(posedge clk);
    end
    flush_all();

    // A sender that gives up 40 SNs: its next frames land beyond the window
    @(negedge clk);
    config_timeout = 16'd0;
    for (int i = 0; i < 5; i++) begin
      send(frame(0, next_sn[0], next_pn[0], take_chunk()));
      next_sn[0] = (next_sn[0] + 1) % 4096;
      next_pn[0]++;
    end
    next_sn[0] = (next_sn[0] + 40) % 4096;
    next_pn[0] += 40;
    for (int i = 0; i < 36; i++) begin
      send(frame(0, next_sn[0], next_pn[0], take_chunk()));
      next_sn[0] = (next_sn[0] + 1) % 4096;
      next_pn[0]++;
    end
    send(frame(0, (next_sn[0] + 4000) % 4096, next_pn[0] - 60, take_chunk()));
    flush_all();

    // Rekey on one session: PN 1 under generation 1 passes after PN 50000
    // under generation 0, and a repeat of it is a replay. SN +4 to +8 check
    // the generation kept in the held-frame records. SN +8 arrives under the
    // old generation, is held, and meets a last PN and a latest arrival of
    // the new one at its release, so it is a replay.
    begin
      int base;
      int statuses [9];
      longint pns [9];
      bit generations [9];
      int order [9];
      @(negedge clk);
      config_timeout = 16'd0;
      base = next_sn[4];
      pns = '{50000, 1, 1, 2, 3, 4, 4, 5, 60000};
      generations = '{0, 1, 1, 1, 1, 1, 1, 1, 0};
      statuses = '{STATUS_DECRYPTED, STATUS_DECRYPTED, STATUS_REPLAY, STATUS_DECRYPTED, STATUS_DECRYPTED,
                   STATUS_DECRYPTED, STATUS_REPLAY, STATUS_DECRYPTED, STATUS_REPLAY};
      order = '{0, 1, 2, 3, 5, 6, 8, 4, 7};
      for (int i = 0; i < 9; i++) begin
        generation[4] = generations[order[i]];
        send(frame(4, (base + order[i]) % 4096, pns[order[i]], take_chunk()));
      end
      flush_all();
      for (int i = 0; i < 9; i++) begin
        int key;
        key = 4 * 4096 + (base + i) % 4096;
        if (!seen_status.exists(key) || seen_status[key] != statuses[i]) begin
          $display("ERROR rekey: SN +%0d left with status %0d, expected %0d", i,
                   seen_status.exists(key) ? seen_status[key] : -1, statuses[i]);
          errors++;
        end
      end
      next_sn[4] = (base + 9) % 4096;
      next_pn[4] = 60001;
    end

    for (int k = 0; k <= KEYS; k++) begin
      if (expected_read[k] != expected_write[k]) begin
        $display("ERROR key %0d: %0d releases missing", k, expected_write[k] - expected_read[k]);
        errors++;
      end
    end
    if (chunks_free.size() != 256) begin
      $display("ERROR %0d chunks not returned", 256 - chunks_free.size());
      errors++;
    end
    $display("released %0d records, %0d forced operations, %0d timeout flushes, %0d links, %0d forwarded updates", released_count,
             forced_count, timeout_count, link_count, forward_count);
    if (forward_count == 0) begin
      $display("ERROR no update took the write-back");
      errors++;
    end
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
