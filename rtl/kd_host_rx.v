// WAN RX tap and host RX buffer of one channel, beside its WAN port.
module kd_host_rx (
  input  wire        clk,
  input  wire        rst,
  input  wire        stag,              // CH_CONTROL[5]

  // WAN RX stream, port and lane sides
  input  wire        port_valid,
  input  wire [17:0] port_data,
  output wire        port_ready,
  output wire        lane_valid,
  output wire [17:0] lane_data,
  input  wire        lane_ready,

  // host registers
  input  wire        release_frame,
  input  wire [9:0]  read_addr,         // halfword
  output wire [15:0] read_data,         // two cycles after read_addr
  output wire        waiting,
  output wire [10:0] length,
  output wire        ev_stored,
  output wire        ev_error,
  output wire        ev_too_long,
  output wire        ev_full
);

  // The host registers sit at the top of the die, so their pulse is
  // registered here.
  reg release_in;

  always @(posedge clk)
    release_in <= !rst && release_frame;

  wire        store_en;
  wire [9:0]  store_addr;
  wire [15:0] store_data;

  kd_host_tap tap (
    .clk(clk), .rst(rst), .stag(stag),
    .in_valid(port_valid), .in_data(port_data), .in_ready(port_ready),
    .out_valid(lane_valid), .out_data(lane_data), .out_ready(lane_ready),
    .store_en(store_en), .store_addr(store_addr), .store_data(store_data),
    .release_frame(release_in), .waiting(waiting), .length(length),
    .ev_stored(ev_stored), .ev_error(ev_error), .ev_too_long(ev_too_long), .ev_full(ev_full)
  );

  kd_frame_fifo_ram #(.AW(10), .W(16)) buffer (
    .wr_clk(clk), .wr_en(store_en), .wr_addr(store_addr), .wr_data(store_data),
    .rd_clk(clk), .rd_en(1'b1), .rd_addr(read_addr), .rd_data(read_data)
  );

endmodule
