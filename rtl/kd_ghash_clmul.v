// Carry-less product of two polynomials over GF(2).
module kd_ghash_clmul #(
  parameter WA = 32,
  parameter WB = 32
) (
  input  [WA-1:0]    a,
  input  [WB-1:0]    b,
  output [WA+WB-2:0] p
);

  reg [WA+WB-2:0] sum;
  integer i;

  always @* begin
    sum = {(WA+WB-1){1'b0}};
    for (i = 0; i < WA; i = i + 1)
      sum = sum ^ ({{(WA-1){1'b0}}, b & {WB{a[i]}}} << i);
  end

  assign p = sum;

endmodule
