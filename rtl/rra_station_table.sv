// Station table control: valid bits, the four-way lookup and the add and
// delete commands. A lookup reads the four ways of the hashed bucket on four
// consecutive cycles and compares each word in the cycle after its read. A
// command waits until no lookup is running or about to start, then takes one
// cycle, so a lookup always sees the table either wholly before or wholly
// after a command.

module rra_station_table
  import rra_pkg::*;
(
  input logic clk,
  input logic reset,

  // Lookup
  input logic lookup_start,
  input logic [47:0] lookup_address,
  output logic lookup_busy,
  output logic lookup_hit,
  output logic [STATION_BITS-1:0] lookup_station,
  output logic [KEY_BITS-1:0] lookup_key_index,
  output logic [2:0] lookup_suite,

  // Commands, four-phase handshake from the clk_d2 register bank
  input logic station_request,
  input logic [1:0] station_op,
  input logic [STATION_BITS-1:0] station_index,
  input logic [63:0] station_data,
  output logic station_acknowledge,
  output logic [7:0] station_result,

  // Entry SRAM
  output logic memory_enable,
  output logic memory_write,
  output logic [STATION_BITS-1:0] memory_address,
  output logic [63:0] memory_write_data,
  input logic [63:0] memory_read_data
);

  localparam logic [1:0] OP_ADD = 2'b01;
  localparam logic [1:0] OP_DELETE = 2'b10;

  function automatic logic [4:0] bucket_of(input logic [47:0] address);
    logic [7:0] folded;
    folded = address[7:0] ^ address[15:8] ^ address[23:16] ^ address[31:24] ^ address[39:32] ^ address[47:40];
    return folded[4:0];
  endfunction

  logic [STATIONS-1:0] valid;

  // Lookup sequence
  // probing counts the ways read so far, comparing marks the cycle in which
  // the word of way compare_way is on the SRAM output.
  logic [47:0] address;
  logic [4:0] bucket;
  logic probing;
  logic [1:0] probe_way;
  logic comparing;
  logic [1:0] compare_way;
  logic [3:0] bucket_valid;
  logic match;

  assign bucket_valid = valid[{bucket, 2'b00} +: 4];
  assign match = comparing & bucket_valid[compare_way] & (memory_read_data[47:0] == address);

  always_ff @(posedge clk) begin
    if (reset) begin
      probing <= 1'b0;
      probe_way <= 2'd0;
      comparing <= 1'b0;
      lookup_hit <= 1'b0;
    end else begin
      comparing <= probing;
      compare_way <= probe_way;
      if (lookup_start) begin
        probing <= 1'b1;
        probe_way <= 2'd0;
        lookup_hit <= 1'b0;
      end else if (probing) begin
        probe_way <= probe_way + 2'd1;
        if (probe_way == 2'd3) begin
          probing <= 1'b0;
        end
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
      lookup_station <= {bucket, compare_way};
      lookup_key_index <= memory_read_data[53:48];
      lookup_suite <= memory_read_data[56:54];
    end
  end

  assign lookup_busy = probing | comparing;

  // Commands
  // The request is registered before use. Its data is held by the requester,
  // so only the request needs the extra flop.
  logic request_seen;
  logic command_go;
  logic [4:0] add_bucket;
  logic [3:0] add_valid;
  logic [1:0] add_way;
  logic add_full;

  assign add_bucket = bucket_of(station_data[47:0]);
  assign add_valid = valid[{add_bucket, 2'b00} +: 4];
  assign add_full = &add_valid;

  always_comb begin
    add_way = 2'd3;
    for (int way = 3; way >= 0; way--) begin
      if (!add_valid[way]) begin
        add_way = 2'(way);
      end
    end
  end

  assign command_go = request_seen & ~station_acknowledge & ~lookup_busy & ~lookup_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen <= 1'b0;
      station_acknowledge <= 1'b0;
      valid <= '0;
    end else begin
      request_seen <= station_request;
      if (command_go) begin
        station_acknowledge <= 1'b1;
        if ((station_op == OP_ADD) & ~add_full) begin
          valid[{add_bucket, add_way}] <= 1'b1;
        end
        if (station_op == OP_DELETE) begin
          valid[station_index] <= 1'b0;
        end
      end else if (~request_seen) begin
        station_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_go) begin
      if (station_op == OP_ADD) begin
        station_result <= {add_full, add_bucket, add_full ? 2'd0 : add_way};
      end else begin
        station_result <= {1'b0, station_index};
      end
    end
  end

  // Entry SRAM port
  logic add_write;

  assign add_write = command_go & (station_op == OP_ADD) & ~add_full;

  assign memory_enable = probing | add_write;
  assign memory_write = add_write;
  assign memory_address = add_write ? {add_bucket, add_way} : {bucket, probe_way};
  assign memory_write_data = station_data;

endmodule
