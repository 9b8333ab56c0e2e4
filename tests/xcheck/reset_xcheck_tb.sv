// Four-state reset run: no control output may be unknown after reset

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_HALF_NS = 0.5208335;
  localparam real RING_HALF_NS = 5.0;
  localparam int RESET_CYCLES = 64;
  localparam int IDLE_CYCLES = 200;
  localparam int CHECK_CYCLES = 64;

  logic clk_core = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic div_sync = 1'b0;

  logic in_tready;
  logic [63:0] out_tdata;
  logic [7:0] out_tkeep;
  logic out_tlast;
  logic out_tuser;
  logic out_tvalid;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic [8:0] scan_out;

  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  gmundena_rra dut (
    .clk_core(clk_core),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .div_sync(div_sync),
    .in_tdata(32'd0),
    .in_tkeep(4'd0),
    .in_tlast(1'b0),
    .in_tuser(1'b0),
    .in_tvalid(1'b0),
    .in_tready(in_tready),
    .out_tdata(out_tdata),
    .out_tkeep(out_tkeep),
    .out_tlast(out_tlast),
    .out_tuser(out_tuser),
    .out_tvalid(out_tvalid),
    .out_tready(1'b1),
    .ring_in_data(16'd0),
    .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // Unknown samples per output
  int unknown_in_tready;
  int unknown_out_tvalid;
  int unknown_out_tlast;
  int unknown_out_tuser;
  int unknown_out_tkeep;
  int unknown_ring_out_valid;
  int unknown_ring_out_data;
  int unknown_scan_out;
  int failed;

  task automatic report(input string name, input int count);
    if (count != 0) begin
      $display("reset xcheck: %-15s unknown in %0d of %0d samples", name, count, CHECK_CYCLES);
      failed = failed + 1;
    end else begin
      $display("reset xcheck: %-15s known", name);
    end
  endtask

  initial begin
    failed = 0;

    // Reset with a div_sync pulse in its middle
    repeat (RESET_CYCLES / 2) @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    repeat (RESET_CYCLES / 2) @(negedge clk_core);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk_core);

    // Outputs sampled at every clk_core falling edge
    repeat (CHECK_CYCLES) begin
      @(negedge clk_core);
      unknown_in_tready += $isunknown(in_tready);
      unknown_out_tvalid += $isunknown(out_tvalid);
      unknown_out_tlast += $isunknown(out_tlast);
      unknown_out_tuser += $isunknown(out_tuser);
      unknown_out_tkeep += $isunknown(out_tkeep);
      unknown_ring_out_valid += $isunknown(ring_out_valid);
      unknown_ring_out_data += (ring_out_valid === 1'b1) && $isunknown(ring_out_data);
      unknown_scan_out += $isunknown(scan_out);
    end

    report("in_tready", unknown_in_tready);
    report("out_tvalid", unknown_out_tvalid);
    report("out_tlast", unknown_out_tlast);
    report("out_tuser", unknown_out_tuser);
    report("out_tkeep", unknown_out_tkeep);
    report("ring_out_valid", unknown_ring_out_valid);
    report("ring_out_data", unknown_ring_out_data);
    report("scan_out", unknown_scan_out);
    if (failed == 0) begin
      $display("reset xcheck: PASS");
    end else begin
      $display("reset xcheck: FAIL, %0d outputs unknown", failed);
    end
    $finish;
  end

endmodule
