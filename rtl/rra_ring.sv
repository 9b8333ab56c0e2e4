// Register ring node. Every beat passes through two registers, so the node
// adds exactly two ring_clk cycles; a packet for another node has its hop
// count decremented on the way. The packet addressed to this node is held
// and performed through a request and acknowledge pair with the clk_d2
// register bank, then sent on marked done. While the synchronous domains are
// in reset it is answered at once with the error bit.

module rra_ring (
  input logic clk,
  input logic reset,
  input logic domains_in_reset,

  input logic [15:0] ring_in_data,
  input logic ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic ring_out_valid,

  // Access to the register bank, held while request is high
  output logic request,
  output logic write,
  output logic [15:0] address,
  output logic [15:0] write_data,
  input logic acknowledge,
  input logic [15:0] read_data,
  input logic error
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    ADDRESS,
    DATA,
    ACCESS,
    WAIT,
    SEND
  } state_t;

  state_t state;

  // Crossings
  logic acknowledge_sync;
  logic in_reset_sync;

  rra_sync u_acknowledge_sync (
    .clk(clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  rra_sync u_reset_sync (
    .clk(clk),
    .d(domains_in_reset),
    .q(in_reset_sync)
  );

  // Input stage and beat position
  logic [15:0] in_data;
  logic in_valid;
  logic [1:0] in_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_beat <= 2'd0;
    end else begin
      in_valid <= ring_in_valid;
      if (ring_in_valid) begin
        in_beat <= (in_valid & (in_beat != 2'd2)) ? in_beat + 2'd1 : 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // Header decode
  logic [1:0] op;
  logic [3:0] hops;
  logic done;
  logic header;
  logic addressed;
  logic [15:0] forward_data;

  assign op = in_data[15:14];
  assign hops = in_data[13:10];
  assign done = in_data[9];
  assign header = in_valid & (in_beat == 2'd0);
  assign addressed = header & ((op == OP_WRITE) | (op == OP_READ)) & ~done & (hops == 4'd0);

  always_comb begin
    forward_data = in_data;
    if (header & ((op == OP_WRITE) | (op == OP_READ)) & ~done) begin
      forward_data[13:10] = hops - 4'd1;
    end
  end

  // Held packet
  logic [15:0] held_header;
  logic [15:0] held_data;
  logic [1:0] send_beat;
  logic take_packet;

  assign take_packet = (state == IDLE) & addressed;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_packet) begin
            state <= ADDRESS;
          end
        end
        ADDRESS: begin
          state <= (in_valid & (in_beat == 2'd1)) ? DATA : IDLE;
        end
        DATA: begin
          state <= (in_valid & (in_beat == 2'd2)) ? ACCESS : IDLE;
        end
        ACCESS: begin
          if (in_reset_sync) begin
            state <= SEND;
          end else if (~acknowledge_sync) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge_sync | in_reset_sync) begin
            request <= 1'b0;
            state <= SEND;
          end
        end
        SEND: begin
          if (~in_valid & (send_beat == 2'd2)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Packet fields
  // A read answer replaces the data beat, and error covers an unknown address
  // and an access refused because the synchronous domains are in reset.
  always_ff @(posedge clk) begin
    if (take_packet) begin
      held_header <= in_data;
      write <= (op == OP_WRITE);
    end
    if (state == ADDRESS) begin
      address <= in_data;
    end
    if (state == DATA) begin
      write_data <= in_data;
      held_data <= in_data;
    end
    if ((state == ACCESS) & in_reset_sync) begin
      held_header[9] <= 1'b1;
      held_header[8] <= 1'b1;
    end
    if (state == WAIT) begin
      if (acknowledge_sync) begin
        held_header[9] <= 1'b1;
        held_header[8] <= error;
        if (~write) begin
          held_data <= read_data;
        end
      end else if (in_reset_sync) begin
        held_header[9] <= 1'b1;
        held_header[8] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state != SEND) begin
      send_beat <= 2'd0;
    end else if (~in_valid) begin
      send_beat <= send_beat + 2'd1;
    end
  end

  // Output stage
  // A held packet leaves only in cycles without a forwarded beat. The ring
  // carries one transaction at a time, so none should arrive while it is held.
  logic suppress;

  assign suppress = take_packet | (state == ADDRESS) | (state == DATA);

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (in_valid & ~suppress) | ((state == SEND) & ~in_valid);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == SEND) & ~in_valid) begin
      case (send_beat)
        2'd0: ring_out_data <= held_header;
        2'd1: ring_out_data <= address;
        default: ring_out_data <= held_data;
      endcase
    end else begin
      ring_out_data <= forward_data;
    end
  end

endmodule
