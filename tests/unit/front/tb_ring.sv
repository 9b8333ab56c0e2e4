// Unit bench of the ring node, the register bank and the station command
// path into the parser, with a small key responder in place of the cipher.

`timescale 1ns / 1ps

module tb_ring;
  import rra_pkg::*;

  // Synchronous clocks rise together; ring_clk drifts against them
  logic clk_core = 1'b0;
  logic clk_d2 = 1'b0;
  logic clk_d4 = 1'b0;
  logic ring_clk = 1'b0;

  initial forever begin
    clk_core = 1'b1;
    #0.5208;
    clk_core = 1'b0;
    #0.5208;
  end

  initial forever begin
    clk_d2 = 1'b1;
    #1.0417;
    clk_d2 = 1'b0;
    #1.0417;
  end

  initial forever begin
    clk_d4 = 1'b1;
    #2.0833;
    clk_d4 = 1'b0;
    #2.0833;
  end

  initial begin
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #5.013;
      ring_clk = 1'b0;
      #5.013;
    end
  end

  logic reset_core = 1'b1;
  logic reset_d2 = 1'b1;
  logic reset_d4 = 1'b1;
  logic reset_ring = 1'b1;

  // Device
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic ring_request;
  logic ring_write;
  logic [15:0] ring_address;
  logic [15:0] ring_write_data;
  logic ring_acknowledge;
  logic [15:0] ring_read_data;
  logic ring_error;
  logic config_reorder_enable;
  logic [15:0] config_timeout;
  logic [47:0] ap_mld_address;
  logic key_request;
  logic key_invalidate;
  logic [KEY_BITS-1:0] key_index;
  logic [255:0] key_data;
  logic key_acknowledge = 1'b0;
  logic station_request;
  logic [1:0] station_op;
  logic [STATION_BITS-1:0] station_index;
  logic [127:0] station_data;
  logic station_acknowledge;
  logic [STATION_BITS:0] station_result;
  logic stored_event = 1'b0;
  logic status_event = 1'b0;
  logic [63:0] status_word = '0;
  logic [CHUNK_BITS:0] free_chunks = 9'd200;

  rra_ring u_ring (
    .clk(ring_clk),
    .reset(reset_ring),
    .domains_in_reset(reset_d2),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .request(ring_request),
    .write(ring_write),
    .address(ring_address),
    .write_data(ring_write_data),
    .acknowledge(ring_acknowledge),
    .read_data(ring_read_data),
    .error(ring_error)
  );

  rra_regs u_regs (
    .clk(clk_d2),
    .reset(reset_d2),
    .scan_en(1'b0),
    .ring_request(ring_request),
    .ring_write(ring_write),
    .ring_address(ring_address),
    .ring_write_data(ring_write_data),
    .ring_acknowledge(ring_acknowledge),
    .ring_read_data(ring_read_data),
    .ring_error(ring_error),
    .config_reorder_enable(config_reorder_enable),
    .config_timeout(config_timeout),
    .ap_mld_address(ap_mld_address),
    .key_request(key_request),
    .key_invalidate(key_invalidate),
    .key_index(key_index),
    .key_data(key_data),
    .key_acknowledge(key_acknowledge),
    .station_request(station_request),
    .station_op(station_op),
    .station_index(station_index),
    .station_data(station_data),
    .station_acknowledge(station_acknowledge),
    .station_result(station_result),
    .stored_event(stored_event),
    .status_event(status_event),
    .status_word(status_word),
    .free_chunks(free_chunks)
  );

  logic parser_valid;
  word_t parser_word;

  rra_parser u_parser (
    .clk(clk_d4),
    .reset(reset_d4),
    .scan_en(1'b0),
    .word_valid(1'b0),
    .word_ready(),
    .word_data(32'd0),
    .word_keep(4'd0),
    .word_last(1'b0),
    .word_user(1'b0),
    .station_request(station_request),
    .station_op(station_op),
    .station_index(station_index),
    .station_data(station_data),
    .station_acknowledge(station_acknowledge),
    .station_result(station_result),
    .ap_mld_address(ap_mld_address),
    .cipher_valid(parser_valid),
    .cipher_ready(1'b1),
    .cipher_word(parser_word)
  );

  // Key responder on clk_core, four-phase
  logic [255:0] key_written;
  logic [KEY_BITS-1:0] key_written_index;
  logic key_written_invalidate;
  int key_writes = 0;
  int key_delay = 0;

  always @(posedge clk_core) begin
    if (reset_core) begin
      key_acknowledge <= 1'b0;
      key_delay <= 0;
    end else if (key_request && !key_acknowledge) begin
      if (key_delay == 600) begin
        key_acknowledge <= 1'b1;
        key_written <= key_data;
        key_written_index <= key_index;
        key_written_invalidate <= key_invalidate;
        key_writes <= key_writes + 1;
        key_delay <= 0;
      end else begin
        key_delay <= key_delay + 1;
      end
    end else if (!key_request) begin
      key_acknowledge <= 1'b0;
    end
  end

  // Ring monitor
  int errors = 0;
  logic [15:0] returned [$];
  longint ring_cycle = 0;
  longint returned_cycle [$];

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_out_valid) begin
      returned.push_back(ring_out_data);
      returned_cycle.push_back(ring_cycle);
    end
  end

  // One packet out, and its three beats back
  task automatic packet(input logic [15:0] header, input logic [15:0] address, input logic [15:0] data,
                        output logic [15:0] header_back, output logic [15:0] data_back, output longint latency);
    longint sent;
    int timeout;
    @(posedge ring_clk);
    returned.delete();
    returned_cycle.delete();
    sent = ring_cycle;
    ring_in_valid <= 1'b1;
    ring_in_data <= header;
    @(posedge ring_clk);
    ring_in_data <= address;
    @(posedge ring_clk);
    ring_in_data <= data;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    timeout = 0;
    while (returned.size() < 3 && timeout < 2000) begin
      @(posedge ring_clk);
      timeout++;
    end
    if (returned.size() != 3) begin
      $display("ERROR: packet %h %h %h: %0d beats back", header, address, data, returned.size());
      errors++;
      header_back = 16'hxxxx;
      data_back = 16'hxxxx;
      latency = -1;
      return;
    end
    if (returned[1] != address) begin
      $display("ERROR: address beat changed: %h", returned[1]);
      errors++;
    end
    if (returned_cycle[1] != returned_cycle[0] + 1 || returned_cycle[2] != returned_cycle[0] + 2) begin
      $display("ERROR: returned beats not consecutive");
      errors++;
    end
    header_back = returned[0];
    data_back = returned[2];
    latency = returned_cycle[0] - sent;
  endtask

  localparam logic [15:0] WRITE = 16'h4000;
  localparam logic [15:0] READ = 16'h8000;

  // Access this node (hop count 0); returns data and the error bit
  task automatic access(input bit is_write, input logic [15:0] address, input logic [15:0] data,
                        output logic [15:0] result, output bit error);
    logic [15:0] header_back;
    longint latency;
    packet(is_write ? WRITE : READ, address, data, header_back, result, latency);
    if (header_back[9] !== 1'b1 || header_back[15:10] !== (is_write ? 6'b010000 : 6'b100000)) begin
      $display("ERROR: access %h returned header %h", address, header_back);
      errors++;
    end
    error = header_back[8];
  endtask

  task automatic write_register(input logic [15:0] address, input logic [15:0] data);
    logic [15:0] result;
    bit error;
    access(1'b1, address, data, result, error);
    if (error) begin
      $display("ERROR: write %h = %h answered with error", address, data);
      errors++;
    end
  endtask

  task automatic check_register(input logic [15:0] address, input logic [15:0] expected);
    logic [15:0] result;
    bit error;
    access(1'b0, address, 16'h0000, result, error);
    if (error || result !== expected) begin
      $display("ERROR: read %h = %h error %0d, expected %h", address, result, error, expected);
      errors++;
    end
  endtask

  task automatic check_error(input bit is_write, input logic [15:0] address);
    logic [15:0] result;
    bit error;
    access(is_write, address, 16'h1234, result, error);
    if (!error) begin
      $display("ERROR: access %h not answered with error", address);
      errors++;
    end
  endtask

  function automatic logic [47:0] mac_in_bucket(input int bucket, input int salt);
    logic [47:0] mac;
    logic [7:0] folded;
    mac = {8'h00, 8'(salt), 8'h5A, 8'(salt * 3), 8'h11, 8'h02};
    folded = mac[7:0] ^ mac[15:8] ^ mac[23:16] ^ mac[31:24] ^ mac[39:32];
    mac[47:40] = {4'(salt), 4'(folded[3:0] ^ 4'(bucket))};
    return mac;
  endfunction

  // Both words of an entry: word 0 in [63:0], word 1 in [127:64]
  function automatic logic [127:0] entry_of(input logic [47:0] mac, input int key, input logic [2:0] suite,
                                            input bit generation, input logic [47:0] mld, input int group_base);
    logic [63:0] word0;
    logic [63:0] word1;
    word0 = {5'd0, mld != 48'd0, generation, suite, 6'(key), mac};
    word1 = {7'd0, SUITE_GCMP128, 6'(group_base), mld};
    return {word1, word0};
  endfunction

  task automatic stage_entry(input logic [127:0] entry);
    for (int w = 0; w < 4; w++) begin
      write_register(16'h0030 + 16'(w), entry[16 * w +: 16]);
      write_register(16'h0036 + 16'(w), entry[64 + 16 * w +: 16]);
    end
  endtask

  task automatic station_add(input logic [47:0] mac, input int key, input logic [2:0] suite,
                             input bit full, input int index);
    stage_entry(entry_of(mac, key, suite, 1'b0, 48'd0, 0));
    write_register(16'h0034, 16'h4000);
    check_register(16'h0035, {6'd0, full, 3'b000, 6'(index)});
  endtask

  task automatic station_rewrite(input int index, input logic [127:0] entry, input bit refused, input int result);
    stage_entry(entry);
    write_register(16'h0034, 16'hC000 | 16'(index));
    check_register(16'h0035, {6'd0, refused, 3'b000, 6'(result)});
  endtask

  function automatic bit entry_stored(input int index, input logic [127:0] entry);
    return u_parser.u_table.valid[index] && u_parser.u_stations.u_macro.memory[index] == entry[63:0] &&
           u_parser.u_stations.u_macro.memory[STATIONS + index] == entry[127:64];
  endfunction

  task automatic status_events(input int count, input logic [3:0] code, input bit forced);
    status_word_t word;
    word = '0;
    word.status = code;
    word.forced = forced;
    word.flushed = !forced;
    repeat (count) begin
      @(posedge clk_d2);
      status_event <= 1'b1;
      status_word <= word;
      @(posedge clk_d2);
      status_event <= 1'b0;
    end
  endtask

  task automatic reset_synchronous(input int cycles);
    @(posedge clk_core);
    reset_core <= 1'b1;
    @(posedge clk_d2);
    reset_d2 <= 1'b1;
    @(posedge clk_d4);
    reset_d4 <= 1'b1;
    repeat (cycles) @(posedge clk_d4);
    @(posedge clk_core);
    reset_core <= 1'b0;
    repeat (2) @(posedge clk_d2);
    reset_d2 <= 1'b0;
    repeat (2) @(posedge clk_d4);
    reset_d4 <= 1'b0;
  endtask

  initial begin
    logic [15:0] header_back;
    logic [15:0] data_back;
    logic [15:0] result;
    longint latency;
    bit error;
    logic [255:0] key;
    logic [47:0] macs [6];
    logic [127:0] entry;

    // Reset release order: ring, core, d2, d4
    repeat (3) @(posedge ring_clk);
    reset_ring <= 1'b0;
    reset_synchronous(4);
    repeat (20) @(posedge ring_clk);

    // Pass-through: two cycles, hop count decremented, others unchanged
    packet(READ | 16'h0C00 | 16'h00A5, 16'h0001, 16'h7777, header_back, data_back, latency);
    if (header_back !== (READ | 16'h0800 | 16'h00A5) || data_back !== 16'h7777 || latency != 2) begin
      $display("ERROR: pass-through header %h data %h latency %0d", header_back, data_back, latency);
      errors++;
    end
    packet(WRITE | 16'h0200 | 16'h0100, 16'h0002, 16'h5555, header_back, data_back, latency);
    if (header_back !== (WRITE | 16'h0300) || data_back !== 16'h5555 || latency != 2) begin
      $display("ERROR: done packet changed: %h %h latency %0d", header_back, data_back, latency);
      errors++;
    end
    packet(16'hC000, 16'h0002, 16'h5555, header_back, data_back, latency);
    if (header_back !== 16'hC000 || latency != 2) begin
      $display("ERROR: op 11 packet changed: %h latency %0d", header_back, latency);
      errors++;
    end
    if (u_regs.state != 0 || config_timeout != 16'h0100) begin
      $display("ERROR: a packet for another node reached the registers");
      errors++;
    end

    // Identity, defaults, configuration
    check_register(16'h0000, 16'h5241);
    check_register(16'h0001, 16'h0001);
    check_register(16'h0002, 16'h0100);
    check_register(16'h0003, 16'd200);
    write_register(16'h0002, 16'h0033);
    write_register(16'h0001, 16'h0000);
    check_register(16'h0002, 16'h0033);
    check_register(16'h0001, 16'h0000);
    if (config_timeout != 16'h0033 || config_reorder_enable != 1'b0) begin
      $display("ERROR: configuration outputs %h %b", config_timeout, config_reorder_enable);
      errors++;
    end
    write_register(16'h0001, 16'h0001);

    // AP MLD address
    write_register(16'h0004, 16'h0002);
    write_register(16'h0005, 16'h3300);
    write_register(16'h0006, 16'h0155);
    check_register(16'h0004, 16'h0002);
    check_register(16'h0005, 16'h3300);
    check_register(16'h0006, 16'h0155);
    if (ap_mld_address != 48'h0155_3300_0002) begin
      $display("ERROR: AP MLD address output %h", ap_mld_address);
      errors++;
    end

    // Unknown addresses
    check_error(1'b0, 16'h0007);
    check_error(1'b1, 16'h0022);
    check_error(1'b0, 16'h003A);
    check_error(1'b0, 16'h0052);
    check_error(1'b0, 16'hFFFF);

    // Key staging and a key write; a staging write behind the command waits
    for (int w = 0; w < 16; w++) begin
      key[16 * w +: 16] = 16'hA000 + 16'(w * 17);
      write_register(16'h0010 + 16'(w), key[16 * w +: 16]);
    end
    for (int w = 0; w < 16; w++) begin
      check_register(16'h0010 + 16'(w), key[16 * w +: 16]);
    end
    // The responder takes about 600 ns, several ring packets long
    write_register(16'h0020, 16'h8000 | 16'd37);
    write_register(16'h0010, 16'hBEEF);
    if (key_writes != 1 || key_written != key || key_written_index != 6'd37 || key_written_invalidate) begin
      $display("ERROR: key write %0d index %0d invalidate %b data %h", key_writes, key_written_index, key_written_invalidate, key_written);
      errors++;
    end
    check_register(16'h0010, 16'hBEEF);
    write_register(16'h0020, 16'hC000 | 16'd12);
    access(1'b0, 16'h0021, 16'h0000, result, error);
    if (result !== 16'h0001) begin
      $display("ERROR: KEY_STATUS not busy behind a command: %h", result);
      errors++;
    end
    for (int poll = 0; poll < 50 && result !== 16'h0000; poll++) begin
      access(1'b0, 16'h0021, 16'h0000, result, error);
    end
    if (result !== 16'h0000) begin
      $display("ERROR: KEY_STATUS stays busy");
      errors++;
    end
    if (key_writes != 2 || key_written_index != 6'd12 || !key_written_invalidate) begin
      $display("ERROR: key invalidate %0d index %0d", key_writes, key_written_index);
      errors++;
    end
    write_register(16'h0020, 16'h0005);
    repeat (10) @(posedge ring_clk);
    if (key_writes != 2) begin
      $display("ERROR: key command without bit 15 started a write");
      errors++;
    end

    // Stations: fill a bucket, refuse a fifth, delete and refill
    for (int i = 0; i < 6; i++) begin
      macs[i] = mac_in_bucket(9, i + 1);
    end
    for (int i = 0; i < 4; i++) begin
      station_add(macs[i], i, SUITE_CCMP128, 1'b0, 9 * 4 + i);
    end
    station_add(macs[4], 4, SUITE_GCMP256, 1'b1, 9 * 4);
    check_register(16'h0051, 16'd1);
    write_register(16'h0034, 16'h8000 | 16'(9 * 4 + 2));
    station_add(macs[5], 5, SUITE_GCMP256, 1'b0, 9 * 4 + 2);
    station_add(macs[4], 4, SUITE_GCMP256, 1'b1, 9 * 4);
    check_register(16'h0051, 16'd2);
    if (u_parser.u_table.valid[9 * 4 +: 4] != 4'hF || !entry_stored(9 * 4 + 2, entry_of(macs[5], 5, SUITE_GCMP256, 1'b0, 48'd0, 0))) begin
      $display("ERROR: station table content");
      errors++;
    end
    check_register(16'h0031, macs[4][31:16]);
    check_register(16'h0036, 16'h0000);
    check_register(16'h0039, {7'd0, SUITE_GCMP128, 6'd0});

    // Rewrite in place: both words, the valid bit and the status
    entry = entry_of(macs[1], 21, SUITE_CCMP256, 1'b1, 48'h10_00_00_00_00_02, 7);
    station_rewrite(9 * 4 + 1, entry, 1'b0, 9 * 4 + 1);
    if (!entry_stored(9 * 4 + 1, entry)) begin
      $display("ERROR: rewritten entry not stored");
      errors++;
    end
    check_register(16'h0037, 16'h0000);
    check_register(16'h0039, {7'd0, SUITE_GCMP128, 6'd7});

    // A rewrite whose address falls in another bucket is refused and counted
    station_rewrite(9 * 4 + 1, entry_of(mac_in_bucket(10, 9), 22, SUITE_CCMP128, 1'b0, 48'd0, 0), 1'b1, 10 * 4);
    check_register(16'h0051, 16'd3);
    if (!entry_stored(9 * 4 + 1, entry)) begin
      $display("ERROR: refused rewrite changed the entry");
      errors++;
    end

    // A rewrite of a deleted entry makes it valid again and clears bit 9
    write_register(16'h0034, 16'h8000 | 16'(9 * 4 + 3));
    check_register(16'h0035, {6'd0, 1'b1, 3'b000, 6'(10 * 4)});
    entry = entry_of(macs[3], 23, SUITE_GCMP128, 1'b0, 48'd0, 0);
    station_rewrite(9 * 4 + 3, entry, 1'b0, 9 * 4 + 3);
    check_register(16'h0051, 16'd3);
    if (!entry_stored(9 * 4 + 3, entry)) begin
      $display("ERROR: rewrite of a deleted entry");
      errors++;
    end

    // Counters
    repeat (5) begin
      @(posedge clk_d2);
      stored_event <= 1'b1;
      @(posedge clk_d2);
      stored_event <= 1'b0;
    end
    status_events(3, 4'd0, 1'b0);
    status_events(2, 4'd11, 1'b1);
    status_events(1, 4'd7, 1'b0);
    check_register(16'h0040, 16'd5);
    check_register(16'h0041, 16'd3);
    check_register(16'h004C, 16'd2);
    check_register(16'h0048, 16'd1);
    check_register(16'h004D, 16'd2);
    check_register(16'h004F, 16'd4);
    check_register(16'h0050, 16'd6);
    check_register(16'h0042, 16'd0);

    // Synchronous domains in reset: every access is answered at once with error
    fork
      reset_synchronous(120);
      begin
        repeat (8) @(posedge ring_clk);
        access(1'b0, 16'h0000, 16'h0000, result, error);
        if (!error) begin
          $display("ERROR: read during reset not refused");
          errors++;
        end
        packet(WRITE, 16'h0002, 16'h4444, header_back, data_back, latency);
        if (!header_back[8] || latency > 8) begin
          $display("ERROR: write during reset: header %h latency %0d", header_back, latency);
          errors++;
        end
      end
    join
    // First ring cycle after reset_d2 falls: error or the reset value, never stale
    access(1'b0, 16'h0002, 16'h0000, result, error);
    if (!error && result !== 16'h0100) begin
      $display("ERROR: first read after reset gave %h", result);
      errors++;
    end
    repeat (4) @(posedge ring_clk);
    check_register(16'h0002, 16'h0100);
    check_register(16'h0001, 16'h0001);
    check_register(16'h0010, 16'h0000);
    check_register(16'h0040, 16'h0000);
    check_register(16'h0051, 16'h0000);
    check_register(16'h0005, 16'h0000);
    if (ap_mld_address != 48'd0) begin
      $display("ERROR: AP MLD address survives reset");
      errors++;
    end
    if (u_parser.u_table.valid != '0) begin
      $display("ERROR: station valid bits survive reset");
      errors++;
    end
    station_add(macs[0], 0, SUITE_CCMP128, 1'b0, 9 * 4);

    // Reset arriving while an access waits for its acknowledge
    write_register(16'h0002, 16'h0077);
    fork
      begin
        access(1'b0, 16'h0002, 16'h0000, result, error);
        if (!error && result !== 16'h0077 && result !== 16'h0100) begin
          $display("ERROR: read cut by reset gave %h", result);
          errors++;
        end
      end
      begin
        @(posedge ring_request);
        reset_synchronous(40);
      end
    join
    repeat (30) @(posedge ring_clk);
    check_register(16'h0002, 16'h0100);

    // Ring reset alone: configuration stays, the next access works
    write_register(16'h0002, 16'h0055);
    fork
      begin
        @(posedge ring_clk);
        ring_in_valid <= 1'b1;
        ring_in_data <= READ;
        @(posedge ring_clk);
        ring_in_data <= 16'h0002;
        @(posedge ring_clk);
        ring_in_data <= 16'h0000;
        @(posedge ring_clk);
        ring_in_valid <= 1'b0;
      end
      begin
        @(posedge ring_request);
        @(posedge ring_clk);
        reset_ring <= 1'b1;
        repeat (3) @(posedge ring_clk);
        reset_ring <= 1'b0;
      end
    join
    if (ring_out_valid || ring_request) begin
      $display("ERROR: ring node active right after its reset");
      errors++;
    end
    check_register(16'h0002, 16'h0055);
    check_register(16'h0000, 16'h5241);

    repeat (10) @(posedge ring_clk);
    if (errors == 0) begin
      $display("PASS tb_ring");
    end else begin
      $display("FAIL tb_ring: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_ring: timeout");
    $finish;
  end

endmodule
