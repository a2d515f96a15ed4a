// Clause 22 MDIO master with an open-drain data pin.
module kd_mdio #(
  parameter HALF_PERIOD = 19            // core cycles per MDC half period
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        start,             // accepted while not busy
  input  wire [1:0]  op,                // 01 write, 10 read
  input  wire [4:0]  phy,
  input  wire [4:0]  register,
  input  wire [15:0] wdata,
  output reg         busy,
  output reg  [15:0] rdata,

  output reg         mdc,
  output reg         mdio_oe,           // drive the pin low
  input  wire        mdio_in
);

  // 93.75 MHz / 38 gives MDC at 2.47 MHz, under the 2.5 MHz limit.
  localparam COUNT_W = $clog2(HALF_PERIOD);

  wire mdio_sync;

  kd_sync #(.W(1)) mdio_to_core (.clk(clk), .d(mdio_in), .q(mdio_sync));

  reg [COUNT_W-1:0] divider;
  reg [62:0]        frame;              // bits still to present
  reg [5:0]         position;           // frame bit now on the pin
  reg               is_read;

  wire half = divider == HALF_PERIOD - 1;

  // preamble, start, op, addresses, turnaround, data
  wire [63:0] new_frame = {32'hFFFF_FFFF, 2'b01, op, phy, register, 2'b10, wdata};

  always @(posedge clk)
    if (rst) begin
      busy     <= 1'b0;
      rdata    <= 16'd0;
      mdc      <= 1'b0;
      mdio_oe  <= 1'b0;
      divider  <= {COUNT_W{1'b0}};
      frame    <= 63'd0;
      position <= 6'd0;
      is_read  <= 1'b0;
    end else if (!busy) begin
      mdc     <= 1'b0;
      divider <= {COUNT_W{1'b0}};
      if (start) begin
        busy     <= 1'b1;
        is_read  <= op == 2'b10;
        mdio_oe  <= !new_frame[63];
        frame    <= new_frame[62:0];
        position <= 6'd0;
      end
    end else begin
      divider <= half ? {COUNT_W{1'b0}} : divider + 1'b1;
      if (half) begin
        mdc <= !mdc;
        if (!mdc) begin
          // rising edge: the PHY drives read data since the previous one
          if (is_read && position >= 6'd48)
            rdata <= {rdata[14:0], mdio_sync};
        end else if (position == 6'd63) begin
          busy    <= 1'b0;
          mdio_oe <= 1'b0;
        end else begin
          // falling edge: next bit, a read releases the pin from the
          // turnaround on
          mdio_oe  <= !frame[62] && !(is_read && position >= 6'd45);
          frame    <= {frame[61:0], 1'b0};
          position <= position + 6'd1;
        end
      end
    end

endmodule
