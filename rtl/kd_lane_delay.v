// Fixed delay line in distributed RAM and registers, advanced every other cycle.
module kd_lane_delay #(
  parameter WIDTH = 8,
  parameter STEPS = 12                                   // delay in advances
) (
  input              clk,
  input              step,
  input  [WIDTH-1:0] in,
  output [WIDTH-1:0] out
);

  // Steps beyond 16 are taken in registers ahead of the RAM, because a
  // 32-deep RAM would cost twice the RAM cells and a read multiplexer.
  localparam RAM_STEPS = (STEPS > 16) ? 16 : STEPS;
  localparam REG_STEPS = STEPS - RAM_STEPS;

  wire [WIDTH-1:0] ram_in;

  generate
    if (REG_STEPS > 0) begin : registers
      reg [WIDTH-1:0] stage [0:REG_STEPS-1];
      integer i;
      always @(posedge clk)
        if (step) begin
          stage[0] <= in;
          for (i = 1; i < REG_STEPS; i = i + 1)
            stage[i] <= stage[i-1];
        end
      assign ram_in = stage[REG_STEPS-1];
    end else begin : direct
      assign ram_in = in;
    end
  endgenerate

  reg [WIDTH-1:0] store [0:15];
  reg [3:0]       address = 4'd0;

  // At 16 steps the read and the write share one address, and the read
  // returns the entry before it is overwritten.
  wire [3:0] read_address = address - RAM_STEPS[3:0];

  always @(posedge clk)
    if (step) begin
      store[address] <= ram_in;
      address        <= address + 4'd1;
    end

  assign out = store[read_address];

endmodule
