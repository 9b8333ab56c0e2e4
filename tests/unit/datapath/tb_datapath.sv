// Unit bench of the clk_d2 datapath: buffer manager, reassembler, output port
//
// The bench plays the cipher and the reorder tracker. It sends MPDUs as
// START, BODY and END blocks, joins fragments through the link port, and
// releases the records in order, out of order, as discards and under buffer
// pressure. Every output beat is compared with the packets expected from the
// output rules, and the free list must be full again at the end.



module tb_datapath;
  import rra_pkg::*;

  typedef struct packed {
    logic user;
    logic last;
    logic [7:0] keep;
    logic [63:0] data;
  } beat_t;

  class Record;
    release_t record;
    beat_t beats[$];
  endclass

  // Clock and reset
  logic clk = 1'b0;
  logic reset = 1'b1;
  int cycle = 0;

  always #1.041667 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Units
  logic block_valid = 1'b0;
  logic block_ready;
  block_t block = '0;
  logic stored_valid;
  logic stored_ready = 1'b0;
  stored_t stored;
  logic space_needed;
  logic link_valid = 1'b0;
  logic link_ready;
  logic [7:0] link_tail = '0;
  logic [7:0] link_head = '0;
  logic release_valid = 1'b0;
  logic release_ready;
  release_t released = '0;
  logic [8:0] free_chunks;

  logic read_request_valid;
  logic read_request_ready;
  logic [7:0] read_request_chunk;
  logic read_request_data;
  logic read_valid;
  logic read_ready;
  logic [127:0] read_data;
  logic read_first;
  logic read_last;
  logic [7:0] read_next;
  logic [6:0] read_bytes;
  logic read_end;

  logic frame_valid;
  logic frame_ready;
  logic [63:0] frame_data;
  logic [7:0] frame_keep;
  logic frame_last;
  logic frame_status;

  logic [63:0] out_tdata;
  logic [7:0] out_tkeep;
  logic out_tlast;
  logic out_tuser;
  logic out_tvalid;
  logic out_tready = 1'b1;
  logic status_event;
  logic [63:0] status_word;

  rra_buffer u_buffer (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .block_valid(block_valid),
    .block_ready(block_ready),
    .block(block),
    .stored_valid(stored_valid),
    .stored_ready(stored_ready),
    .stored(stored),
    .space_needed(space_needed),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .link_tail(link_tail),
    .link_head(link_head),
    .read_request_valid(read_request_valid),
    .read_request_ready(read_request_ready),
    .read_request_chunk(read_request_chunk),
    .read_request_data(read_request_data),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_data(read_data),
    .read_first(read_first),
    .read_last(read_last),
    .read_next(read_next),
    .read_bytes(read_bytes),
    .read_end(read_end),
    .free_chunks(free_chunks)
  );

  rra_reassembly u_reassembly (
    .clk(clk),
    .reset(reset),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .released(released),
    .read_request_valid(read_request_valid),
    .read_request_ready(read_request_ready),
    .read_request_chunk(read_request_chunk),
    .read_request_data(read_request_data),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_data(read_data),
    .read_first(read_first),
    .read_last(read_last),
    .read_next(read_next),
    .read_bytes(read_bytes),
    .read_end(read_end),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .frame_data(frame_data),
    .frame_keep(frame_keep),
    .frame_last(frame_last),
    .frame_status(frame_status)
  );

  rra_output u_output (
    .clk(clk),
    .reset(reset),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .frame_data(frame_data),
    .frame_keep(frame_keep),
    .frame_last(frame_last),
    .frame_status(frame_status),
    .out_tdata(out_tdata),
    .out_tkeep(out_tkeep),
    .out_tlast(out_tlast),
    .out_tuser(out_tuser),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .status_event(status_event),
    .status_word(status_word)
  );

  // Bench state
  int errors = 0;
  int packets = 0;
  int beats_out = 0;
  int status_beats = 0;
  int status_events = 0;
  int ready_percent = 100;
  int stored_percent = 100;
  int gap_max = 3;
  logic hold_releases = 1'b0;
  logic check_latency = 1'b0;
  int stored_latency_max = 0;
  int release_latency_plain = 0;
  int release_latency_amsdu = 0;
  int latency_limit_stored = 2;
  int latency_limit_release = 4;

  beat_t expected[$];
  stored_t stored_records[$];
  Record release_queue[$];
  Record held[$];
  int sequence_number = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // Cipher side
  task automatic send_block(input logic [1:0] kind, input logic [127:0] data);
    block_valid = 1'b1;
    block.kind = kind;
    block.data = data;
    forever begin
      @(negedge clk);
      if (block_ready) begin
        break;
      end
    end
    @(posedge clk);
    #0.1;
    block_valid = 1'b0;
    block = '0;
    repeat ($urandom_range(gap_max, 0)) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic send_mpdu(input frame_t frame, input byte unsigned body[$], input logic [3:0] end_status);
    logic [127:0] word;
    int blocks;
    send_block(BLOCK_START, 128'(frame));
    blocks = (body.size() + 15) / 16;
    for (int b = 0; b < blocks; b++) begin
      word = '0;
      for (int k = 0; k < 16; k++) begin
        if (16 * b + k < body.size()) begin
          word[8*k +: 8] = body[16*b + k];
        end
      end
      send_block(BLOCK_BODY, word);
    end
    send_block(BLOCK_END, {124'd0, end_status});
  endtask

  // Reorder side: stored records
  int end_cycle = -1;

  always @(negedge clk) begin
    if (block_valid && block_ready && block.kind == BLOCK_END) begin
      end_cycle = cycle + 1;
    end
    if (stored_valid && end_cycle >= 0) begin
      if (cycle - end_cycle > stored_latency_max) begin
        stored_latency_max = cycle - end_cycle;
      end
      end_cycle = -1;
    end
    if (stored_valid && stored_ready) begin
      stored_records.push_back(stored);
    end
  end

  always @(posedge clk) begin
    #0.1;
    stored_ready = $urandom_range(99, 0) < stored_percent;
  end

  task automatic take_stored(output stored_t record);
    while (stored_records.size() == 0) begin
      @(posedge clk);
      #0.1;
    end
    record = stored_records.pop_front();
  endtask

  task automatic link(input logic [7:0] tail, input logic [7:0] head);
    link_valid = 1'b1;
    link_tail = tail;
    link_head = head;
    forever begin
      @(negedge clk);
      if (link_ready) begin
        break;
      end
    end
    @(posedge clk);
    #0.1;
    link_valid = 1'b0;
  endtask

  // Release driver
  int release_cycle = -1;
  logic release_amsdu;

  initial begin
    Record item;
    forever begin
      @(posedge clk);
      #0.1;
      if (release_queue.size() != 0) begin
        item = release_queue.pop_front();
        foreach (item.beats[i]) begin
          expected.push_back(item.beats[i]);
        end
        released = item.record;
        release_valid = 1'b1;
        release_cycle = cycle;
        release_amsdu = item.record.stored.frame.amsdu && !item.record.discard;
        forever begin
          @(negedge clk);
          if (release_ready) begin
            break;
          end
        end
        @(posedge clk);
        #0.1;
        release_valid = 1'b0;
      end
    end
  end

  // Forced release while the buffer is short of space
  always @(negedge clk) begin
    if (space_needed && held.size() != 0 && release_queue.size() == 0 && !release_valid) begin
      release_queue.push_back(held.pop_front());
    end
  end

  // Output sink and checks
  beat_t seen;
  beat_t want;
  logic held_valid = 1'b0;
  int packet_start = 0;
  int packet_beats = 0;
  int packet_cycles = 0;
  beat_t held_beat;

  always @(posedge clk) begin
    #0.1;
    out_tready = $urandom_range(99, 0) < ready_percent;
  end

  always @(negedge clk) begin
    seen = {out_tuser, out_tlast, out_tkeep, out_tdata};
    if (held_valid && (!out_tvalid || seen != held_beat)) begin
      fail("output beat changed while not accepted");
    end
    held_valid = out_tvalid && !out_tready;
    held_beat = seen;
    if (check_latency && out_tvalid && release_cycle >= 0) begin
      if (release_amsdu) begin
        release_latency_amsdu = cycle - release_cycle;
      end else begin
        release_latency_plain = cycle - release_cycle;
      end
      release_cycle = -1;
    end
    if (out_tvalid && out_tready) begin
      if (out_tuser) begin
        packet_start = cycle;
        packet_beats = 0;
      end
      packet_beats++;
      if (out_tlast) begin
        packet_cycles = cycle - packet_start + 1;
      end
      beats_out++;
      if (out_tuser) begin
        status_beats++;
      end
      if (out_tlast) begin
        packets++;
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected beat %h", seen));
      end else begin
        want = expected.pop_front();
        if (seen != want) begin
          fail($sformatf("beat %0d: got user %b last %b keep %h data %h, want user %b last %b keep %h data %h",
            beats_out, seen.user, seen.last, seen.keep, seen.data, want.user, want.last, want.keep, want.data));
        end
      end
    end
    if (status_event) begin
      status_events++;
    end
  end

  // A read request without data returns one beat, marked first and last
  logic request_data_queue[$];
  logic request_data;
  int bare_reads = 0;

  always @(negedge clk) begin
    if (!reset && read_valid && read_ready && read_first) begin
      if (request_data_queue.size() == 0) begin
        fail("chunk beat without a read request");
      end else begin
        request_data = request_data_queue.pop_front();
        if (!request_data && !read_last) begin
          fail($sformatf("request without data for a chunk of %0d bytes returned more than one beat", read_bytes));
        end
        if (!request_data && read_bytes > 7'd16) begin
          bare_reads++;
        end
      end
    end
    if (!reset && read_request_valid && read_request_ready) begin
      request_data_queue.push_back(read_request_data);
    end
  end

  // Coverage of the cases that the checks rely on
  int read_waits = 0;
  int space_cycles = 0;
  int early_headers = 0;
  int format_errors = 0;
  int links_done = 0;
  int queue_used = 0;

  always @(negedge clk) begin
    if (u_buffer.u_read.more && u_buffer.bank_busy[u_buffer.u_read.issued[1:0]]) begin
      read_waits++;
    end
    if (space_needed) begin
      space_cycles++;
    end
    if (u_reassembly.state == 3'd2 && u_reassembly.header_early && u_reassembly.emit) begin
      early_headers++;
    end
    if (out_tvalid && out_tready && out_tuser && out_tdata[17:14] == STATUS_FORMAT_ERROR) begin
      format_errors++;
    end
    if (link_valid && link_ready) begin
      links_done++;
    end
    if (u_buffer.u_read.queue_write) begin
      queue_used++;
    end
  end

  // Expected packets
  function automatic status_word_t status_of(input release_t record);
    status_word_t word;
    frame_t frame;
    frame = record.stored.frame;
    word = '0;
    word.sn = frame.sn;
    word.tid = frame.tid;
    word.station = frame.station;
    word.station_valid = frame.station_valid;
    word.direction = frame.direction;
    word.amsdu = frame.amsdu;
    word.reassembled = record.reassembled;
    word.flushed = record.flushed;
    word.unordered = record.unordered;
    word.forced = record.forced;
    word.reordered = record.reordered;
    word.status = frame.status;
    return word;
  endfunction

  task automatic add_packet(ref beat_t beats[$], input status_word_t word, input byte unsigned body[$], input int first, input int length);
    beat_t beat;
    beat.user = 1'b1;
    beat.last = length == 0;
    beat.keep = 8'hFF;
    beat.data = word;
    beats.push_back(beat);
    for (int offset = 0; offset < length; offset += 8) begin
      beat = '0;
      for (int k = 0; k < 8 && offset + k < length; k++) begin
        beat.data[8*k +: 8] = body[first + offset + k];
        beat.keep[k] = 1'b1;
      end
      beat.last = offset + 8 >= length;
      beats.push_back(beat);
    end
  endtask

  task automatic expect_record(Record item, input byte unsigned body[$]);
    status_word_t word;
    frame_t frame;
    int length;
    int offset;
    int subframe;
    int size;
    frame = item.record.stored.frame;
    word = status_of(item.record);
    length = body.size();
    if (item.record.discard) begin
      add_packet(item.beats, word, body, 0, 0);
    end else if (!(frame.amsdu && (frame.status == STATUS_DECRYPTED || frame.status == STATUS_CLEAR))) begin
      word.length = 14'(length);
      add_packet(item.beats, word, body, 0, length);
    end else begin
      offset = 0;
      subframe = 0;
      forever begin
        word.subframe = 6'(subframe);
        word.amsdu = 1'b1;
        if (length - offset < 14) begin
          word.status = STATUS_FORMAT_ERROR;
          word.length = 0;
          add_packet(item.beats, word, body, 0, 0);
          break;
        end
        size = 14 + {body[offset + 12], body[offset + 13]};
        if (size > length - offset) begin
          word.status = STATUS_FORMAT_ERROR;
          word.length = 0;
          add_packet(item.beats, word, body, 0, 0);
          break;
        end
        word.length = 14'(size);
        add_packet(item.beats, word, body, offset, size);
        offset += size;
        subframe++;
        if (offset == length) begin
          break;
        end
        if (length - offset <= ((4 - offset % 4) % 4)) begin
          break;
        end
        offset += (4 - offset % 4) % 4;
      end
    end
  endtask

  // Bodies
  function automatic void random_bytes(ref byte unsigned body[$], input int count);
    for (int i = 0; i < count; i++) begin
      body.push_back(8'($urandom));
    end
  endfunction

  // A-MSDU body; kind 1 gives a length field beyond the body, kind 2 a
  // header cut short, kind 3 trailing padding after the last subframe
  function automatic void amsdu_body(ref byte unsigned body[$], input int subframes, input int kind, input int size_max);
    int size;
    for (int s = 0; s < subframes; s++) begin
      while (body.size() % 4 != 0) begin
        body.push_back(8'($urandom));
      end
      size = $urandom_range(size_max, 0);
      random_bytes(body, 12);
      if (kind == 1 && s == subframes - 1) begin
        body.push_back(8'((size + 9) >> 8));
        body.push_back(8'(size + 9));
      end else begin
        body.push_back(8'(size >> 8));
        body.push_back(8'(size));
      end
      random_bytes(body, size);
    end
    if (kind == 2) begin
      while (body.size() % 4 != 0) begin
        body.push_back(8'($urandom));
      end
      random_bytes(body, $urandom_range(13, 1));
    end
    if (kind == 3) begin
      while (body.size() % 4 != 0) begin
        body.push_back(8'($urandom));
      end
    end
  endfunction

  // One MSDU from the cipher to the release queue
  task automatic run_msdu(input byte unsigned body[$], input logic amsdu, input int fragments, input logic discard, input logic [3:0] status, input logic hold);
    frame_t frame;
    frame_t first;
    stored_t record;
    stored_t records[$];
    byte unsigned piece[$];
    int cut[$];
    int start;
    Record item;

    // Fragment boundaries
    cut.push_back(0);
    for (int f = 1; f < fragments; f++) begin
      cut.push_back($urandom_range(body.size(), 0));
    end
    cut.push_back(body.size());
    cut.sort();

    for (int f = 0; f < fragments; f++) begin
      frame = '0;
      frame.status = status;
      frame.pn = 48'(sequence_number);
      frame.body_len = 14'(cut[f + 1] - cut[f]);
      frame.amsdu = amsdu;
      frame.more_frag = f != fragments - 1;
      frame.fn = 4'(f);
      frame.sn = 12'(sequence_number);
      frame.qos = 1'b1;
      frame.tid = 4'(sequence_number % 8);
      frame.direction = sequence_number[0];
      frame.station_valid = 1'b1;
      frame.station = 7'(sequence_number * 5);
      piece.delete();
      for (int i = cut[f]; i < cut[f + 1]; i++) begin
        piece.push_back(body[i]);
      end
      send_mpdu(frame, piece, status);
      take_stored(record);
      if (record.frame != frame) begin
        fail($sformatf("stored record of SN %0d fragment %0d differs", sequence_number, f));
      end
      records.push_back(record);
      if (f == 0) begin
        first = frame;
      end
    end

    // Join fragments
    for (int f = 1; f < fragments; f++) begin
      link(records[f - 1].tail, records[f].head);
    end

    item = new();
    item.record = '0;
    item.record.stored.frame = first;
    item.record.stored.frame.body_len = 14'(body.size());
    item.record.stored.frame.more_frag = 1'b0;
    item.record.stored.head = records[0].head;
    item.record.stored.tail = records[fragments - 1].tail;
    item.record.discard = discard;
    item.record.reassembled = fragments > 1;
    item.record.reordered = 1'b1;
    item.record.flushed = sequence_number[2];
    expect_record(item, body);
    sequence_number++;
    if (hold) begin
      held.push_back(item);
    end else begin
      release_queue.push_back(item);
    end
  endtask

  task automatic wait_idle();
    while (release_queue.size() != 0 || held.size() != 0 || release_valid || expected.size() != 0 || !release_ready || read_request_valid || read_valid || frame_valid || out_tvalid) begin
      @(posedge clk);
      #0.1;
    end
    repeat (4) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic check_free(input string phase);
    wait_idle();
    if (free_chunks != 9'd256) begin
      fail($sformatf("%s: %0d chunks free at idle, want 256", phase, free_chunks));
    end
    if (u_buffer.u_free.free_map != '1) begin
      fail($sformatf("%s: free bitmap not full at idle", phase));
    end
    $display("phase %-12s done at cycle %0d: %0d packets, %0d beats, free %0d", phase, cycle, packets, beats_out, free_chunks);
  endtask

  // Tests
  byte unsigned body[$];
  int seed;
  int count;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("count=%d", count)) begin
      count = 200;
    end

    repeat (5) @(posedge clk);
    #0.1;
    reset = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;

    // Latency, output idle and always ready
    ready_percent = 100;
    check_latency = 1'b1;
    gap_max = 0;
    body.delete();
    random_bytes(body, 100);
    run_msdu(body, 1'b0, 1, 1'b0, STATUS_DECRYPTED, 1'b0);
    wait_idle();
    body.delete();
    amsdu_body(body, 2, 0, 60);
    run_msdu(body, 1'b1, 1, 1'b0, STATUS_DECRYPTED, 1'b0);
    wait_idle();
    check_latency = 1'b0;
    $display("FIGURE end_to_stored_cycles %0d", stored_latency_max);
    $display("FIGURE release_to_first_beat_plain %0d", release_latency_plain);
    $display("FIGURE release_to_first_beat_amsdu %0d", release_latency_amsdu);
    if (stored_latency_max > latency_limit_stored || stored_latency_max == 0) begin
      fail($sformatf("END to stored record took %0d cycles", stored_latency_max));
    end
    if (release_latency_plain > latency_limit_release || release_latency_plain == 0) begin
      fail($sformatf("release to first beat took %0d cycles", release_latency_plain));
    end
    if (release_latency_amsdu > latency_limit_release || release_latency_amsdu == 0) begin
      fail($sformatf("A-MSDU release to first beat took %0d cycles", release_latency_amsdu));
    end
    check_free("latency");

    // Plain frames of every size class, random backpressure
    ready_percent = 70;
    stored_percent = 60;
    gap_max = 3;
    for (int i = 0; i < count; i++) begin
      body.delete();
      case ($urandom_range(3, 0))
        0: random_bytes(body, $urandom_range(16, 0));
        1: random_bytes(body, $urandom_range(200, 0));
        default: random_bytes(body, $urandom_range(1600, 0));
      endcase
      run_msdu(body, 1'b0, 1, 1'b0, ($urandom_range(1, 0) != 0) ? STATUS_DECRYPTED : STATUS_CLEAR, 1'b0);
    end
    check_free("plain");

    // A-MSDUs, well formed and malformed
    for (int i = 0; i < count; i++) begin
      body.delete();
      amsdu_body(body, $urandom_range(5, 1), $urandom_range(4, 0), ($urandom_range(3, 0) == 0) ? 600 : 40);
      run_msdu(body, 1'b1, 1, 1'b0, STATUS_DECRYPTED, 1'b0);
    end
    check_free("amsdu");

    // Fragment chains, plain and A-MSDU
    for (int i = 0; i < count; i++) begin
      body.delete();
      if ($urandom_range(1, 0) != 0) begin
        random_bytes(body, $urandom_range(900, 1));
        run_msdu(body, 1'b0, $urandom_range(4, 2), 1'b0, STATUS_DECRYPTED, 1'b0);
      end else begin
        amsdu_body(body, $urandom_range(4, 1), $urandom_range(3, 0), 200);
        run_msdu(body, 1'b1, $urandom_range(4, 2), 1'b0, STATUS_DECRYPTED, 1'b0);
      end
    end
    check_free("fragments");

    // Discards, and frames that keep their status without being split
    for (int i = 0; i < count / 2; i++) begin
      body.delete();
      random_bytes(body, $urandom_range(700, 0));
      run_msdu(body, $urandom_range(1, 0) != 0, $urandom_range(3, 1), 1'b1, 4'($urandom_range(11, 2)), 1'b0);
      body.delete();
      amsdu_body(body, 2, 0, 100);
      run_msdu(body, 1'b1, 1, 1'b0, STATUS_NO_KEY, 1'b0);
    end
    check_free("discards");

    // Out of order: hold a few records, then release them newest first
    for (int i = 0; i < count / 8; i++) begin
      for (int k = 0; k < 6; k++) begin
        body.delete();
        random_bytes(body, $urandom_range(500, 0));
        run_msdu(body, 1'b0, $urandom_range(2, 1), 1'b0, STATUS_DECRYPTED, 1'b1);
      end
      while (held.size() != 0) begin
        release_queue.push_back(held.pop_back());
      end
      wait_idle();
    end
    check_free("out_of_order");

    // Buffer pressure: hold everything, release only on space_needed
    gap_max = 0;
    for (int i = 0; i < count / 4; i++) begin
      body.delete();
      random_bytes(body, $urandom_range(1600, 1000));
      run_msdu(body, 1'b0, 1, 1'b0, STATUS_DECRYPTED, 1'b1);
    end
    while (held.size() != 0) begin
      release_queue.push_back(held.pop_front());
      wait (release_queue.size() == 0);
    end
    check_free("pressure");

    // Full-size body of 16383 bytes, which takes all 256 chunks
    ready_percent = 100;
    body.delete();
    random_bytes(body, 16383);
    run_msdu(body, 1'b0, 1, 1'b0, STATUS_DECRYPTED, 1'b0);
    check_free("full_buffer");
    $display("FIGURE largest_packet_beats %0d cycles %0d", packet_beats, packet_cycles);
    if (packet_cycles > packet_beats + packet_beats / 8) begin
      fail("output slower than 8 bytes a cycle on the largest packet");
    end

    if (status_events != status_beats) begin
      fail($sformatf("%0d status events for %0d status beats", status_events, status_beats));
    end
    $display("coverage: %0d read waits on a written bank, %0d cycles of space_needed, %0d early headers, %0d format errors, %0d links, %0d queued beats, %0d reads without data",
      read_waits, space_cycles, early_headers, format_errors, links_done, queue_used, bare_reads);
    if (packets == 0 || read_waits == 0 || space_cycles == 0 || early_headers == 0 || format_errors == 0 || links_done == 0 || queue_used == 0 ||
        bare_reads == 0) begin
      fail("a covered case never occurred");
    end
    if (errors == 0) begin
      $display("PASS unit-datapath seed %0d: %0d packets, %0d beats", seed, packets, beats_out);
    end else begin
      $fatal(1, "FAIL unit-datapath seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $fatal(1, "FAIL unit-datapath: timeout at cycle %0d", cycle);
  end

endmodule
