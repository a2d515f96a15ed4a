// Unit testbench of the host frame path: WAN RX tap, host registers and the host TX source of a WAN port.
`timescale 1ns / 1ps
`include "kd_defs.vh"

module tb_host_path;

  localparam CH = 2;
  localparam [15:0] REGS   = 16'h0200 + 16'h0010 * CH;
  localparam [15:0] TX_BUF = 16'h0800 + 16'h0080 * CH;
  localparam [15:0] RX_BUF = 16'h1000 + 16'h0200 * CH;

  localparam [3:0] TX_CTRL = 4'h0, TX_STAT = 4'h1, RX_STAT = 4'h2, RX_CTRL = 4'h3;
  localparam [3:0] TX_FRAMES = 4'h4, TX_REFUSED = 4'h5, TX_FLUSHED = 4'h6, RX_FRAMES = 4'h7;
  localparam [3:0] RX_ERRORS = 4'h8, RX_TOO_LONG = 4'h9, RX_FULL = 4'hA;

  reg clk_core = 1'b0;
  reg clk_tx = 1'b0;
  always #(16.0 / 3.0) clk_core = ~clk_core;
  always #(4.0) clk_tx = ~clk_tx;

  reg rst = 1'b1;
  reg tx_rst = 1'b1;
  reg stag = 1'b0;
  reg host_clear = 1'b1;

  // CHECKS
  integer passed = 0;
  integer failed = 0;

  task check(input [639:0] name, input ok);
    begin
      if (ok)
        passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("FAIL %0s at %0t", name, $time);
      end
    end
  endtask

  // DEVICE
  reg         bus_wr = 1'b0;
  reg         bus_rd = 1'b0;
  reg  [15:0] bus_addr = 16'd0;
  reg  [31:0] bus_wdata = 32'd0;
  wire        bus_rack;
  wire [31:0] bus_rdata;

  reg         port_valid = 1'b0;
  reg  [17:0] port_data = 18'd0;
  wire        port_ready;
  wire        lane_valid;
  wire [17:0] lane_data;
  reg         lane_ready = 1'b0;

  // The registers serve four channels. Channel CH has its tap, buffers and
  // WAN port here, and the others stay idle.
  wire [3:0]  tx_write, tx_commit, tx_admit, host_force;
  wire [7:0]  tx_write_addr;
  wire [15:0] tx_write_data;
  wire [9:0]  tx_length;
  wire [39:0] host_bytes;
  wire [3:0]  rx_release;
  wire [9:0]  rx_read_addr;
  wire [15:0] rx_read_data;
  wire        rx_waiting;
  wire [10:0] rx_length;
  wire        rx_stored, rx_error, rx_too_long, rx_full;
  wire        tx_sent, tx_flushed;
  wire [9:0]  backlog_bytes = host_bytes[10*CH +: 10];

  function [3:0] only_ch(input bit_value);
    only_ch = {3'd0, bit_value} << CH;
  endfunction

  kd_host_frames dut (
    .clk(clk_core), .rst(rst),
    .bus_wr(bus_wr), .bus_rd(bus_rd), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_rack(bus_rack), .bus_rdata(bus_rdata),
    .stag(only_ch(stag)),
    .rx_release(rx_release), .rx_read_addr(rx_read_addr), .rx_read_data({48'd0, rx_read_data} << (16 * CH)),
    .rx_waiting(only_ch(rx_waiting)), .rx_length({33'd0, rx_length} << (11 * CH)),
    .rx_stored(only_ch(rx_stored)), .rx_error(only_ch(rx_error)), .rx_too_long(only_ch(rx_too_long)),
    .rx_full(only_ch(rx_full)),
    .tx_write(tx_write), .tx_write_addr(tx_write_addr), .tx_write_data(tx_write_data),
    .tx_commit(tx_commit), .tx_length(tx_length), .tx_admit(tx_admit),
    .host_bytes(host_bytes), .host_force(host_force), .host_clear(only_ch(host_clear)),
    .tx_sent(only_ch(tx_sent)), .tx_flushed(only_ch(tx_flushed))
  );

  kd_host_rx host_rx (
    .clk(clk_core), .rst(rst), .stag(stag),
    .port_valid(port_valid), .port_data(port_data), .port_ready(port_ready),
    .lane_valid(lane_valid), .lane_data(lane_data), .lane_ready(lane_ready),
    .release_frame(rx_release[CH]), .read_addr(rx_read_addr), .read_data(rx_read_data),
    .waiting(rx_waiting), .length(rx_length),
    .ev_stored(rx_stored), .ev_error(rx_error), .ev_too_long(rx_too_long), .ev_full(rx_full)
  );

  // The WAN port is used for its TX side. Its RX clock never runs.
  reg         fifo_valid = 1'b0;
  reg  [15:0] fifo_word = 16'd0;
  reg  [1:0]  fifo_ctl = 2'd0;
  wire        tx_ok;
  wire        ev_tx_frame, ev_tx_flushed;

  kd_port #(.CLIENT(0), .RX_AW(10), .TX_AW(10), .MAX_BYTES(`KD_WAN_MAX)) port (
    .rgmii_rxc(1'b0), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'd0),
    .rgmii_txc(), .rgmii_tx_ctl(), .rgmii_txd(), .rxc_out(),
    .clk_tx(clk_tx), .clk_core(clk_core), .tx_rst(tx_rst), .rx_rst(rst), .core_rst(rst),
    .rx_valid(), .rx_data(), .rx_ctl(), .rx_ready(1'b0), .rx_words(), .rx_frames(),
    .tx_valid(fifo_valid), .tx_data(fifo_word), .tx_ctl(fifo_ctl), .tx_ready(),
    .tx_commit(1'b0), .tx_drop(1'b0), .tx_ok(tx_ok), .tx_words(), .tx_released(),
    .tx_published(), .tx_publish_hold(1'b0),
    .pause_req(1'b0), .pause_quanta(16'd0), .pause_busy(), .mac_addr(48'd0),
    .host_write(tx_write[CH]), .host_write_addr(tx_write_addr), .host_write_data(tx_write_data),
    .host_commit(tx_commit[CH]), .host_length(tx_length), .host_admit(tx_admit[CH]),
    .host_flushed(tx_flushed),
    .ev_rx_frame(), .ev_rx_fcs(), .ev_rx_runt(), .ev_rx_long(), .ev_rx_overflow(), .ev_rx_pause(),
    .ev_tx_frame(ev_tx_frame), .ev_tx_host(tx_sent), .ev_tx_underrun(), .ev_tx_pause(),
    .ev_rx_clock_lost(), .ev_rx_flushed(), .ev_tx_flushed(ev_tx_flushed)
  );

  integer core_cycle = 0;
  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // REGISTER BUS
  // The host block answers a read that no block acknowledges within 8 cycles
  // with zero, and so does this master.
  integer rack_cycles;

  task bus_write(input [15:0] address, input [31:0] value);
    begin
      @(posedge clk_core);
      bus_wr <= 1'b1;
      bus_addr <= address;
      bus_wdata <= value;
      @(posedge clk_core);
      bus_wr <= 1'b0;
      repeat (12) @(posedge clk_core);
    end
  endtask

  task bus_read(input [15:0] address, output [31:0] value);
    integer i;
    reg     seen;
    begin
      @(posedge clk_core);
      bus_rd <= 1'b1;
      bus_addr <= address;
      @(posedge clk_core);
      bus_rd <= 1'b0;
      value = 32'd0;
      seen = 1'b0;
      rack_cycles = 0;
      for (i = 1; i <= 8; i = i + 1) begin
        #1;
        if (!seen && bus_rack) begin
          value = bus_rdata;
          seen = 1'b1;
          rack_cycles = i;
        end
        check("read data is zero without an acknowledge", bus_rack || bus_rdata == 32'd0);
        @(posedge clk_core);
      end
      repeat (4) @(posedge clk_core);
    end
  endtask

  task read_reg(input [3:0] offset, output [31:0] value);
    bus_read(REGS + offset, value);
  endtask

  // Counters 4 to 10 of all four channels, each answered and zero
  integer counter_channel, counter_offset, counters_wrong;
  reg [31:0] counter_value;

  task check_counters_zero(input [639:0] name);
    begin
      counters_wrong = 0;
      for (counter_channel = 0; counter_channel < 4; counter_channel = counter_channel + 1)
        for (counter_offset = 4; counter_offset <= 10; counter_offset = counter_offset + 1) begin
          bus_read(16'h0200 + 16'h0010 * counter_channel + counter_offset, counter_value);
          if (rack_cycles != 2 || counter_value !== 32'd0)
            counters_wrong = counters_wrong + 1;
        end
      check(name, counters_wrong == 0);
    end
  endtask

  // RX STREAM SOURCE AND LANE SINK
  // Frames are queued as stream words. The source offers them with random
  // gaps and the sink takes them with random stalls. Every word that is not
  // part of an EAPOL frame must reach the lane in order.
  localparam SRC_MAX = 65536;
  reg  [17:0] source [0:SRC_MAX-1];
  reg  [17:0] expected [0:SRC_MAX-1];
  integer     source_count = 0;
  integer     source_next = 0;
  integer     expected_count = 0;
  integer     lane_next = 0;
  integer     lane_errors = 0;
  integer     source_gaps = 4;     // percent of cycles without a word
  integer     sink_stalls = 30;    // percent of cycles without ready
  integer     seed = 7;
  integer     end_cycle = 0;       // last END taken from the source

  always @(posedge clk_core) begin
    if (port_valid && port_ready) begin
      if (port_data[17:16] == `KD_CTL_END)
        end_cycle <= core_cycle;
      source_next = source_next + 1;
    end
    if (!port_valid || port_ready) begin
      if (source_next < source_count && ($unsigned($random(seed)) % 100) >= source_gaps) begin
        port_valid <= 1'b1;
        port_data <= source[source_next];
      end else
        port_valid <= 1'b0;
    end
    lane_ready <= ($unsigned($random(seed)) % 100) >= sink_stalls;
    if (lane_valid && lane_ready) begin
      if (lane_next >= expected_count || lane_data !== expected[lane_next]) begin
        lane_errors = lane_errors + 1;
        if (lane_errors < 5)
          $display("lane word %0d: %h, expected %h", lane_next, lane_data, expected[lane_next]);
      end
      lane_next = lane_next + 1;
    end
  end

  // Frame bytes are built here before they are queued
  reg [7:0] frame [0:2047];
  integer   frame_length;

  task build_frame(input [15:0] first, input [15:0] second, input [15:0] third, input integer types,
                   input integer length, input [7:0] fill);
    integer i;
    begin
      for (i = 0; i < 6; i = i + 1)
        frame[i] = 8'h01 + i;
      for (i = 6; i < 12; i = i + 1)
        frame[i] = 8'h20 + i;
      for (i = 12; i < length; i = i + 1)
        frame[i] = fill + i[7:0] * 8'd3;
      frame[12] = first[15:8];
      frame[13] = first[7:0];
      if (types > 1) begin
        frame[16] = second[15:8];
        frame[17] = second[7:0];
      end
      if (types > 2) begin
        frame[20] = third[15:8];
        frame[21] = third[7:0];
      end
      frame_length = length;
    end
  endtask

  // Queue frame[] with its END status, to the lane or not
  task queue_frame(input [3:0] status, input to_lane);
    integer i;
    reg [17:0] word;
    begin
      for (i = -1; i <= (frame_length + 1) / 2; i = i + 1) begin
        if (i < 0)
          word = {`KD_CTL_HEAD, 16'd0};
        else if (i == (frame_length + 1) / 2)
          word = {`KD_CTL_END, status, frame_length[11:0]};
        else if (2 * i + 1 < frame_length)
          word = {`KD_CTL_DATA2, frame[2 * i], frame[2 * i + 1]};
        else
          word = {`KD_CTL_DATA1, frame[2 * i], 8'h00};
        source[source_count] = word;
        source_count = source_count + 1;
        if (to_lane) begin
          expected[expected_count] = word;
          expected_count = expected_count + 1;
        end
      end
    end
  endtask

  task drain;
    begin
      while (source_next < source_count || lane_next < expected_count || port_valid)
        @(posedge clk_core);
      repeat (20) @(posedge clk_core);
    end
  endtask

  localparam [3:0] GOOD = 4'b1000, FCS_BAD = 4'b1100, CUT = 4'b0001;

  // Reads the waiting frame back and compares it with frame[]
  task check_stored(input [639:0] name);
    reg [31:0] value;
    integer i;
    integer wrong;
    begin
      read_reg(RX_STAT, value);
      check({name, ": waiting with its length"}, value === {5'd0, frame_length[10:0], 15'd0, 1'b1});
      wrong = 0;
      for (i = 0; i < (frame_length + 3) / 4; i = i + 1) begin
        bus_read(RX_BUF + i, value);
        if (value[31:24] !== frame[4 * i] ||
            (4 * i + 1 < frame_length && value[23:16] !== frame[4 * i + 1]) ||
            (4 * i + 2 < frame_length && value[15:8] !== frame[4 * i + 2]) ||
            (4 * i + 3 < frame_length && value[7:0] !== frame[4 * i + 3]))
          wrong = wrong + 1;
      end
      check({name, ": buffer holds the frame"}, wrong == 0);
      check({name, ": buffer read answered in 6 cycles"}, rack_cycles == 6);
    end
  endtask

  // WAITING BIT TIMING
  integer waiting_delay = 0;
  reg     waiting_seen = 1'b0;

  always @(posedge clk_core) begin
    waiting_seen <= rx_waiting;
    if (rx_waiting && !waiting_seen)
      waiting_delay <= core_cycle - end_cycle;
  end

  // TX FIFO SOURCE
  // Egress frames of the lane, without HEAD, carrying their number in bytes
  // 12 and 13 so the MAC TX output can be matched.
  integer fifo_queued = 0;

  task fifo_frame(input integer length, input integer number);
    integer i;
    reg [7:0] a, b;
    begin
      for (i = 0; i < (length + 1) / 2; i = i + 1) begin
        a = (i == 6) ? 8'hF0 : (i < 6) ? 8'h11 : number[7:0] + i[7:0];
        b = (i == 6) ? number[7:0] : (i < 6) ? 8'h22 : number[7:0] ^ i[7:0];
        @(posedge clk_core);
        fifo_valid <= 1'b1;
        fifo_ctl <= (2 * i + 1 < length) ? `KD_CTL_DATA2 : `KD_CTL_DATA1;
        fifo_word <= {a, b};
      end
      @(posedge clk_core);
      fifo_ctl <= `KD_CTL_END;
      fifo_word <= {4'b1000, length[11:0]};
      @(posedge clk_core);
      fifo_valid <= 1'b0;
      fifo_queued = fifo_queued + 1;
    end
  endtask

  // MAC TX OUTPUT
  // Frames are taken from the MAC TX outputs, checked for preamble and FCS,
  // and sorted into host frames (EtherType 0x888E behind SA) and FIFO frames.
  function [31:0] crc_byte;
    input [31:0] crc;
    input [7:0]  value;
    integer i;
    begin
      crc_byte = crc;
      for (i = 0; i < 8; i = i + 1)
        crc_byte = (crc_byte >> 1) ^ ((crc_byte[0] ^ value[i]) ? 32'hEDB88320 : 32'd0);
    end
  endfunction

  reg [7:0] wire_bytes [0:4095];
  reg [7:0] host_sent_bytes [0:2047];
  integer   wire_count = 0;
  integer   host_sent_length = 0;
  integer   host_frames_seen = 0;
  integer   fifo_frames_seen = 0;
  integer   fifo_since_commit = 0;
  integer   fifo_before_host = 0;
  integer   bad_wire_frames = 0;
  integer   cut_frames = 0;
  reg       tx_en_seen = 1'b0;

  always @(posedge clk_tx) begin : wire_monitor
    integer i;
    reg [31:0] crc;
    tx_en_seen <= port.tx_en;
    if (port.tx_en) begin
      wire_bytes[wire_count] = port.tx_byte;
      wire_count = wire_count + 1;
      if (port.tx_er)
        cut_frames = cut_frames + 1;
    end else if (tx_en_seen) begin
      crc = 32'hFFFFFFFF;
      for (i = 8; i < wire_count - 4; i = i + 1)
        crc = crc_byte(crc, wire_bytes[i]);
      crc = ~crc;
      if (wire_bytes[7] !== 8'hD5 || wire_count < 72 ||
          {wire_bytes[wire_count - 1], wire_bytes[wire_count - 2], wire_bytes[wire_count - 3],
           wire_bytes[wire_count - 4]} !== crc)
        bad_wire_frames = bad_wire_frames + 1;
      else if (wire_bytes[20] == 8'h88 && wire_bytes[21] == 8'h8E || wire_bytes[20] == 8'h81 ||
               wire_bytes[20] == 8'h88 && wire_bytes[21] == 8'hA8) begin
        host_frames_seen = host_frames_seen + 1;
        fifo_before_host = fifo_since_commit;
        host_sent_length = wire_count - 12;
        for (i = 8; i < wire_count - 4; i = i + 1)
          host_sent_bytes[i - 8] = wire_bytes[i];
      end else begin
        fifo_frames_seen = fifo_frames_seen + 1;
        fifo_since_commit = fifo_since_commit + 1;
      end
      wire_count = 0;
    end
  end

  integer tx_frame_events = 0;
  integer tx_flushed_events = 0;
  always @(posedge clk_core) begin
    tx_frame_events = tx_frame_events + ev_tx_frame;
    tx_flushed_events = tx_flushed_events + ev_tx_flushed;
  end

  // Writes frame[] into HOST_TX_BUF
  task write_tx_buffer;
    integer i;
    begin
      for (i = 0; i < (frame_length + 3) / 4; i = i + 1)
        bus_write(TX_BUF + i, {frame[4 * i], frame[4 * i + 1], frame[4 * i + 2], frame[4 * i + 3]});
    end
  endtask

  task wait_idle_tx(input integer limit_us);
    reg [31:0] value;
    integer waited;
    begin
      waited = 0;
      read_reg(TX_STAT, value);
      while (value[0] && waited < limit_us) begin
        #1000;
        waited = waited + 1;
        read_reg(TX_STAT, value);
      end
    end
  endtask

  function sent_matches;
    input integer length;
    integer i;
    begin
      sent_matches = host_sent_length == ((length < 60) ? 60 : length);
      for (i = 0; i < host_sent_length; i = i + 1)
        if (host_sent_bytes[i] !== ((i < length) ? frame[i] : 8'h00))
          sent_matches = 1'b0;
    end
  endfunction

  // SEQUENCE
  reg [31:0] value;
  integer    started;
  integer    bad_expected = 0;
  integer    i;

  // Sends a 400-byte host frame and resets the core or the WAN TX 100 byte
  // times into it
  task cut_on_wire(input core, input [7:0] fill);
    begin
      build_frame(`KD_ETYPE_EAPOL, 0, 0, 1, 400, fill);
      write_tx_buffer;
      bus_write(REGS + TX_CTRL, 400);
      wait (port.tx_en);
      repeat (100) @(posedge clk_tx);
      bad_expected = bad_expected + 1;
      if (core) begin
        rst <= 1'b1;
        repeat (40) @(posedge clk_core);
        rst <= 1'b0;
      end else begin
        tx_rst <= 1'b1;
        repeat (20) @(posedge clk_tx);
        tx_rst <= 1'b0;
      end
    end
  endtask

  initial begin
    for (i = 0; i < 2048; i = i + 1)
      frame[i] = 8'h00;
    repeat (40) @(posedge clk_core);
    rst <= 1'b0;
    repeat (5) @(posedge clk_tx);
    tx_rst <= 1'b0;
    repeat (60) @(posedge clk_core);

    // RESET STATE
    read_reg(TX_STAT, value);
    check("reset: HOST_TX_STAT zero", value === 32'd0);
    check("reset: register read answered in 2 cycles", rack_cycles == 2);
    read_reg(RX_STAT, value);
    check("reset: HOST_RX_STAT zero", value === 32'd0);
    for (i = 4; i <= 10; i = i + 1) begin
      read_reg(i[3:0], value);
      check("reset: counter zero", value === 32'd0);
    end
    bus_read(16'h0200 + 16'h0010 * (CH - 1) + 4, value);
    check("another channel's counter reads zero", rack_cycles == 2 && value === 32'd0);
    check_counters_zero("reset: all 28 counters zero");
    bus_read(REGS + 4'hB, value);
    check("offset 0xB is not answered", rack_cycles == 0);
    bus_read(16'h0240, value);
    check("0x0240 is not answered", rack_cycles == 0);
    bus_read(RX_BUF + 500, value);
    check("HOST_RX_BUF word 500 is not answered", rack_cycles == 0);
    bus_read(TX_BUF, value);
    check("HOST_TX_BUF is not read", rack_cycles == 0);

    // LANE FRAMES PASS UNCHANGED
    // Every tag sequence that is not one of the four allowed ones, and 0x888E
    // behind an S-tag while the bit is clear, goes to the lane.
    build_frame(`KD_ETYPE_MACSEC, 0, 0, 1, 80, 8'h10);
    queue_frame(GOOD, 1);
    build_frame(16'h0800, 0, 0, 1, 64, 8'h11);
    queue_frame(GOOD, 1);
    build_frame(`KD_ETYPE_STAG, `KD_ETYPE_EAPOL, 0, 2, 90, 8'h12);
    queue_frame(GOOD, 1);
    build_frame(`KD_ETYPE_STAG, `KD_ETYPE_VLAN, `KD_ETYPE_EAPOL, 3, 90, 8'h13);
    queue_frame(GOOD, 1);
    build_frame(`KD_ETYPE_VLAN, `KD_ETYPE_STAG, 16'h0000, 2, 70, 8'h14);
    frame[20] = 8'h88; frame[21] = 8'h8E;
    queue_frame(GOOD, 1);
    build_frame(`KD_ETYPE_VLAN, `KD_ETYPE_VLAN, `KD_ETYPE_EAPOL, 3, 70, 8'h15);
    queue_frame(GOOD, 1);
    build_frame(16'h9100, `KD_ETYPE_EAPOL, 0, 2, 70, 8'h16);
    queue_frame(GOOD, 1);
    build_frame(`KD_ETYPE_VLAN, `KD_ETYPE_MACSEC, 0, 2, 1518, 8'h17);
    queue_frame(FCS_BAD, 1);
    // an END before the type position
    build_frame(`KD_ETYPE_EAPOL, 0, 0, 1, 9, 8'h18);
    queue_frame(CUT, 1);
    // one byte where the EtherType should be
    build_frame(`KD_ETYPE_EAPOL, 0, 0, 1, 13, 8'h19);
    queue_frame(CUT, 1);
    drain;
    check("lane frames: every word reaches the lane in order", lane_errors == 0 && lane_next == expected_count);
    read_reg(RX_STAT, value);
    check("lane frames: nothing stored", value === 32'd0);
    read_reg(RX_FULL, value);
    check("lane frames: nothing dropped", value === 32'd0);

    // EAPOL FRAMES, EACH ALLOWED TAG SEQUENCE
    build_frame(`KD_ETYPE_EAPOL, 0, 0, 1, 60, 8'h20);
    queue_frame(GOOD, 0);
    drain;
    check_stored("no tags");
    check("no tags: waiting within 4 cycles of the END leaving the FIFO", waiting_delay <= 4);
    check("no tags: interrupt level", rx_waiting === 1'b1);
    bus_write(REGS + RX_CTRL, 32'h1);
    read_reg(RX_STAT, value);
    check("release clears waiting", value[0] === 1'b0);

    build_frame(`KD_ETYPE_VLAN, `KD_ETYPE_EAPOL, 0, 2, 171, 8'h21);
    queue_frame(GOOD, 0);
    drain;
    check_stored("C-tag");
    bus_write(REGS + RX_CTRL, 32'h1);

    stag = 1'b1;
    repeat (4) @(posedge clk_core);
    build_frame(`KD_ETYPE_STAG, `KD_ETYPE_EAPOL, 0, 2, 99, 8'h22);
    queue_frame(GOOD, 0);
    drain;
    check_stored("S-tag");
    bus_write(REGS + RX_CTRL, 32'h1);

    build_frame(`KD_ETYPE_STAG, `KD_ETYPE_VLAN, `KD_ETYPE_EAPOL, 3, 1996, 8'h23);
    queue_frame(GOOD, 0);
    drain;
    check_stored("S-tag and C-tag, 2,000 bytes with FCS");
    check("2,000 bytes: waiting within 4 cycles of the END leaving the FIFO", waiting_delay <= 4);
    bus_write(REGS + RX_CTRL, 32'h1);

    // With the bit set an S-tag alone before a MACsec frame still goes to the lane
    build_frame(`KD_ETYPE_STAG, `KD_ETYPE_MACSEC, 0, 2, 120, 8'h24);
    queue_frame(GOOD, 1);
    stag = 1'b0;
    drain;
    check("tagged lane frame passes", lane_errors == 0 && lane_next == expected_count);

    // DROPS
    build_frame(`KD_ETYPE_EAPOL, 0, 0, 1, 200, 8'h30);
    queue_frame(FCS_BAD, 0);
    build_frame(`KD_ETYPE_EAPOL, 0, 0, 1, 300, 8'h31);
    queue_frame(4'b0001, 0);
    build_frame(`KD_ETYPE_EAPOL, 0, 0, 1, 1997, 8'h32);
    queue_frame(GOOD, 0);
    build_frame(`KD_ETYPE_EAPOL, 0, 0, 1, 2028, 8'h33);
    queue_frame(4'b0010, 0);
    drain;
    read_reg(RX_ERRORS, value);
    check("END not good counts as HostRxErrors", value === 32'd3);
    read_reg(RX_TOO_LONG, value);
    check("2,001 bytes with FCS counts as HostRxTooLong", value === 32'd1);
    read_reg(RX_STAT, value);
    check("dropped frames leave the buffer empty", value[0] === 1'b0);

    // A waiting frame keeps the buffer, and its content, until the release.
    // Lane frames pass meanwhile.
    build_frame(`KD_ETYPE_EAPOL, 0, 0, 1, 64, 8'h40);
    queue_frame(GOOD, 0);
    drain;
    build_frame(`KD_ETYPE_EAPOL, 0, 0, 1, 64, 8'h41);
    queue_frame(GOOD, 0);
    build_frame(`KD_ETYPE_MACSEC, 0, 0, 1, 64, 8'h42);
    queue_frame(GOOD, 1);
    build_frame(`KD_ETYPE_EAPOL, 0, 0, 1, 100, 8'h43);
    queue_frame(FCS_BAD, 0);
    drain;
    read_reg(RX_FULL, value);
    check("frames behind a waiting frame count as HostRxFull, an error frame too", value === 32'd2);
    read_reg(RX_ERRORS, value);
    check("a full drop is not an error", value === 32'd3);
    build_frame(`KD_ETYPE_EAPOL, 0, 0, 1, 64, 8'h40);
    check_stored("waiting frame kept");
    bus_write(REGS + RX_CTRL, 32'h1);
    bus_write(REGS + RX_CTRL, 32'h1);
    read_reg(RX_FRAMES, value);
    check("HostRxFrames", value === 32'd5);

    // Back to back EAPOL frames at full rate, released as they come
    source_gaps = 0;
    sink_stalls = 0;
    build_frame(`KD_ETYPE_MACSEC, 0, 0, 1, 64, 8'h50);
    for (i = 0; i < 6; i = i + 1)
      queue_frame(GOOD, 1);
    drain;
    check("full rate lane frames", lane_errors == 0 && lane_next == expected_count);
    source_gaps = 4;
    sink_stalls = 30;

    // HOST TX: REFUSED COMMITS
    started = core_cycle;
    build_frame(`KD_ETYPE_EAPOL, 0, 0, 1, 64, 8'h60);
    write_tx_buffer;
    bus_write(REGS + TX_CTRL, 13);
    read_reg(TX_STAT, value);
    check("length 13 refused (3)", value === {28'd0, 3'd3, 1'b0});
    bus_write(REGS + TX_CTRL, 513);
    read_reg(TX_STAT, value);
    check("length 513 refused (3)", value === {28'd0, 3'd3, 1'b0});
    build_frame(`KD_ETYPE_VLAN, `KD_ETYPE_EAPOL, 0, 2, 64, 8'h61);
    write_tx_buffer;
    bus_write(REGS + TX_CTRL, 17);
    read_reg(TX_STAT, value);
    check("frame ending inside the EtherType behind a C-tag refused (3)", value === {28'd0, 3'd3, 1'b0});
    build_frame(16'h0800, 0, 0, 1, 64, 8'h62);
    write_tx_buffer;
    bus_write(REGS + TX_CTRL, 64);
    read_reg(TX_STAT, value);
    check("EtherType 0x0800 refused (2)", value === {28'd0, 3'd2, 1'b0});
    build_frame(`KD_ETYPE_STAG, `KD_ETYPE_EAPOL, 0, 2, 64, 8'h63);
    write_tx_buffer;
    bus_write(REGS + TX_CTRL, 64);
    read_reg(TX_STAT, value);
    check("S-tag with the bit clear refused (2)", value === {28'd0, 3'd2, 1'b0});
    build_frame(`KD_ETYPE_VLAN, `KD_ETYPE_VLAN, `KD_ETYPE_EAPOL, 3, 64, 8'h64);
    write_tx_buffer;
    bus_write(REGS + TX_CTRL, 64);
    read_reg(TX_STAT, value);
    check("two C-tags refused (2)", value === {28'd0, 3'd2, 1'b0});

    // A counter lags its event by up to 64 cycles, and the last refusal is
    // only a status read old.
    repeat (64) @(posedge clk_core);
    read_reg(TX_REFUSED, value);
    check("HostTxRefused", value === 32'd6);
    check("nothing sent for refused commits", host_frames_seen == 0 && bad_wire_frames == 0);

    // HOST TX: SENT FRAMES
    // A short frame is padded, a long one with two tags goes as written.
    build_frame(`KD_ETYPE_EAPOL, 0, 0, 1, 14, 8'h70);
    write_tx_buffer;
    bus_write(REGS + TX_CTRL, 14);
    check("accepted commit puts its frame in B", backlog_bytes == 10'd84);
    wait_idle_tx(50);
    read_reg(TX_STAT, value);
    check("14-byte frame sent (1)", value === {28'd0, 3'd1, 1'b0});
    check("14-byte frame on the wire, padded", host_frames_seen == 1 && sent_matches(14));
    check("B term cleared", backlog_bytes == 10'd0);

    stag = 1'b1;
    build_frame(`KD_ETYPE_STAG, `KD_ETYPE_VLAN, `KD_ETYPE_EAPOL, 3, 512, 8'h71);
    write_tx_buffer;
    bus_write(REGS + TX_CTRL, 512);
    read_reg(TX_STAT, value);
    check("busy after the commit", value[0] === 1'b1);
    // ignored while busy
    bus_write(TX_BUF + 20, 32'hDEADBEEF);
    bus_write(REGS + TX_CTRL, 13);
    wait_idle_tx(50);
    read_reg(TX_STAT, value);
    check("512-byte frame sent (1)", value === {28'd0, 3'd1, 1'b0});
    check("512-byte frame on the wire, writes while busy ignored", host_frames_seen == 2 && sent_matches(512));
    read_reg(TX_REFUSED, value);
    check("commit while busy ignored", value === 32'd6);
    stag = 1'b0;

    build_frame(`KD_ETYPE_VLAN, `KD_ETYPE_EAPOL, 0, 2, 77, 8'h72);
    write_tx_buffer;
    bus_write(REGS + TX_CTRL, 77);
    wait_idle_tx(50);
    check("odd length frame on the wire", host_frames_seen == 3 && sent_matches(77));
    read_reg(TX_FRAMES, value);
    check("HostTxFrames", value === 32'd3);
    check("TxFrames does not count host frames", tx_frame_events == 0);

    // HOST FRAMES BETWEEN FIFO FRAMES
    // While egress frames are ahead of it the host frame waits and FIFO
    // frames leave. Once none is ahead it takes the next frame boundary.
    host_clear = 1'b0;
    build_frame(`KD_ETYPE_EAPOL, 0, 0, 1, 100, 8'h80);
    write_tx_buffer;
    bus_write(REGS + TX_CTRL, 100);
    for (i = 0; i < 6; i = i + 1)
      fifo_frame(300, i);
    repeat (2000) @(posedge clk_core);
    check("host frame waits while frames are ahead", host_frames_seen == 3 && fifo_frames_seen == 6);
    fork
      for (i = 6; i < 16; i = i + 1)
        fifo_frame(300, i);
      begin
        repeat (100) @(posedge clk_core);
        fifo_since_commit = 0;
        host_clear = 1'b1;
      end
    join
    wait_idle_tx(100);
    check("host frame goes at the next boundary once none is ahead",
          host_frames_seen == 4 && sent_matches(100) && fifo_before_host <= 2);
    repeat (3000) @(posedge clk_core);
    check("every FIFO frame sent, none cut", fifo_frames_seen == 16 && bad_wire_frames == 0 && cut_frames == 0);
    check("TxFrames counts the FIFO frames only", tx_frame_events == 16);
    check("TxFlushed untouched", tx_flushed_events == 0);

    // The wait ends after 2^15 core cycles
    host_clear = 1'b0;
    build_frame(`KD_ETYPE_EAPOL, 0, 0, 1, 64, 8'h81);
    write_tx_buffer;
    started = core_cycle;
    bus_write(REGS + TX_CTRL, 64);
    while (host_frames_seen == 4 && core_cycle - started < 40000)
      @(posedge clk_core);
    check("host frame sent after waiting 2^15 cycles",
          host_frames_seen == 5 && core_cycle - started > 32768 && core_cycle - started < 33000 && sent_matches(64));
    host_clear = 1'b1;
    wait_idle_tx(10);

    // TX RESET
    // A waiting frame is discarded as result 4. A commit during the reset is
    // sent after it.
    host_clear = 1'b0;
    build_frame(`KD_ETYPE_EAPOL, 0, 0, 1, 64, 8'h90);
    write_tx_buffer;
    bus_write(REGS + TX_CTRL, 64);
    repeat (100) @(posedge clk_core);
    @(posedge clk_tx) tx_rst <= 1'b1;
    repeat (200) @(posedge clk_core);
    read_reg(TX_STAT, value);
    check("tx reset discards the frame (4)", value === {28'd0, 3'd4, 1'b0});
    read_reg(TX_FLUSHED, value);
    check("HostTxFlushed", value === 32'd1);
    check("TxFlushed does not count a host frame", tx_flushed_events == 0);
    host_clear = 1'b1;
    build_frame(`KD_ETYPE_EAPOL, 0, 0, 1, 90, 8'h91);
    write_tx_buffer;
    bus_write(REGS + TX_CTRL, 90);
    repeat (100) @(posedge clk_core);
    @(posedge clk_tx) tx_rst <= 1'b0;
    wait_idle_tx(50);
    read_reg(TX_STAT, value);
    check("commit during the tx reset sent after it (1)", value === {28'd0, 3'd1, 1'b0});
    check("that frame on the wire", host_frames_seen == 6 && sent_matches(90));

    // A tx reset in the middle of a host frame cuts it on the wire
    cut_on_wire(1'b0, 8'h92);
    repeat (200) @(posedge clk_core);
    read_reg(TX_STAT, value);
    check("tx reset inside the frame (4)", value === {28'd0, 3'd4, 1'b0});
    read_reg(TX_FLUSHED, value);
    check("HostTxFlushed counts it", value === 32'd2);
    check("not counted as sent", host_frames_seen == 6);

    // CORE RESET
    // A waiting host frame is lost, a stored frame and the counters too.
    build_frame(`KD_ETYPE_EAPOL, 0, 0, 1, 64, 8'hA0);
    queue_frame(GOOD, 0);
    drain;
    host_clear = 1'b0;
    build_frame(`KD_ETYPE_EAPOL, 0, 0, 1, 64, 8'hA1);
    write_tx_buffer;
    bus_write(REGS + TX_CTRL, 64);
    repeat (50) @(posedge clk_core);
    rst <= 1'b1;
    repeat (40) @(posedge clk_core);
    rst <= 1'b0;
    host_clear = 1'b1;
    repeat (3000) @(posedge clk_core);
    check("core reset: the waiting host frame is not sent", host_frames_seen == 6);
    read_reg(TX_STAT, value);
    check("core reset: HOST_TX_STAT zero", value === 32'd0);
    read_reg(RX_STAT, value);
    check("core reset: buffer empty", value === 32'd0);
    read_reg(TX_FRAMES, value);
    check("core reset: counters zero", value === 32'd0);
    check_counters_zero("core reset: all 28 counters zero");
    check("core reset: interrupt level low", rx_waiting === 1'b0);

    // A core reset inside a host frame on the wire cuts it
    started = cut_frames;
    cut_on_wire(1'b1, 8'hA4);
    repeat (3000) @(posedge clk_core);
    check("core reset inside a host frame cuts it on the wire",
          host_frames_seen == 6 && bad_wire_frames == bad_expected && cut_frames == started + 1);
    read_reg(TX_STAT, value);
    check("core reset inside a host frame: HOST_TX_STAT zero", value === 32'd0);

    // and the path works after it
    build_frame(`KD_ETYPE_EAPOL, 0, 0, 1, 64, 8'hA2);
    write_tx_buffer;
    bus_write(REGS + TX_CTRL, 64);
    wait_idle_tx(50);
    check("sent after the core reset", host_frames_seen == 7 && sent_matches(64));
    build_frame(`KD_ETYPE_EAPOL, 0, 0, 1, 80, 8'hA3);
    queue_frame(GOOD, 0);
    drain;
    check_stored("stored after the core reset");

    check("no bad frame on the wire but the one cut", bad_wire_frames == bad_expected);
    check("lane saw every lane word", lane_errors == 0 && lane_next == expected_count);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("FAIL timeout, %0d host frames and %0d FIFO frames seen", host_frames_seen, fifo_frames_seen);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
