// Station table control: valid bits, the lookup and the add, delete and
// rewrite commands. A lookup reads word 0 of the four ways of the hashed
// bucket on four consecutive cycles, compares each in the cycle after its
// read, and then reads word 1 of the lowest matching way. A command waits
// until no lookup is running or starting and writes its two words on two
// cycles, so a lookup sees the table wholly before or wholly after it.

module rra_station_table
  import rra_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,

  // Lookup
  input logic lookup_start,
  input logic [47:0] lookup_address,
  output logic lookup_busy,
  output logic lookup_hit,
  output logic [STATION_BITS-1:0] lookup_station,
  output logic [KEY_BITS-1:0] lookup_key_index,
  output logic [2:0] lookup_suite,
  output logic lookup_key_generation,
  output logic lookup_multi_link,
  output logic [47:0] lookup_mld_address,
  output logic [KEY_BITS-1:0] lookup_group_key_base,
  output logic [2:0] lookup_group_suite,

  // Commands, four-phase handshake from the clk_d2 register bank
  input logic station_request,
  input logic [1:0] station_op,
  input logic [STATION_BITS-1:0] station_index,
  input logic [127:0] station_data,
  output logic station_acknowledge,
  output logic [STATION_BITS:0] station_result,

  // Entry SRAM, word 0 of entry i at address i, word 1 at STATIONS + i
  output logic memory_enable,
  output logic memory_write,
  output logic [STATION_BITS:0] memory_address,
  output logic [63:0] memory_write_data,
  input logic [63:0] memory_read_data
);

  localparam logic [1:0] OP_ADD = 2'b01;
  localparam logic [1:0] OP_DELETE = 2'b10;
  localparam logic [1:0] OP_REWRITE = 2'b11;

  localparam int BUCKET_BITS = STATION_BITS - 2;

  function automatic logic [BUCKET_BITS-1:0] bucket_of(input logic [47:0] address);
    logic [7:0] folded;
    folded = address[7:0] ^ address[15:8] ^ address[23:16] ^ address[31:24] ^ address[39:32] ^ address[47:40];
    return folded[BUCKET_BITS-1:0];
  endfunction

  logic [STATIONS-1:0] valid;

  // Lookup sequence
  // Step 1 to 4 read word 0 of ways 0 to 3, steps 2 to 5 compare them, step 5
  // reads word 1 and step 6 has it on the SRAM output.
  logic [2:0] step;
  logic [47:0] address;
  logic [BUCKET_BITS-1:0] bucket;
  logic probing;
  logic [1:0] probe_way;
  logic comparing;
  logic [1:0] compare_way;
  logic second_read;
  logic second_capture;
  logic [3:0] bucket_valid;
  logic match;
  logic [1:0] hit_way;

  assign probing = (step >= 3'd1) & (step <= 3'd4);
  assign probe_way = 2'(step - 3'd1);
  assign comparing = (step >= 3'd2) & (step <= 3'd5);
  assign compare_way = 2'(step - 3'd2);
  assign second_read = (step == 3'd5);
  assign second_capture = (step == 3'd6);

  assign bucket_valid = valid[{bucket, 2'b00} +: 4];
  assign match = comparing & bucket_valid[compare_way] & (memory_read_data[47:0] == address);

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= 3'd0;
      lookup_hit <= 1'b0;
    end else begin
      if (lookup_start) begin
        step <= 3'd1;
        lookup_hit <= 1'b0;
      end else if (step == 3'd6) begin
        step <= 3'd0;
      end else if (step != 3'd0) begin
        step <= step + 3'd1;
      end
      if (match & ~lookup_hit) begin
        lookup_hit <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_start) begin
      address <= lookup_address;
      bucket <= bucket_of(lookup_address);
    end
    if (match & ~lookup_hit) begin
      hit_way <= compare_way;
      lookup_key_index <= memory_read_data[53:48];
      lookup_suite <= memory_read_data[56:54];
      lookup_key_generation <= memory_read_data[57];
      lookup_multi_link <= memory_read_data[58];
    end
  end

  assign lookup_station = {bucket, hit_way};

  // Word 1 is read before way 3's compare has settled. Way 3 is read when no
  // lower way has hit, and its word is simply unused when way 3 misses too.
  logic [1:0] second_way;

  assign second_way = lookup_hit ? hit_way : 2'd3;

  // Word 1 of the hit, loaded once a lookup
  logic second_clk;

  rra_clock_gate u_second_gate (
    .clk(clk),
    .enable(second_capture),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    lookup_mld_address <= memory_read_data[47:0];
    lookup_group_key_base <= memory_read_data[53:48];
    lookup_group_suite <= memory_read_data[56:54];
  end

  assign lookup_busy = (step != 3'd0);

  // Commands
  // The request is registered before use. Its data is held by the requester,
  // so only the request needs the extra flop. An add or rewrite writes word 0
  // in its first cycle and word 1 in the second, and a lookup may start in
  // the second, since its first read comes a cycle later.
  logic request_seen;
  logic command_go;
  logic second_write;
  logic [STATION_BITS-1:0] write_index;
  logic [BUCKET_BITS-1:0] staged_bucket;
  logic [3:0] staged_valid;
  logic [1:0] free_way;
  logic bucket_full;
  logic rewrite_refused;
  logic refused;
  logic [STATION_BITS-1:0] target;
  logic entry_write;

  assign staged_bucket = bucket_of(station_data[47:0]);
  assign staged_valid = valid[{staged_bucket, 2'b00} +: 4];
  assign bucket_full = &staged_valid;
  assign rewrite_refused = (staged_bucket != station_index[STATION_BITS-1:2]);

  always_comb begin
    free_way = 2'd3;
    for (int way = 3; way >= 0; way--) begin
      if (!staged_valid[way]) begin
        free_way = 2'(way);
      end
    end
  end

  always_comb begin
    case (station_op)
      OP_ADD: refused = bucket_full;
      OP_REWRITE: refused = rewrite_refused;
      default: refused = 1'b0;
    endcase
  end

  assign target = (station_op == OP_ADD) ? {staged_bucket, free_way} : station_index;
  assign command_go = request_seen & ~station_acknowledge & ~second_write & ~lookup_busy & ~lookup_start;
  assign entry_write = command_go & ((station_op == OP_ADD) | (station_op == OP_REWRITE)) & ~refused;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen <= 1'b0;
      station_acknowledge <= 1'b0;
      second_write <= 1'b0;
    end else begin
      request_seen <= station_request;
      if (entry_write) begin
        second_write <= 1'b1;
      end else if (command_go | second_write) begin
        second_write <= 1'b0;
        station_acknowledge <= 1'b1;
      end else if (~request_seen) begin
        station_acknowledge <= 1'b0;
      end
    end
  end

  // Valid bits, decoded with constant indices
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else if (command_go) begin
      for (int entry = 0; entry < STATIONS; entry++) begin
        if (target == STATION_BITS'(entry)) begin
          if (entry_write) begin
            valid[entry] <= 1'b1;
          end
          if (station_op == OP_DELETE) begin
            valid[entry] <= 1'b0;
          end
        end
      end
    end
  end

  // A refused command reports way 0 of the staged address's bucket
  always_ff @(posedge clk) begin
    if (command_go) begin
      write_index <= target;
      if (station_op == OP_DELETE) begin
        station_result <= {1'b0, station_index};
      end else if (refused) begin
        station_result <= {1'b1, staged_bucket, 2'b00};
      end else begin
        station_result <= {1'b0, target};
      end
    end
  end

  // Entry SRAM port
  assign memory_enable = probing | second_read | entry_write | second_write;
  assign memory_write = entry_write | second_write;
  assign memory_write_data = second_write ? station_data[127:64] : station_data[63:0];

  always_comb begin
    if (entry_write) begin
      memory_address = {1'b0, target};
    end else if (second_write) begin
      memory_address = {1'b1, write_index};
    end else if (second_read) begin
      memory_address = {1'b1, bucket, second_way};
    end else begin
      memory_address = {1'b0, bucket, probe_way};
    end
  end

endmodule
