// SA-table RAM: 72-bit words, one read and one write port, a write enable per half.
module kd_sa_ram #(
  parameter AW = 5
) (
  input  wire          clk,
  input  wire [AW-1:0] raddr,
  output reg  [71:0]   rdata,
  input  wire [AW-1:0] waddr,
  input  wire [1:0]    we,            // [1] bits 71:36, [0] bits 35:0
  input  wire [71:0]   wdata
);

  // The engines never read the word that is written at the same edge, so no
  // read-during-write logic is wanted around the EBR.
  (* ram_style = "block", no_rw_check *) reg [35:0] high [0:(1<<AW)-1];
  (* ram_style = "block", no_rw_check *) reg [35:0] low  [0:(1<<AW)-1];
  always @(posedge clk) begin
    if (we[1])
      high[waddr] <= wdata[71:36];
    if (we[0])
      low[waddr] <= wdata[35:0];
    rdata <= {high[raddr], low[raddr]};
  end

endmodule
