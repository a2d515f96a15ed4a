// Reset synchronizer, asserted asynchronously and released on clk.
module kd_rst_sync #(
  parameter STAGES = 2
) (
  input  wire clk,
  input  wire arst_in,
  output wire rst_out
);

  (* ASYNC_REG = "TRUE" *) reg [STAGES-1:0] chain = {STAGES{1'b1}};

  always @(posedge clk or posedge arst_in)
    if (arst_in)
      chain <= {STAGES{1'b1}};
    else
      chain <= {chain[STAGES-2:0], 1'b0};

  assign rst_out = chain[STAGES-1];

endmodule
