// Unit bench of the input port and the parser: stimulus and expected cipher
// words come from frames.py.

`timescale 1ns / 1ps

module tb_parser;
  import rra_pkg::*;

  localparam int STIM_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 16384;

  // Clocks: clk_d2 and clk_d4 rise together, as after the divider
  logic clk_d2 = 1'b0;
  logic clk_d4 = 1'b0;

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

  logic reset_d4 = 1'b1;

  // Device
  logic [31:0] in_tdata;
  logic [3:0] in_tkeep;
  logic in_tlast;
  logic in_tuser;
  logic in_tvalid = 1'b0;
  logic in_tready;
  logic word_valid;
  logic word_ready;
  logic [31:0] word_data;
  logic [3:0] word_keep;
  logic word_last;
  logic word_user;
  logic station_request = 1'b0;
  logic [1:0] station_op;
  logic [STATION_BITS-1:0] station_index;
  logic [127:0] station_data;
  logic station_acknowledge;
  logic [STATION_BITS:0] station_result;
  logic [47:0] ap_mld_address = '0;
  logic cipher_valid;
  logic cipher_ready = 1'b0;
  word_t cipher_word;

  rra_input u_input (
    .clk(clk_d4),
    .reset(reset_d4),
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tlast(in_tlast),
    .in_tuser(in_tuser),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_data(word_data),
    .word_keep(word_keep),
    .word_last(word_last),
    .word_user(word_user)
  );

  rra_parser u_parser (
    .clk(clk_d4),
    .reset(reset_d4),
    .scan_en(1'b0),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_data(word_data),
    .word_keep(word_keep),
    .word_last(word_last),
    .word_user(word_user),
    .station_request(station_request),
    .station_op(station_op),
    .station_index(station_index),
    .station_data(station_data),
    .station_acknowledge(station_acknowledge),
    .station_result(station_result),
    .ap_mld_address(ap_mld_address),
    .cipher_valid(cipher_valid),
    .cipher_ready(cipher_ready),
    .cipher_word(cipher_word)
  );

  // Stimulus
  logic [159:0] stim [STIM_DEPTH];
  logic [39:0] expected [EXPECT_DEPTH];
  int valid_rate = 80;
  int ready_rate = 70;
  int errors = 0;
  int received = 0;
  bit checking = 1'b0;
  bit workload = 1'b0;
  string stim_file;
  string expect_file;

  function automatic logic [3:0] command_of(int i);
    return stim[i][159:156];
  endfunction

  // Cipher side: ready holds for a whole clk_d4 cycle
  always @(posedge clk_d4) begin
    cipher_ready <= ($urandom_range(99) < ready_rate);
  end

  word_t held_word;
  bit held = 1'b0;

  always @(posedge clk_d4) begin
    if (!reset_d4 && held && (!cipher_valid || cipher_word != held_word)) begin
      $display("ERROR: cipher word changed or dropped before it was taken");
      errors++;
    end
    held <= !reset_d4 && cipher_valid && !cipher_ready;
    held_word <= cipher_word;
    if (!reset_d4 && cipher_valid && cipher_ready && checking) begin
      if (expected[received][39:36] == 4'd7) begin
        $display("ERROR: unexpected word %h", cipher_word);
        errors++;
      end else if ({1'b0, cipher_word} != expected[received]) begin
        if (errors < 20) begin
          $display("ERROR: word %0d: got kind %0d keep %h data %h, expected kind %0d keep %h data %h",
                   received, cipher_word.kind, cipher_word.keep, cipher_word.data,
                   expected[received][38:36], expected[received][35:32], expected[received][31:0]);
        end
        errors++;
      end
      received <= received + 1;
    end
  end

  // A station command must never touch the SRAM during a lookup
  int command_waits = 0;

  always @(posedge clk_d4) begin
    if (u_parser.u_table.request_seen && !station_acknowledge && u_parser.u_table.lookup_busy) begin
      command_waits++;
    end
    if (u_parser.u_table.memory_write && u_parser.u_table.lookup_busy) begin
      $display("ERROR: station write during a lookup");
      errors++;
    end
  end

  // Input beats of one segment
  int beats_accepted = 0;
  longint first_accept = -1;
  longint last_accept = 0;
  longint cycle = 0;

  always @(posedge clk_d4) begin
    cycle <= cycle + 1;
  end

  task automatic drive_beat(int i);
    while (!workload && $urandom_range(99) >= valid_rate) begin
      in_tvalid <= 1'b0;
      @(posedge clk_d4);
    end
    in_tvalid <= 1'b1;
    {in_tuser, in_tlast, in_tkeep, in_tdata} <= stim[i][37:0];
    do begin
      @(posedge clk_d4);
    end while (!in_tready);
    beats_accepted++;
    if (first_accept < 0) begin
      first_accept = cycle;
    end
    last_accept = cycle;
    in_tvalid <= 1'b0;
  endtask

  // Each driver starts right after an edge of its own clock, so that its
  // first drive can't race that edge.
  task automatic drive_beats(int first, int last);
    @(posedge clk_d4);
    for (int i = first; i < last; i++) begin
      if (command_of(i) == 4'd3) begin
        drive_beat(i);
      end
    end
  endtask

  // Station commands of one segment, four-phase on clk_d2: 1 add, 2 delete,
  // 4 rewrite
  task automatic drive_commands(int first, int last);
    @(posedge clk_d2);
    for (int i = first; i < last; i++) begin
      if (command_of(i) inside {4'd1, 4'd2, 4'd4}) begin
        repeat ($urandom_range(3)) @(posedge clk_d2);
        station_request <= 1'b1;
        case (command_of(i))
          4'd1: station_op <= 2'b01;
          4'd2: station_op <= 2'b10;
          default: station_op <= 2'b11;
        endcase
        station_index <= stim[i][149:144];
        station_data <= stim[i][127:0];
        do begin
          @(posedge clk_d2);
        end while (!station_acknowledge);
        if (command_of(i) != 4'd2 && station_result != stim[i][142:136]) begin
          $display("ERROR: station command %0d on %h gave result %h, expected %h", command_of(i), stim[i][47:0],
                   station_result, stim[i][142:136]);
          errors++;
        end
        station_request <= 1'b0;
        do begin
          @(posedge clk_d2);
        end while (station_acknowledge);
      end
    end
  endtask

  task automatic wait_words(int count);
    int timeout = 0;
    while (received < count) begin
      @(posedge clk_d4);
      timeout++;
      if (timeout > 200000) begin
        $display("ERROR: stuck at word %0d of %0d", received, count);
        $finish;
      end
    end
  endtask

  initial begin
    int position;
    int segment;
    position = 0;
    segment = 0;
    if (!$value$plusargs("stim=%s", stim_file) || !$value$plusargs("expect=%s", expect_file)) begin
      $display("ERROR: +stim and +expect are required");
      $finish;
    end
    workload = $test$plusargs("workload");
    void'($value$plusargs("valid_rate=%d", valid_rate));
    void'($value$plusargs("ready_rate=%d", ready_rate));
    if (workload) begin
      valid_rate = 100;
      ready_rate = 100;
    end
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = {4'd15, 156'd0};
    for (int i = 0; i < EXPECT_DEPTH; i++) expected[i] = {4'd7, 36'd0};
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expected);

    repeat (4) @(posedge clk_d4);
    reset_d4 <= 1'b0;
    checking = 1'b1;

    forever begin
      int stop;
      stop = position;
      while (command_of(stop) inside {4'd1, 4'd2, 4'd3, 4'd4}) stop++;
      if (workload && segment == 1) begin
        first_accept = -1;
        beats_accepted = 0;
      end
      fork
        drive_beats(position, stop);
        drive_commands(position, stop);
      join
      segment++;
      case (command_of(stop))
        4'd5: begin
          ap_mld_address <= stim[stop][47:0];
          @(posedge clk_d2);
          position = stop + 1;
        end
        4'd6: begin
          wait_words(int'(stim[stop][31:0]));
          position = stop + 1;
        end
        4'd7: begin
          // Reset in mid-frame: the words of the cut frame are not checked
          wait_words(int'(stim[stop][63:32]));
          checking = 1'b0;
          position = stop + 1;
          @(posedge clk_d4);
          for (int n = 0; n < int'(stim[stop][31:0]); n++) begin
            drive_beat(position);
            position++;
          end
          reset_d4 <= 1'b1;
          @(posedge clk_d4);
          in_tvalid <= 1'b1;
          {in_tuser, in_tlast, in_tkeep, in_tdata} <= stim[position][37:0];
          repeat (5) begin
            @(posedge clk_d4);
            if (in_tready) begin
              $display("ERROR: in_tready high during reset");
              errors++;
            end
          end
          reset_d4 <= 1'b0;
          @(negedge clk_d4);
          checking = 1'b1;
          @(posedge clk_d4);
          if (!in_tready) begin
            $display("ERROR: first cycle after reset does not take the beat");
            errors++;
          end
          in_tvalid <= 1'b0;
          position++;
        end
        default: begin
          wait_words(EXPECT_DEPTH);
        end
      endcase
      if (command_of(stop) == 4'd15) break;
    end
  end

  // End: every expected word seen
  always @(posedge clk_d4) begin
    if (checking && expected[received][39:36] == 4'd7 && $time > 100) begin
      repeat (50) @(posedge clk_d4);
      $display("FIGURE command_waits %0d", command_waits);
      if (workload) begin
        $display("FIGURE input_beats %0d", beats_accepted);
        $display("FIGURE input_cycles %0d", last_accept - first_accept + 1);
      end
      if (errors == 0) begin
        $display("PASS tb_parser %s: %0d words", stim_file, received);
      end else begin
        $display("FAIL tb_parser %s: %0d errors", stim_file, errors);
      end
      $finish;
    end
  end

endmodule
