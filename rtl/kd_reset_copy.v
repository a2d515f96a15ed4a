// One register of a reset that is copied for each region of the die.
module kd_reset_copy #(
  parameter INVERT = 0  // register the complement of rst_next
) (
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
      rst <= INVERT ? !rst_next : rst_next;

endmodule
