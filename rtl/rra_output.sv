// Output port: AXI4-Stream master with a two-entry skid buffer
//
// The output register drives the pins directly, and a skid register catches
// the beat accepted from the reassembler while the output register is held,
// so frame_ready is a flop. out_tready only selects between two values that
// are already prepared from flops for each output register bit, since the
// port leaves about 0.63 ns inside the block. Each status beat sent is copied
// for the counters one cycle after its transfer.

module rra_output (
  input logic clk,
  input logic reset,

  // Beats from the reassembler
  input logic frame_valid,
  output logic frame_ready,
  input logic [63:0] frame_data,
  input logic [7:0] frame_keep,
  input logic frame_last,
  input logic frame_status,

  // AXI4-Stream master
  output logic [63:0] out_tdata,
  output logic [7:0] out_tkeep,
  output logic out_tlast,
  output logic out_tuser,
  output logic out_tvalid,
  input logic out_tready,

  // Status words sent, for the counters
  output logic status_event,
  output logic [63:0] status_word,

  // No beat waiting or shown
  output logic idle
);

  localparam int BEAT_BITS = 64 + 8 + 2;

  logic [BEAT_BITS-1:0] incoming;
  logic [BEAT_BITS-1:0] shown;
  logic [BEAT_BITS-1:0] skid;
  logic skid_valid;
  logic take;

  assign incoming = {frame_data, frame_keep, frame_last, frame_status};
  assign frame_ready = !skid_valid && !reset;
  assign take = frame_valid && frame_ready;

  // Candidates for the output register, one for each value of out_tready
  logic [BEAT_BITS-1:0] shown_if_ready;
  logic [BEAT_BITS-1:0] shown_if_held;
  logic valid_if_ready;
  logic valid_if_held;

  assign shown_if_ready = skid_valid ? skid : incoming;
  assign shown_if_held = out_tvalid ? shown : incoming;
  assign valid_if_ready = skid_valid || take;
  assign valid_if_held = out_tvalid || take;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_tvalid <= out_tready ? valid_if_ready : valid_if_held;
      skid_valid <= out_tready ? 1'b0 : (skid_valid || (out_tvalid && take));
    end
  end

  always_ff @(posedge clk) begin
    shown <= out_tready ? shown_if_ready : shown_if_held;
    if (out_tvalid && take) begin
      skid <= incoming;
    end
  end

  assign out_tdata = shown[BEAT_BITS-1 -: 64];
  assign out_tkeep = shown[9:2];
  assign out_tlast = shown[1];
  assign out_tuser = shown[0];

  // Status beat copy
  logic ready_seen;
  logic status_shown;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_seen <= 1'b0;
      status_shown <= 1'b0;
    end else begin
      ready_seen <= out_tready;
      status_shown <= out_tvalid && out_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (out_tvalid && out_tuser) begin
      status_word <= out_tdata;
    end
  end

  assign status_event = ready_seen && status_shown;

  assign idle = !out_tvalid && !skid_valid;

endmodule
