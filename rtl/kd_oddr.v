// Output DDR register on an ODDRX1F, with a behavioural model for simulation.
module kd_oddr (
  input  wire clk,
  input  wire d_rise,    // driven while clk is high
  input  wire d_fall,    // driven while clk is low
  output wire q
);

`ifdef KD_OOC
  // Fabric stand-in for out-of-context runs, see kd_iddr
  reg out = 1'b0;

  always @(posedge clk)
    out <= d_rise ^ d_fall;

  assign q = out;
`elsif SYNTHESIS
  ODDRX1F ddr (.SCLK(clk), .RST(1'b0), .D0(d_rise), .D1(d_fall), .Q(q));
`else
  reg hold_fall = 1'b0;
  reg out = 1'b0;

  always @(posedge clk or negedge clk)
    if (clk) begin
      out       <= d_rise;
      hold_fall <= d_fall;
    end else
      out <= hold_fall;

  assign q = out;
`endif

endmodule
