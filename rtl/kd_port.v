// One RGMII port: I/O cells, MAC RX and TX, frame FIFOs and PAUSE.
`include "kd_defs.vh"

module kd_port #(
  parameter CLIENT         = 0,
  parameter RX_AW          = 10,
  parameter TX_AW          = 10,
  parameter MAX_BYTES      = `KD_WAN_MAX,
  parameter TX_START_WORDS = 16
) (
  // PINS
  input  wire              rgmii_rxc,
  input  wire              rgmii_rx_ctl,
  input  wire [3:0]        rgmii_rxd,
  output wire              rgmii_txc,
  output wire              rgmii_tx_ctl,
  output wire [3:0]        rgmii_txd,
  output wire              rxc_out,

  input  wire              clk_tx,
  input  wire              clk_core,
  input  wire              tx_rst,
  input  wire              rx_rst,         // asynchronous
  input  wire              core_rst,

  // RX STREAM
  output wire              rx_valid,
  output wire [15:0]       rx_data,
  output wire [1:0]        rx_ctl,
  input  wire              rx_ready,
  output wire [RX_AW:0]    rx_words,
  output wire [7:0]        rx_frames,

  // TX STREAM
  input  wire              tx_valid,
  input  wire [15:0]       tx_data,
  input  wire [1:0]        tx_ctl,
  output wire              tx_ready,
  input  wire              tx_commit,
  input  wire              tx_drop,
  output wire              tx_ok,
  output wire [TX_AW:0]    tx_words,
  output wire [TX_AW:0]    tx_released,    // words past their verdict, not yet read
  output wire [TX_AW:0]    tx_published,   // published pointer
  input  wire              tx_publish_hold,

  // PAUSE
  input  wire              pause_req,
  input  wire [15:0]       pause_quanta,
  output wire              pause_busy,
  output wire              rx_open,        // a frame is arriving at the RX pins, core clock
  input  wire [47:0]       mac_addr,

  // HOST FRAMES, WAN PORT ONLY
  input  wire              host_write,
  input  wire [7:0]        host_write_addr,
  input  wire [15:0]       host_write_data,
  input  wire              host_commit,
  input  wire [9:0]        host_length,
  input  wire              host_admit,
  output wire              host_flushed,

  // EVENTS
  output wire              ev_rx_frame,
  output wire              ev_rx_fcs,
  output wire              ev_rx_runt,
  output wire              ev_rx_long,
  output wire              ev_rx_overflow,
  output wire              ev_rx_pause,
  output wire              ev_tx_frame,
  output wire              ev_tx_host,     // host frame sent, never in ev_tx_frame
  output wire              ev_tx_underrun,
  output wire              ev_tx_pause,
  output reg               ev_rx_clock_lost,
  output reg               ev_rx_flushed,
  output reg               ev_tx_flushed
);

  wire rxc = rgmii_rxc;
  assign rxc_out = rgmii_rxc;

  // RX RESET
  // The core reset also clears the RX side asynchronously, because a dead
  // RX clock could not carry it there.
  wire rx_side_rst;
  kd_rst_sync rx_reset (.clk(rxc), .arst_in(rx_rst | core_rst), .rst_out(rx_side_rst));

  // RGMII RX AND MAC RX
  wire       rx_dv;
  wire       rx_er;
  wire [7:0] rx_byte;

  kd_rgmii_rx rgmii_rx (
    .rxc(rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
    .dv(rx_dv), .er(rx_er), .data(rx_byte)
  );

  wire             rxf_ok;
  wire [RX_AW:0]   rxf_ptr;
  wire             rxf_room;
  wire             rxf_room_head;
  wire             rxf_en;
  wire [17:0]      rxf_data;
  wire             rxf_poke;
  wire [RX_AW:0]   rxf_poke_addr;
  wire [17:0]      rxf_poke_data;
  wire             rxf_publish;
  wire [RX_AW:0]   rxf_publish_ptr;
  wire             rxf_publish_frame;
  wire             rxf_rewind;

  wire        honour_valid;
  wire [15:0] honour_quanta;
  wire        rx_ev_frame, rx_ev_fcs, rx_ev_runt, rx_ev_long, rx_ev_overflow, rx_ev_pause;
  wire        rx_frame_open;

  kd_mac_rx #(.AW(RX_AW), .MAX_BYTES(MAX_BYTES)) mac_rx (
    .clk(rxc), .arst(rx_side_rst),
    .dv(rx_dv), .er(rx_er), .data(rx_byte),
    .fifo_ok(rxf_ok), .fifo_ptr(rxf_ptr), .fifo_room(rxf_room), .fifo_room_head(rxf_room_head),
    .fifo_en(rxf_en), .fifo_data(rxf_data),
    .fifo_poke(rxf_poke), .fifo_poke_addr(rxf_poke_addr), .fifo_poke_data(rxf_poke_data),
    .fifo_publish(rxf_publish), .fifo_publish_ptr(rxf_publish_ptr),
    .fifo_publish_frame(rxf_publish_frame), .fifo_rewind(rxf_rewind),
    .pause_valid(honour_valid), .pause_quanta(honour_quanta),
    .ev_frame(rx_ev_frame), .ev_fcs(rx_ev_fcs), .ev_runt(rx_ev_runt),
    .ev_long(rx_ev_long), .ev_overflow(rx_ev_overflow), .ev_pause(rx_ev_pause),
    .frame_open(rx_frame_open)
  );

  // RX FIFO
  wire       rx_commit_unused;
  wire       rx_flush;
  wire [7:0] rx_flush_frames;

  kd_frame_fifo #(.AW(RX_AW), .VERDICT(0)) rx_fifo (
    .wr_clk(rxc), .wr_arst(rx_side_rst), .wr_ok(rxf_ok), .wr_ptr(rxf_ptr),
    .wr_room(rxf_room), .wr_room_head(rxf_room_head), .wr_used(), .wr_published(), .wr_released(),
    .wr_en(rxf_en), .wr_data(rxf_data),
    .wr_poke(rxf_poke), .wr_poke_addr(rxf_poke_addr), .wr_poke_data(rxf_poke_data),
    .wr_publish(rxf_publish), .wr_publish_ptr(rxf_publish_ptr),
    .wr_publish_frame(rxf_publish_frame), .wr_publish_commit(1'b1), .wr_rewind(rxf_rewind),
    .wr_hold_publish(1'b0),
    .rd_clk(clk_core), .rd_rst(core_rst), .rd_ok(),
    .rd_valid(rx_valid), .rd_data({rx_ctl, rx_data}), .rd_commit(rx_commit_unused), .rd_commit_next(),
    .rd_ready(rx_ready), .rd_words(rx_words), .rd_frames(rx_frames),
    .rd_flush(rx_flush), .rd_flush_frames(rx_flush_frames)
  );

  // TX FIFO
  wire             txf_ok;
  wire [TX_AW:0]   txf_ptr;
  wire             txf_room;
  wire             txf_en;
  wire [17:0]      txf_data;
  wire             txf_publish;
  wire [TX_AW:0]   txf_publish_ptr;
  wire             txf_publish_frame;
  wire             txf_publish_commit;
  wire             txf_rewind;
  wire             txf_entered;
  wire             txf_lost_commit;

  assign tx_ok    = txf_ok;
  assign tx_ready = txf_ok;

  kd_frame_fifo_writer #(.AW(TX_AW), .CLIENT(CLIENT), .START_WORDS(TX_START_WORDS)) tx_writer (
    .clk(clk_core), .rst(core_rst),
    .tx_valid(tx_valid), .tx_ctl(tx_ctl), .tx_data(tx_data),
    .tx_commit(tx_commit), .tx_drop(tx_drop),
    .fifo_ok(txf_ok), .fifo_ptr(txf_ptr), .fifo_room(txf_room),
    .fifo_en(txf_en), .fifo_data(txf_data),
    .fifo_publish(txf_publish), .fifo_publish_ptr(txf_publish_ptr),
    .fifo_publish_frame(txf_publish_frame), .fifo_publish_commit(txf_publish_commit),
    .fifo_rewind(txf_rewind), .entered(txf_entered), .lost_commit(txf_lost_commit)
  );

  wire        txr_valid;
  wire [17:0] txr_data;
  wire        txr_commit;
  wire        txr_commit_next;
  wire        txr_ready;

  kd_frame_fifo #(.AW(TX_AW), .VERDICT(CLIENT), .HOLD(CLIENT ? 12 : 0)) tx_fifo (
    .wr_clk(clk_core), .wr_arst(core_rst), .wr_ok(txf_ok), .wr_ptr(txf_ptr),
    .wr_room(txf_room), .wr_room_head(), .wr_used(tx_words), .wr_published(tx_published),
    .wr_released(tx_released),
    .wr_en(txf_en), .wr_data(txf_data),
    .wr_poke(1'b0), .wr_poke_addr({(TX_AW+1){1'b0}}), .wr_poke_data(18'd0),
    .wr_publish(txf_publish), .wr_publish_ptr(txf_publish_ptr),
    .wr_publish_frame(txf_publish_frame), .wr_publish_commit(txf_publish_commit),
    .wr_rewind(txf_rewind), .wr_hold_publish(tx_publish_hold),
    .rd_clk(clk_tx), .rd_rst(tx_rst), .rd_ok(),
    .rd_valid(txr_valid), .rd_data(txr_data), .rd_commit(txr_commit), .rd_commit_next(txr_commit_next),
    .rd_ready(txr_ready), .rd_words(), .rd_frames(), .rd_flush(), .rd_flush_frames()
  );

  // PAUSE REQUEST, CORE TO TX
  wire        pause_crossing_busy;
  wire        pause_valid_tx;
  wire [15:0] pause_quanta_tx;
  wire        pause_ready_tx;

  assign pause_busy = pause_crossing_busy || !txf_ok;

  kd_handshake #(.W(16)) pause_crossing (
    .src_clk(clk_core), .src_rst(core_rst), .src_valid(pause_req && txf_ok),
    .src_data(pause_quanta), .src_busy(pause_crossing_busy),
    .dst_clk(clk_tx), .dst_rst(tx_rst), .dst_valid(pause_valid_tx),
    .dst_data(pause_quanta_tx), .dst_ready(pause_ready_tx)
  );

  // PAUSE HONOUR, RX TO TX
  wire        hold_valid_tx;
  wire [15:0] hold_quanta_tx;

  kd_handshake #(.W(16)) honour_crossing (
    .src_clk(rxc), .src_rst(rx_side_rst), .src_valid(honour_valid),
    .src_data(honour_quanta), .src_busy(),
    .dst_clk(clk_tx), .dst_rst(tx_rst), .dst_valid(hold_valid_tx),
    .dst_data(hold_quanta_tx), .dst_ready(1'b1)
  );

  // Quasi-static, changed only while the channel is disabled
  reg [47:0] mac_addr_tx = 48'd0;

  always @(posedge clk_tx)
    mac_addr_tx <= mac_addr;

  // HOST FRAME SOURCE
  // A WAN MAC TX reads either the TX FIFO or the host TX buffer, one whole
  // frame at a time.
  wire        mac_valid;
  wire [17:0] mac_data;
  wire        mac_ready;
  wire        tx_ev_frame;
  wire        tx_frame_fifo;
  wire        tx_frame_host;

  generate
    if (CLIENT) begin : fifo_only
      assign mac_valid     = txr_valid;
      assign mac_data      = txr_data;
      assign txr_ready     = mac_ready;
      assign tx_frame_fifo = tx_ev_frame;
      assign tx_frame_host = 1'b0;
      assign host_flushed  = 1'b0;
    end else begin : host_source
      wire        host_read;
      wire [7:0]  host_read_addr;
      wire [15:0] host_read_data;

      kd_frame_fifo_ram #(.AW(8), .W(16)) host_buffer (
        .wr_clk(clk_core), .wr_en(host_write), .wr_addr(host_write_addr), .wr_data(host_write_data),
        .rd_clk(clk_tx), .rd_en(host_read), .rd_addr(host_read_addr), .rd_data(host_read_data)
      );

      kd_host_tx host_tx (
        .clk_core(clk_core), .core_rst(core_rst), .commit(host_commit), .length(host_length),
        .admit(host_admit), .flushed(host_flushed),
        .clk(clk_tx), .rst(tx_rst),
        .ram_read(host_read), .ram_addr(host_read_addr), .ram_data(host_read_data),
        .fifo_valid(txr_valid), .fifo_data(txr_data), .fifo_ready(txr_ready),
        .mac_valid(mac_valid), .mac_data(mac_data), .mac_ready(mac_ready),
        .mac_frame(tx_ev_frame), .frame_host(tx_frame_host), .frame_fifo(tx_frame_fifo)
      );
    end
  endgenerate

  // MAC TX AND RGMII TX
  wire       tx_en;
  wire       tx_er;
  wire [7:0] tx_byte;
  wire       tx_ev_underrun, tx_ev_pause;

  kd_mac_tx #(.CLIENT(CLIENT)) mac_tx (
    .clk(clk_tx), .rst(tx_rst),
    .rd_valid(mac_valid), .rd_data(mac_data), .rd_commit(txr_commit), .rd_commit_next(txr_commit_next),
    .rd_ready(mac_ready),
    .pause_valid(pause_valid_tx), .pause_quanta(pause_quanta_tx), .pause_ready(pause_ready_tx),
    .hold_valid(hold_valid_tx), .hold_quanta(hold_quanta_tx),
    .mac_addr(mac_addr_tx),
    .tx_en(tx_en), .tx_er(tx_er), .tx_data(tx_byte),
    .ev_frame(tx_ev_frame), .ev_underrun(tx_ev_underrun), .ev_pause(tx_ev_pause)
  );

  kd_rgmii_tx rgmii_tx (
    .clk(clk_tx), .en(tx_en), .er(tx_er), .data(tx_byte),
    .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd)
  );

  // EVENTS TO THE CORE
  kd_pulse_sync rx_frame_event    (.src_clk(rxc), .src_rst(rx_side_rst), .src_pulse(rx_ev_frame),
                                   .dst_clk(clk_core), .dst_rst(core_rst), .dst_pulse(ev_rx_frame));
  kd_pulse_sync rx_fcs_event      (.src_clk(rxc), .src_rst(rx_side_rst), .src_pulse(rx_ev_fcs),
                                   .dst_clk(clk_core), .dst_rst(core_rst), .dst_pulse(ev_rx_fcs));
  kd_pulse_sync rx_runt_event     (.src_clk(rxc), .src_rst(rx_side_rst), .src_pulse(rx_ev_runt),
                                   .dst_clk(clk_core), .dst_rst(core_rst), .dst_pulse(ev_rx_runt));
  kd_pulse_sync rx_long_event     (.src_clk(rxc), .src_rst(rx_side_rst), .src_pulse(rx_ev_long),
                                   .dst_clk(clk_core), .dst_rst(core_rst), .dst_pulse(ev_rx_long));
  kd_pulse_sync rx_overflow_event (.src_clk(rxc), .src_rst(rx_side_rst), .src_pulse(rx_ev_overflow),
                                   .dst_clk(clk_core), .dst_rst(core_rst), .dst_pulse(ev_rx_overflow));
  kd_pulse_sync rx_pause_event    (.src_clk(rxc), .src_rst(rx_side_rst), .src_pulse(rx_ev_pause),
                                   .dst_clk(clk_core), .dst_rst(core_rst), .dst_pulse(ev_rx_pause));
  kd_pulse_sync tx_frame_event    (.src_clk(clk_tx), .src_rst(tx_rst), .src_pulse(tx_frame_fifo),
                                   .dst_clk(clk_core), .dst_rst(core_rst), .dst_pulse(ev_tx_frame));
  kd_pulse_sync tx_underrun_event (.src_clk(clk_tx), .src_rst(tx_rst), .src_pulse(tx_ev_underrun),
                                   .dst_clk(clk_core), .dst_rst(core_rst), .dst_pulse(ev_tx_underrun));
  kd_pulse_sync tx_pause_event    (.src_clk(clk_tx), .src_rst(tx_rst), .src_pulse(tx_ev_pause),
                                   .dst_clk(clk_core), .dst_rst(core_rst), .dst_pulse(ev_tx_pause));

  // Host frames count apart from TxFrames and the TX FIFO bookkeeping
  generate
    if (CLIENT) begin : no_host_event
      assign ev_tx_host = 1'b0;
    end else begin : host_event
      kd_pulse_sync tx_host_event (.src_clk(clk_tx), .src_rst(tx_rst), .src_pulse(tx_frame_host),
                                   .dst_clk(clk_core), .dst_rst(core_rst), .dst_pulse(ev_tx_host));
    end
  endgenerate

  // FRAME CUT BY AN RX RESET
  // rx_rst comes from the clock monitor's core-domain register. The open
  // flag lags it by its synchronizer, so the flag is still the frame's when
  // the reset is first seen.
  wire rx_open_core;
  reg  rx_rst_seen = 1'b1;

  kd_sync #(.W(1)) rx_open_sync (.clk(clk_core), .d(rx_frame_open), .q(rx_open_core));

  assign rx_open = rx_open_core;

  always @(posedge clk_core) begin
    rx_rst_seen      <= rx_rst;
    ev_rx_clock_lost <= !core_rst && rx_rst && !rx_rst_seen && rx_open_core;
  end

  // FRAMES HELD FOR THE MAC TX
  // Frames made visible to the MAC TX less those it has finished. Whatever
  // is left when the TX FIFO comes back in service was flushed. The event
  // pulses of the last frames before a tx reset land while the FIFO is still
  // out of service, which lasts at least 15 clk_tx cycles.
  reg [9:0] tx_held = 10'd0;
  reg       tx_ok_seen = 1'b0;
  reg [9:0] tx_flush_left = 10'd0;
  reg [9:0] rx_flush_left = 10'd0;
  reg [5:0] drain_tick = 6'd0;

  wire       tx_back = txf_ok && !tx_ok_seen;
  wire       tx_finished = ev_tx_frame && (tx_held != 10'd0 || txf_entered);
  wire [9:0] tx_held_next = tx_held + {9'd0, txf_entered} - {9'd0, tx_finished};

  // FLUSH COUNTS, ONE EVENT PER 64 CORE CYCLES
  // kd_stats takes at most one event from a source per minimum frame time.
  wire       drain_now = drain_tick == 6'd0;
  wire       rx_drain = drain_now && rx_flush_left != 10'd0;
  wire       tx_drain = drain_now && tx_flush_left != 10'd0;
  wire [9:0] rx_flush_add = (rx_flush && !core_rst) ? {2'd0, rx_flush_frames} : 10'd0;
  wire [9:0] tx_flush_add = (tx_back ? tx_held : 10'd0) + {9'd0, txf_lost_commit};

  always @(posedge clk_core)
    if (core_rst) begin
      tx_held       <= 10'd0;
      tx_ok_seen    <= 1'b0;
      tx_flush_left <= 10'd0;
      rx_flush_left <= 10'd0;
      drain_tick    <= 6'd0;
      ev_rx_flushed <= 1'b0;
      ev_tx_flushed <= 1'b0;
    end else begin
      tx_ok_seen    <= txf_ok;
      tx_held       <= tx_back ? 10'd0 : tx_held_next;
      drain_tick    <= drain_tick + 6'd1;
      rx_flush_left <= rx_flush_left + rx_flush_add - {9'd0, rx_drain};
      tx_flush_left <= tx_flush_left + tx_flush_add - {9'd0, tx_drain};
      ev_rx_flushed <= rx_drain;
      ev_tx_flushed <= tx_drain;
    end

  initial begin
    ev_rx_clock_lost = 1'b0;
    ev_rx_flushed    = 1'b0;
    ev_tx_flushed    = 1'b0;
  end

endmodule
