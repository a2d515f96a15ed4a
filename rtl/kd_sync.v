// Two-flop level synchronizer.
module kd_sync #(
  parameter W = 1
) (
  input  wire         clk,
  input  wire [W-1:0] d,
  output wire [W-1:0] q
);

  (* ASYNC_REG = "TRUE" *) reg [W-1:0] meta = {W{1'b0}};
  (* ASYNC_REG = "TRUE" *) reg [W-1:0] settled = {W{1'b0}};

  always @(posedge clk) begin
    meta <= d;
    settled <= meta;
  end

  assign q = settled;

endmodule
