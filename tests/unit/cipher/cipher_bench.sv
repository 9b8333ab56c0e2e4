// Unit testbench of rra_cipher: plays a stimulus file, checks every block
// against the expected file and measures cycles per payload block


module cipher_bench;
  import rra_pkg::*;

  localparam int STIM_DEPTH = 1 << 20;
  localparam int EXPECT_DEPTH = 1 << 17;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic [1:0] phase = 2'd0;

  always #0.5208 clk = ~clk;

  // Unit under test
  logic word_valid;
  logic word_ready;
  word_t word;
  logic key_request;
  logic key_invalidate;
  logic [KEY_BITS-1:0] key_index;
  logic [255:0] key_data;
  logic key_acknowledge;
  logic block_valid;
  logic block_ready;
  block_t block;

  rra_cipher dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .phase(phase),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word(word),
    .key_request(key_request),
    .key_invalidate(key_invalidate),
    .key_index(key_index),
    .key_data(key_data),
    .key_acknowledge(key_acknowledge),
    .block_valid(block_valid),
    .block_ready(block_ready),
    .block(block)
  );

  // Vectors
  logic [271:0] stim [STIM_DEPTH];
  logic [135:0] expect_entry [EXPECT_DEPTH];
  string name;

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      $fatal(1, "no +case given");
    end
    $readmemh({name, ".stim.hex"}, stim);
    $readmemh({name, ".expect.hex"}, expect_entry);
    if (stim[0][271:268] == 4'd0 || expect_entry[0][133:130] == 4'd0) begin
      $fatal(1, "vectors of %s not readable", name);
    end
  end

  // The divided clocks are modelled by their edges: a clk_d4 edge ends
  // phase 3, and a clk_d2 edge ends phase 1 or 3.
  logic d4_edge;
  logic d2_edge;
  assign d4_edge = phase == 2'd3;
  assign d2_edge = phase[0];

  always @(posedge clk) begin
    phase <= phase + 2'd1;
  end

  // Stimulus player
  int pointer = 0;
  int wait_count = 0;
  int settle = 0;
  int key_state = 0;
  int expected = 0;
  logic ignore = 1'b0;
  logic background = 1'b0;
  logic random_ready = 1'b0;
  logic finished = 1'b0;
  longint cycle = 0;
  int run = 0;
  logic run_armed = 1'b0;
  logic run_open = 1'b0;
  longint run_first = 0;
  longint run_last = 0;
  int run_blocks = 0;
  int errors = 0;
  int checked = 0;

  int key_bits;
  logic [3:0] command;

  assign key_bits = name.substr(name.len() - 3, name.len() - 1).atoi();
  assign command = stim[pointer][271:268];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    word_valid = 1'b0;
    word = '0;
    key_request = 1'b0;
    key_invalidate = 1'b0;
    key_index = '0;
    key_data = '0;
    block_ready = 1'b1;
    repeat (9) @(posedge clk);
    reset <= 1'b0;
  end

  // Reset command: the first word is offered in the first cycle after it
  always @(posedge clk) begin
    if (!finished && command == 4'd6) begin
      reset <= 1'b1;
      word_valid <= 1'b0;
      key_request <= 1'b0;
      if (wait_count + 1 >= int'(stim[pointer][31:0])) begin
        wait_count <= 0;
        pointer <= pointer + 1;
        reset <= 1'b0;
        ignore <= 1'b0;
        if (stim[pointer + 1][271:268] == 4'd2) begin
          word <= word_t'(stim[pointer + 1][38:0]);
          word_valid <= 1'b1;
        end
      end else begin
        wait_count <= wait_count + 1;
      end
    end else if (!reset && !finished) begin
      // Words move only at clk_d4 edges
      if (d4_edge) begin
        if (word_valid && word_ready) begin
          if (run_armed && word.kind == WORD_BODY) begin
            run_armed <= 1'b0;
            run_open <= 1'b1;
            run_first <= cycle;
          end
          pointer <= pointer + 1;
          if (stim[pointer + 1][271:268] == 4'd2) begin
            word <= word_t'(stim[pointer + 1][38:0]);
            word_valid <= 1'b1;
          end else begin
            word_valid <= 1'b0;
          end
        end else if (!word_valid && command == 4'd2) begin
          word <= word_t'(stim[pointer][38:0]);
          word_valid <= 1'b1;
        end
      end

      case (command)
        4'd1: begin
          if (d2_edge && !background) begin
            case (key_state)
              0: begin
                key_request <= 1'b1;
                key_invalidate <= stim[pointer][262];
                key_index <= stim[pointer][261:256];
                key_data <= stim[pointer][255:0];
                key_state <= 1;
              end
              1: begin
                if (key_acknowledge) begin
                  key_request <= 1'b0;
                  key_state <= 2;
                end
              end
              default: begin
                if (!key_acknowledge) begin
                  key_state <= 0;
                  pointer <= pointer + 1;
                end
              end
            endcase
          end
        end
        4'd9: begin
          if (d2_edge && key_state == 0 && !key_request && !key_acknowledge) begin
            key_request <= 1'b1;
            key_invalidate <= stim[pointer][262];
            key_index <= stim[pointer][261:256];
            key_data <= stim[pointer][255:0];
            background <= 1'b1;
            pointer <= pointer + 1;
          end
        end
        4'd3: begin
          run <= int'(stim[pointer][31:0]);
          run_armed <= 1'b1;
          run_blocks <= 0;
          pointer <= pointer + 1;
        end
        4'd4: begin
          if (d4_edge) begin
            if (wait_count + 1 >= int'(stim[pointer][31:0])) begin
              wait_count <= 0;
              pointer <= pointer + 1;
            end else begin
              wait_count <= wait_count + 1;
            end
          end
        end
        4'd5: begin
          if (expected >= int'(stim[pointer][31:0])) begin
            if (settle == 200) begin
              settle <= 0;
              wait_count <= 0;
              pointer <= pointer + 1;
              if (run_open) begin
                run_open <= 1'b0;
                $display("FIGURE cycles_per_block_%0d %0.3f  (%0d cycles, %0d payload blocks, run %0d)",
                         key_bits, real'(run_last - run_first) / real'(run_blocks), run_last - run_first, run_blocks, run);
                // Targets: one block per 20 cycles with 128-bit keys, per 28 with 256-bit keys
                if (real'(run_last - run_first) / real'(run_blocks) > ((key_bits == 256) ? 28.0 : 20.0)) begin
                  $display("ERROR: cycles per block above the target");
                  errors <= errors + 1;
                end
              end
            end else begin
              settle <= settle + 1;
            end
          end else if (wait_count == 200000) begin
            $display("ERROR: drain timed out with %0d of %0d blocks", expected, stim[pointer][31:0]);
            errors <= errors + 1;
            finished <= 1'b1;
          end else begin
            wait_count <= wait_count + 1;
          end
        end
        4'd7: begin
          ignore <= 1'b1;
          pointer <= pointer + 1;
        end
        4'd8: begin
          random_ready <= stim[pointer][0];
          pointer <= pointer + 1;
        end
        4'd15: begin
          finished <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // A background key write finishes its handshake while words keep flowing
  always @(posedge clk) begin
    if (background && d2_edge && key_acknowledge && key_request) begin
      key_request <= 1'b0;
      background <= 1'b0;
    end
  end

  // Key writes that met a frame's key read on the SRAM port
  int key_collisions = 0;

  always @(posedge clk) begin
    if (!reset && dut.key_read && dut.request_seen && !dut.key_acknowledge) begin
      key_collisions <= key_collisions + 1;
    end
  end

  // The buffer's ready is a clk_d2 flop
  always @(posedge clk) begin
    if (d2_edge) begin
      block_ready <= random_ready ? ($urandom_range(0, 3) != 0) : 1'b1;
    end
  end

  // Output checker: a transfer happens at a clk_d2 edge
  always @(posedge clk) begin
    if (!reset && d2_edge && block_valid && block_ready) begin
      if (ignore) begin
        // blocks of the frame cut by the coming reset
      end else if (expect_entry[expected][133:130] != 4'd1) begin
        $display("ERROR: unexpected block kind %0d data %h", block.kind, block.data);
        errors <= errors + 1;
      end else begin
        if ({block.kind, block.data} !== expect_entry[expected][129:0]) begin
          $display("ERROR: block %0d: got kind %0d %h, expected kind %0d %h", expected, block.kind, block.data,
                   expect_entry[expected][129:128], expect_entry[expected][127:0]);
          errors <= errors + 1;
        end
        checked <= checked + 1;
        expected <= expected + 1;
        if (block.kind == BLOCK_BODY && run_open) begin
          run_blocks <= run_blocks + 1;
        end
        if (block.kind == BLOCK_END) begin
          run_last <= cycle;
        end
      end
    end
  end

  // No word enters while the unit is in reset, from its first reset edge on
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset;
    if (reset && reset_seen && word_ready) begin
      $display("ERROR: word_ready high in reset");
      errors <= errors + 1;
    end
  end

  final begin
    if (!finished) begin
      $display("ERROR: %s did not finish", name);
    end
  end

  always @(posedge clk) begin
    if (finished) begin
      if (expect_entry[expected][133:130] != 4'd15) begin
        $display("ERROR: %0d expected blocks never arrived", expected);
        errors = errors + 1;
      end
      if (errors == 0 && checked > 0) begin
        $display("PASS %s: %0d blocks checked in %0d cycles, %0d key writes deferred by a key read", name, checked, cycle,
                 key_collisions);
      end else begin
        $display("FAIL %s: %0d errors, %0d blocks checked", name, errors, checked);
      end
      $finish;
    end
    if (cycle > 64'd2000000) begin
      $display("FAIL %s: timeout at stimulus %0d (command %0d), %0d blocks checked", name, pointer, command, checked);
      $finish;
    end
  end

endmodule
