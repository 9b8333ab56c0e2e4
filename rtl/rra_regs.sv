// Register bank on clk_d2. It serves one ring access at a time from the
// ring node's held request, keeps configuration, key and station staging and
// the event counters, and passes key and station commands on by four-phase
// handshakes. A write that would disturb a command in progress (its staging
// or its command register) waits until that command is acknowledged.

module rra_regs
  import rra_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic scan_en,

  // Ring access, asynchronous request with held address and data
  input logic ring_request,
  input logic ring_write,
  input logic [15:0] ring_address,
  input logic [15:0] ring_write_data,
  output logic ring_acknowledge,
  output logic [15:0] ring_read_data,
  output logic ring_error,

  // Configuration
  output logic config_reorder_enable,
  output logic [15:0] config_timeout,
  output logic [47:0] ap_mld_address,

  // Key writes to the cipher
  output logic key_request,
  output logic key_invalidate,
  output logic [KEY_BITS-1:0] key_index,
  output logic [255:0] key_data,
  input logic key_acknowledge,

  // Station commands to the parser
  output logic station_request,
  output logic [1:0] station_op,
  output logic [STATION_BITS-1:0] station_index,
  output logic [127:0] station_data,
  input logic station_acknowledge,
  input logic [STATION_BITS:0] station_result,

  // Events
  input logic stored_event,
  input logic status_event,
  input logic [63:0] status_word,
  input logic [CHUNK_BITS:0] free_chunks
);

  localparam logic [15:0] ID_VALUE = 16'h5241;
  localparam int COUNTERS = 18;

  // Register addresses
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_TIMEOUT = 16'h0002;
  localparam logic [15:0] ADDRESS_FREE_CHUNKS = 16'h0003;
  localparam logic [15:0] ADDRESS_KEY_COMMAND = 16'h0020;
  localparam logic [15:0] ADDRESS_KEY_STATUS = 16'h0021;
  localparam logic [15:0] ADDRESS_STATION_COMMAND = 16'h0034;
  localparam logic [15:0] ADDRESS_STATION_STATUS = 16'h0035;

  // Request crossing
  // The synchronizer flops carry no reset, so requests are ignored for two
  // cycles after reset while they flush.
  logic request_sync;
  logic [1:0] open_count;
  logic open;

  rra_sync u_request_sync (
    .clk(clk),
    .d(ring_request),
    .q(request_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      open_count <= 2'd0;
    end else if (~open) begin
      open_count <= open_count + 2'd1;
    end
  end

  assign open = (open_count == 2'd2);

  // Access sequence
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ANSWER
  } state_t;

  state_t state;
  logic capture;

  assign capture = (state == IDLE) & open & request_sync;

  // Held access, loaded straight from the ring node's flops
  logic capture_clk;
  logic access_write;
  logic [15:0] access_address;
  logic [15:0] access_data;

  rra_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= ring_write;
    access_address <= ring_address;
    access_data <= ring_write_data;
  end

  // Address decode
  logic select_ap_mld;
  logic select_key_data;
  logic select_station_low;
  logic select_station_high;
  logic select_station_data;
  logic [2:0] station_word;
  logic select_counter;
  logic [4:0] counter_select;
  logic known;
  logic key_busy;
  logic station_busy;
  logic blocked;
  logic perform;

  assign select_ap_mld = (access_address >= 16'h0004) & (access_address <= 16'h0006);
  assign select_key_data = (access_address[15:4] == 12'h001);
  assign select_station_low = (access_address >= 16'h0030) & (access_address <= 16'h0033);
  assign select_station_high = (access_address >= 16'h0036) & (access_address <= 16'h0039);
  assign select_station_data = select_station_low | select_station_high;
  assign station_word = select_station_high ? 3'(access_address[3:0] - 4'd2) : access_address[2:0];
  assign counter_select = 5'(access_address - 16'h0040);
  assign select_counter = (access_address >= 16'h0040) & (access_address < 16'h0040 + 16'(COUNTERS));

  always_comb begin
    case (access_address)
      ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_TIMEOUT, ADDRESS_FREE_CHUNKS: known = 1'b1;
      ADDRESS_KEY_COMMAND, ADDRESS_KEY_STATUS: known = 1'b1;
      ADDRESS_STATION_COMMAND, ADDRESS_STATION_STATUS: known = 1'b1;
      default: known = select_ap_mld | select_key_data | select_station_data | select_counter;
    endcase
  end

  assign key_busy = key_request | key_acknowledge;
  assign station_busy = station_request | station_acknowledge;

  always_comb begin
    blocked = 1'b0;
    if (access_write & (select_key_data | (access_address == ADDRESS_KEY_COMMAND))) begin
      blocked = key_busy;
    end
    if (access_write & (select_station_data | (access_address == ADDRESS_STATION_COMMAND))) begin
      blocked = station_busy;
    end
  end

  assign perform = (state == ACCESS) & ~blocked;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      ring_acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (perform) begin
            ring_acknowledge <= 1'b1;
            state <= ANSWER;
          end
        end
        ANSWER: begin
          if (~request_sync) begin
            ring_acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  logic write_strobe;

  assign write_strobe = perform & access_write;

  // Configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      config_reorder_enable <= 1'b1;
      config_timeout <= 16'h0100;
    end else if (write_strobe) begin
      if (access_address == ADDRESS_CONTROL) begin
        config_reorder_enable <= access_data[0];
      end
      if (access_address == ADDRESS_TIMEOUT) begin
        config_timeout <= access_data;
      end
    end
  end

  // AP MLD address, three gated words
  for (genvar w = 0; w < 3; w++) begin : g_ap_mld_word
    logic gated_clk;
    logic [15:0] value;

    rra_clock_gate u_gate (
      .clk(clk),
      .enable(reset | (write_strobe & select_ap_mld & (access_address[1:0] == 2'(w)))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= reset ? 16'd0 : access_data;
    end

    assign ap_mld_address[16 * w +: 16] = value;
  end

  // Key staging, sixteen gated words
  // Reset clears the staging through the gate enable, so no hold mux sits
  // in front of the 256 flops.
  wire [255:0] key_staging;

  for (genvar w = 0; w < 16; w++) begin : g_key_word
    logic gated_clk;
    logic [15:0] value;

    rra_clock_gate u_gate (
      .clk(clk),
      .enable(reset | (write_strobe & select_key_data & (access_address[3:0] == 4'(w)))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= reset ? 16'd0 : access_data;
    end

    assign key_staging[16 * w +: 16] = value;
  end

  // Station staging, eight gated words: word 0 of the entry, then word 1
  wire [127:0] station_staging;

  for (genvar w = 0; w < 8; w++) begin : g_station_word
    logic gated_clk;
    logic [15:0] value;

    rra_clock_gate u_gate (
      .clk(clk),
      .enable(reset | (write_strobe & select_station_data & (station_word == 3'(w)))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= reset ? 16'd0 : access_data;
    end

    assign station_staging[16 * w +: 16] = value;
  end

  assign key_data = key_staging;
  assign station_data = station_staging;

  // Key command
  always_ff @(posedge clk) begin
    if (reset) begin
      key_request <= 1'b0;
      key_invalidate <= 1'b0;
      key_index <= '0;
    end else if (write_strobe & (access_address == ADDRESS_KEY_COMMAND) & access_data[15]) begin
      key_request <= 1'b1;
      key_invalidate <= access_data[14];
      key_index <= access_data[KEY_BITS-1:0];
    end else if (key_acknowledge) begin
      key_request <= 1'b0;
    end
  end

  // Station command
  logic station_delete;
  logic [STATION_BITS-1:0] station_last_index;
  logic station_full;
  logic station_refused;

  always_ff @(posedge clk) begin
    if (reset) begin
      station_request <= 1'b0;
      station_op <= 2'b00;
      station_index <= '0;
      station_last_index <= '0;
      station_full <= 1'b0;
    end else if (write_strobe & (access_address == ADDRESS_STATION_COMMAND) & (access_data[15:14] != 2'b00)) begin
      station_request <= 1'b1;
      station_op <= access_data[15:14];
      station_index <= access_data[STATION_BITS-1:0];
    end else if (station_request & station_acknowledge) begin
      station_request <= 1'b0;
      if (~station_delete) begin
        station_last_index <= station_result[STATION_BITS-1:0];
        station_full <= station_result[STATION_BITS];
      end
    end
  end

  assign station_delete = (station_op == 2'b10);
  assign station_refused = station_request & station_acknowledge & ~station_delete & station_result[STATION_BITS];

  // Event counters
  // 0: frames stored, 1 to 12: status codes 0 to 11, 13: forced,
  // 14: unordered, 15: flushed, 16: frames out, 17: station adds and
  // rewrites refused
  status_word_t sent;
  logic [COUNTERS-1:0] increment;
  logic [15:0] counters [COUNTERS];

  assign sent = status_word_t'(status_word);

  always_comb begin
    increment = '0;
    increment[0] = stored_event;
    for (int code = 0; code < 12; code++) begin
      increment[1 + code] = status_event & (sent.status == 4'(code));
    end
    increment[13] = status_event & sent.forced;
    increment[14] = status_event & sent.unordered;
    increment[15] = status_event & sent.flushed;
    increment[16] = status_event;
    increment[17] = station_refused;
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset) begin
        counters[c] <= 16'd0;
      end else if (increment[c]) begin
        counters[c] <= counters[c] + 16'd1;
      end
    end
  end

  // Read data and error, held with the acknowledge
  logic [15:0] read_value;

  always_comb begin
    read_value = 16'd0;
    case (access_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = {15'd0, config_reorder_enable};
      ADDRESS_TIMEOUT: read_value = config_timeout;
      ADDRESS_FREE_CHUNKS: read_value = 16'(free_chunks);
      ADDRESS_KEY_STATUS: read_value = {15'd0, key_busy};
      ADDRESS_STATION_STATUS: read_value = {6'd0, station_full, station_busy, 2'b00, station_last_index};
      default: begin
        if (select_ap_mld) begin
          case (access_address[1:0])
            2'd0: read_value = ap_mld_address[15:0];
            2'd1: read_value = ap_mld_address[31:16];
            default: read_value = ap_mld_address[47:32];
          endcase
        end
        if (select_key_data) begin
          read_value = key_data[16 * access_address[3:0] +: 16];
        end
        if (select_station_data) begin
          read_value = station_data[16 * station_word +: 16];
        end
        if (select_counter) begin
          read_value = counters[counter_select];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      ring_read_data <= access_write ? 16'd0 : read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_error <= 1'b0;
    end else if (perform) begin
      ring_error <= ~known;
    end
  end

endmodule
