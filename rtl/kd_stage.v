// Register stage kept as its own unit, so it can be placed apart from its source.
module kd_stage #(
  parameter W = 1
) (
  input  wire         clk,
  input  wire [W-1:0] d,
  output reg  [W-1:0] q
);

  initial q = {W{1'b0}};

  always @(posedge clk)
    q <= d;

endmodule
