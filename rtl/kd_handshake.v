// Two-phase request and acknowledge crossing for a data word.
module kd_handshake #(
  parameter W = 16
) (
  input  wire         src_clk,
  input  wire         src_rst,
  input  wire         src_valid,     // taken when src_busy is low
  input  wire [W-1:0] src_data,
  output wire         src_busy,

  input  wire         dst_clk,
  input  wire         dst_rst,       // a request seen in reset is dropped
  output reg          dst_valid,
  output reg  [W-1:0] dst_data,
  input  wire         dst_ready
);

  // SOURCE SIDE
  // The toggles are never reset, so a reset on either side cannot leave the
  // two sides disagreeing about a transfer in flight.
  reg         request = 1'b0;
  reg [W-1:0] hold = {W{1'b0}};
  wire        acknowledge_sync;

  always @(posedge src_clk)
    if (!src_rst && src_valid && !src_busy) begin
      request <= ~request;
      hold    <= src_data;
    end

  assign src_busy = request != acknowledge_sync;

  // DESTINATION SIDE
  // hold has been stable for at least one dst_clk period when request_sync
  // changes, so it is sampled without a synchronizer.
  reg  acknowledge = 1'b0;
  wire request_sync;

  kd_sync #(.W(1)) request_to_dst (.clk(dst_clk), .d(request), .q(request_sync));
  kd_sync #(.W(1)) acknowledge_to_src (.clk(src_clk), .d(acknowledge), .q(acknowledge_sync));

  always @(posedge dst_clk)
    if (dst_rst) begin
      dst_valid   <= 1'b0;
      acknowledge <= request_sync;
    end else if (dst_valid) begin
      if (dst_ready) begin
        dst_valid   <= 1'b0;
        acknowledge <= ~acknowledge;
      end
    end else if (request_sync != acknowledge) begin
      dst_valid <= 1'b1;
      dst_data  <= hold;
    end

  initial begin
    dst_valid = 1'b0;
    dst_data  = {W{1'b0}};
  end

endmodule
