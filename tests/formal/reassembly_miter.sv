// Real and mutated reassembler side by side on the same inputs

module reassembly_miter
  import rra_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic release_valid,
  input release_t released,
  input logic read_request_ready,
  input logic read_valid,
  input logic [127:0] read_data,
  input logic read_first,
  input logic read_last,
  input logic [CHUNK_BITS-1:0] read_next,
  input logic [6:0] read_bytes,
  input logic read_end,
  input logic frame_ready
);

  typedef struct packed {
    logic release_ready;
    logic read_request_valid;
    logic [CHUNK_BITS-1:0] read_request_chunk;
    logic read_request_data;
    logic read_ready;
    logic frame_valid;
    logic [63:0] frame_data;
    logic [7:0] frame_keep;
    logic frame_last;
    logic frame_status;
    logic idle;
  } outputs_t;

  outputs_t real_out;
  outputs_t mutant_out;

  rra_reassembly u_real (
    .clk(clk),
    .reset(reset),
    .release_valid(release_valid),
    .release_ready(real_out.release_ready),
    .released(released),
    .read_request_valid(real_out.read_request_valid),
    .read_request_ready(read_request_ready),
    .read_request_chunk(real_out.read_request_chunk),
    .read_request_data(real_out.read_request_data),
    .read_valid(read_valid),
    .read_ready(real_out.read_ready),
    .read_data(read_data),
    .read_first(read_first),
    .read_last(read_last),
    .read_next(read_next),
    .read_bytes(read_bytes),
    .read_end(read_end),
    .frame_valid(real_out.frame_valid),
    .frame_ready(frame_ready),
    .frame_data(real_out.frame_data),
    .frame_keep(real_out.frame_keep),
    .frame_last(real_out.frame_last),
    .frame_status(real_out.frame_status),
    .idle(real_out.idle)
  );

  rra_reassembly_mutant u_mutant (
    .clk(clk),
    .reset(reset),
    .release_valid(release_valid),
    .release_ready(mutant_out.release_ready),
    .released(released),
    .read_request_valid(mutant_out.read_request_valid),
    .read_request_ready(read_request_ready),
    .read_request_chunk(mutant_out.read_request_chunk),
    .read_request_data(mutant_out.read_request_data),
    .read_valid(read_valid),
    .read_ready(mutant_out.read_ready),
    .read_data(read_data),
    .read_first(read_first),
    .read_last(read_last),
    .read_next(read_next),
    .read_bytes(read_bytes),
    .read_end(read_end),
    .frame_valid(mutant_out.frame_valid),
    .frame_ready(frame_ready),
    .frame_data(mutant_out.frame_data),
    .frame_keep(mutant_out.frame_keep),
    .frame_last(mutant_out.frame_last),
    .frame_status(mutant_out.frame_status),
    .idle(mutant_out.idle)
  );

  always_comb begin
    assert (real_out == mutant_out);
  end

endmodule
