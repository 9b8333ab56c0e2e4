// Block-ack window advance of one session update, combinational.
//
// The held bitmap is relative to the head: bit k is SN head + k. An arrival
// at the head releases the run behind it in the same update. A move past the
// window and a forced skip only move the head, and ask for a drain update,
// which releases the run at the new head; this keeps one shift and one run
// count in the update path. An arrival to be held with no held-frame record
// free is refused and leaves the window as it was.

module rra_reorder_window (
  input logic [1:0] kind,
  input logic fresh,
  input logic [11:0] head,
  input logic [31:0] held,
  input logic [11:0] sn,
  input logic [11:0] sn_back,
  input logic no_record,
  output logic [11:0] new_head,
  output logic [31:0] new_held,
  output logic [11:0] start,
  output logic [63:0] release_mask,
  output logic arrival_released,
  output logic arrival_held,
  output logic arrival_old,
  output logic arrival_duplicate,
  output logic arrival_refused,
  output logic drain
);

  localparam logic [1:0] KIND_ARRIVE = 2'd0;
  localparam logic [1:0] KIND_TIMEOUT = 2'd1;
  localparam logic [1:0] KIND_FORCE = 2'd2;
  localparam logic [1:0] KIND_DRAIN = 2'd3;

  // Run lengths come from a prefix AND and a thermometer encode rather than
  // a counter
  function automatic logic [31:0] prefix_ones(input logic [31:0] value);
    logic [31:0] prefix;
    prefix[0] = value[0];
    for (int i = 1; i < 32; i++) begin
      prefix[i] = prefix[i - 1] && value[i];
    end
    return prefix;
  endfunction

  function automatic logic [5:0] thermometer_count(input logic [31:0] prefix);
    logic [5:0] count;
    logic edge_bit;
    count = 6'd0;
    for (int i = 0; i < 32; i++) begin
      edge_bit = prefix[i] && (i == 31 || !prefix[(i + 1) % 32]);
      if (edge_bit) begin
        count = count | 6'(i + 1);
      end
    end
    return count;
  endfunction

  function automatic logic [63:0] ones(input logic [5:0] count);
    logic [63:0] value;
    value = '0;
    for (int i = 0; i < 33; i++) begin
      if (i < count) begin
        value[i] = 1'b1;
      end
    end
    return value;
  endfunction

  // Position of the arrival
  logic [11:0] base;
  logic [31:0] window;
  logic [11:0] delta;
  logic at_head;
  logic in_window;
  logic behind;

  assign base = fresh ? sn : head;
  assign window = fresh ? 32'd0 : held;
  assign delta = sn - base;
  assign at_head = delta == 12'd0;
  assign behind = delta[11];
  assign in_window = delta < 12'd32;

  // Run at the head: behind an arrival there, or for a drain
  logic [31:0] run_from;
  logic [31:0] run_prefix;
  logic [5:0] run;

  assign run_from = (kind == KIND_DRAIN) ? window : (window | 32'd1);
  assign run_prefix = prefix_ones(run_from);
  assign run = thermometer_count(run_prefix);

  // Move past the window: the head goes to sn - 31. sn_back is sn - 31,
  // registered at the read, so this subtract runs beside the delta.
  logic [11:0] shift_full;
  logic [5:0] shift;
  logic [63:0] shift_ones;
  logic [31:0] passed_mask;
  logic [31:0] kept;

  assign shift_full = sn_back - base;
  assign shift = (shift_full >= 12'd32) ? 6'd32 : shift_full[5:0];
  assign shift_ones = ones(shift);
  assign passed_mask = window & shift_ones[31:0];
  assign kept = (shift == 6'd32) ? 32'd0 : (window >> shift[4:0]);

  // Forced skip to the first held frame
  logic [5:0] gap;

  assign gap = thermometer_count(prefix_ones(~window));

  always_comb begin
    new_head = base;
    new_held = window;
    start = base;
    release_mask = '0;
    arrival_released = 1'b0;
    arrival_held = 1'b0;
    arrival_old = 1'b0;
    arrival_duplicate = 1'b0;
    arrival_refused = 1'b0;
    drain = 1'b0;

    case (kind)
      KIND_ARRIVE: begin
        if (at_head) begin
          // A frame held at the head waits for its drain, so this is a copy
          if (window[0]) begin
            arrival_duplicate = 1'b1;
          end else begin
            release_mask = {32'd0, run_prefix};
            arrival_released = 1'b1;
            new_head = base + {6'd0, run};
            new_held = (run == 6'd32) ? 32'd0 : (run_from >> run[4:0]);
          end
        end else if (behind) begin
          arrival_old = 1'b1;
        end else if (in_window) begin
          if (window[delta[4:0]]) begin
            arrival_duplicate = 1'b1;
          end else if (no_record) begin
            arrival_refused = 1'b1;
          end else begin
            arrival_held = 1'b1;
            new_held = window | (32'd1 << delta[4:0]);
          end
        end else if (no_record) begin
          arrival_refused = 1'b1;
        end else begin
          release_mask = {32'd0, passed_mask};
          arrival_held = 1'b1;
          new_head = sn_back;
          new_held = kept | 32'h8000_0000;
          drain = kept[0];
        end
      end

      KIND_TIMEOUT: begin
        release_mask = {32'd0, window};
        new_held = 32'd0;
      end

      KIND_FORCE: begin
        // An earlier update may have emptied the window already
        if (window != 32'd0) begin
          new_head = base + {6'd0, gap};
          new_held = window >> gap[4:0];
          drain = 1'b1;
        end
      end

      KIND_DRAIN: begin
        release_mask = {32'd0, run_prefix};
        new_head = base + {6'd0, run};
        new_held = (run == 6'd32) ? 32'd0 : (run_from >> run[4:0]);
      end

      default: begin
      end
    endcase
  end

endmodule
