// Session table in flops: match, allocation, idle stamps and the sweep.
//
// Every session is keyed by (station, direction, TID). The sweep visits one
// session a cycle and raises a flush request for a session idle past the
// timeout (which then retires) or, while space is needed, for a session with
// held frames. A retiring session is freed only by its release walk.

module rra_reorder_sessions
  import rra_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic [15:0] config_timeout,
  input logic force_needed,

  // Match
  input logic [STATION_BITS-1:0] match_station,
  input logic match_direction,
  input logic [3:0] match_tid,
  output logic match_hit,
  output logic match_retiring,
  output logic [SESSION_BITS-1:0] match_index,
  output logic free_available,
  output logic [SESSION_BITS-1:0] free_index,

  // Allocation and arrivals
  input logic allocate,
  input logic touch,
  input logic [SESSION_BITS-1:0] touch_index,
  input logic touch_generation,

  // Update stage result
  input logic held_valid,
  input logic [SESSION_BITS-1:0] held_index,
  input logic held_any,

  // Release walk end
  input logic free,
  input logic [SESSION_BITS-1:0] free_session,

  // Drain requests, raised by a window move or a forced skip
  input logic drain_set,
  input logic [SESSION_BITS-1:0] drain_set_index,
  input logic drain_set_forced,
  output logic drain_valid,
  output logic [SESSION_BITS-1:0] drain_index,
  output logic drain_forced,
  input logic drain_accept,

  // Flush requests
  output logic flush_valid,
  output logic flush_timeout,
  output logic [SESSION_BITS-1:0] flush_index,
  input logic flush_accept,
  output logic timeout_due,

  // Key of a session, for release records
  input logic [SESSION_BITS-1:0] key_index,
  output logic [STATION_BITS-1:0] key_station,
  output logic key_direction,
  output logic [3:0] key_tid,
  output logic key_generation
);

  logic [SESSIONS-1:0] valid;
  logic [SESSIONS-1:0] retiring;
  logic [SESSIONS-1:0] has_held;
  logic [STATION_BITS-1:0] station [SESSIONS];
  logic [SESSIONS-1:0] direction;
  logic [3:0] tid [SESSIONS];
  logic [2:0] age [SESSIONS];
  logic [SESSIONS-1:0] drain_pending;
  logic [SESSIONS-1:0] drain_forced_flag;
  logic [SESSIONS-1:0] arrival_generation;

  // Idle ticks, four per timeout period (config_timeout x 64 cycles). A
  // session times out at its fifth tick without an arrival, so between one
  // and one and a quarter timeout periods after its last arrival; a 3-bit
  // age a session replaces a 16-bit time stamp.
  logic [21:0] tick_count;
  logic tick;

  assign tick = config_timeout != 16'd0 && tick_count >= {config_timeout, 6'd0} - 22'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count <= 22'd0;
    end else if (tick || config_timeout == 16'd0) begin
      tick_count <= 22'd0;
    end else begin
      tick_count <= tick_count + 22'd1;
    end
  end

  // Match and first free session
  logic [SESSIONS-1:0] hits;

  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      hits[s] = valid[s] && station[s] == match_station && direction[s] == match_direction && tid[s] == match_tid;
    end
  end

  always_comb begin
    match_hit = 1'b0;
    match_index = '0;
    for (int s = 0; s < SESSIONS; s++) begin
      if (hits[s]) begin
        match_hit = 1'b1;
        match_index = match_index | SESSION_BITS'(s);
      end
    end
  end

  assign match_retiring = |(hits & retiring);

  always_comb begin
    free_available = 1'b0;
    free_index = '0;
    for (int s = SESSIONS - 1; s >= 0; s--) begin
      if (!valid[s]) begin
        free_available = 1'b1;
        free_index = SESSION_BITS'(s);
      end
    end
  end

  // Drain requests, lowest session first
  always_comb begin
    drain_valid = 1'b0;
    drain_index = '0;
    for (int s = SESSIONS - 1; s >= 0; s--) begin
      if (drain_pending[s]) begin
        drain_valid = 1'b1;
        drain_index = SESSION_BITS'(s);
      end
    end
  end

  assign drain_forced = drain_forced_flag[drain_index];

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_pending <= '0;
    end else begin
      if (drain_accept) begin
        drain_pending[drain_index] <= 1'b0;
      end
      if (allocate) begin
        drain_pending[touch_index] <= 1'b0;
      end
      if (drain_set) begin
        drain_pending[drain_set_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_set) begin
      drain_forced_flag[drain_set_index] <= drain_set_forced;
    end
  end

  // Sweep
  logic [SESSION_BITS-1:0] sweep;
  logic force_due;

  assign timeout_due = valid[sweep] && !retiring[sweep] && config_timeout != 16'd0 && age[sweep] == 3'd5;
  assign force_due = force_needed && valid[sweep] && !retiring[sweep] && has_held[sweep];

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep <= '0;
      flush_valid <= 1'b0;
      flush_timeout <= 1'b0;
      flush_index <= '0;
    end else begin
      if (flush_valid) begin
        if (flush_accept) begin
          flush_valid <= 1'b0;
        end
      end else begin
        sweep <= sweep + SESSION_BITS'(1);
        if (timeout_due || force_due) begin
          flush_valid <= 1'b1;
          flush_timeout <= timeout_due;
          flush_index <= sweep;
        end
      end
    end
  end

  // Session state
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      retiring <= '0;
      has_held <= '0;
    end else begin
      if (allocate) begin
        valid[touch_index] <= 1'b1;
        retiring[touch_index] <= 1'b0;
        has_held[touch_index] <= 1'b0;
      end
      if (!flush_valid && timeout_due) begin
        retiring[sweep] <= 1'b1;
      end
      if (held_valid) begin
        has_held[held_index] <= held_any;
      end
      if (free) begin
        valid[free_session] <= 1'b0;
        retiring[free_session] <= 1'b0;
        has_held[free_session] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      station[touch_index] <= match_station;
      direction[touch_index] <= match_direction;
      tid[touch_index] <= match_tid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (reset || (touch && touch_index == SESSION_BITS'(s))) begin
        age[s] <= 3'd0;
      end else if (tick && age[s] != 3'd5) begin
        age[s] <= age[s] + 3'd1;
      end
    end
  end

  // Key generation of each session's latest arrival, for the PN check
  always_ff @(posedge clk) begin
    if (touch) begin
      arrival_generation[touch_index] <= touch_generation;
    end
  end

  assign key_station = station[key_index];
  assign key_generation = arrival_generation[key_index];
  assign key_direction = direction[key_index];
  assign key_tid = tid[key_index];

endmodule
