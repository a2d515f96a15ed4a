// SA table: channel settings, SA shadow and commands, and the two request engines.
`include "kd_defs.vh"

module kd_sa_table #(
  parameter VARIANT = 0
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         core_ready,
  output wire         sweep_done,

  // REGISTER BUS
  input  wire         bus_wr,
  input  wire         bus_rd,
  input  wire [15:0]  bus_addr,
  input  wire [31:0]  bus_wdata,
  output reg          bus_rack,
  output reg  [31:0]  bus_rdata,

  // CHANNELS
  input  wire [3:0]   ch_up,
  input  wire [63:0]  pn_warn,
  output wire [191:0] mac_addr,
  output wire [3:0]   ch_sci,
  output wire [3:0]   ch_stag,

  // EGRESS
  input  wire         txq_valid,
  input  wire [1:0]   txq_ch,
  output wire         txq_ready,
  output wire         txr_valid,
  output wire         txr_drop,
  output wire [1:0]   txr_reason,
  output wire [2:0]   txr_ctx,
  output wire [3:0]   txr_gen,
  output wire [1:0]   txr_an,
  output wire [31:0]  txr_pn,
  output wire [95:0]  txr_iv,
  output wire [63:0]  txr_sci,
  output wire         txr_sc,
  output wire [1:0]   txr_offset,
  input  wire         txd_valid,
  input  wire [2:0]   txd_ctx,

  // INGRESS
  input  wire         rxq_valid,
  input  wire [1:0]   rxq_ch,
  input  wire [1:0]   rxq_an,
  input  wire [31:0]  rxq_pn,
  input  wire         rxq_sc,
  input  wire [63:0]  rxq_sci,
  output wire         rxq_ready,
  output wire         rxr_valid,
  output wire         rxr_nosa,
  output wire         rxr_nosci,
  output wire [2:0]   rxr_ctx,
  output wire [3:0]   rxr_gen,
  output wire [63:0]  rxr_pn,
  output wire [95:0]  rxr_iv,
  output wire [1:0]   rxr_offset,
  input  wire         rxv_valid,
  input  wire [1:0]   rxv_ch,
  input  wire [2:0]   rxv_ctx,
  input  wire [3:0]   rxv_gen,
  input  wire [63:0]  rxv_pn,
  input  wire         rxv_icv_ok,
  input  wire         rxv_good,
  input  wire         rxv_badtag,
  input  wire [11:0]  rxv_octets,
  output wire         rxa_valid,
  output wire         rxa_ok,

  // KEY INSTALLATION
  output wire         tx_kx_valid,
  output wire [2:0]   tx_kx_ctx,
  output wire [255:0] tx_kx_key,
  input  wire         tx_kx_ready,
  input  wire         tx_kx_done,
  output wire         rx_kx_valid,
  output wire [2:0]   rx_kx_ctx,
  output wire [255:0] rx_kx_key,
  input  wire         rx_kx_ready,
  input  wire         rx_kx_done,

  // EVENTS
  output wire [3:0]   ev_changeover,
  output wire [3:0]   ev_pn_warn,
  output wire [3:0]   ev_in_ok,
  output wire [47:0]  ev_in_octets,
  output wire [3:0]   ev_in_late,
  output wire [3:0]   ev_in_notvalid,
  output wire [3:0]   ev_in_stale,
  output wire [3:0]   ev_in_tagerr,
  output wire [3:0]   ev_in_aborted
);

  // CHANNEL REGISTERS
  reg [5:0]  control [0:3];
  reg [31:0] window  [0:3];
  reg [47:0] mac     [0:3];

  wire [3:0]   ch_enable, ch_replay;
  wire [7:0]   ch_offset;
  wire [127:0] ch_window;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : settings
      assign ch_enable[g] = control[g][0];
      assign ch_offset[2*g+1:2*g] = control[g][2:1];
      assign ch_sci[g] = control[g][3];
      assign ch_replay[g] = control[g][4];
      assign ch_stag[g] = control[g][5];
      assign ch_window[32*g+31:32*g] = window[g];
      assign mac_addr[48*g+47:48*g] = mac[g];
    end
  endgenerate

  // SHADOW
  reg [255:0] shadow_key;
  reg [63:0]  shadow_pn;
  reg [31:0]  shadow_ssci;
  reg [95:0]  shadow_salt;
  reg [1:0]   shadow_an;
  wire [95:0] shadow_mask = {shadow_ssci ^ shadow_salt[95:64], shadow_salt[63:0]};

  assign tx_kx_key = shadow_key;
  assign rx_kx_key = shadow_key;

  // COMMAND
  reg        tx_cmd_valid, rx_cmd_valid;
  reg [3:0]  cmd_kind;
  reg [2:0]  cmd_ctx;
  reg [2:0]  cmd_result;
  wire       tx_cmd_done, rx_cmd_done;
  wire [2:0] tx_cmd_result, rx_cmd_result;
  wire       busy = tx_cmd_valid || rx_cmd_valid;

  // BUS ENTRY
  // The host block sits at the top of the die and the table in the centre, so
  // every bus input is registered here. The engines' strobes for the SCI and
  // next-PN registers are decoded ahead of the register, which keeps the
  // decode off their issue path. A read of these answers 4 cycles after bus_rd.
  reg        write_strobe, read_strobe;
  reg [15:0] address;
  reg [31:0] write_data;
  reg        tx_reg_rd, rx_reg_rd, tx_reg_wr, rx_reg_wr;

  wire entry_channel = bus_addr[15:8] == 8'h01;
  wire entry_tx_sci = entry_channel && bus_addr[5:1] == 5'b00001;
  wire entry_rx_sci = entry_channel && bus_addr[5:1] == 5'b00010;
  wire entry_tx = entry_tx_sci || (entry_channel && bus_addr[5:2] == 4'b0100);
  wire entry_rx = entry_rx_sci || (entry_channel && bus_addr[5:2] == 4'b0101);

  always @(posedge clk) begin
    write_strobe <= bus_wr && !rst;
    read_strobe <= bus_rd && !rst;
    address <= bus_addr;
    write_data <= bus_wdata;
    tx_reg_rd <= bus_rd && !rst && entry_tx;
    rx_reg_rd <= bus_rd && !rst && entry_rx;
    tx_reg_wr <= bus_wr && !rst && core_ready && entry_tx_sci;
    rx_reg_wr <= bus_wr && !rst && core_ready && entry_rx_sci;
  end

  // ADDRESS DECODE
  // 0x0200 to 0x023F belong to the host frame registers
  wire       in_range = address[15:10] == 6'd0 && address[9:4] != 6'd0 && address[9:6] != 4'b1000;
  wire       channel_space = address[15:8] == 8'h01;
  wire [1:0] channel = address[7:6];
  wire [5:0] offset = address[5:0];

  // RAM WORD AND HALF
  wire [4:0] ram_word = offset[4] ? {2'b00, channel, offset[1]} : {3'b110, channel};
  wire       ram_high = offset[4] ? offset[0] : !offset[0];

  wire        tx_reg_rack, rx_reg_rack;
  wire [63:0] tx_reg_rdata, rx_reg_rdata;

  // ENGINES
  wire [7:0]  tx_valid, tx_exhausted, rx_valid;
  wire [3:0]  tx_current;
  wire [15:0] tx_an, rx_an;
  wire        tx_sweep_done, rx_sweep_done;

  assign sweep_done = tx_sweep_done && rx_sweep_done;

  kd_sa_tx #(.VARIANT(VARIANT)) tx (
    .clk(clk), .rst(rst), .sweep_done(tx_sweep_done),
    .ch_enable(ch_enable), .ch_up(ch_up), .ch_sc(ch_sci), .ch_offset(ch_offset),
    .pn_warn(pn_warn),
    .txq_valid(txq_valid), .txq_ch(txq_ch), .txq_ready(txq_ready),
    .txr_valid(txr_valid), .txr_drop(txr_drop), .txr_reason(txr_reason),
    .txr_ctx(txr_ctx), .txr_gen(txr_gen), .txr_an(txr_an), .txr_pn(txr_pn),
    .txr_iv(txr_iv), .txr_sci(txr_sci), .txr_sc(txr_sc), .txr_offset(txr_offset),
    .txd_valid(txd_valid), .txd_ctx(txd_ctx),
    .cmd_valid(tx_cmd_valid), .cmd_kind(cmd_kind), .cmd_ctx(cmd_ctx),
    .cmd_pn(shadow_pn), .cmd_mask(shadow_mask), .cmd_an(shadow_an),
    .cmd_done(tx_cmd_done), .cmd_result(tx_cmd_result),
    .kx_valid(tx_kx_valid), .kx_ctx(tx_kx_ctx), .kx_ready(tx_kx_ready), .kx_done(tx_kx_done),
    .sa_valid(tx_valid), .sa_exhausted(tx_exhausted), .current(tx_current), .sa_an(tx_an),
    .ev_changeover(ev_changeover), .ev_pn_warn(ev_pn_warn),
    .reg_rd(tx_reg_rd), .reg_wr(tx_reg_wr), .reg_addr(ram_word), .reg_high(ram_high),
    .reg_wdata(write_data), .reg_rack(tx_reg_rack), .reg_rdata(tx_reg_rdata)
  );

  kd_sa_rx #(.VARIANT(VARIANT)) rx (
    .clk(clk), .rst(rst), .sweep_done(rx_sweep_done),
    .ch_replay(ch_replay), .ch_window(ch_window), .ch_offset(ch_offset),
    .rxq_valid(rxq_valid), .rxq_ch(rxq_ch), .rxq_an(rxq_an), .rxq_pn(rxq_pn),
    .rxq_sc(rxq_sc), .rxq_sci(rxq_sci), .rxq_ready(rxq_ready),
    .rxr_valid(rxr_valid), .rxr_nosa(rxr_nosa), .rxr_nosci(rxr_nosci),
    .rxr_ctx(rxr_ctx), .rxr_gen(rxr_gen), .rxr_pn(rxr_pn), .rxr_iv(rxr_iv),
    .rxr_offset(rxr_offset),
    .rxv_valid(rxv_valid), .rxv_ch(rxv_ch), .rxv_ctx(rxv_ctx), .rxv_gen(rxv_gen),
    .rxv_pn(rxv_pn), .rxv_icv_ok(rxv_icv_ok), .rxv_good(rxv_good),
    .rxv_badtag(rxv_badtag), .rxv_octets(rxv_octets),
    .rxa_valid(rxa_valid), .rxa_ok(rxa_ok),
    .ev_ok(ev_in_ok), .ev_octets(ev_in_octets), .ev_late(ev_in_late),
    .ev_notvalid(ev_in_notvalid), .ev_stale(ev_in_stale), .ev_tagerr(ev_in_tagerr),
    .ev_aborted(ev_in_aborted),
    .cmd_valid(rx_cmd_valid), .cmd_install(cmd_kind == 4'd2), .cmd_ctx(cmd_ctx),
    .cmd_pn(shadow_pn), .cmd_mask(shadow_mask), .cmd_an(shadow_an),
    .cmd_done(rx_cmd_done), .cmd_result(rx_cmd_result),
    .kx_valid(rx_kx_valid), .kx_ctx(rx_kx_ctx), .kx_ready(rx_kx_ready), .kx_done(rx_kx_done),
    .sa_valid(rx_valid), .sa_an(rx_an),
    .reg_rd(rx_reg_rd), .reg_wr(rx_reg_wr), .reg_addr(ram_word), .reg_high(ram_high),
    .reg_wdata(write_data), .reg_rack(rx_reg_rack), .reg_rdata(rx_reg_rdata)
  );

  // REGISTER WRITES, decoded one cycle and applied the next
  reg        write_command;
  reg [7:0]  write_key;
  reg [6:0]  write_shadow;                // PN low, PN high, SSCI, salt 0 to 2, AN
  reg [3:0]  write_control, write_window, write_mac_high, write_mac_low;
  reg [31:0] write_value;
  wire       write_ok = write_strobe && core_ready;
  integer j;

  always @(posedge clk) begin
    write_value <= write_data;
    write_command <= write_ok && address == 16'h0010;
    for (j = 0; j < 8; j = j + 1)
      write_key[j] <= write_ok && address == {13'h0004, j[2:0]};
    for (j = 0; j < 7; j = j + 1)
      write_shadow[j] <= write_ok && address == {13'h0005, j[2:0]};
    for (j = 0; j < 4; j = j + 1) begin
      write_control[j] <= write_ok && channel_space && channel == j[1:0] && offset == 6'h00;
      write_window[j] <= write_ok && channel_space && channel == j[1:0] && offset == 6'h06;
      write_mac_high[j] <= write_ok && channel_space && channel == j[1:0] && offset == 6'h07;
      write_mac_low[j] <= write_ok && channel_space && channel == j[1:0] && offset == 6'h08;
    end
  end

  integer i;

  always @(posedge clk) begin
    if (rst) begin
      for (i = 0; i < 4; i = i + 1) begin
        control[i] <= 6'd0;
        window[i] <= 32'd0;
        mac[i] <= 48'd0;
      end
      shadow_key <= 256'd0;
      shadow_pn <= 64'd0;
      shadow_ssci <= 32'd0;
      shadow_salt <= 96'd0;
      shadow_an <= 2'd0;
      tx_cmd_valid <= 1'b0;
      rx_cmd_valid <= 1'b0;
      cmd_kind <= 4'd0;
      cmd_ctx <= 3'd0;
      cmd_result <= 3'd0;
    end else begin
      if (tx_cmd_done) begin
        tx_cmd_valid <= 1'b0;
        cmd_result <= tx_cmd_result;
      end
      if (rx_cmd_done) begin
        rx_cmd_valid <= 1'b0;
        cmd_result <= rx_cmd_result;
      end

      // Shadow and command writes are ignored while a command runs, so the
      // fields and key of a running install never change under it.
      if (write_command && !busy) begin
        cmd_kind <= write_value[31:28];
        cmd_ctx <= {write_value[5:4], write_value[0]};
        case (write_value[31:28])
          4'd1, 4'd3, 4'd4: tx_cmd_valid <= 1'b1;
          4'd2, 4'd5:       rx_cmd_valid <= 1'b1;
          default: ;
        endcase
      end
      for (i = 0; i < 8; i = i + 1)
        if (write_key[i] && !busy)
          shadow_key[255 - 32*i -: 32] <= write_value;
      if (write_shadow[0] && !busy) shadow_pn[31:0] <= write_value;
      if (write_shadow[1] && !busy) shadow_pn[63:32] <= write_value;
      if (write_shadow[2] && !busy) shadow_ssci <= write_value;
      if (write_shadow[3] && !busy) shadow_salt[95:64] <= write_value;
      if (write_shadow[4] && !busy) shadow_salt[63:32] <= write_value;
      if (write_shadow[5] && !busy) shadow_salt[31:0] <= write_value;
      if (write_shadow[6] && !busy) shadow_an <= write_value[1:0];
      for (i = 0; i < 4; i = i + 1) begin
        if (write_control[i]) control[i] <= write_value[5:0];
        if (write_window[i]) window[i] <= write_value;
        if (write_mac_high[i]) mac[i][47:32] <= write_value[15:0];
        if (write_mac_low[i]) mac[i][31:0] <= write_value;
      end
    end
  end

  // REGISTER READS
  reg [31:0] flop_value;
  reg        flop_rack;
  reg [31:0] flop_rdata;
  reg        read_high;

  always @* begin
    flop_value = 32'd0;
    if (address == 16'h0011)
      flop_value = {busy, 28'd0, cmd_result};
    if (channel_space)
      case (offset)
        6'h00: flop_value = {26'd0, control[channel]};
        6'h01: flop_value = {24'd0, tx_exhausted[2*channel+1], tx_exhausted[2*channel],
                             rx_valid[2*channel+1], rx_valid[2*channel],
                             tx_valid[2*channel+1], tx_valid[2*channel],
                             tx_current[channel], ch_up[channel]};
        6'h06: flop_value = window[channel];
        6'h07: flop_value = {16'd0, mac[channel][47:32]};
        6'h08: flop_value = mac[channel][31:0];
        6'h18: flop_value = {18'd0, rx_an[4*channel+2 +: 2], 2'd0, rx_an[4*channel +: 2], 2'd0,
                             tx_an[4*channel+2 +: 2], 2'd0, tx_an[4*channel +: 2]};
        default: ;
      endcase
  end

  always @(posedge clk) begin
    flop_rack <= read_strobe && in_range && !tx_reg_rd && !rx_reg_rd && !rst;
    flop_rdata <= (read_strobe && core_ready) ? flop_value : 32'd0;
    if (tx_reg_rd || rx_reg_rd)
      read_high <= ram_high;
  end

  // RAM reads answer straight from the engines' registers.
  always @* begin
    bus_rack = flop_rack || tx_reg_rack || rx_reg_rack;
    bus_rdata = flop_rack ? flop_rdata : 32'd0;
    if (tx_reg_rack)
      bus_rdata = read_high ? tx_reg_rdata[63:32] : tx_reg_rdata[31:0];
    if (rx_reg_rack)
      bus_rdata = read_high ? rx_reg_rdata[63:32] : rx_reg_rdata[31:0];
  end

endmodule
