// Presence monitor for one RX clock, run on the core clock.
module kd_clk_monitor #(
  parameter LOST_CYCLES   = 256,     // about 2.7 us at 93.75 MHz
  parameter GAP_CYCLES    = 16,      // longest gap between edges while steady
  parameter STABLE_CYCLES = 9375     // about 100 us at 93.75 MHz
) (
  input  wire clk_core,
  input  wire core_rst,
  input  wire enable,        // port enabled
  input  wire rxc,
  output reg  present,
  output reg  rx_arst        // asserted asynchronously to rxc
);

  // RXC DIVIDER
  // Free running and never reset, so it keeps toggling while the port's RX
  // logic is held in reset. Divide by 8 keeps the sampled edge rate well
  // below the core clock.
  reg [2:0] divider = 3'd0;

  always @(posedge rxc)
    divider <= divider + 3'd1;

  wire divided;
  kd_sync #(.W(1)) divided_sync (.clk(clk_core), .d(divider[2]), .q(divided));

  // EDGE GAPS
  localparam GW = $clog2(LOST_CYCLES + 1);
  localparam SW = $clog2(STABLE_CYCLES + 1);

  reg          divided_seen = 1'b0;
  reg [GW-1:0] gap = {GW{1'b0}};
  reg [SW-1:0] stable = {SW{1'b0}};

  wire edge_seen = divided != divided_seen;

  always @(posedge clk_core) begin
    divided_seen <= divided;

    if (edge_seen)
      gap <= {GW{1'b0}};
    else if (gap != LOST_CYCLES[GW-1:0])
      gap <= gap + 1'b1;

    if (core_rst || gap >= GAP_CYCLES[GW-1:0])
      stable <= {SW{1'b0}};
    else if (stable != STABLE_CYCLES[SW-1:0])
      stable <= stable + 1'b1;

    if (core_rst || gap == LOST_CYCLES[GW-1:0])
      present <= 1'b0;
    else if (stable == STABLE_CYCLES[SW-1:0])
      present <= 1'b1;

    rx_arst <= core_rst || !present || !enable;
  end

  initial begin
    present = 1'b0;
    rx_arst = 1'b1;
  end

endmodule
