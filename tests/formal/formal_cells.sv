// Macros and the clock gate as black boxes for the proofs

(* blackbox *)
module fakeram7_128x64 (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [6:0] addr_in,
  input logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule

(* blackbox *)
module fakeram7_64x256 (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [5:0] addr_in,
  input logic [255:0] wd_in,
  output logic [255:0] rd_out
);
endmodule

(* blackbox *)
module fakeram7_256x32 (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [7:0] addr_in,
  input logic [31:0] wd_in,
  output logic [31:0] rd_out
);
endmodule

(* blackbox *)
module fakeram_256x128 (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [7:0] addr_in,
  input logic [127:0] wd_in,
  output logic [127:0] rd_out
);
endmodule

(* blackbox *)
module ICGx2_ASAP7_75t_R (
  input logic CLK,
  input logic ENA,
  input logic SE,
  output logic GCLK
);
endmodule
