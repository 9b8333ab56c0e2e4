// Input stream port. A two-entry queue takes the beats, so in_tready can come
// from a flop: it is computed from the fill level one cycle ahead and is low
// whenever the queue could fill. The parser pops from entry 0.
// The ready flop is masked by reset so that no beat is taken in the first
// reset cycle, and it is set during reset so that the first cycle after reset
// can take a beat.

module rra_input (
  input logic clk,
  input logic reset,

  input logic [31:0] in_tdata,
  input logic [3:0] in_tkeep,
  input logic in_tlast,
  input logic in_tuser,
  input logic in_tvalid,
  output logic in_tready,

  output logic word_valid,
  input logic word_ready,
  output logic [31:0] word_data,
  output logic [3:0] word_keep,
  output logic word_last,
  output logic word_user
);

  typedef struct packed {
    logic [31:0] data;
    logic [3:0] keep;
    logic last;
    logic user;
  } beat_t;

  beat_t incoming;
  beat_t entry0;
  beat_t entry1;
  logic [1:0] count;
  logic [1:0] count_next;
  logic push;
  logic pop;
  logic ready;

  assign incoming = '{data: in_tdata, keep: in_tkeep, last: in_tlast, user: in_tuser};

  assign push = in_tvalid & in_tready;
  assign pop = word_valid & word_ready;

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end else if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  // Fill level and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      ready <= 1'b1;
    end else begin
      count <= count_next;
      ready <= (count_next != 2'd2);
    end
  end

  assign in_tready = ready & ~reset;

  // Entries
  always_ff @(posedge clk) begin
    if (pop) begin
      if (push & (count == 2'd1)) begin
        entry0 <= incoming;
      end else begin
        entry0 <= entry1;
      end
    end else if (push & (count == 2'd0)) begin
      entry0 <= incoming;
    end

    if (push & (count_next == 2'd2)) begin
      entry1 <= incoming;
    end
  end

  assign word_valid = (count != 2'd0);
  assign word_data = entry0.data;
  assign word_keep = entry0.keep;
  assign word_last = entry0.last;
  assign word_user = entry0.user;

endmodule
