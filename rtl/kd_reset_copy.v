// One register of a reset that is copied for each region of the die.
module kd_reset_copy (
  input  wire clk,
  input  wire arst,
  input  wire rst_next,
  output reg  rst
);

  initial rst = 1'b1;

  always @(posedge clk or posedge arst)
    if (arst)
      rst <= 1'b1;
    else
      rst <= rst_next;

endmodule
