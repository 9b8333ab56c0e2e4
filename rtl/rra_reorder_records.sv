// Held-frame records: the fields of every frame in a reorder window

module rra_reorder_records #(
  parameter int RECORDS = 32,
  parameter int WIDTH = 96
) (
  input logic clk,
  input logic reset,
  input logic scan_en,

  // Allocation and write
  output logic free_available,
  output logic [$clog2(RECORDS)-1:0] free_index,
  input logic write,
  input logic allocate,
  input logic [WIDTH-1:0] write_data,

  // Read and release
  input logic [$clog2(RECORDS)-1:0] read_index,
  output logic [WIDTH-1:0] read_data,
  input logic release_entry,
  input logic [$clog2(RECORDS)-1:0] release_index,

  output logic [RECORDS-1:0] used
);

  localparam int INDEX_BITS = $clog2(RECORDS);

  logic [WIDTH-1:0] entry [RECORDS];

  // First free entry
  always_comb begin
    free_available = 1'b0;
    free_index = '0;
    for (int r = RECORDS - 1; r >= 0; r--) begin
      if (!used[r]) begin
        free_available = 1'b1;
        free_index = INDEX_BITS'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
    end else begin
      if (release_entry) begin
        used[release_index] <= 1'b0;
      end
      if (allocate) begin
        used[free_index] <= 1'b1;
      end
    end
  end

  // Entries, one clock gate each. The free entry is loaded on write, before
  // allocate (which comes late) decides whether it is taken.
  for (genvar r = 0; r < RECORDS; r++) begin : g_entry
    logic load;
    logic entry_clk;

    assign load = write && free_index == INDEX_BITS'(r);

    rra_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[r] = value;
  end

  assign read_data = entry[read_index];

  // No two records hold one chunk
  logic head_clash;

  always_comb begin
    head_clash = 1'b0;
    for (int a = 0; a < RECORDS; a++) begin
      for (int b = a + 1; b < RECORDS; b++) begin
        if (used[a] && used[b] && entry[a][7:0] == entry[b][7:0]) begin
          head_clash = 1'b1;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset) !head_clash);

endmodule
