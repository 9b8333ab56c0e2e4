// Multiplicative inverse in the AES tower field GF((2^4)^2), with GF(16)
// modulo x^4 + x + 1 and Y^2 = Y + 8 over it. The AES round keeps its state
// in this basis between the two stages, so only the inversion sits in the
// SubBytes stage. The bit maps into and out of the basis are in
// rra_aes_round.

module rra_aes_inverse (
  input logic [7:0] in,
  output logic [7:0] out
);

  function automatic logic [3:0] multiply(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = 7'd0;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) begin
        product = product ^ (7'(a) << i);
      end
    end
    for (int k = 6; k > 3; k--) begin
      if (product[k]) begin
        product = product ^ (7'b0010011 << (k - 4));
      end
    end
    multiply = product[3:0];
  endfunction

  function automatic logic [3:0] inverse(input logic [3:0] a);
    case (a)
      4'd0: inverse = 4'd0;
      4'd1: inverse = 4'd1;
      4'd2: inverse = 4'd9;
      4'd3: inverse = 4'd14;
      4'd4: inverse = 4'd13;
      4'd5: inverse = 4'd11;
      4'd6: inverse = 4'd7;
      4'd7: inverse = 4'd6;
      4'd8: inverse = 4'd15;
      4'd9: inverse = 4'd2;
      4'd10: inverse = 4'd12;
      4'd11: inverse = 4'd5;
      4'd12: inverse = 4'd10;
      4'd13: inverse = 4'd4;
      4'd14: inverse = 4'd3;
      default: inverse = 4'd8;
    endcase
  endfunction

  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;
  logic [3:0] norm_inverse;

  assign high = in[7:4];
  assign low = in[3:0];

  // (high Y + low)^-1 = (high d^-1) Y + (high + low) d^-1
  assign norm = multiply(multiply(high, high), 4'd8) ^ multiply(high, low) ^ multiply(low, low);
  assign norm_inverse = inverse(norm);
  assign out = {multiply(high, norm_inverse), multiply(high ^ low, norm_inverse)};

endmodule
