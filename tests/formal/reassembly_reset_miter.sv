// Two reassemblers on the same inputs, apart from the read request ready,
// which may differ while reset is high, and the release record and read
// beat, which count only with their valid

module reassembly_reset_miter
  import rra_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic release_valid,
  input release_t real_released,
  input release_t copy_released,
  input logic real_read_request_ready,
  input logic copy_read_request_ready,
  input logic read_valid,
  input logic [127:0] real_read_data,
  input logic [127:0] copy_read_data,
  input logic [18:0] real_read_fields,
  input logic [18:0] copy_read_fields,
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
  outputs_t copy_out;

  always_comb begin
`ifndef READY_FREE
    if (!reset) begin
      assume (real_read_request_ready == copy_read_request_ready);
    end
`endif
    if (release_valid) begin
      assume (real_released == copy_released);
    end
    if (read_valid) begin
      assume (real_read_data == copy_read_data);
      assume (real_read_fields == copy_read_fields);
    end
  end

  rra_reassembly u_real (
    .clk(clk),
    .reset(reset),
    .release_valid(release_valid),
    .release_ready(real_out.release_ready),
    .released(real_released),
    .read_request_valid(real_out.read_request_valid),
    .read_request_ready(real_read_request_ready),
    .read_request_chunk(real_out.read_request_chunk),
    .read_request_data(real_out.read_request_data),
    .read_valid(read_valid),
    .read_ready(real_out.read_ready),
    .read_data(real_read_data),
    .read_first(real_read_fields[18]),
    .read_last(real_read_fields[17]),
    .read_next(real_read_fields[16:9]),
    .read_bytes(real_read_fields[8:2]),
    .read_end(real_read_fields[1]),
    .frame_valid(real_out.frame_valid),
    .frame_ready(frame_ready),
    .frame_data(real_out.frame_data),
    .frame_keep(real_out.frame_keep),
    .frame_last(real_out.frame_last),
    .frame_status(real_out.frame_status),
    .idle(real_out.idle)
  );

  rra_reassembly u_copy (
    .clk(clk),
    .reset(reset),
    .release_valid(release_valid),
    .release_ready(copy_out.release_ready),
    .released(copy_released),
    .read_request_valid(copy_out.read_request_valid),
    .read_request_ready(copy_read_request_ready),
    .read_request_chunk(copy_out.read_request_chunk),
    .read_request_data(copy_out.read_request_data),
    .read_valid(read_valid),
    .read_ready(copy_out.read_ready),
    .read_data(copy_read_data),
    .read_first(copy_read_fields[18]),
    .read_last(copy_read_fields[17]),
    .read_next(copy_read_fields[16:9]),
    .read_bytes(copy_read_fields[8:2]),
    .read_end(copy_read_fields[1]),
    .frame_valid(copy_out.frame_valid),
    .frame_ready(frame_ready),
    .frame_data(copy_out.frame_data),
    .frame_keep(copy_out.frame_keep),
    .frame_last(copy_out.frame_last),
    .frame_status(copy_out.frame_status),
    .idle(copy_out.idle)
  );

  // Every port in every cycle, the read request chunk only with its valid
  always_comb begin
    assert (real_out.release_ready == copy_out.release_ready);
    assert (real_out.read_request_valid == copy_out.read_request_valid);
    if (real_out.read_request_valid) begin
      assert (real_out.read_request_chunk == copy_out.read_request_chunk);
      assert (real_out.read_request_data == copy_out.read_request_data);
    end
    assert (real_out.read_ready == copy_out.read_ready);
    assert (real_out.frame_valid == copy_out.frame_valid);
    if (real_out.frame_valid) begin
      assert (real_out.frame_data == copy_out.frame_data);
    end
    assert (real_out.frame_keep == copy_out.frame_keep);
    assert (real_out.frame_last == copy_out.frame_last);
    assert (real_out.frame_status == copy_out.frame_status);
    assert (real_out.idle == copy_out.idle);
  end

endmodule
