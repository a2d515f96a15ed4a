// Four-channel MACsec framer, top level at the pins.
`include "kd_defs.vh"

module kd_top #(
  parameter VARIANT = `KD_STD
) (
  input  wire        osc_25m,

  // RGMII, ports 0 to 3 client, 4 to 7 WAN
  input  wire [7:0]  rgmii_rxc,
  input  wire [7:0]  rgmii_rx_ctl,
  input  wire [31:0] rgmii_rxd,
  output wire [7:0]  rgmii_txc,
  output wire [7:0]  rgmii_tx_ctl,
  output wire [31:0] rgmii_txd,
  output wire [7:0]  phy_reset_n,

  // MDIO, 0 client and 1 WAN
  output wire [1:0]  mdc,
  inout  wire [1:0]  mdio,

  // host
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq
);

  localparam CLIENT_AW = 12;
  localparam WAN_AW    = 10;

  // CLOCKS AND RESETS
  wire clk_tx;
  wire clk_core;
  wire pll_lock;

  (* keep_hierarchy *)
  kd_clocks clocks (
    .osc(osc_25m), .clk_tx(clk_tx), .clk_core(clk_core), .pll_lock(pll_lock)
  );

  wire       core_rst;
  wire [2:0] core_rst_copy;            // SA table, statistics, host and MDIO
  wire       core_ready;
  wire [7:0] tx_rst;
  wire [10:0] path_rst;                // client 0-3, WAN 4-7, egress, ingress, host frames
  wire       soft_reset;
  wire       sa_sweep_done;
  wire       stats_sweep_done;

  (* keep_hierarchy *)
  kd_reset resets (
    .clk_core(clk_core), .clk_tx(clk_tx), .pll_lock(pll_lock),
    .soft_reset(soft_reset),
    .sa_sweep_done(sa_sweep_done), .stats_sweep_done(stats_sweep_done),
    .core_rst(core_rst), .core_rst_copy(core_rst_copy), .core_ready(core_ready), .path_rst(path_rst), .tx_rst(tx_rst)
  );

  // The data path (ports, lanes, PAUSE control) stays in reset until both
  // sweeps have finished, so nothing takes a frame while the SA table or the
  // statistics are still swept.

  // SLOT COUNTER
  reg [2:0] phase = 3'd0;

  always @(posedge clk_core)
    phase <= core_rst ? 3'd0 : phase + 3'd1;

  // PORT SIGNALS
  // Per-port buses carry port p in slice p.
  wire [7:0]   rxc_buffered;
  wire [7:0]   rx_present;
  wire [7:0]   rx_rst;

  wire [7:0]   rx_valid;
  wire [7:0]   rx_ready;
  wire [127:0] rx_data;
  wire [7:0]   lane_rx_valid;  // behind the register slices
  wire [7:0]   lane_rx_ready;
  wire [127:0] lane_rx_data;
  wire [15:0]  lane_rx_ctl;
  wire [15:0]  rx_ctl;
  wire [31:0]  rx_frames;      // client ports only

  wire [7:0]   tx_valid;
  wire [127:0] tx_data;
  wire [15:0]  tx_ctl;
  wire [7:0]   tx_ok;
  wire [3:0]   tx_commit;
  wire [3:0]   tx_drop;

  wire [4*(CLIENT_AW+1)-1:0] client_rx_words;
  wire [4*(CLIENT_AW+1)-1:0] client_tx_words;
  wire [4*(CLIENT_AW+1)-1:0] client_tx_released;
  wire [4*(CLIENT_AW+1)-1:0] client_tx_published;
  wire [3:0]                 publish_hold;
  wire [4*(WAN_AW+1)-1:0]    wan_tx_words;

  wire [3:0]   pause_req;
  wire [63:0]  pause_quanta;
  wire [3:0]   pause_busy;
  wire [3:0]   client_rx_open;
  wire [191:0] mac_addr;       // from the SA table, per channel
  wire [3:0]   ch_sci;         // channel sends the SCI in its SecTAG
  wire [3:0]   ch_stag;        // channel keeps an S-tag in clear

  wire         bus_wr, bus_rd; // register bus, mastered by the host block
  wire [15:0]  bus_addr;
  wire [31:0]  bus_wdata;

  wire [71:0]  port_events;    // 9 per port, order of kd_stats
  wire [23:0]  port_losses;    // 3 per port: RX clock lost, RX flushed, TX flushed
  wire [3:0]   ev_out_drop_down;
  wire [3:0]   ev_out_drop_nosa;

  // Host frame path, per channel
  wire [39:0]  host_bytes;     // host frame term of B
  wire [3:0]   host_commit;
  wire [3:0]   host_force;     // host frame waited 2^15 cycles
  wire [3:0]   host_clear;     // no egress frame ahead of the host frame
  wire [3:0]   host_write;
  wire [7:0]   host_write_addr;
  wire [15:0]  host_write_data;
  wire [9:0]   host_length;
  wire [3:0]   host_admit;
  wire [3:0]   host_sent;      // ev_tx_host of the WAN ports
  wire [3:0]   host_flushed;
  wire [3:0]   host_release;
  wire [9:0]   host_read_addr;
  wire [63:0]  host_read_data;
  wire [3:0]   host_waiting;
  wire [43:0]  host_length_rx;
  wire [3:0]   host_stored, host_error, host_too_long, host_full;

  // CLIENT PORTS
  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : client
      (* keep_hierarchy *)
      kd_port #(
        .CLIENT(1), .RX_AW(CLIENT_AW), .TX_AW(CLIENT_AW), .MAX_BYTES(`KD_CLIENT_MAX)
      ) port (
        .rgmii_rxc(rgmii_rxc[n]), .rgmii_rx_ctl(rgmii_rx_ctl[n]), .rgmii_rxd(rgmii_rxd[4*n+3:4*n]),
        .rgmii_txc(rgmii_txc[n]), .rgmii_tx_ctl(rgmii_tx_ctl[n]), .rgmii_txd(rgmii_txd[4*n+3:4*n]),
        .rxc_out(rxc_buffered[n]),
        .clk_tx(clk_tx), .clk_core(clk_core),
        .tx_rst(tx_rst[n]), .rx_rst(rx_rst[n]), .core_rst(path_rst[n]),
        .rx_valid(rx_valid[n]), .rx_ready(rx_ready[n]),
        .rx_data(rx_data[16*n+15:16*n]), .rx_ctl(rx_ctl[2*n+1:2*n]),
        .rx_words(client_rx_words[(CLIENT_AW+1)*(n+1)-1:(CLIENT_AW+1)*n]),
        .rx_frames(rx_frames[8*n+7:8*n]),
        .tx_valid(tx_valid[n]), .tx_data(tx_data[16*n+15:16*n]), .tx_ctl(tx_ctl[2*n+1:2*n]),
        .tx_ready(),
        .tx_commit(tx_commit[n]), .tx_drop(tx_drop[n]), .tx_ok(tx_ok[n]),
        .tx_words(client_tx_words[(CLIENT_AW+1)*(n+1)-1:(CLIENT_AW+1)*n]),
        .tx_released(client_tx_released[(CLIENT_AW+1)*(n+1)-1:(CLIENT_AW+1)*n]),
        .tx_published(client_tx_published[(CLIENT_AW+1)*(n+1)-1:(CLIENT_AW+1)*n]),
        .tx_publish_hold(publish_hold[n]),
        .pause_req(pause_req[n]), .pause_quanta(pause_quanta[16*n+15:16*n]),
        .pause_busy(pause_busy[n]), .rx_open(client_rx_open[n]), .mac_addr(mac_addr[48*n+47:48*n]),
        .host_write(1'b0), .host_write_addr(8'd0), .host_write_data(16'd0), .host_commit(1'b0),
        .host_length(10'd0), .host_admit(1'b0), .host_flushed(),
        .ev_rx_frame(port_events[9*n]), .ev_rx_fcs(port_events[9*n+1]),
        .ev_rx_runt(port_events[9*n+2]), .ev_rx_long(port_events[9*n+3]),
        .ev_rx_overflow(port_events[9*n+4]), .ev_rx_pause(port_events[9*n+5]),
        .ev_tx_frame(port_events[9*n+6]), .ev_tx_host(), .ev_tx_underrun(port_events[9*n+7]),
        .ev_tx_pause(port_events[9*n+8]),
        .ev_rx_clock_lost(port_losses[3*n]), .ev_rx_flushed(port_losses[3*n+1]),
        .ev_tx_flushed(port_losses[3*n+2])
      );

      (* keep_hierarchy *)
      kd_clk_monitor monitor (
        .clk_core(clk_core), .core_rst(core_rst), .enable(1'b1), .rxc(rxc_buffered[n]),
        .present(rx_present[n]), .rx_arst(rx_rst[n])
      );

      // The egress lane takes this port's RX stream and writes port n+4.
      (* keep_hierarchy *)
      kd_pause_ctrl #(
        .RX_AW(CLIENT_AW), .TX_AW(WAN_AW), .HOLD_AW(CLIENT_AW)
      ) pause (
        .clk(clk_core), .rst(path_rst[n]), .sci(ch_sci[n]),
        .buffer_words(client_rx_words[(CLIENT_AW+1)*(n+1)-1:(CLIENT_AW+1)*n]),
        .buffer_frames(rx_frames[8*n+7:8*n]),
        .wan_words(wan_tx_words[(WAN_AW+1)*(n+1)-1:(WAN_AW+1)*n]),
        .lane_in(rx_valid[n] && rx_ready[n]), .lane_in_ctl(rx_ctl[2*n+1:2*n]),
        .lane_out(tx_valid[n+4]), .lane_out_ctl(tx_ctl[2*(n+4)+1:2*(n+4)]),
        .wan_sent(port_events[9*n+42]), .lane_drop(ev_out_drop_down[n] || ev_out_drop_nosa[n]),
        .hold_words(client_tx_words[(CLIENT_AW+1)*(n+1)-1:(CLIENT_AW+1)*n]),
        .hold_released(client_tx_released[(CLIENT_AW+1)*(n+1)-1:(CLIENT_AW+1)*n]),
        .hold_published(client_tx_published[(CLIENT_AW+1)*(n+1)-1:(CLIENT_AW+1)*n]),
        .pause_sent(port_events[9*n+8]), .client_pause(port_events[9*n+5]), .pause_busy(pause_busy[n]),
        .client_rx_open(client_rx_open[n]),
        .client_flushed(port_losses[3*n+1]), .host_commit(host_commit[n]), .host_force(host_force[n]),
        .host_bytes(host_bytes[10*n+9:10*n]),
        .pause_req(pause_req[n]), .pause_quanta(pause_quanta[16*n+15:16*n]),
        .publish_hold(publish_hold[n]), .host_clear(host_clear[n])
      );
    end
  endgenerate

  // WAN PORTS
  // WAN ports send no PAUSE frames and have no hold buffer. Each RX stream
  // passes the host frame path on its way to the ingress lane, and each MAC
  // TX sends host frames between egress frames.
  generate
    for (n = 0; n < 4; n = n + 1) begin : wan
      wire        port_rx_valid;
      wire        port_rx_ready;
      wire [17:0] port_rx_word;

      (* keep_hierarchy *)
      kd_port #(
        .CLIENT(0), .RX_AW(WAN_AW), .TX_AW(WAN_AW), .MAX_BYTES(`KD_WAN_MAX)
      ) port (
        .rgmii_rxc(rgmii_rxc[n+4]), .rgmii_rx_ctl(rgmii_rx_ctl[n+4]),
        .rgmii_rxd(rgmii_rxd[4*n+19:4*n+16]),
        .rgmii_txc(rgmii_txc[n+4]), .rgmii_tx_ctl(rgmii_tx_ctl[n+4]),
        .rgmii_txd(rgmii_txd[4*n+19:4*n+16]),
        .rxc_out(rxc_buffered[n+4]),
        .clk_tx(clk_tx), .clk_core(clk_core),
        .tx_rst(tx_rst[n+4]), .rx_rst(rx_rst[n+4]), .core_rst(path_rst[n+4]),
        .rx_valid(port_rx_valid), .rx_ready(port_rx_ready),
        .rx_data(port_rx_word[15:0]), .rx_ctl(port_rx_word[17:16]),
        .rx_words(),
        .rx_frames(),
        .tx_valid(tx_valid[n+4]), .tx_data(tx_data[16*n+79:16*n+64]), .tx_ctl(tx_ctl[2*n+9:2*n+8]),
        .tx_ready(),
        .tx_commit(1'b0), .tx_drop(1'b0), .tx_ok(tx_ok[n+4]),
        .tx_words(wan_tx_words[(WAN_AW+1)*(n+1)-1:(WAN_AW+1)*n]), .tx_released(),
        .tx_published(), .tx_publish_hold(1'b0),
        .pause_req(1'b0), .pause_quanta(16'd0), .pause_busy(), .rx_open(),
        .mac_addr(48'd0),
        .host_write(host_write[n]), .host_write_addr(host_write_addr), .host_write_data(host_write_data),
        .host_commit(host_commit[n]), .host_length(host_length), .host_admit(host_admit[n]),
        .host_flushed(host_flushed[n]),
        .ev_rx_frame(port_events[9*n+36]), .ev_rx_fcs(port_events[9*n+37]),
        .ev_rx_runt(port_events[9*n+38]), .ev_rx_long(port_events[9*n+39]),
        .ev_rx_overflow(port_events[9*n+40]), .ev_rx_pause(port_events[9*n+41]),
        .ev_tx_frame(port_events[9*n+42]), .ev_tx_host(host_sent[n]), .ev_tx_underrun(port_events[9*n+43]),
        .ev_tx_pause(port_events[9*n+44]),
        .ev_rx_clock_lost(port_losses[3*n+12]), .ev_rx_flushed(port_losses[3*n+13]),
        .ev_tx_flushed(port_losses[3*n+14])
      );

      (* keep_hierarchy *)
      kd_host_rx host_rx (
        .clk(clk_core), .rst(path_rst[n+4]), .stag(ch_stag[n]),
        .port_valid(port_rx_valid), .port_data(port_rx_word), .port_ready(port_rx_ready),
        .lane_valid(rx_valid[n+4]), .lane_data({rx_ctl[2*n+9:2*n+8], rx_data[16*n+79:16*n+64]}),
        .lane_ready(rx_ready[n+4]),
        .release_frame(host_release[n]), .read_addr(host_read_addr),
        .read_data(host_read_data[16*n+15:16*n]),
        .waiting(host_waiting[n]), .length(host_length_rx[11*n+10:11*n]),
        .ev_stored(host_stored[n]), .ev_error(host_error[n]), .ev_too_long(host_too_long[n]),
        .ev_full(host_full[n])
      );

      (* keep_hierarchy *)
      kd_clk_monitor monitor (
        .clk_core(clk_core), .core_rst(core_rst), .enable(1'b1), .rxc(rxc_buffered[n+4]),
        .present(rx_present[n+4]), .rx_arst(rx_rst[n+4])
      );
    end
  endgenerate

  // CHANNEL STATE
  // A lost WAN RX clock takes its channel down in both directions. The
  // present flags are registered beside the SA table, because a WAN monitor
  // sits across half the die from the channel check, so the channel state
  // follows its flag by one core cycle.
  wire [3:0] ch_up;

  (* keep_hierarchy *)
  kd_stage #(.W(4)) channel_state (
    .clk(clk_core), .d(rx_present[7:4]), .q(ch_up)
  );

  // SA TABLE INTERFACE WIRES
  wire        txq_valid, txq_ready, txr_valid, txr_drop, txr_sc, txd_valid;
  wire [1:0]  txq_ch, txr_reason, txr_an, txr_offset;
  wire [2:0]  txr_ctx, txd_ctx;
  wire [3:0]  txr_gen;
  wire [31:0] txr_pn;
  wire [95:0] txr_iv;
  wire [63:0] txr_sci;

  wire        rxq_valid, rxq_ready, rxq_sc, rxr_valid, rxr_nosa, rxr_nosci;
  wire [1:0]  rxq_ch, rxq_an, rxr_offset;
  wire [31:0] rxq_pn;
  wire [63:0] rxq_sci, rxr_pn;
  wire [2:0]  rxr_ctx;
  wire [3:0]  rxr_gen;
  wire [95:0] rxr_iv;

  wire        rxv_valid, rxv_icv_ok, rxv_good, rxv_badtag, rxa_valid, rxa_ok;
  wire [1:0]  rxv_ch;
  wire [2:0]  rxv_ctx;
  wire [3:0]  rxv_gen;
  wire [63:0] rxv_pn;
  wire [11:0] rxv_octets;

  wire         tx_kx_valid, tx_kx_ready, tx_kx_done;
  wire         rx_kx_valid, rx_kx_ready, rx_kx_done;
  wire [2:0]   tx_kx_ctx, rx_kx_ctx;
  wire [255:0] tx_kx_key, rx_kx_key;

  // LANE EVENTS
  wire [3:0]  ev_out_frame, ev_out_aborted;
  wire [47:0] ev_out_octets;
  wire [3:0]  ev_in_notag, ev_in_badtag, ev_in_nosa, ev_in_nosci, ev_in_overrun;
  wire [3:0]  ev_lane_aborted;

  // PORT TO LANE SLICES
  // A client port sits as far as 70 rows from the egress lane, and a WAN port
  // from the ingress lane, so each RX stream crosses the die through a
  // register slice instead of feeding the former's accept logic directly.
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : rx_slice
      kd_skid #(.W(18)) slice (
        .clk(clk_core), .rst(path_rst[k]),
        .in_valid(rx_valid[k]), .in_ready(rx_ready[k]),
        .in_data({rx_ctl[2*k+1:2*k], rx_data[16*k+15:16*k]}),
        .out_valid(lane_rx_valid[k]), .out_ready(lane_rx_ready[k]),
        .out_data({lane_rx_ctl[2*k+1:2*k], lane_rx_data[16*k+15:16*k]})
      );
    end
  endgenerate

  // EGRESS LANE
  // Client RX streams in, WAN TX streams out.
  (* keep_hierarchy *)
  kd_lane #(
    .VARIANT(VARIANT), .DIR(0), .TX_AW(WAN_AW)
  ) egress_lane (
    .clk(clk_core), .rst(path_rst[8]), .phase(phase), .stag(ch_stag),
    .rx_valid(lane_rx_valid[3:0]), .rx_ready(lane_rx_ready[3:0]),
    .rx_ctl(lane_rx_ctl[7:0]), .rx_data(lane_rx_data[63:0]),
    .tx_valid(tx_valid[7:4]), .tx_ctl(tx_ctl[15:8]), .tx_data(tx_data[127:64]),
    .tx_ok(tx_ok[7:4]), .tx_words(wan_tx_words),
    .tx_commit(), .tx_drop(),
    .txq_valid(txq_valid), .txq_ch(txq_ch), .txq_ready(txq_ready),
    .txr_valid(txr_valid), .txr_drop(txr_drop), .txr_reason(txr_reason),
    .txr_ctx(txr_ctx), .txr_gen(txr_gen), .txr_an(txr_an), .txr_pn(txr_pn),
    .txr_iv(txr_iv), .txr_sci(txr_sci), .txr_sc(txr_sc), .txr_offset(txr_offset),
    .txd_valid(txd_valid), .txd_ctx(txd_ctx),
    .rxq_valid(), .rxq_ch(), .rxq_an(), .rxq_pn(), .rxq_sc(), .rxq_sci(),
    .rxq_ready(1'b0), .rxr_valid(1'b0), .rxr_nosa(1'b0), .rxr_nosci(1'b0),
    .rxr_ctx(3'd0), .rxr_gen(4'd0), .rxr_pn(64'd0), .rxr_iv(96'd0), .rxr_offset(2'd0),
    .rxv_valid(), .rxv_ch(), .rxv_ctx(), .rxv_gen(), .rxv_pn(), .rxv_icv_ok(),
    .rxv_good(), .rxv_badtag(), .rxv_octets(),
    .rxa_valid(1'b0), .rxa_ok(1'b0),
    .kx_valid(tx_kx_valid), .kx_ctx(tx_kx_ctx), .kx_key(tx_kx_key),
    .kx_ready(tx_kx_ready), .kx_done(tx_kx_done),
    .ev_out_drop_down(ev_out_drop_down), .ev_out_drop_nosa(ev_out_drop_nosa),
    .ev_out_frame(ev_out_frame), .ev_out_aborted(ev_out_aborted),
    .ev_out_octets(ev_out_octets),
    .ev_in_notag(), .ev_in_badtag(), .ev_in_nosa(), .ev_in_nosci(), .ev_in_overrun(),
    .ev_in_aborted()
  );

  // INGRESS LANE
  // WAN RX streams in, client TX streams out through the hold buffers.
  (* keep_hierarchy *)
  kd_lane #(
    .VARIANT(VARIANT), .DIR(1), .TX_AW(CLIENT_AW)
  ) ingress_lane (
    .clk(clk_core), .rst(path_rst[9]), .phase(phase), .stag(ch_stag),
    .rx_valid(lane_rx_valid[7:4]), .rx_ready(lane_rx_ready[7:4]),
    .rx_ctl(lane_rx_ctl[15:8]), .rx_data(lane_rx_data[127:64]),
    .tx_valid(tx_valid[3:0]), .tx_ctl(tx_ctl[7:0]), .tx_data(tx_data[63:0]),
    .tx_ok(tx_ok[3:0]), .tx_words(client_tx_words),
    .tx_commit(tx_commit), .tx_drop(tx_drop),
    .txq_valid(), .txq_ch(), .txq_ready(1'b0),
    .txr_valid(1'b0), .txr_drop(1'b0), .txr_reason(2'd0),
    .txr_ctx(3'd0), .txr_gen(4'd0), .txr_an(2'd0), .txr_pn(32'd0),
    .txr_iv(96'd0), .txr_sci(64'd0), .txr_sc(1'b0), .txr_offset(2'd0),
    .txd_valid(), .txd_ctx(),
    .rxq_valid(rxq_valid), .rxq_ch(rxq_ch), .rxq_an(rxq_an), .rxq_pn(rxq_pn),
    .rxq_sc(rxq_sc), .rxq_sci(rxq_sci), .rxq_ready(rxq_ready),
    .rxr_valid(rxr_valid), .rxr_nosa(rxr_nosa), .rxr_nosci(rxr_nosci),
    .rxr_ctx(rxr_ctx), .rxr_gen(rxr_gen), .rxr_pn(rxr_pn), .rxr_iv(rxr_iv),
    .rxr_offset(rxr_offset),
    .rxv_valid(rxv_valid), .rxv_ch(rxv_ch), .rxv_ctx(rxv_ctx), .rxv_gen(rxv_gen),
    .rxv_pn(rxv_pn), .rxv_icv_ok(rxv_icv_ok), .rxv_good(rxv_good),
    .rxv_badtag(rxv_badtag), .rxv_octets(rxv_octets),
    .rxa_valid(rxa_valid), .rxa_ok(rxa_ok),
    .kx_valid(rx_kx_valid), .kx_ctx(rx_kx_ctx), .kx_key(rx_kx_key),
    .kx_ready(rx_kx_ready), .kx_done(rx_kx_done),
    .ev_out_drop_down(), .ev_out_drop_nosa(), .ev_out_frame(), .ev_out_aborted(),
    .ev_out_octets(),
    .ev_in_notag(ev_in_notag), .ev_in_badtag(ev_in_badtag), .ev_in_nosa(ev_in_nosa),
    .ev_in_nosci(ev_in_nosci), .ev_in_overrun(ev_in_overrun), .ev_in_aborted(ev_lane_aborted)
  );

  // REGISTER BUS
  wire        sa_rack, stats_rack;
  wire [31:0] sa_rdata, stats_rdata;

  // SA TABLE
  wire [63:0] pn_warn;
  wire [3:0]  ev_changeover;
  wire [3:0]  ev_pn_warn;
  wire [3:0]  ev_in_ok, ev_in_late, ev_in_notvalid, ev_in_stale, ev_in_tagerr, ev_in_aborted;
  wire [47:0] ev_in_octets;

  (* keep_hierarchy *)
  kd_sa_table #(
    .VARIANT(VARIANT)
  ) sa_table (
    .clk(clk_core), .rst(core_rst_copy[0]), .sweep_done(sa_sweep_done), .core_ready(core_ready),
    .bus_wr(bus_wr), .bus_rd(bus_rd), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_rack(sa_rack), .bus_rdata(sa_rdata),
    .ch_up(ch_up), .pn_warn(pn_warn), .mac_addr(mac_addr), .ch_sci(ch_sci), .ch_stag(ch_stag),
    .txq_valid(txq_valid), .txq_ch(txq_ch), .txq_ready(txq_ready),
    .txr_valid(txr_valid), .txr_drop(txr_drop), .txr_reason(txr_reason),
    .txr_ctx(txr_ctx), .txr_gen(txr_gen), .txr_an(txr_an), .txr_pn(txr_pn),
    .txr_iv(txr_iv), .txr_sci(txr_sci), .txr_sc(txr_sc), .txr_offset(txr_offset),
    .txd_valid(txd_valid), .txd_ctx(txd_ctx),
    .rxq_valid(rxq_valid), .rxq_ch(rxq_ch), .rxq_an(rxq_an), .rxq_pn(rxq_pn),
    .rxq_sc(rxq_sc), .rxq_sci(rxq_sci), .rxq_ready(rxq_ready),
    .rxr_valid(rxr_valid), .rxr_nosa(rxr_nosa), .rxr_nosci(rxr_nosci),
    .rxr_ctx(rxr_ctx), .rxr_gen(rxr_gen), .rxr_pn(rxr_pn), .rxr_iv(rxr_iv),
    .rxr_offset(rxr_offset),
    .rxv_valid(rxv_valid), .rxv_ch(rxv_ch), .rxv_ctx(rxv_ctx), .rxv_gen(rxv_gen),
    .rxv_pn(rxv_pn), .rxv_icv_ok(rxv_icv_ok), .rxv_good(rxv_good),
    .rxv_badtag(rxv_badtag), .rxv_octets(rxv_octets),
    .rxa_valid(rxa_valid), .rxa_ok(rxa_ok),
    .tx_kx_valid(tx_kx_valid), .tx_kx_ctx(tx_kx_ctx), .tx_kx_key(tx_kx_key),
    .tx_kx_ready(tx_kx_ready), .tx_kx_done(tx_kx_done),
    .rx_kx_valid(rx_kx_valid), .rx_kx_ctx(rx_kx_ctx), .rx_kx_key(rx_kx_key),
    .rx_kx_ready(rx_kx_ready), .rx_kx_done(rx_kx_done),
    .ev_changeover(ev_changeover), .ev_pn_warn(ev_pn_warn),
    .ev_in_ok(ev_in_ok), .ev_in_late(ev_in_late), .ev_in_notvalid(ev_in_notvalid),
    .ev_in_octets(ev_in_octets), .ev_in_stale(ev_in_stale), .ev_in_tagerr(ev_in_tagerr),
    .ev_in_aborted(ev_in_aborted)
  );

  // STATISTICS
  (* keep_hierarchy *)
  kd_stats stats (
    .clk(clk_core), .rst(core_rst_copy[1]), .sweep_done(stats_sweep_done),
    .bus_wr(bus_wr), .bus_rd(bus_rd), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_rack(stats_rack), .bus_rdata(stats_rdata),
    .port_events(port_events), .port_losses(port_losses),
    .ev_out_frame(ev_out_frame), .ev_out_octets(ev_out_octets),
    .ev_out_aborted(ev_out_aborted), .ev_out_drop_nosa(ev_out_drop_nosa),
    .ev_out_drop_down(ev_out_drop_down),
    .ev_out_pause({port_events[35], port_events[26], port_events[17], port_events[8]}),
    .ev_in_ok(ev_in_ok), .ev_in_octets(ev_in_octets), .ev_in_late(ev_in_late),
    .ev_in_notvalid(ev_in_notvalid), .ev_in_notag(ev_in_notag),
    .ev_in_badtag(ev_in_badtag), .ev_in_nosa(ev_in_nosa), .ev_in_nosci(ev_in_nosci),
    .ev_in_overrun(ev_in_overrun), .ev_in_stale(ev_in_stale), .ev_in_tagerr(ev_in_tagerr),
    .ev_in_aborted(ev_in_aborted | ev_lane_aborted)
  );

  // HOST FRAME REGISTERS
  // One slave for the four channels, beside the host block.
  wire        frames_rack;
  wire [31:0] frames_rdata;

  (* keep_hierarchy *)
  kd_host_frames host_frames (
    .clk(clk_core), .rst(path_rst[10]),
    .bus_wr(bus_wr), .bus_rd(bus_rd), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_rack(frames_rack), .bus_rdata(frames_rdata),
    .stag(ch_stag),
    .rx_release(host_release), .rx_read_addr(host_read_addr), .rx_read_data(host_read_data),
    .rx_waiting(host_waiting), .rx_length(host_length_rx),
    .rx_stored(host_stored), .rx_error(host_error), .rx_too_long(host_too_long), .rx_full(host_full),
    .tx_write(host_write), .tx_write_addr(host_write_addr), .tx_write_data(host_write_data),
    .tx_commit(host_commit), .tx_length(host_length), .tx_admit(host_admit),
    .host_bytes(host_bytes), .host_force(host_force), .host_clear(host_clear),
    .tx_sent(host_sent), .tx_flushed(host_flushed)
  );

  // READ ANSWERS
  // The answers of the slaves are ORed and registered once here, so no
  // slave's read mux shares a cycle with the route into the host block. Every
  // read answer is one cycle later for it.
  reg        read_rack = 1'b0;
  reg [31:0] read_rdata = 32'd0;

  always @(posedge clk_core) begin
    read_rack  <= sa_rack | stats_rack | frames_rack;
    read_rdata <= sa_rdata | stats_rdata | frames_rdata;
  end

  // HOST
  reg  [3:0]  ch_up_seen = 4'd0;
  wire [3:0]  ch_down = ch_up_seen & ~ch_up;

  always @(posedge clk_core)
    ch_up_seen <= ch_up;

  wire [1:0]  mdio_start;
  wire [27:0] mdio_command;
  wire [1:0]  mdio_busy;
  wire [31:0] mdio_rdata;

  (* keep_hierarchy *)
  kd_host #(
    .VARIANT(VARIANT)
  ) host (
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .clk_core(clk_core), .core_rst(core_rst_copy[2]), .core_ready(core_ready), .pll_lock(pll_lock),
    .bus_wr(bus_wr), .bus_rd(bus_rd), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_rack(read_rack), .bus_rdata(read_rdata),
    .rx_present(rx_present), .ch_up(ch_up),
    .irq_set({ev_out_drop_nosa, ch_down, ev_pn_warn, ev_changeover}), .irq_level(host_waiting),
    .irq(irq), .soft_reset(soft_reset), .phy_reset_n(phy_reset_n), .pn_warn(pn_warn),
    .mdio_start(mdio_start), .mdio_command(mdio_command),
    .mdio_busy(mdio_busy), .mdio_rdata(mdio_rdata)
  );

  // MDIO
  wire [1:0] mdio_oe;

  (* keep_hierarchy *)
  kd_mdio mdio_client (
    .clk(clk_core), .rst(core_rst_copy[2]), .start(mdio_start[0]),
    .op(mdio_command[27:26]), .phy(mdio_command[25:21]), .register(mdio_command[20:16]),
    .wdata(mdio_command[15:0]),
    .busy(mdio_busy[0]), .rdata(mdio_rdata[15:0]),
    .mdc(mdc[0]), .mdio_oe(mdio_oe[0]), .mdio_in(mdio[0])
  );

  (* keep_hierarchy *)
  kd_mdio mdio_wan (
    .clk(clk_core), .rst(core_rst_copy[2]), .start(mdio_start[1]),
    .op(mdio_command[27:26]), .phy(mdio_command[25:21]), .register(mdio_command[20:16]),
    .wdata(mdio_command[15:0]),
    .busy(mdio_busy[1]), .rdata(mdio_rdata[31:16]),
    .mdc(mdc[1]), .mdio_oe(mdio_oe[1]), .mdio_in(mdio[1])
  );

  assign mdio[0] = mdio_oe[0] ? 1'b0 : 1'bz;
  assign mdio[1] = mdio_oe[1] ? 1'b0 : 1'bz;

endmodule
