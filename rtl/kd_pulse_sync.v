// Toggle pulse synchronizer.
module kd_pulse_sync (
  input  wire src_clk,
  input  wire src_rst,
  input  wire src_pulse,
  input  wire dst_clk,
  input  wire dst_rst,
  output reg  dst_pulse
);

  // The toggle is never reset, so a reset on either side cannot make a
  // spurious pulse. A source reset only blocks new pulses.
  reg toggle = 1'b0;

  always @(posedge src_clk)
    if (!src_rst && src_pulse)
      toggle <= ~toggle;

  wire toggle_sync;
  kd_sync #(.W(1)) toggle_to_dst (.clk(dst_clk), .d(toggle), .q(toggle_sync));

  reg toggle_seen = 1'b0;

  always @(posedge dst_clk) begin
    toggle_seen <= toggle_sync;
    dst_pulse   <= !dst_rst && (toggle_sync != toggle_seen);
  end

  initial dst_pulse = 1'b0;

endmodule
