// Self-checking top-level testbench of Gmundena-RRA

module rra_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rra_tb_pkg::*;

  // Bench sizes and delays
  localparam int STIM_DEPTH = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 17;
  localparam real DRIVE_DELAY = 0.1;
  localparam real RING_HALF_PERIOD = 5.0;
  localparam real RING_DRIVE_DELAY = 1.0;
  localparam int RING_LIMIT = 400;
  localparam int RING_PASS_DELAY = 2;
  localparam int RING_ERROR_DELAY = 8;
  localparam int INPUT_QUEUE_DEPTH = 16;
  localparam int STALL_LIMIT = 50000;
  localparam int CLOSE_DELAY = 12;
  localparam int READY_DELAY = 20;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_TIMEOUT = 16'h0002;
  localparam logic [15:0] REG_FREE_CHUNKS = 16'h0003;
  localparam logic [15:0] REG_AP_MLD_ADDRESS = 16'h0004;
  localparam logic [15:0] REG_KEY_DATA = 16'h0010;
  localparam logic [15:0] REG_KEY_COMMAND = 16'h0020;
  localparam logic [15:0] REG_KEY_STATUS = 16'h0021;
  localparam logic [15:0] REG_STATION_DATA = 16'h0030;
  localparam logic [15:0] REG_STATION_COMMAND = 16'h0034;
  localparam logic [15:0] REG_STATION_STATUS = 16'h0035;
  localparam logic [15:0] REG_COUNTERS = 16'h0040;
  localparam logic [15:0] REG_UNKNOWN = 16'h00F7;
  localparam logic [15:0] REG_GAPS[2] = '{16'h0007, 16'h003A};
  localparam logic [15:0] REG_HIGH[4] = '{16'h8000, 16'h8003, 16'h8041, 16'hC050};
  localparam logic [15:0] ID_VALUE = 16'h5241;
  localparam logic [15:0] TIMEOUT_DEFAULT = 16'h0100;

  localparam int COUNTER_STORED = 0;
  localparam int COUNTER_STATUS = 1;
  localparam int COUNTER_FORCED = 13;
  localparam int COUNTER_UNORDERED = 14;
  localparam int COUNTER_FLUSHED = 15;
  localparam int COUNTER_OUT = 16;
  localparam int COUNTER_REFUSED = 17;

  // Stations of the bench's own traffic
  localparam logic [47:0] AP_MAC = 48'h01_00_00_5a_b5_02;
  localparam logic [47:0] STATION_A = 48'h11_00_00_7e_10_02;
  localparam logic [47:0] STATION_B = 48'h23_00_00_7e_10_02;
  localparam logic [47:0] STATION_C = 48'h35_00_00_7e_10_02;
  localparam logic [47:0] STATION_D = 48'h47_00_00_7e_10_02;

  // CCMP-128 key of the bench's sealed frames, and its station entry bits
  // [63:48] (suite 1 in [56:54], key index in [53:48])
  localparam logic [127:0] BENCH_KEY = 128'h3c4f_d2a1_9e07_66b8_5a13_c0ee_2d94_71f6;
  localparam int BENCH_KEY_INDEX = 9;
  localparam logic [15:0] CCMP_ENTRY = 16'h0040 | 16'(BENCH_KEY_INDEX);

  // Run options
  string test_name = "workload";
  string case_name = "";
  string case_directory = "tests/cases";
  real period_ns = 1.041667;
  int seed = 1;
  bit trace = 1'b0;
  bit failed = 1'b0;

  // Ports
  logic clk_core = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic div_sync = 1'b0;
  logic [31:0] in_tdata = '0;
  logic [3:0] in_tkeep = '0;
  logic in_tlast = 1'b0;
  logic in_tuser = 1'b0;
  logic in_tvalid = 1'b0;
  logic in_tready;
  logic [63:0] out_tdata;
  logic [7:0] out_tkeep;
  logic out_tlast;
  logic out_tuser;
  logic out_tvalid;
  logic out_tready = 1'b1;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic [8:0] scan_out;

  gmundena_rra dut (
    .clk_core(clk_core),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .div_sync(div_sync),
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tlast(in_tlast),
    .in_tuser(in_tuser),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .out_tdata(out_tdata),
    .out_tkeep(out_tkeep),
    .out_tlast(out_tlast),
    .out_tuser(out_tuser),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // Clocks and the bench's copy of the divider phase
  int unsigned core_cycle = 0;
  int unsigned ring_cycle = 0;
  int phase = 0;
  bit aligned = 1'b0;
  int rst_low_edges = 0;
  int ring_reset_edges = 0;

  function automatic void fail(string reason);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL run %s: %s (at %0.3f ns, clk_core cycle %0d)", test_name, reason, $realtime, core_cycle);
    $finish;
  endfunction

  // The divided clocks rise at the clk_core edge after the one that samples
  // div_sync high during rst_n, so that edge is phase 0. The phase is
  // updated before the edge, so that every process woken by it sees it.
  initial begin : core_clock
    real half_period;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    forever begin
      #(half_period);
      core_cycle++;
      rst_low_edges = rst_n ? 0 : rst_low_edges + 1;
      if (div_sync && !rst_n && rst_low_edges >= 4) begin
        phase = 3;
        aligned = 1'b1;
      end else begin
        phase = (phase + 1) % 4;
      end
      clk_core = 1'b1;
      #(half_period);
      clk_core = 1'b0;
    end
  end

  initial begin : ring_clock
    #(3.3);
    forever begin
      ring_cycle++;
      ring_reset_edges = ring_rst_n ? 0 : ring_reset_edges + 1;
      ring_clk = 1'b1;
      #(RING_HALF_PERIOD);
      ring_clk = 1'b0;
      #(RING_HALF_PERIOD);
    end
  end

  task automatic core_edges(int count);
    repeat (count) @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_phase(int wanted);
    do @(posedge clk_core); while (phase != wanted);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_core_cycle(int unsigned cycle);
    while (core_cycle < cycle) @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  // Port samples
  // Outputs are sampled at the falling clk_core edge, where they hold the
  // value that the next rising edge sees, because the bench changes its own
  // drives only just after rising edges.
  logic in_tready_seen = 1'b0;
  logic out_tvalid_seen = 1'b0;
  out_beat_t out_seen = '0;
  bit ports_closed = 1'b0;

  always @(negedge clk_core) begin
    out_beat_t out_now;
    out_now = '{user: out_tuser, last: out_tlast, keep: out_tkeep, data: out_tdata};

    // Port timing against the divided clocks
    if (aligned && rst_n && rst_low_edges == 0) begin
      if (in_tready !== in_tready_seen && phase != 0) begin
        fail($sformatf("in_tready changed at a clk_core edge of phase %0d, not at a clk_d4 edge", phase));
      end
      if (out_tvalid !== out_tvalid_seen && phase % 2 != 0) begin
        fail($sformatf("out_tvalid changed at a clk_core edge of phase %0d, not at a clk_d2 edge", phase));
      end
      if (out_tvalid && out_tvalid_seen && out_now !== out_seen && phase % 2 != 0) begin
        fail($sformatf("output beat changed at a clk_core edge of phase %0d, not at a clk_d2 edge", phase));
      end
    end

    // No port accepts a transfer while the logic behind it is in reset
    if (ports_closed && in_tready) fail("in_tready is high while the synchronous domains are in reset");
    if (ports_closed && out_tvalid) fail("out_tvalid is high while the synchronous domains are in reset");

    in_tready_seen = in_tready;
    out_tvalid_seen = out_tvalid;
    out_seen = out_now;
  end

  // in_tready opening after rst_n
  // Edge 0 is the first clk_core edge that samples rst_n high. reset_core
  // falls at edge 2, reset_d2 at the second clk_d2 edge after that and
  // reset_d4 at the second clk_d4 edge after reset_d2, where in_tready opens.
  bit div_seen_in_reset = 1'b0;
  int ready_opened = 0;

  always @(posedge clk_core) begin
    if (!rst_n && div_sync) div_seen_in_reset = 1'b1;
  end

  always @(negedge rst_n) div_seen_in_reset = 1'b0;

  function automatic int open_edge(int phase_zero);
    int d2_falls;
    int d4_falls;
    int edge_number;
    d2_falls = 0;
    edge_number = 2;
    while (d2_falls < 2) begin
      edge_number++;
      if ((phase_zero + edge_number) % 2 == 0) d2_falls++;
    end
    d4_falls = 0;
    while (d4_falls < 2) begin
      edge_number++;
      if ((phase_zero + edge_number) % 4 == 0) d4_falls++;
    end
    return edge_number;
  endfunction

  always @(posedge rst_n) begin : ready_after_reset
    int expected;
    bit checked;
    if (aligned && div_seen_in_reset) begin
      @(posedge clk_core);
      expected = open_edge(phase);
      if (expected < 11 || expected > 14) fail($sformatf("bench: in_tready opening edge %0d outside 11 to 14", expected));
      checked = 1'b1;
      for (int k = 0; k <= expected && rst_n; k++) begin
        @(negedge clk_core);
        if (!rst_n) begin
          checked = 1'b0;
        end else if (k < expected && in_tready) begin
          fail($sformatf("in_tready high at clk_core edge %0d after rst_n rose, the clk_d4 logic leaves reset at edge %0d", k, expected));
        end else if (k == expected && !in_tready) begin
          fail($sformatf("in_tready still low at clk_core edge %0d after rst_n rose, where the clk_d4 logic leaves reset", k));
        end
        if (k < expected) @(posedge clk_core);
      end
      if (checked && rst_n) begin
        ready_opened++;
        $display("bench: in_tready opened at clk_core edge %0d after rst_n rose", expected);
      end
    end
  end

  // Input stream master
  typedef struct {
    in_beat_t beat;
    int mpdu;
    bit first;
  } queued_beat_t;

  queued_beat_t in_queue[$];
  int input_epoch = 0;
  int mpdu_pushed = 0;
  bit push_first = 1'b1;
  int mpdu_accepted = 0;
  int mpdu_base = 0;
  int unsigned mpdu_first_cycle[int];
  int unsigned mpdu_last_cycle[int];
  int unsigned mpdu_out_cycle[int];
  bit input_gaps = 1'b0;
  int unsigned d4_cycle = 0;
  int unsigned last_progress = 0;
  int beats_in = 0;

  function automatic void input_step();
    queued_beat_t entry;
    d4_cycle++;
    if (in_tvalid && in_tready_seen) begin
      entry = in_queue.pop_front();
      if (entry.first) mpdu_first_cycle[entry.mpdu] = core_cycle;
      if (entry.beat.last) begin
        mpdu_last_cycle[entry.mpdu] = core_cycle;
        mpdu_accepted++;
        if (trace) $display("bench: MPDU %0d in, clk_core cycle %0d", entry.mpdu, core_cycle);
      end
      beats_in++;
      last_progress = core_cycle;
      in_tvalid = 1'b0;
    end
    if (!in_tvalid && in_queue.size() > 0 && !(input_gaps && $urandom_range(3) == 0)) begin
      in_tdata = in_queue[0].beat.data;
      in_tkeep = in_queue[0].beat.keep;
      in_tlast = in_queue[0].beat.last;
      in_tuser = in_queue[0].beat.user;
      in_tvalid = 1'b1;
    end
    if (!in_tvalid) begin
      in_tdata = $urandom;
      in_tkeep = 4'($urandom);
      in_tlast = 1'($urandom);
      in_tuser = 1'($urandom);
    end
  endfunction

  task automatic push_beat(in_beat_t beat, int epoch);
    queued_beat_t entry;
    while (in_queue.size() >= INPUT_QUEUE_DEPTH && epoch == input_epoch) @(posedge clk_core);
    if (epoch != input_epoch) return;
    entry.beat = beat;
    entry.mpdu = mpdu_pushed;
    entry.first = push_first;
    in_queue.push_back(entry);
    push_first = beat.last;
    if (beat.last) mpdu_pushed++;
  endtask

  // Beats not yet accepted are dropped, and so is the rest of their MPDU
  function automatic void flush_input();
    input_epoch++;
    in_queue.delete();
    in_tvalid = 1'b0;
    push_first = 1'b1;
  endfunction

  task automatic wait_input_empty();
    while (in_queue.size() > 0 || in_tvalid) @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_d4_cycles(int count);
    int unsigned target;
    target = d4_cycle + count;
    while (d4_cycle < target) @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_mpdus(int count);
    while (mpdu_accepted - mpdu_base < count) @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  // Output stream slave and checker
  typedef enum int {
    CHECK_CASE,
    CHECK_ORDERED,
    CHECK_SESSION
  } check_mode_t;

  check_mode_t check_mode = CHECK_CASE;
  bit random_ready = 1'b0;
  bit output_held = 1'b0;
  int ready_percent = 100;
  int stall_left = 0;
  bit stalled = 1'b0;
  out_beat_t stalled_beat;
  int unsigned d2_cycle = 0;
  int out_idle_d2 = 0;

  logic [79:0] expect_mem [0:EXPECT_DEPTH-1];
  int expect_count = 0;
  int expect_index = 0;
  expected_packet ordered_queue[$];
  expected_packet session_queue[0:4095][$];

  bit out_in_packet = 1'b0;
  bit out_packet_forced = 1'b0;
  int out_packet_key = 0;
  int out_packet_sn = 0;
  int out_bytes_left = 0;
  int unsigned packet_cycle = 0;
  out_beat_t packet_beats[$];
  int beats_out = 0;
  int packets_total = 0;
  int status_count = 0;
  int status_code_count[16];
  int forced_count = 0;
  int forced_left_cycle = -1;
  int forced_left_key = 0;
  int forced_left_sn = 0;
  int forced_hold = 0;
  bit forced_hold_done = 1'b0;
  bit forced_spacing = 1'b1;
  int unordered_count = 0;
  int flushed_count = 0;
  logic [63:0] status_log[$];
  int unsigned status_log_cycle[$];

  function automatic string beat_text(out_beat_t beat);
    string text;
    text = $sformatf("user %0d last %0d keep %02x data %016x", beat.user, beat.last, beat.keep, beat.data);
    if (beat.user) text = {text, " (", status_text(beat.data), ")"};
    return text;
  endfunction

  function automatic logic [63:0] keep_mask(logic [7:0] keep);
    logic [63:0] mask;
    for (int k = 0; k < 8; k++) mask[8*k +: 8] = {8{keep[k]}};
    return mask;
  endfunction

  function automatic bit beats_match(out_beat_t expected, out_beat_t seen);
    if (expected.user !== seen.user) return 1'b0;
    if (expected.last !== seen.last) return 1'b0;
    if (expected.keep !== seen.keep) return 1'b0;
    return ((expected.data ^ seen.data) & keep_mask(expected.keep)) == '0;
  endfunction

  function automatic int session_key(logic [63:0] word);
    status_t s;
    s = unpack_status(word);
    return s.station * 32 + int'(s.direction) * 16 + s.tid;
  endfunction

  function automatic void compare_packet(expected_packet e, out_beat_t seen[$]);
    if (((seen[0].data ^ e.beats[0].data) & e.status_mask) != '0) begin
      fail($sformatf("%s: status word expected %016x (%s) under mask %016x, seen %016x (%s)",
                     e.name, e.beats[0].data, status_text(e.beats[0].data), e.status_mask,
                     seen[0].data, status_text(seen[0].data)));
    end
    if (seen.size() != e.beats.size()) begin
      fail($sformatf("%s: %0d beats expected, %0d seen", e.name, e.beats.size(), seen.size()));
      return;
    end
    for (int i = 1; i < seen.size(); i++) begin
      if (!beats_match(e.beats[i], seen[i])) begin
        fail($sformatf("%s: beat %0d expected %s, seen %s", e.name, i, beat_text(e.beats[i]), beat_text(seen[i])));
      end
    end
    if (e.mpdu >= 0) mpdu_out_cycle[e.mpdu] = packet_cycle;
    e.seen = 1'b1;
    e.seen_status = seen[0].data;
    if (e.flush_units > 0 && e.mpdu >= 0 && seen[0].data[BIT_FLUSHED]) begin
      if (packet_cycle - mpdu_last_cycle[e.mpdu] < e.flush_units * 512) begin
        fail($sformatf("%s: flushed %0d clk_core cycles after its last input beat, before the timeout of %0d",
                       e.name, packet_cycle - mpdu_last_cycle[e.mpdu], e.flush_units * 512));
      end
    end
  endfunction

  function automatic void packet_done();
    expected_packet e;
    int key;
    if (check_mode == CHECK_ORDERED) begin
      if (ordered_queue.size() == 0) begin
        fail($sformatf("unexpected output packet: %s", beat_text(packet_beats[0])));
        return;
      end
      e = ordered_queue.pop_front();
    end else begin
      key = session_key(packet_beats[0].data);
      if (session_queue[key].size() == 0) begin
        fail($sformatf("unexpected output packet: %s", beat_text(packet_beats[0])));
        return;
      end
      e = session_queue[key].pop_front();
    end
    compare_packet(e, packet_beats);
  endfunction

  function automatic void output_beat(out_beat_t beat);
    status_t s;
    int bytes;
    logic [79:0] entry;
    out_beat_t expected;

    // Packet framing and the status word's length
    if (!out_in_packet) begin
      if (!beat.user) fail($sformatf("output packet does not begin with a status beat: %s", beat_text(beat)));
      if (beat.keep != 8'hFF) fail($sformatf("status beat without full tkeep: %s", beat_text(beat)));
      s = unpack_status(beat.data);
      out_bytes_left = s.length;
      out_packet_forced = s.forced;
      out_packet_key = session_key(beat.data);
      out_packet_sn = s.sn;
      if (beat.last != (s.length == 0)) fail($sformatf("status beat tlast disagrees with its length: %s", beat_text(beat)));
      packet_cycle = core_cycle;
      status_count++;
      packets_total++;
      status_code_count[s.status]++;
      if (s.forced) forced_count++;
      if (s.unordered) unordered_count++;
      if (s.flushed) flushed_count++;
      status_log.push_back(beat.data);
      status_log_cycle.push_back(core_cycle);
    end else begin
      if (beat.user) fail($sformatf("out_tuser set inside a packet: %s", beat_text(beat)));
      bytes = out_bytes_left < 8 ? out_bytes_left : 8;
      if (beat.keep != 8'((1 << bytes) - 1) || beat.last != (out_bytes_left <= 8)) begin
        fail($sformatf("data beat disagrees with the status word's length (%0d bytes left): %s", out_bytes_left, beat_text(beat)));
      end
      out_bytes_left -= bytes;
    end
    beats_out++;
    if (trace) $display("bench: beat %0d out, clk_core cycle %0d: %s", beats_out - 1, core_cycle, beat_text(beat));

    // Expected beats
    if (check_mode == CHECK_CASE) begin
      if (expect_index >= expect_count) begin
        fail($sformatf("output beat %0d beyond the %0d expected: %s", expect_index, expect_count, beat_text(beat)));
      end else begin
        entry = expect_mem[expect_index];
        expected = '{user: entry[75], last: entry[74], keep: entry[73:66], data: entry[63:0]};
        if (!beats_match(expected, beat)) begin
          fail($sformatf("output beat %0d: expected %s, seen %s", expect_index, beat_text(expected), beat_text(beat)));
        end
        expect_index++;
      end
    end else begin
      packet_beats.push_back(beat);
      if (beat.last) begin
        packet_done();
        packet_beats.delete();
      end
    end
    out_in_packet = !beat.last;
    if (beat.last && out_packet_forced) begin
      forced_left_cycle = d2_cycle;
      forced_left_key = out_packet_key;
      forced_left_sn = out_packet_sn;
    end
  endfunction

  // A forced release starts only after every packet of the one before it has
  // left the output. It is decided at a clk_d2 edge after that transfer and
  // reaches the pins through the output register, so its status beat shows
  // two clk_d2 cycles later at the earliest. A packet of another session, or
  // one that does not continue the SN run, belongs to a new forced release.
  function automatic void check_forced_start(out_beat_t beat);
    status_t s;
    bit continues;
    s = unpack_status(beat.data);
    if (!s.forced || forced_left_cycle < 0) return;
    continues = session_key(beat.data) == forced_left_key &&
                (s.sn == forced_left_sn || s.sn == (forced_left_sn + 1) % 4096);
    if (continues) return;
    if (d2_cycle - forced_left_cycle < 2) begin
      fail($sformatf("forced release shown %0d clk_d2 cycle after the last beat of the previous forced release left the output: %s",
                     d2_cycle - forced_left_cycle, beat_text(beat)));
      return;
    end
    if (trace || forced_hold > 0) begin
      $display("bench: forced release of tid %0d sn %0d shown %0d clk_d2 cycles after the previous one left", s.tid, s.sn,
               d2_cycle - forced_left_cycle);
    end
  endfunction

  function automatic void output_step();
    d2_cycle++;
    if (rst_n && stalled) begin
      if (!out_tvalid_seen) fail("out_tvalid fell before its beat was accepted");
      else if (out_seen !== stalled_beat) fail($sformatf("output beat changed before it was accepted: %s, then %s", beat_text(stalled_beat), beat_text(out_seen)));
    end
    if (forced_spacing && rst_n && !stalled && out_tvalid_seen && !out_in_packet && out_seen.user) check_forced_start(out_seen);
    stalled = 1'b0;
    if (out_tvalid_seen && out_tready) begin
      output_beat(out_seen);
      last_progress = core_cycle;
      forced_hold_done = 1'b0;
    end else if (out_tvalid_seen) begin
      stalled = 1'b1;
      stalled_beat = out_seen;
    end
    out_idle_d2 = out_tvalid_seen ? 0 : out_idle_d2 + 1;

    // Hold the last beat of a forced packet at the pins for a while, which
    // is when the next forced release could start too early
    if (forced_hold > 0 && !forced_hold_done && out_tvalid && out_tlast &&
        (out_tuser ? out_tdata[BIT_FORCED] : out_packet_forced)) begin
      stall_left = forced_hold;
      forced_hold_done = 1'b1;
    end

    if (output_held) begin
      out_tready = 1'b0;
    end else if (stall_left > 0) begin
      out_tready = 1'b0;
      stall_left--;
    end else if (!random_ready) begin
      out_tready = 1'b1;
    end else begin
      if ($urandom_range(499) == 0) stall_left = 200;
      out_tready = $urandom_range(99) < ready_percent;
    end
  endfunction

  // Both stream agents act just after the rising clk_core edge
  always begin : stream_agents
    @(posedge clk_core);
    #(DRIVE_DELAY);
    if (aligned && phase == 0) input_step();
    if (aligned && phase % 2 == 0) output_step();
  end

  // After rst_n everything in flight is gone, and counters restart
  function automatic void abandon_output();
    out_in_packet = 1'b0;
    packet_beats.delete();
    stalled = 1'b0;
    ordered_queue.delete();
    for (int k = 0; k < 4096; k++) session_queue[k].delete();
    status_count = 0;
    for (int k = 0; k < 16; k++) status_code_count[k] = 0;
    forced_count = 0;
    forced_left_cycle = -1;
    unordered_count = 0;
    flushed_count = 0;
    status_log.delete();
    status_log_cycle.delete();
    mpdu_base = mpdu_accepted;
  endfunction

  task automatic wait_output_idle(int cycles);
    out_idle_d2 = 0;
    while (out_idle_d2 < cycles) @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_status_count(int count, int limit);
    int unsigned start;
    start = core_cycle;
    while (status_count < count) begin
      if (core_cycle - start > limit) begin
        fail($sformatf("%0d output packets after %0d clk_core cycles, %0d expected", status_count, limit, count));
        return;
      end
      @(posedge clk_core);
    end
    #(DRIVE_DELAY);
  endtask

  // Register ring master
  // One server process owns the ring port and serves one request at a time,
  // so that the transfer code exists once. A caller holds ring_lock across a
  // request, or across a sequence that must not be interleaved.
  typedef struct {
    int unsigned cycle;
    logic [15:0] data;
  } ring_beat_t;

  typedef struct {
    bit raw;
    logic [15:0] header;
    logic [1:0] operation;
    logic [15:0] address;
    logic [15:0] data;
    int error_mode;
  } ring_request_t;

  ring_beat_t ring_back[$];
  bit ring_lock = 1'b0;
  logic [7:0] ring_tag = 8'h00;
  int ring_accesses = 0;
  ring_request_t ring_request;
  bit ring_request_valid = 1'b0;
  logic [15:0] ring_reply[3];
  int ring_reply_delay = 0;

  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_out_valid) ring_back.push_back('{cycle: ring_cycle, data: ring_out_data});
    if (ring_reset_edges >= 4 && ring_out_valid) fail("ring_out_valid is high while ring_rst_n is low");
  end

  task automatic ring_acquire();
    while (ring_lock) @(posedge ring_clk);
    ring_lock = 1'b1;
  endtask

  task automatic ring_release();
    ring_lock = 1'b0;
  endtask

  // Three beats out, then wait for the three back
  always begin : ring_server
    int unsigned start;
    ring_beat_t beats[3];
    logic [15:0] sent[3];
    string name;
    bit error;

    while (!ring_request_valid) @(posedge ring_clk);
    if (ring_request.raw) begin
      sent[0] = ring_request.header;
    end else begin
      ring_tag = ring_tag + 8'd37;
      sent[0] = {ring_request.operation, 4'd0, 1'b0, 1'b0, ring_tag};
    end
    sent[1] = ring_request.address;
    sent[2] = ring_request.data;
    if (ring_back.size() != 0) fail($sformatf("stray ring beat %04x", ring_back[0].data));
    ring_back.delete();

    @(posedge ring_clk);
    #(RING_DRIVE_DELAY);
    start = ring_cycle;
    for (int i = 0; i < 3; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = sent[i];
      @(posedge ring_clk);
      #(RING_DRIVE_DELAY);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 16'($urandom);

    while (ring_back.size() < 3 && ring_cycle - start <= RING_LIMIT) begin
      @(posedge ring_clk);
      #(RING_DRIVE_DELAY);
    end
    if (ring_back.size() < 3) begin
      fail($sformatf("ring packet %04x %04x %04x did not return within %0d ring_clk cycles", sent[0], sent[1], sent[2], RING_LIMIT));
    end else begin
      for (int i = 0; i < 3; i++) begin
        beats[i] = ring_back.pop_front();
        ring_reply[i] = beats[i].data;
      end
      if (beats[1].cycle != beats[0].cycle + 1 || beats[2].cycle != beats[0].cycle + 2) begin
        fail($sformatf("returned ring beats are not consecutive (cycles %0d %0d %0d)", beats[0].cycle, beats[1].cycle, beats[2].cycle));
      end
      ring_reply_delay = int'(beats[0].cycle - start);
    end
    ring_accesses++;
    last_progress = core_cycle;

    // Addressed packets come back done, with the error bit as the mode wants
    if (!ring_request.raw) begin
      name = $sformatf("ring %0s of %04x", ring_request.operation == 2'b01 ? "write" : "read", ring_request.address);
      error = ring_reply[0][8];
      if (ring_reply[0][15:14] != sent[0][15:14] || ring_reply[0][13:10] != 4'd0 || !ring_reply[0][9] || ring_reply[0][7:0] != sent[0][7:0]) begin
        fail($sformatf("%s: returned header %04x, sent %04x", name, ring_reply[0], sent[0]));
      end
      if (ring_reply[1] != sent[1]) fail($sformatf("%s: returned address %04x", name, ring_reply[1]));
      if (ring_request.error_mode == 0 && error) fail($sformatf("%s: error bit set", name));
      if (ring_request.error_mode == 1 && !error) fail($sformatf("%s: error bit clear while the synchronous domains are in reset", name));
      if (ring_request.error_mode == 1 && ring_reply_delay > RING_ERROR_DELAY) begin
        fail($sformatf("%s: error answer took %0d ring_clk cycles, at most %0d expected", name, ring_reply_delay, RING_ERROR_DELAY));
      end
      if (ring_request.operation == 2'b01 && !error && ring_reply[2] != sent[2]) begin
        fail($sformatf("%s: returned data %04x, written %04x", name, ring_reply[2], sent[2]));
      end
    end
    ring_request_valid = 1'b0;
  end

  // error_mode: 0 no error allowed, 1 error required (answered at once), 2 either
  task automatic ring_access_raw(input logic [1:0] operation, input logic [15:0] address, input logic [15:0] data,
                                 input int error_mode, output logic [15:0] value, output bit error);
    ring_request = '{raw: 1'b0, header: 16'h0000, operation: operation, address: address, data: data, error_mode: error_mode};
    ring_request_valid = 1'b1;
    while (ring_request_valid) @(posedge ring_clk);
    value = ring_reply[2];
    error = ring_reply[0][8];
  endtask

  task automatic ring_write(logic [15:0] address, logic [15:0] data);
    logic [15:0] value;
    bit error;
    ring_acquire();
    ring_access_raw(2'b01, address, data, 0, value, error);
    ring_release();
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [15:0] value);
    bit error;
    ring_acquire();
    ring_access_raw(2'b10, address, $urandom, 0, value, error);
    ring_release();
  endtask

  task automatic ring_expect(logic [15:0] address, logic [15:0] expected, string what);
    logic [15:0] value;
    ring_read(address, value);
    if (value != expected) fail($sformatf("%s (register %04x): read %0d (%04x), expected %0d (%04x)", what, address, value, value, expected, expected));
  endtask

  task automatic ring_wait_ready(int tries);
    logic [15:0] value;
    bit error;
    for (int i = 0; i < tries; i++) begin
      ring_acquire();
      ring_access_raw(2'b10, REG_ID, 16'h0000, 2, value, error);
      ring_release();
      if (!error) begin
        if (value != ID_VALUE) fail($sformatf("ID reads %04x", value));
        return;
      end
    end
    fail($sformatf("ring accesses still answered with the error bit after %0d tries", tries));
  endtask

  // Counters, free chunks and station adds
  // A case may end with frames still held, and reads FREE_CHUNKS itself
  task automatic check_counters(bit own_traffic);
    logic [15:0] expected[19];
    logic [15:0] address;
    string what;
    expected[0] = 16'd256;
    expected[1 + COUNTER_STORED] = 16'(mpdu_accepted - mpdu_base);
    for (int c = 0; c < 12; c++) expected[1 + COUNTER_STATUS + c] = 16'(status_code_count[c]);
    expected[1 + COUNTER_FORCED] = 16'(forced_count);
    expected[1 + COUNTER_UNORDERED] = 16'(unordered_count);
    expected[1 + COUNTER_FLUSHED] = 16'(flushed_count);
    expected[1 + COUNTER_OUT] = 16'(status_count);
    expected[1 + COUNTER_REFUSED] = 16'd0;
    for (int i = 0; i < (own_traffic ? 19 : 18); i++) begin
      if (i == 0 && !own_traffic) continue;
      address = i == 0 ? REG_FREE_CHUNKS : REG_COUNTERS + 16'(i - 1);
      what = i == 0 ? "free chunks when idle" : $sformatf("counter %0d", i - 1);
      ring_expect(address, expected[i], what);
    end
  endtask

  task automatic add_station(input logic [47:0] mac, output int index, input logic [15:0] entry_high = 16'h0000);
    logic [15:0] status;
    ring_write(REG_STATION_DATA + 16'd0, mac[15:0]);
    ring_write(REG_STATION_DATA + 16'd1, mac[31:16]);
    ring_write(REG_STATION_DATA + 16'd2, mac[47:32]);
    ring_write(REG_STATION_DATA + 16'd3, entry_high);
    ring_write(REG_STATION_COMMAND, 16'h4000);
    for (int i = 0; i < 20; i++) begin
      ring_read(REG_STATION_STATUS, status);
      if (!status[8]) break;
    end
    if (status[8]) fail("station add stays busy");
    if (status[9]) fail($sformatf("station add refused, status %04x", status));
    index = int'(status[5:0]);
    if (index / 4 != station_bucket(mac)) fail($sformatf("station entry %0d is not in bucket %0d", index, station_bucket(mac)));
  endtask

  task automatic install_key(int index, logic [127:0] key);
    logic [15:0] status;
    for (int k = 0; k < 8; k++) ring_write(REG_KEY_DATA + 16'(k), key[16*k +: 16]);
    ring_write(REG_KEY_COMMAND, 16'h8000 | 16'(index));
    for (int i = 0; i < 20; i++) begin
      ring_read(REG_KEY_STATUS, status);
      if (!status[0]) return;
    end
    fail("key command stays busy");
  endtask

  // Drain: the frames stored counter must reach the MPDUs accepted, so that
  // nothing is left in the parser or the cipher, and the output must then
  // stay idle for 64 clk_d2 cycles.
  task automatic drain();
    logic [15:0] stored;
    wait_input_empty();
    for (int polls = 0; ; polls++) begin
      ring_read(REG_COUNTERS + COUNTER_STORED, stored);
      if (stored == 16'(mpdu_accepted - mpdu_base)) break;
      if (polls == 400) begin
        fail($sformatf("drain: frames stored counter stays at %0d with %0d MPDUs accepted", stored, mpdu_accepted - mpdu_base));
        return;
      end
    end
    wait_output_idle(64);
  endtask

  // Test cases from the reference model
  logic [79:0] stim_mem [0:STIM_DEPTH-1];
  int marker_now = 0;
  int phase_first_mpdu[1:2] = '{-1, -1};
  int phase_end_mpdu[1:2] = '{-1, -1};

  task automatic load_case(string name);
    string stim_path;
    string expect_path;
    int file;
    bit ended;
    stim_path = {case_directory, "/", name, ".stim.hex"};
    expect_path = {case_directory, "/", name, ".expect.hex"};
    foreach (stim_mem[i]) stim_mem[i] = '0;
    foreach (expect_mem[i]) expect_mem[i] = '0;
    file = $fopen(stim_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", stim_path));
      return;
    end
    $fclose(file);
    file = $fopen(expect_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", expect_path));
      return;
    end
    $fclose(file);
    $readmemh(stim_path, stim_mem);
    $readmemh(expect_path, expect_mem);
    ended = 1'b0;
    for (int i = 0; i < STIM_DEPTH && !ended; i++) ended = stim_mem[i][79:76] == 4'hF;
    if (!ended) fail($sformatf("%s has no end entry", stim_path));
    expect_count = -1;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      if (expect_mem[i][79:76] == 4'hF) begin
        expect_count = i;
        break;
      end
      if (expect_mem[i][79:76] != 4'h1) begin
        fail($sformatf("%s entry %0d has command %0d", expect_path, i, expect_mem[i][79:76]));
        return;
      end
    end
    if (expect_count < 0) fail($sformatf("%s has no end entry", expect_path));
    expect_index = 0;
    $display("bench: case %s, %0d expected output beats", name, expect_count);
  endtask

  function automatic void marker(int number);
    if (marker_now != 0) phase_end_mpdu[marker_now] = mpdu_pushed;
    marker_now = 0;
    if (number == 1 || number == 2) begin
      phase_first_mpdu[number] = mpdu_pushed;
      marker_now = number;
    end
    $display("bench: marker %0d at MPDU %0d, clk_core cycle %0d", number, mpdu_pushed, core_cycle);
  endfunction

  task automatic play_case(string name);
    logic [79:0] entry;
    logic [15:0] value;
    int epoch;
    load_case(name);
    check_mode = CHECK_CASE;
    epoch = input_epoch;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      entry = stim_mem[i];
      if (entry[79:76] == 4'hF) break;
      case (entry[79:76])
        4'h1: begin
          wait_input_empty();
          ring_write(entry[31:16], entry[15:0]);
        end
        4'h2: begin
          wait_input_empty();
          ring_read(entry[31:16], value);
          // Bits [63:48] mark read bits that the case leaves unchecked
          if (entry[32] && ((value ^ entry[15:0]) & ~entry[63:48]) != 16'h0000) begin
            fail($sformatf("stimulus entry %0d: ring read of %04x gave %04x, expected %04x (bits %04x unchecked)",
                           i, entry[31:16], value, entry[15:0], entry[63:48]));
          end
        end
        4'h3: push_beat(in_beat_t'(entry[37:0]), epoch);
        4'h4: begin
          wait_input_empty();
          wait_d4_cycles(int'(entry[31:0]));
        end
        4'h5: drain();
        4'h6: marker(int'(entry[31:0]));
        default: fail($sformatf("stimulus entry %0d has command %0d", i, entry[79:76]));
      endcase
    end
    marker(0);
    drain();
    if (expect_index != expect_count) begin
      fail($sformatf("%0d of %0d expected output beats arrived", expect_index, expect_count));
    end
    check_counters(1'b0);
  endtask

  // Workload figures, from the first beat of a phase's first MPDU accepted
  // at the input to the status beat of its last frame at the output. No
  // latency is subtracted, so the figures include one frame's release path.
  task automatic report_workload();
    int first;
    int last;
    int blocks;
    int unsigned cycles;
    status_t s;
    real figure;
    if (status_count != mpdu_accepted - mpdu_base) begin
      fail($sformatf("workload: %0d status words for %0d MPDUs", status_count, mpdu_accepted - mpdu_base));
      return;
    end
    for (int p = 1; p <= 2; p++) begin
      first = phase_first_mpdu[p];
      last = phase_end_mpdu[p] - 1;
      if (first < 0 || last < first) begin
        fail($sformatf("workload: no MPDUs after marker %0d", p));
        return;
      end
      blocks = 0;
      for (int k = first; k <= last; k++) begin
        s = unpack_status(status_log[k - mpdu_base]);
        if (s.status != STATUS_DECRYPTED) fail($sformatf("workload: frame %0d not decrypted: %s", k, status_text(status_log[k - mpdu_base])));
        blocks += (s.length + 15) / 16;
      end
      cycles = status_log_cycle[last - mpdu_base] - mpdu_first_cycle[first];
      figure = real'(cycles) / real'(blocks);
      $display("bench: phase %0d, MPDUs %0d to %0d, %0d blocks in %0d clk_core cycles", p, first, last, blocks, cycles);
      $display("FIGURE cycles_per_block_%0d %0.2f", p == 1 ? 128 : 256, figure);
    end
  endtask

  // The bench's own clear frames and their expected packets
  function automatic frame_spec_t clear_frame(logic [47:0] station_mac, int tid, int sn, int body_len);
    frame_spec_t f;
    f.station_mac = station_mac;
    f.ap_mac = AP_MAC;
    f.downlink = 1'b0;
    f.qos = 1'b1;
    f.tid = tid;
    f.sn = sn % 4096;
    f.fragment = 0;
    f.more_fragments = 1'b0;
    f.msdu_offset = 0;
    f.body_len = body_len;
    f.seed = seed;
    f.ccmp = 1'b0;
    f.key = '0;
    f.pn = '0;
    return f;
  endfunction

  function automatic frame_spec_t sealed_frame(logic [47:0] station_mac, int tid, int sn, int body_len, longint pn);
    frame_spec_t f;
    f = clear_frame(station_mac, tid, sn, body_len);
    f.ccmp = 1'b1;
    f.key = BENCH_KEY;
    f.pn = 48'(pn);
    return f;
  endfunction

  function automatic expected_packet delivered(frame_spec_t f, int station, bit station_valid);
    expected_packet e;
    status_t s;
    out_beat_t beat;
    out_beat_t body[$];
    e = new();
    s = '{default: 0};
    s.length = f.body_len;
    s.status = f.ccmp ? STATUS_DECRYPTED : STATUS_CLEAR;
    s.reordered = station_valid && f.qos;
    s.direction = f.downlink;
    s.station_valid = station_valid;
    s.station = station_valid ? station : 0;
    s.tid = f.qos ? f.tid : 0;
    s.sn = f.sn;
    beat = '{user: 1'b1, last: f.body_len == 0, keep: 8'hFF, data: pack_status(s)};
    e.beats.push_back(beat);
    body_beats(f, body);
    foreach (body[i]) e.beats.push_back(body[i]);
    e.key = session_key(beat.data);
    e.sn = f.sn;
    e.name = $sformatf("frame tid %0d sn %0d", f.tid, f.sn);
    return e;
  endfunction

  function automatic expected_packet discarded(frame_spec_t f, int station, int status);
    expected_packet e;
    status_t s;
    out_beat_t beat;
    e = new();
    s = '{default: 0};
    s.status = status;
    s.reordered = 1'b1;
    s.station_valid = 1'b1;
    s.station = station;
    s.tid = f.tid;
    s.sn = f.sn;
    beat = '{user: 1'b1, last: 1'b1, keep: 8'hFF, data: pack_status(s)};
    e.beats.push_back(beat);
    e.key = session_key(beat.data);
    e.sn = f.sn;
    e.name = $sformatf("discarded frame tid %0d sn %0d", f.tid, f.sn);
    return e;
  endfunction

  // With last_at set, the last beat is held back so that it is accepted at
  // the first clk_d4 edge from clk_core cycle last_at on, when the input is
  // ready then.
  task automatic send_frame(frame_spec_t f, expected_packet e, input int epoch, input int unsigned last_at = 0);
    in_beat_t beats[$];
    if (epoch != input_epoch) return;
    mpdu_beats(f, beats);
    if (e != null) begin
      e.mpdu = mpdu_pushed;
      if (check_mode == CHECK_SESSION) session_queue[e.key].push_back(e);
      else ordered_queue.push_back(e);
    end
    foreach (beats[i]) begin
      if (i == beats.size() - 1 && last_at > 0) begin
        wait_input_empty();
        wait_core_cycle(last_at - 4);
      end
      push_beat(beats[i], epoch);
    end
  endtask

  // In-order traffic on two TIDs of one station
  int stream_lengths[10] = '{40, 333, 64, 1, 700, 128, 0, 1500, 17, 256};
  bit stream_busy = 1'b0;

  task automatic stream(int station, int count, int first_sn);
    int epoch;
    frame_spec_t f;
    stream_busy = 1'b1;
    epoch = input_epoch;
    for (int i = 0; i < count && epoch == input_epoch; i++) begin
      f = clear_frame(STATION_A, (i % 2) * 3, first_sn + i / 2, stream_lengths[i % 10]);
      send_frame(f, delivered(f, station, 1'b1), epoch);
    end
    stream_busy = 1'b0;
  endtask

  task automatic wait_stream_done();
    while (stream_busy) @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  // Resets
  task automatic pulse_div_sync();
    if (!rst_n && rst_low_edges < 8) fail("bench: div_sync pulse too close to the start of rst_n");
    div_sync = 1'b1;
    core_edges(1);
    div_sync = 1'b0;
  endtask

  task automatic close_ports();
    core_edges(CLOSE_DELAY);
    flush_input();
    abandon_output();
    ports_closed = 1'b1;
  endtask

  // The first ring access starts in the first ring_clk cycle after rst_n
  // rises, and the waiting input beat goes in at the first clk_d4 edge whose
  // in_tready allows it.
  task automatic leave_reset();
    int unsigned release_cycle;
    logic [15:0] value;
    bit error;
    int beats_before;
    beats_before = beats_in;
    ports_closed = 1'b0;
    rst_n = 1'b1;
    release_cycle = core_cycle;
    fork
      begin
        ring_acquire();
        ring_access_raw(2'b10, REG_ID, 16'h0000, 2, value, error);
        ring_release();
        if (!error && value != ID_VALUE) fail($sformatf("first ring read after rst_n gives ID %04x", value));
        $display("bench: first ring read after rst_n: %0s", error ? "error bit, domains still in reset" : "served");
      end
      begin
        while (!in_tready_seen) begin
          if (core_cycle - release_cycle > READY_DELAY) begin
            fail($sformatf("in_tready still low %0d clk_core cycles after rst_n rose", READY_DELAY));
            break;
          end
          @(posedge clk_core);
        end
        core_edges(4);
        if (beats_in == beats_before) fail("the beat waiting at the input was not taken in the first cycle of in_tready");
      end
    join
    ring_wait_ready(50);
  endtask

  task automatic check_defaults();
    ring_expect(REG_ID, ID_VALUE, "ID");
    ring_expect(REG_CONTROL, 16'h0001, "CONTROL after rst_n");
    ring_expect(REG_TIMEOUT, TIMEOUT_DEFAULT, "TIMEOUT after rst_n");
    ring_expect(REG_KEY_STATUS, 16'h0000, "KEY_STATUS after rst_n");
    for (int k = 0; k < 3; k++) ring_expect(REG_AP_MLD_ADDRESS + 16'(k), 16'h0000, "AP_MLD_ADDRESS after rst_n");
  endtask

  // A plain reset sequence between two cases of one run
  task automatic restart();
    core_edges(1);
    rst_n = 1'b0;
    close_ports();
    core_edges(20);
    pulse_div_sync();
    core_edges(40);
    ports_closed = 1'b0;
    rst_n = 1'b1;
    ring_wait_ready(50);
    check_defaults();
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_edges(10);
    pulse_div_sync();
    core_edges(24);
    ports_closed = 1'b1;
    core_edges(40);
    ports_closed = 1'b0;
    rst_n = 1'b1;
    @(posedge ring_clk);
    #(RING_DRIVE_DELAY);
    ring_rst_n = 1'b1;
    ring_wait_ready(50);
    if (!in_tready_seen) fail("in_tready low after the power-up reset");
  endtask

  // Runs
  task automatic run_resets();
    int station;
    int epoch;
    frame_spec_t f;
    logic [15:0] value;
    bit error;
    int beats_before;
    check_mode = CHECK_ORDERED;

    // rst_n in mid-traffic, with a div_sync pulse just ahead of its start
    add_station(STATION_A, station);
    ring_write(REG_AP_MLD_ADDRESS, 16'h00b5);
    fork stream(station, 16, 100); join_none
    wait_mpdus(5);
    core_edges(1);
    pulse_div_sync();
    core_edges(8);
    rst_n = 1'b0;
    close_ports();
    $display("bench: rst_n low in mid-traffic, div_sync pulsed before it");
    ring_acquire();
    ring_access_raw(2'b10, REG_ID, 16'h0000, 1, value, error);
    ring_release();
    core_edges(300);
    wait_phase(1);
    pulse_div_sync();
    ring_acquire();
    ring_access_raw(2'b01, REG_TIMEOUT, 16'h0007, 1, value, error);
    ring_access_raw(2'b10, REG_COUNTERS + COUNTER_OUT, 16'h0000, 1, value, error);
    ring_release();
    epoch = input_epoch;
    f = clear_frame(STATION_A, 0, 700, 90);
    fork send_frame(f, delivered(f, 0, 1'b0), epoch); join_none
    core_edges(40);
    leave_reset();
    check_defaults();
    drain();
    check_counters(1'b1);

    // rst_n in mid-traffic, with div_sync after its start
    add_station(STATION_A, station);
    fork stream(station, 16, 300); join_none
    wait_mpdus(6);
    rst_n = 1'b0;
    close_ports();
    $display("bench: rst_n low in mid-traffic, div_sync pulsed during it");
    core_edges(20);
    wait_phase(2);
    pulse_div_sync();
    ring_acquire();
    ring_access_raw(2'b10, REG_FREE_CHUNKS, 16'h0000, 1, value, error);
    ring_release();
    epoch = input_epoch;
    f = clear_frame(STATION_A, 3, 900, 300);
    fork send_frame(f, delivered(f, 0, 1'b0), epoch); join_none
    core_edges(60);
    leave_reset();
    check_defaults();
    drain();
    check_counters(1'b1);

    // ring_rst_n alone in mid-traffic: traffic and configuration stay
    add_station(STATION_A, station);
    ring_write(REG_TIMEOUT, 16'h0123);
    ring_write(REG_AP_MLD_ADDRESS + 16'd2, 16'h5a02);
    fork stream(station, 16, 500); join_none
    wait_mpdus(4);
    ring_acquire();
    @(posedge ring_clk);
    #(RING_DRIVE_DELAY);
    ring_rst_n = 1'b0;
    $display("bench: ring_rst_n low in mid-traffic");
    repeat (6) @(posedge ring_clk);
    #(RING_DRIVE_DELAY);
    ring_rst_n = 1'b1;
    ring_access_raw(2'b10, REG_TIMEOUT, 16'h0000, 0, value, error);
    if (value != 16'h0123) fail($sformatf("TIMEOUT reads %04x after ring_rst_n, 0123 written before", value));
    ring_release();
    ring_expect(REG_CONTROL, 16'h0001, "CONTROL after ring_rst_n");
    ring_expect(REG_AP_MLD_ADDRESS + 16'd2, 16'h5a02, "AP_MLD_ADDRESS2 after ring_rst_n");
    wait_stream_done();
    f = clear_frame(STATION_A, 0, 508, 30);
    send_frame(f, delivered(f, station, 1'b1), input_epoch);
    drain();
    if (ordered_queue.size() != 0) fail($sformatf("%0d frames never came out after ring_rst_n", ordered_queue.size()));
    check_counters(1'b1);

    // rst_n without a div_sync pulse: the domains stay in reset after it
    // rises, until a reset that has one
    core_edges(1);
    rst_n = 1'b0;
    close_ports();
    core_edges(60);
    rst_n = 1'b1;
    $display("bench: rst_n released without a div_sync pulse");
    beats_before = beats_in;
    epoch = input_epoch;
    f = clear_frame(STATION_A, 1, 1100, 40);
    fork send_frame(f, null, epoch); join_none
    core_edges(40);
    ring_acquire();
    ring_access_raw(2'b10, REG_ID, 16'h0000, 1, value, error);
    ring_access_raw(2'b10, REG_FREE_CHUNKS, 16'h0000, 1, value, error);
    ring_release();
    core_edges(200);
    if (beats_in != beats_before) fail($sformatf("%0d input beats taken after a reset without a div_sync pulse", beats_in - beats_before));
    rst_n = 1'b0;
    close_ports();
    core_edges(20);
    pulse_div_sync();
    epoch = input_epoch;
    f = clear_frame(STATION_A, 1, 1200, 60);
    fork send_frame(f, delivered(f, 0, 1'b0), epoch); join_none
    core_edges(40);
    leave_reset();
    check_defaults();
    drain();
    check_counters(1'b1);
    if (ready_opened < 4) fail($sformatf("in_tready opening checked after %0d releases of rst_n, 4 expected", ready_opened));
  endtask

  task automatic run_forced();
    int station;
    frame_spec_t frames[17];
    expected_packet e;
    status_t s;
    int forced_frames;
    bit forced_run;
    check_mode = CHECK_ORDERED;
    forced_hold = 64;
    add_station(STATION_A, station);
    ring_write(REG_TIMEOUT, 16'h0000);

    // Output order: B50, A99, then B52 forced as the oldest held frame, A101
    // onwards with a forced run from A101, and the two late frames as OLD
    frames[0] = clear_frame(STATION_A, 1, 50, 100);
    frames[1] = clear_frame(STATION_A, 1, 52, 100);
    frames[2] = clear_frame(STATION_A, 0, 99, 1500);
    for (int sn = 101; sn <= 112; sn++) frames[sn - 98] = clear_frame(STATION_A, 0, sn, 1500);
    frames[15] = clear_frame(STATION_A, 0, 100, 100);
    frames[16] = clear_frame(STATION_A, 1, 51, 100);

    ordered_queue.push_back(delivered(frames[0], station, 1'b1));
    ordered_queue.push_back(delivered(frames[2], station, 1'b1));
    e = delivered(frames[1], station, 1'b1);
    e.beats[0].data[BIT_FORCED] = 1'b1;
    ordered_queue.push_back(e);
    for (int i = 3; i <= 14; i++) begin
      e = delivered(frames[i], station, 1'b1);
      e.status_mask[BIT_FORCED] = 1'b0;
      ordered_queue.push_back(e);
    end
    ordered_queue.push_back(discarded(frames[15], station, STATUS_OLD));
    ordered_queue.push_back(discarded(frames[16], station, STATUS_OLD));
    for (int i = 0; i < 17; i++) send_frame(frames[i], null, input_epoch);
    drain();
    if (ordered_queue.size() != 0) fail($sformatf("%0d frames never came out", ordered_queue.size()));

    // Forced frames of TID 0 run from SN 101 up to the first one that fitted
    forced_frames = 0;
    forced_run = 1'b1;
    foreach (status_log[i]) begin
      s = unpack_status(status_log[i]);
      if (s.tid == 0 && s.sn >= 101 && s.sn <= 112) begin
        if (s.forced && !forced_run) fail($sformatf("SN %0d forced after an unforced one", s.sn));
        if (!s.forced) forced_run = 1'b0;
        if (s.forced) forced_frames++;
      end
    end
    if (forced_frames == 0) fail("no frame of TID 0 was force-released");
    $display("bench: %0d frames of TID 0 force-released", forced_frames);
    forced_hold = 0;
    check_counters(1'b1);
  endtask

  // Arrivals against the start of a timeout flush
  // The flush of an idle session starts in the one clk_d2 cycle in which the
  // sweep first reaches it after its fifth idle tick (TIMEOUT 1). We aim at
  // that cycle with two sessions on adjacent session indices, each given a
  // held frame every 322 clk_d2 cycles. The period is 2 more than a multiple
  // of the 64-cycle tick, so each round moves the arrival 2 cycles on
  // against the tick while the sweep stays put, and the second session, 130
  // cycles behind, is 1 cycle on from the first against both. One of the
  // two then meets the flush within 32 rounds from any starting phase.
  localparam int SCAN_PERIOD = 322;
  localparam int SCAN_SPACING = 130;
  localparam int SCAN_FIRST = 230;
  localparam int SCAN_ROUNDS = 32;

  task automatic send_held(expected_packet e, frame_spec_t f, int unsigned last_at);
    int at;
    e.status_mask[BIT_FLUSHED] = 1'b0;
    e.flush_units = 1;
    e.mpdu = mpdu_pushed;
    at = session_queue[e.key].size();
    while (at > 0 && session_queue[e.key][at - 1].sn > f.sn) at--;
    session_queue[e.key].insert(at, e);
    send_frame(f, null, input_epoch, last_at);
    while (!mpdu_last_cycle.exists(e.mpdu)) @(posedge clk_core);
  endtask

  task automatic wait_seen(expected_packet packets[$], int limit);
    int unsigned start;
    start = core_cycle;
    foreach (packets[i]) begin
      while (!packets[i].seen && core_cycle - start < limit) @(posedge clk_core);
      if (!packets[i].seen) fail($sformatf("%s never came out", packets[i].name));
    end
  endtask

  // Every frame keeps its place in SN order. A frame may carry flushed
  // only when it left a timeout after its own last beat, and otherwise a
  // session's flags are free.
  task automatic meet_scan(int station);
    int tids[2] = '{14, 15};
    int last_sent[2];
    int hole[2];
    int held[2];
    int unsigned reference[2];
    expected_packet sent[2][$];
    expected_packet all[$];
    frame_spec_t f;
    expected_packet e;
    int sn;
    int delay;
    bit empty;

    // Both sessions open with SN 200 and hold SN 202 behind the hole at 201
    foreach (tids[l]) begin
      f = sealed_frame(STATION_D, tids[l], 200, 10, 200);
      e = delivered(f, station, 1'b1);
      sent[l].push_back(e);
      send_frame(f, e, input_epoch);
    end
    foreach (tids[l]) begin
      f = sealed_frame(STATION_D, tids[l], 202, 10, 202);
      e = delivered(f, station, 1'b1);
      sent[l].push_back(e);
      send_held(e, f, 0);
      last_sent[l] = 202;
      hole[l] = 201;
      held[l] = 1;
    end
    reference[1] = mpdu_last_cycle[mpdu_pushed - 1];
    reference[0] = reference[1] - 2 * SCAN_SPACING;

    for (int round = 0; round < SCAN_ROUNDS && !failed; round++) begin
      foreach (tids[l]) begin
        // A session that has let every frame go holds nothing, so it gets
        // the next SN but one to hold again, after the shorter delay. A run
        // of twelve held frames is let go by its hole. The first session
        // picks the delay for both, so that they stay in step.
        empty = 1'b1;
        foreach (sent[l][i]) empty &= sent[l][i].seen;
        if (l == 0) delay = (round == 0 || empty) ? SCAN_FIRST : SCAN_PERIOD;
        if (empty) begin
          sn = last_sent[l] + 2;
          hole[l] = sn - 1;
          last_sent[l] = sn;
          held[l] = 1;
        end else if (held[l] >= 12) begin
          sn = hole[l];
          held[l] = 0;
        end else begin
          sn = last_sent[l] + 1;
          last_sent[l] = sn;
          held[l]++;
        end
        f = sealed_frame(STATION_D, tids[l], sn, 10, sn);
        e = delivered(f, station, 1'b1);
        sent[l].push_back(e);
        send_held(e, f, reference[l] + 2 * delay);
        reference[l] = mpdu_last_cycle[e.mpdu];
      end
    end
    foreach (tids[l]) foreach (sent[l][i]) all.push_back(sent[l][i]);
    wait_seen(all, 3000);
  endtask

  // A sweep of SN 203 against SN 202 on fresh sessions. In each step one
  // session holds SN 202 behind the hole at 201 and gets SN 203 the given
  // number of clk_d2 cycles after SN 202's last beat, with SN 205 and 204
  // right behind. Input beats move on clk_d4 edges, so the steps are 2
  // cycles apart. Another session holds nothing and gets its SN 203 80
  // cycles before that, about T after its SN 200. SN 203 to 205 are flushed
  // all together with SN 202, or none is.
  task automatic meet_sweep(int station, int first, int last);
    expected_packet trailing[$];
    expected_packet lone[$];
    expected_packet all[$];
    expected_packet packets[4];
    frame_spec_t held_frames[4];
    frame_spec_t f;
    expected_packet e;
    int tid;
    int unsigned reference;
    int flushed;
    int arrivals;
    longint pn;

    for (int delay = first; delay <= last && !failed; delay += 2) begin
      tid = delay % 14;
      pn = 64'(delay) * 4096;
      for (int k = 0; k < 4; k++) begin
        held_frames[k] = sealed_frame(STATION_D, tid, 202 + k, 10, pn + 202 + k);
        packets[k] = delivered(held_frames[k], station, 1'b1);
        packets[k].flush_units = 1;
        if (k > 0) packets[k].status_mask[BIT_FLUSHED] = 1'b0;
        trailing.push_back(packets[k]);
        all.push_back(packets[k]);
      end
      packets[0].beats[0].data[BIT_FLUSHED] = 1'b1;

      // Lone SN 200, then SN 200 and 202 of the held session
      f = sealed_frame(STATION_D, tid + 1, 200, 10, pn + 200);
      send_frame(f, delivered(f, station, 1'b1), input_epoch);
      f = sealed_frame(STATION_D, tid, 200, 10, pn + 200);
      send_frame(f, delivered(f, station, 1'b1), input_epoch);
      foreach (packets[k]) session_queue[packets[k].key].push_back(packets[k]);
      packets[0].mpdu = mpdu_pushed;
      send_frame(held_frames[0], null, input_epoch);
      while (!mpdu_last_cycle.exists(packets[0].mpdu)) @(posedge clk_core);
      reference = mpdu_last_cycle[packets[0].mpdu];

      // SN 203 of both, then SN 205 and 204
      f = sealed_frame(STATION_D, tid + 1, 203, 10, pn + 203);
      e = delivered(f, station, 1'b1);
      lone.push_back(e);
      all.push_back(e);
      send_held(e, f, reference + 2 * (delay - 80));
      packets[1].mpdu = mpdu_pushed;
      send_frame(held_frames[1], null, input_epoch, reference + 2 * delay);
      packets[3].mpdu = mpdu_pushed;
      send_frame(held_frames[3], null, input_epoch);
      packets[2].mpdu = mpdu_pushed;
      send_frame(held_frames[2], null, input_epoch);
      while (!mpdu_last_cycle.exists(packets[2].mpdu)) @(posedge clk_core);
    end
    wait_seen(all, 3000);

    arrivals = 0;
    for (int i = 0; i < trailing.size(); i += 4) begin
      flushed = 0;
      for (int k = 1; k < 4; k++) flushed += trailing[i + k].seen_status[BIT_FLUSHED];
      if (flushed == 3) arrivals++;
      if (flushed != 0 && flushed != 3) begin
        fail($sformatf("SN 203 %0d clk_d2 cycles behind SN 202: %0d of SN 203 to 205 carry flushed, all or none expected",
                       first + i / 2, flushed));
      end
    end
    flushed = 0;
    foreach (lone[i]) flushed += lone[i].seen_status[BIT_FLUSHED];
    $display("bench: sweep of %0d steps, SN 203 an arrival in %0d held and %0d lone sessions", lone.size(), arrivals, flushed);
  endtask

  task automatic run_timeout();
    int station[3];
    logic [47:0] macs[3];
    frame_spec_t f;
    expected_packet e;
    int unsigned start;
    int expected_count;
    int sn;
    int delays[3] = '{-48, 0, 48};
    int unsigned upper;
    int keyed;
    check_mode = CHECK_SESSION;
    macs = '{STATION_A, STATION_B, STATION_C};
    for (int i = 0; i < 3; i++) add_station(macs[i], station[i]);

    // One session flushed, then a new one for the late hole
    ring_write(REG_TIMEOUT, 16'h0001);
    f = clear_frame(STATION_A, 7, 10, 100);
    send_frame(f, delivered(f, station[0], 1'b1), input_epoch);
    for (int next = 12; next <= 13; next++) begin
      f = clear_frame(STATION_A, 7, next, 80 + next);
      e = delivered(f, station[0], 1'b1);
      e.beats[0].data[BIT_FLUSHED] = 1'b1;
      e.flush_units = 1;
      send_frame(f, e, input_epoch);
    end
    wait_status_count(3, 8 * 512 + 4000);
    upper = status_log_cycle[status_log_cycle.size() - 1] - mpdu_last_cycle[mpdu_pushed - 1];
    if (upper > 3 * 512 + 256) fail($sformatf("flush came %0d clk_core cycles after the last arrival, timeout 512", upper));
    $display("bench: flush %0d clk_core cycles after the last arrival", upper);
    f = clear_frame(STATION_A, 7, 11, 60);
    send_frame(f, delivered(f, station[0], 1'b1), input_epoch);
    drain();
    ring_expect(REG_FREE_CHUNKS, 16'd256, "free chunks after the flush");

    // Arrivals timed around the sweep of twelve sessions
    ring_write(REG_TIMEOUT, 16'h0002);
    expected_count = status_count;
    for (int round = 0; round < 3; round++) begin
      sn = 40 + 4 * round;
      for (int k = 0; k < 12; k++) begin
        f = clear_frame(macs[k / 4], k % 4, sn, 0);
        send_frame(f, delivered(f, station[k / 4], 1'b1), input_epoch);
        f = clear_frame(macs[k / 4], k % 4, sn + 2, 0);
        e = delivered(f, station[k / 4], 1'b1);
        e.beats[0].data[BIT_FLUSHED] = 1'b1;
        e.flush_units = 2;
        send_frame(f, e, input_epoch);
      end
      while (!mpdu_last_cycle.exists(mpdu_pushed - 23)) @(posedge clk_core);
      start = mpdu_last_cycle[mpdu_pushed - 23];
      wait_core_cycle(start + 1024 + delays[round]);
      for (int k = 0; k < 12; k++) begin
        f = clear_frame(macs[k / 4], k % 4, sn + 3, 38);
        e = delivered(f, station[k / 4], 1'b1);
        e.status_mask[BIT_FLUSHED] = 1'b0;
        send_frame(f, e, input_epoch);
      end
      expected_count += 36;
      wait_status_count(expected_count, 16 * 1024);
    end
    drain();

    // Every session holds a frame and times out. The frames all arrive
    // within one timeout, so all 32 sessions are in use together and a
    // 33rd (station, direction, TID) finds none free.
    ring_write(REG_TIMEOUT, 16'h0001);
    core_edges(2000);
    ring_write(REG_TIMEOUT, 16'h0010);
    expected_count = status_count;
    for (int k = 0; k < 32; k++) begin
      f = clear_frame(macs[k / 16], k % 16, 600 + 8 * k, 0);
      send_frame(f, delivered(f, station[k / 16], 1'b1), input_epoch);
      f = clear_frame(macs[k / 16], k % 16, 602 + 8 * k, 0);
      e = delivered(f, station[k / 16], 1'b1);
      e.beats[0].data[BIT_FLUSHED] = 1'b1;
      e.flush_units = 16;
      send_frame(f, e, input_epoch);
    end
    f = clear_frame(macs[2], 0, 900, 20);
    e = delivered(f, station[2], 1'b1);
    e.beats[0].data[BIT_REORDERED] = 1'b0;
    e.beats[0].data[BIT_UNORDERED] = 1'b1;
    send_frame(f, e, input_epoch);
    expected_count += 65;
    wait_status_count(expected_count, 12 * 16 * 512);
    drain();

    // A session times out while the output is held, so its flush walk waits.
    // 22 other sessions stay busy, a new session is allocated during the
    // walk, and the session allocated after the walk must keep its held
    // frame. With sessions taken lowest free first, the one that times out
    // is the 23rd and the last new one takes its place. With TIMEOUT 16 the
    // flush comes 8,192 to 10,368 clk_core cycles after the last held frame,
    // inside the output hold from 7,500 to 11,500, and the new session at
    // 10,800 meets the walk.
    expected_count = status_count;
    for (int k = 0; k < 22; k++) begin
      f = clear_frame(macs[k / 16], k % 16, 1000 + 8 * k, 0);
      send_frame(f, delivered(f, station[k / 16], 1'b1), input_epoch);
    end
    f = clear_frame(macs[1], 6, 2000, 0);
    send_frame(f, delivered(f, station[1], 1'b1), input_epoch);
    for (int next = 2002; next <= 2004; next++) begin
      f = clear_frame(macs[1], 6, next, 1500);
      e = delivered(f, station[1], 1'b1);
      e.beats[0].data[BIT_FLUSHED] = 1'b1;
      e.flush_units = 16;
      send_frame(f, e, input_epoch);
    end
    while (!mpdu_last_cycle.exists(mpdu_pushed - 1)) @(posedge clk_core);
    start = mpdu_last_cycle[mpdu_pushed - 1];
    for (int round = 0; round < 2; round++) begin
      wait_core_cycle(start + 500 + 4000 * round);
      for (int k = 0; k < 22; k++) begin
        f = clear_frame(macs[k / 16], k % 16, 1001 + 8 * k + round, 0);
        send_frame(f, delivered(f, station[k / 16], 1'b1), input_epoch);
      end
    end
    wait_core_cycle(start + 7500);
    stall_left = 2000;
    wait_core_cycle(start + 10800);
    f = clear_frame(macs[1], 7, 3000, 0);
    send_frame(f, delivered(f, station[1], 1'b1), input_epoch);
    f = clear_frame(macs[1], 8, 3100, 0);
    send_frame(f, delivered(f, station[1], 1'b1), input_epoch);
    wait_core_cycle(start + 12500);
    for (int next = 3101; next <= 3102; next++) begin
      f = clear_frame(macs[1], 8, next, 30);
      e = delivered(f, station[1], 1'b1);
      session_queue[e.key].push_back(e);
    end
    for (int next = 3102; next >= 3101; next--) send_frame(clear_frame(macs[1], 8, next, 30), null, input_epoch);
    expected_count += 22 + 4 + 44 + 4;
    wait_status_count(expected_count, 16 * 1024);
    drain();

    // Arrivals that meet the start of a timeout flush, on a CCMP-128 station.
    // Every session left from above is flushed before the scan starts.
    install_key(BENCH_KEY_INDEX, BENCH_KEY);
    add_station(STATION_D, keyed, CCMP_ENTRY);
    ring_write(REG_TIMEOUT, 16'h0001);
    core_edges(2000);
    meet_scan(keyed);
    meet_sweep(keyed, 220, 256);
    drain();

    // The last session index kept busy
    // Thirty sessions are opened with the flush off, so the 31st takes
    // session 30. It then holds frames for a dozen arrivals, each less than
    // T after the one before at a spacing that moves on against the sweep
    // and the tick, and must never be flushed before its hole arrives.
    ring_write(REG_TIMEOUT, 16'h0001);
    core_edges(2000);
    ring_write(REG_TIMEOUT, 16'h0000);
    for (int k = 0; k < 30; k++) begin
      f = clear_frame(macs[k / 16], k % 16, 1200, 0);
      send_frame(f, delivered(f, station[k / 16], 1'b1), input_epoch);
    end
    f = clear_frame(macs[1], 14, 100, 0);
    send_frame(f, delivered(f, station[1], 1'b1), input_epoch);
    for (int next = 101; next <= 113; next++) begin
      f = clear_frame(macs[1], 14, next, 4);
      e = delivered(f, station[1], 1'b1);
      session_queue[e.key].push_back(e);
    end
    ring_write(REG_TIMEOUT, 16'h0001);
    start = core_cycle;
    for (int next = 102; next <= 113; next++) begin
      start += 290 + 6 * (next - 102);
      send_frame(clear_frame(macs[1], 14, next, 4), null, input_epoch, start);
    end
    send_frame(clear_frame(macs[1], 14, 101, 4), null, input_epoch);
    drain();

    for (int k = 0; k < 4096; k++) begin
      if (session_queue[k].size() != 0) fail($sformatf("%s never came out", session_queue[k][0].name));
    end
    check_counters(1'b1);
  endtask

  // The output held low while the frame buffer fills
  // In-order frames of one session, the first as given and the others with
  // SN and PN counting on, are sent with out_tready low. The input must take
  // every MPDU whose chunks fit, up to the given count, and stop at the next
  // one. In between it may pause only briefly, and the pause that counts as
  // a stop is far inside the watchdog's limit. Then the output opens and
  // every frame must leave in order.
  localparam int STOP_CYCLES = 2000;

  task automatic wait_stored();
    logic [15:0] value;
    for (int polls = 0; ; polls++) begin
      ring_read(REG_COUNTERS + COUNTER_STORED, value);
      if (value == 16'(mpdu_accepted - mpdu_base)) break;
      if (polls == 50) begin
        fail($sformatf("output held: frames stored counter stays at %0d with %0d MPDUs taken", value, mpdu_accepted - mpdu_base));
        return;
      end
    end
  endtask

  task automatic fill_held_output(int station, frame_spec_t first, int count, int taken, int free_left);
    frame_spec_t frames[$];
    expected_packet packets[$];
    int base;
    int unsigned quiet_start;
    int beats_before;
    logic [15:0] value;

    base = mpdu_accepted - mpdu_base;
    for (int k = 0; k < count; k++) begin
      frames.push_back(first);
      frames[k].sn = (first.sn + k) % 4096;
      frames[k].pn += 48'(k);
      packets.push_back(delivered(frames[k], station, 1'b1));
    end
    fork
      foreach (frames[k]) send_frame(frames[k], packets[k], input_epoch);
    join_none

    // Taken up to the limit, then no further MPDU for STOP_CYCLES
    beats_before = beats_in;
    quiet_start = core_cycle;
    while ((taken < count && core_cycle - quiet_start < STOP_CYCLES) || mpdu_accepted - mpdu_base - base < taken) begin
      @(posedge clk_core);
      if (beats_in != beats_before) begin
        beats_before = beats_in;
        quiet_start = core_cycle;
      end
      if (core_cycle - quiet_start >= STOP_CYCLES && mpdu_accepted - mpdu_base - base < taken) begin
        ring_read(REG_FREE_CHUNKS, value);
        fail($sformatf("output held: input stopped after %0d of %0d MPDUs of %0d bytes, FREE_CHUNKS %0d",
                       mpdu_accepted - mpdu_base - base, count, first.body_len, value));
        return;
      end
      if (mpdu_accepted - mpdu_base - base > taken) begin
        fail($sformatf("output held: MPDU %0d taken, although its chunks do not fit", taken + 1));
        return;
      end
    end
    $display("bench: output held, input took %0d MPDUs of %0d bytes", taken, first.body_len);

    // Every MPDU taken is stored, and its chunks are taken
    wait_stored();

    // The reassembler may already have read the first chunk of the frame
    // that waits at the output, which is then free again. Its funnel, beat
    // register and return queue hold less than two chunks, so no other
    // chunk can be.
    ring_read(REG_FREE_CHUNKS, value);
    $display("bench: output held, FREE_CHUNKS %0d", value);
    if (value != 16'(free_left) && value != 16'(free_left + 1)) begin
      fail($sformatf("output held: FREE_CHUNKS reads %0d, %0d or %0d expected", value, free_left, free_left + 1));
    end

    // Everything leaves once the output opens
    output_held = 1'b0;
    wait_seen(packets, 20000);
  endtask

  // A hole outlasts the stall. SN 52 of TID 1 is held behind the hole at 51
  // while TID 0 fills the buffer. Forcing SN 52 out would free no chunk
  // while the output is held, so it must wait for SN 51.
  task automatic stall_with_hole(int station);
    frame_spec_t f;
    frame_spec_t hole;
    expected_packet first;
    expected_packet late[$];

    ring_write(REG_TIMEOUT, 16'h0000);
    f = sealed_frame(STATION_D, 1, 50, 100, 50);
    first = delivered(f, station, 1'b1);
    send_frame(f, first, input_epoch);
    hole = sealed_frame(STATION_D, 1, 51, 100, 51);
    late.push_back(delivered(hole, station, 1'b1));
    f = sealed_frame(STATION_D, 1, 52, 100, 52);
    late.push_back(delivered(f, station, 1'b1));
    foreach (late[i]) session_queue[late[i].key].push_back(late[i]);
    send_frame(f, null, input_epoch);
    wait_input_empty();
    while (!first.seen) @(posedge clk_core);

    output_held = 1'b1;
    fill_held_output(station, clear_frame(STATION_D, 0, 51, 1500), 11, 10, 14);
    send_frame(hole, null, input_epoch);
    wait_seen(late, 20000);
  endtask

  // A partial MSDU outlasts the stall in the same way. Fragment 0 of TID 0
  // SN 5 waits while TID 1 fills the buffer, and fragment 1 completes it
  // after the output opens.
  task automatic stall_with_partial(int station);
    frame_spec_t first;
    frame_spec_t last;
    expected_packet joined;

    first = sealed_frame(STATION_C, 0, 5, 100, 300);
    first.more_fragments = 1'b1;
    last = sealed_frame(STATION_C, 0, 5, 100, 301);
    last.fragment = 1;
    last.msdu_offset = 100;
    joined = delivered(sealed_frame(STATION_C, 0, 5, 200, 301), station, 1'b1);
    joined.beats[0].data[BIT_REASSEMBLED] = 1'b1;
    session_queue[joined.key].push_back(joined);

    output_held = 1'b1;
    send_frame(first, null, input_epoch);
    wait_input_empty();
    fill_held_output(station, clear_frame(STATION_C, 1, 0, 1500), 11, 10, 14);
    send_frame(last, null, input_epoch);
    wait_seen('{joined}, 20000);
  endtask

  // Every held-frame place taken while the output is held. On TID t the
  // station sends SN 100t, then 100t+2 to 100t+13 behind the hole at
  // 100t+1, so 60 frames want the 32 places. A frame that finds them all
  // taken must force a session out even with the output stalled, because
  // the walk gives the places back at once. The input then takes all 65
  // MPDUs, one chunk each.
  localparam int PLACES = 32;
  localparam int PLACE_TIDS = 5;
  localparam int PLACE_HELD = 12;
  localparam int PLACE_STOP_CYCLES = 30000;

  task automatic fill_held_places(logic [15:0] timeout);
    int station;
    frame_spec_t f;
    frame_spec_t frames[$];
    expected_packet e;
    expected_packet packets[$];
    expected_packet held[$];
    expected_packet fillers[$];
    int left[PLACE_TIDS];
    int forced[PLACE_TIDS];
    int places[PLACE_TIDS];
    bit gone[PLACE_TIDS];
    int used;
    int releases;
    int victim;
    int beats_before;
    int unsigned quiet_start;
    logic [15:0] value;
    string summary;

    output_held = 1'b1;
    restart();
    check_mode = CHECK_SESSION;
    ring_write(REG_TIMEOUT, timeout);

    // Only a forced release for room waits for the output, so the forced
    // runs of this case may leave back to back.
    forced_spacing = 1'b0;
    install_key(BENCH_KEY_INDEX, BENCH_KEY);
    add_station(STATION_D, station, CCMP_ENTRY);

    // SN 100t and the twelve behind its hole, PN one above the SN
    for (int t = 0; t < PLACE_TIDS; t++) begin
      for (int k = 0; k <= PLACE_HELD + 1; k++) begin
        if (k == 1) continue;
        f = sealed_frame(STATION_D, t, 100 * t + k, 40, 100 * t + k + 1);
        e = delivered(f, station, 1'b1);
        if (k > 0) begin
          e.status_mask[BIT_FORCED] = 1'b0;
          held.push_back(e);
        end
        frames.push_back(f);
        packets.push_back(e);
      end
    end
    fork
      foreach (frames[k]) send_frame(frames[k], packets[k], input_epoch);
    join_none

    // Every MPDU in with out_tready low
    beats_before = beats_in;
    quiet_start = core_cycle;
    while (mpdu_accepted - mpdu_base < frames.size()) begin
      @(posedge clk_core);
      if (beats_in != beats_before) begin
        beats_before = beats_in;
        quiet_start = core_cycle;
      end
      if (core_cycle - quiet_start >= PLACE_STOP_CYCLES) begin
        ring_read(REG_FREE_CHUNKS, value);
        fail($sformatf("held places, TIMEOUT %0d: input stopped after %0d of %0d MPDUs with out_tready low, FREE_CHUNKS %0d",
                       timeout, mpdu_accepted - mpdu_base, frames.size(), value));
        return;
      end
    end
    // One chunk may already be read ahead, as in fill_held_output
    wait_stored();
    ring_read(REG_FREE_CHUNKS, value);
    $display("bench: held places, TIMEOUT %0d: input took %0d MPDUs with out_tready low, FREE_CHUNKS %0d",
             timeout, frames.size(), value);
    if (value != 16'(256 - frames.size()) && value != 16'(257 - frames.size())) begin
      fail($sformatf("held places: FREE_CHUNKS reads %0d, %0d or %0d expected", value, 256 - frames.size(), 257 - frames.size()));
    end

    // A forced session has left whole, any other waits for its hole
    output_held = 1'b0;
    wait_output_idle(64);
    for (int t = 0; t < PLACE_TIDS; t++) begin
      left[t] = 0;
      for (int k = 0; k < PLACE_HELD; k++) left[t] += held[t * PLACE_HELD + k].seen;
      if (left[t] != 0 && left[t] != PLACE_HELD) begin
        fail($sformatf("held places: %0d of the %0d frames of tid %0d left before their hole", left[t], PLACE_HELD, t));
        return;
      end
    end

    // SN 100t+1 is OLD behind a forced head, else it releases the twelve
    for (int t = 0; t < PLACE_TIDS; t++) begin
      f = sealed_frame(STATION_D, t, 100 * t + 1, 40, 100 * t + 2);
      if (left[t] == PLACE_HELD) begin
        e = discarded(f, station, STATUS_OLD);
        session_queue[e.key].push_back(e);
      end else begin
        e = delivered(f, station, 1'b1);
        session_queue[e.key].push_front(e);
      end
      fillers.push_back(e);
      send_frame(f, null, input_epoch);
    end
    wait_seen(fillers, 20000);
    wait_seen(packets, 20000);

    // Forced frames run from 100t+2, and the rest of the session is not forced
    for (int t = 0; t < PLACE_TIDS; t++) begin
      forced[t] = 0;
      for (int k = 0; k < PLACE_HELD; k++) begin
        e = held[t * PLACE_HELD + k];
        if (e.seen_status[BIT_FORCED] && forced[t] < k) fail($sformatf("held places: %s forced after an unforced one", e.name));
        if (e.seen_status[BIT_FORCED]) forced[t]++;
      end
    end

    // Replay the arrivals against the places. Each frame to be held that
    // finds them all taken needs one forced release, of a session with the
    // frames it held then, and no other release may be forced. The ports do
    // not show when a full session was forced, so any such need may take it.
    used = 0;
    releases = 0;
    for (int t = 0; t < PLACE_TIDS; t++) begin
      places[t] = 0;
      gone[t] = 1'b0;
    end
    for (int t = 0; t < PLACE_TIDS; t++) begin
      for (int k = 0; k < PLACE_HELD && !gone[t]; k++) begin
        if (used == PLACES) begin
          victim = -1;
          if (places[t] > 0 && forced[t] == places[t]) victim = t;
          for (int s = 0; s < t && victim < 0; s++) begin
            if (!gone[s] && places[s] > 0 && forced[s] == places[s]) victim = s;
          end
          if (victim < 0) begin
            fail($sformatf("held places: no forced release matches %s, which found all %0d places taken", held[t * PLACE_HELD + k].name, PLACES));
            return;
          end
          gone[victim] = 1'b1;
          used -= places[victim];
          places[victim] = 0;
          releases++;
          if (victim == t) break;
        end
        places[t]++;
        used++;
      end
    end
    summary = "";
    for (int t = 0; t < PLACE_TIDS; t++) begin
      if (forced[t] > 0 && !gone[t]) fail($sformatf("held places: tid %0d forced although a place was free", t));
      if (gone[t] != (left[t] == PLACE_HELD)) fail($sformatf("held places: tid %0d left %0d frames before its hole", t, left[t]));
      summary = {summary, $sformatf(" %0d", forced[t])};
    end
    $display("bench: held places, TIMEOUT %0d: %0d forced releases, forced frames by tid:%s", timeout, releases, summary);

    drain();
    check_counters(1'b1);
    forced_spacing = 1'b1;
  endtask

  task automatic run_output_stall();
    int station;
    int other;
    random_ready = 1'b0;
    input_gaps = 1'b0;
    output_held = 1'b1;
    restart();
    check_mode = CHECK_SESSION;
    install_key(BENCH_KEY_INDEX, BENCH_KEY);
    add_station(STATION_D, station, CCMP_ENTRY);
    add_station(STATION_C, other, CCMP_ENTRY);
    fill_held_output(station, sealed_frame(STATION_D, 0, 0, 100, 1), 40, 40, 176);
    output_held = 1'b1;
    fill_held_output(station, sealed_frame(STATION_D, 0, 40, 1500, 41), 11, 10, 16);
    stall_with_hole(station);
    stall_with_partial(other);
    drain();
    check_counters(1'b1);
    fill_held_places(TIMEOUT_DEFAULT);
    fill_held_places(16'h0000);
  endtask

  // Concurrent ring traffic while a case plays
  bit ring_activity_stop = 1'b0;
  bit ring_activity_busy = 1'b0;

  task automatic ring_activity();
    logic [15:0] value;
    logic [15:0] saved;
    logic [15:0] pattern;
    bit error;
    int unsigned stored_before;
    int unsigned out_before;
    int rounds;
    ring_activity_busy = 1'b1;
    stored_before = 0;
    out_before = 0;
    rounds = 0;
    while (!ring_activity_stop) begin
      ring_acquire();
      ring_access_raw(2'b10, REG_ID, 16'h0000, 0, value, error);
      if (value != ID_VALUE) fail($sformatf("ID reads %04x during traffic", value));
      ring_access_raw(2'b10, REG_FREE_CHUNKS, 16'h0000, 0, value, error);
      if (value > 16'd256) fail($sformatf("FREE_CHUNKS reads %0d during traffic", value));
      ring_access_raw(2'b10, REG_COUNTERS + COUNTER_STORED, 16'h0000, 0, value, error);
      if (value < stored_before || value > 16'(mpdu_accepted - mpdu_base)) begin
        fail($sformatf("frames stored counter reads %0d during traffic, before %0d, %0d MPDUs accepted", value, stored_before, mpdu_accepted - mpdu_base));
      end
      stored_before = value;
      out_before = status_count;
      ring_access_raw(2'b10, REG_COUNTERS + COUNTER_OUT, 16'h0000, 0, value, error);
      if (value < 16'(out_before) || value > 16'(status_count)) begin
        fail($sformatf("frames out counter reads %0d, while %0d to %0d status words were sent", value, out_before, status_count));
      end

      // Staging write and restore, under one hold of the ring
      ring_access_raw(2'b10, REG_KEY_DATA + 16'd15, 16'h0000, 0, saved, error);
      pattern = 16'($urandom);
      ring_access_raw(2'b01, REG_KEY_DATA + 16'd15, pattern, 0, value, error);
      ring_access_raw(2'b10, REG_KEY_DATA + 16'd15, 16'h0000, 0, value, error);
      if (value != pattern) fail($sformatf("KEY_DATA15 reads %04x after writing %04x", value, pattern));
      ring_access_raw(2'b01, REG_KEY_DATA + 16'd15, saved, 0, value, error);
      ring_access_raw(2'b10, REG_STATION_DATA + 16'd3, 16'h0000, 0, saved, error);
      ring_access_raw(2'b01, REG_STATION_DATA + 16'd3, ~saved, 0, value, error);
      ring_access_raw(2'b10, REG_STATION_DATA + 16'd3, 16'h0000, 0, value, error);
      if (value != ~saved) fail($sformatf("STATION_DATA3 reads %04x after writing %04x", value, ~saved));
      ring_access_raw(2'b01, REG_STATION_DATA + 16'd3, saved, 0, value, error);
      ring_release();
      rounds++;
      repeat ($urandom_range(40)) @(posedge ring_clk);
    end
    $display("bench: %0d rounds of ring accesses during traffic", rounds);
    ring_activity_busy = 1'b0;
  endtask

  // Packets that other nodes own pass with a fixed delay
  task automatic ring_pass(logic [15:0] header, logic [15:0] header_expected);
    logic [15:0] address;
    logic [15:0] data;
    address = 16'($urandom);
    data = 16'($urandom);
    ring_acquire();
    ring_request = '{raw: 1'b1, header: header, operation: 2'b00, address: address, data: data, error_mode: 2};
    ring_request_valid = 1'b1;
    while (ring_request_valid) @(posedge ring_clk);
    ring_release();
    if (ring_reply[0] != header_expected || ring_reply[1] != address || ring_reply[2] != data) begin
      fail($sformatf("ring packet %04x %04x %04x came back as %04x %04x %04x, expected %04x %04x %04x",
                     header, address, data, ring_reply[0], ring_reply[1], ring_reply[2], header_expected, address, data));
    end
    if (ring_reply_delay != RING_PASS_DELAY) begin
      fail($sformatf("ring packet %04x passed in %0d ring_clk cycles, not %0d", header, ring_reply_delay, RING_PASS_DELAY));
    end
  endtask

  task automatic run_ring();
    logic [15:0] pass_sent[6] = '{16'h8C5C, 16'h44A3, 16'h8211, 16'h4322, 16'h0033, 16'hC044};
    logic [15:0] pass_back[6] = '{16'h885C, 16'h40A3, 16'h8211, 16'h4322, 16'h0033, 16'hC044};
    logic [15:0] value;
    bit error;
    int epoch;
    frame_spec_t f;

    fork ring_activity(); join_none
    play_case(case_name);
    ring_activity_stop = 1'b1;
    while (ring_activity_busy) @(posedge ring_clk);

    // Packets for other nodes, done packets and other operations
    for (int i = 0; i < 6; i++) ring_pass(pass_sent[i], pass_back[i]);

    // Unknown addresses answer with the error bit
    ring_acquire();
    ring_access_raw(2'b10, REG_UNKNOWN, 16'h0000, 2, value, error);
    if (!error) fail("read of an unknown address without the error bit");
    ring_access_raw(2'b01, REG_UNKNOWN, 16'h1234, 2, value, error);
    if (!error) fail("write to an unknown address without the error bit");
    foreach (REG_GAPS[i]) begin
      ring_access_raw(2'b10, REG_GAPS[i], 16'h0000, 2, value, error);
      if (!error) fail($sformatf("read of unknown address %04x without the error bit, data %04x", REG_GAPS[i], value));
    end

    // Address bit 15 set: unknown, not an alias of the register below it
    foreach (REG_HIGH[i]) begin
      ring_access_raw(2'b10, REG_HIGH[i], 16'h0000, 2, value, error);
      if (!error) fail($sformatf("read of unknown address %04x without the error bit, data %04x", REG_HIGH[i], value));
    end
    ring_access_raw(2'b01, 16'h8000 | REG_CONTROL, 16'h0000, 2, value, error);
    if (!error) fail("write to unknown address 8001 without the error bit");
    ring_access_raw(2'b01, 16'h8000 | REG_TIMEOUT, 16'h0044, 2, value, error);
    if (!error) fail("write to unknown address 8002 without the error bit");
    ring_release();
    ring_expect(REG_CONTROL, 16'h0001, "CONTROL after a write to 8001");
    ring_expect(REG_TIMEOUT, 16'h0000, "TIMEOUT after a write to 8002");

    // Read-only registers take writes without effect, write-only ones read 0
    ring_write(REG_ID, 16'h1234);
    ring_expect(REG_ID, ID_VALUE, "ID after a write");
    ring_write(REG_FREE_CHUNKS, 16'h0011);
    ring_expect(REG_FREE_CHUNKS, 16'd256, "FREE_CHUNKS after a write");
    ring_write(REG_COUNTERS + COUNTER_OUT, 16'h0000);
    ring_expect(REG_COUNTERS + COUNTER_OUT, 16'(status_count), "frames out counter after a write");
    ring_expect(REG_KEY_STATUS - 16'd1, 16'h0000, "KEY_COMMAND read");
    ring_expect(REG_STATION_COMMAND, 16'h0000, "STATION_COMMAND read");

    // An access under way when rst_n falls still returns
    check_mode = CHECK_ORDERED;
    ring_write(REG_TIMEOUT, 16'h0055);
    fork
      begin
        ring_acquire();
        ring_access_raw(2'b10, REG_COUNTERS + COUNTER_OUT, 16'h0000, 2, value, error);
        ring_release();
        $display("bench: ring read across the start of rst_n: %0s", error ? "error bit" : "served");
      end
      begin
        repeat (5) @(posedge ring_clk);
        core_edges(1);
        rst_n = 1'b0;
      end
    join
    close_ports();

    // Accesses during rst_n answer at once with the error bit
    ring_acquire();
    ring_access_raw(2'b10, REG_ID, 16'h0000, 1, value, error);
    ring_access_raw(2'b10, REG_COUNTERS + COUNTER_STORED, 16'h0000, 1, value, error);
    ring_access_raw(2'b01, REG_TIMEOUT, 16'h0066, 1, value, error);
    ring_access_raw(2'b01, REG_KEY_DATA, 16'h0077, 1, value, error);
    ring_release();
    wait_phase(3);
    pulse_div_sync();
    core_edges(40);
    epoch = input_epoch;
    f = clear_frame(STATION_A, 2, 4000, 50);
    fork send_frame(f, delivered(f, 0, 1'b0), epoch); join_none
    core_edges(10);
    leave_reset();
    check_defaults();
    drain();
    check_counters(1'b1);
  endtask

  // div_sync pulses at every clk_core phase while rst_n is high
  bit pulses_stop = 1'b0;
  int pulses_sent = 0;
  int pulses_in_traffic = 0;

  task automatic div_sync_pulses();
    while (beats_in == 0) @(posedge clk_core);
    while (!pulses_stop) begin
      core_edges(40 + $urandom_range(80));
      wait_phase(pulses_sent % 4);
      pulse_div_sync();
      pulses_sent++;
      if (in_tvalid || out_tvalid_seen) pulses_in_traffic++;
    end
  endtask

  // Watchdog
  initial begin : watchdog
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = 1000;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0d us", limit_us));
      end
      forever begin
        #(10000.0);
        if (core_cycle - last_progress > STALL_LIMIT) fail($sformatf("watchdog: no transfer on any port for %0d clk_core cycles", STALL_LIMIT));
      end
    join_none
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_directory));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "ap_downlink": case_name = "downlink";
        "div_sync", "backpressure": case_name = "basic";
        default: case_name = test_name;
      endcase
    end
    void'($urandom(seed));
    for (int k = 0; k < 16; k++) status_code_count[k] = 0;
    #(0.0);
    $display("bench: run %s, clk_core period %0.6f ns, seed %0d", test_name, period_ns, seed);
    last_progress = 0;
    power_up();

    case (test_name)
      "resets": run_resets();
      "forced": run_forced();
      "timeout": run_timeout();
      "ring": run_ring();
      "div_sync": begin
        fork div_sync_pulses(); join_none
        play_case(case_name);
        pulses_stop = 1'b1;
        if (pulses_in_traffic < 8) fail($sformatf("only %0d div_sync pulses in mid-traffic", pulses_in_traffic));
        $display("bench: %0d div_sync pulses, %0d of them in mid-traffic", pulses_sent, pulses_in_traffic);
      end
      "backpressure": begin
        random_ready = 1'b1;
        ready_percent = 55;
        input_gaps = 1'b1;
        play_case(case_name);
        restart();
        play_case("reorder");
        run_output_stall();
      end
      // A run may name several cases, joined by commas, played in turn
      // with a reset between them
      default: begin
        string names[$];
        int start;
        start = 0;
        for (int c = 0; c <= case_name.len(); c++) begin
          if (c == case_name.len() || case_name[c] == ",") begin
            names.push_back(case_name.substr(start, c - 1));
            start = c + 1;
          end
        end
        foreach (names[n]) begin
          if (n > 0) restart();
          $display("bench: case %s", names[n]);
          play_case(names[n]);
        end
        if (phase_first_mpdu[1] >= 0) report_workload();
      end
    endcase

    if (ring_back.size() != 0) fail($sformatf("stray ring beat %04x", ring_back[0].data));
    $display("bench: %0d beats in, %0d beats and %0d packets out, %0d ring accesses, %0.1f us",
             beats_in, beats_out, packets_total, ring_accesses, $realtime / 1000.0);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
