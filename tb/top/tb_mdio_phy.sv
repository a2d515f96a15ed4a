// Clause 22 PHY management responder for the testbench.
`timescale 1ps/1ps

module tb_mdio_phy #(
  parameter BUS = 0
) (
  input  mdc,
  inout  mdio
);

  localparam integer TURN_PS = 100000;        // PHY output delay after MDC rises

  reg        drive;
  reg        level;
  reg [15:0] registers [0:1023];
  integer    state;
  integer    ones;
  integer    bits;
  reg [11:0] header;
  reg [17:0] payload;
  reg [15:0] read_data;
  integer    k;

  assign mdio = drive ? level : 1'bz;

  // Reset value of PHY p register r is {BUS, p, r, 5'b10101}, which the
  // checker mirrors.
  initial begin
    drive = 1'b0;
    level = 1'b1;
    state = 0;
    ones = 0;
    for (k = 0; k < 1024; k = k + 1)
      registers[k] = {BUS[0], k[9:0], 5'b10101};
  end

  always @(posedge mdc) begin
    case (state)
      0: begin
        if (mdio === 1'b0 && ones >= 32) begin
          state = 1;
        end else if (mdio === 1'b1)
          ones = ones + 1;
        else
          ones = 0;
      end
      1: begin
        ones = 0;
        state = mdio === 1'b1 ? 2 : 0;
        bits = 0;
      end
      2: begin
        header = {header[10:0], mdio === 1'b1};
        bits = bits + 1;
        if (bits == 12) begin
          bits = 0;
          if (header[11:10] == 2'b10) begin
            read_data = registers[header[9:0]];
            state = 3;
          end else if (header[11:10] == 2'b01)
            state = 4;
          else
            state = 0;
        end
      end
      3: begin
        bits = bits + 1;
        if (bits == 1) begin
          level <= #(TURN_PS) 1'b0;
          drive <= #(TURN_PS) 1'b1;
        end else if (bits <= 17)
          level <= #(TURN_PS) read_data[17 - bits];
        else begin
          drive <= #(TURN_PS) 1'b0;
          level <= #(TURN_PS) 1'b1;
          if (tb_top.log_open)
            $fdisplay(tb_top.log_fd, "mdio %0d read %0d %0d %h %0.0f", BUS, header[9:5], header[4:0],
                      read_data, $realtime);
          state = 0;
        end
      end
      default: begin
        payload = {payload[16:0], mdio === 1'b1};
        bits = bits + 1;
        if (bits == 18) begin
          registers[header[9:0]] = payload[15:0];
          if (tb_top.log_open)
            $fdisplay(tb_top.log_fd, "mdio %0d write %0d %0d %h %0.0f", BUS, header[9:5], header[4:0],
                      payload[15:0], $realtime);
          state = 0;
        end
      end
    endcase
  end

endmodule
