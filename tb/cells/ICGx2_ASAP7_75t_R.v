// Behavioural model of the ASAP7 clock gate for the bench's own Verilator build

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);

  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latched;

  always @(*) begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
