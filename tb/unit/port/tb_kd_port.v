// Unit testbench of kd_port: RGMII loops through both FIFOs on drifting clocks.
`timescale 1ps/1fs
`include "kd_defs.vh"

module tb_kd_port;

`ifdef CLIENT_PORT
  localparam CLIENT    = 1;
  localparam RX_AW     = 12;
  localparam TX_AW     = 12;
  localparam MAX_BYTES = `KD_CLIENT_MAX;
`else
  localparam CLIENT    = 0;
  localparam RX_AW     = 10;
  localparam TX_AW     = 10;
  localparam MAX_BYTES = `KD_WAN_MAX;
`endif

  localparam RX_DEPTH = 1 << RX_AW;
  localparam TX_DEPTH = 1 << TX_AW;
  localparam STABLE   = 2000;

  // CLOCKS
  // RX runs 100 ppm fast, TX 100 ppm slow, the core at 93.75 MHz
  reg rxc = 1'b0;
  reg clk_tx = 1'b0;
  reg clk_core = 1'b0;
  reg rxc_run = 1'b1;

  always begin
    #3999.6;
    rxc = rxc_run ? ~rxc : 1'b0;
  end

  always #4000.4 clk_tx = ~clk_tx;
  always #5333.333 clk_core = ~clk_core;

  // RESETS
  reg tx_rst = 1'b1;
  reg core_rst = 1'b1;
  reg port_enable = 1'b1;
  wire rx_arst;
  wire present;

  kd_clk_monitor #(.LOST_CYCLES(64), .GAP_CYCLES(16), .STABLE_CYCLES(STABLE)) monitor (
    .clk_core(clk_core), .core_rst(core_rst), .enable(port_enable), .rxc(rxc),
    .present(present), .rx_arst(rx_arst)
  );

  // DUT
  reg  [3:0]  rxd_pin = 4'd0;
  reg         rx_ctl_pin = 1'b0;
  wire        txc_pin;
  wire        tx_ctl_pin;
  wire [3:0]  txd_pin;
  wire        rxc_out;

  wire        rx_valid;
  wire [15:0] rx_data;
  wire [1:0]  rx_ctl;
  reg         rx_ready = 1'b0;
  wire [RX_AW:0] rx_words;
  wire [7:0]  rx_frames;

  reg         tx_valid = 1'b0;
  reg  [15:0] tx_data = 16'd0;
  reg  [1:0]  tx_ctl = 2'd0;
  wire        tx_ready;
  reg         tx_commit = 1'b0;
  reg         tx_drop = 1'b0;
  wire        tx_ok;
  wire [TX_AW:0] tx_words;

  reg         pause_req = 1'b0;
  reg  [15:0] pause_quanta = 16'd0;
  wire        pause_busy;
  reg  [47:0] mac_addr = 48'h02_4B_44_00_00_07;

  wire ev_rx_frame, ev_rx_fcs, ev_rx_runt, ev_rx_long, ev_rx_overflow, ev_rx_pause;
  wire ev_tx_frame, ev_tx_underrun, ev_tx_pause;
  wire ev_rx_clock_lost, ev_rx_flushed, ev_tx_flushed;

  kd_port #(
    .CLIENT(CLIENT), .RX_AW(RX_AW), .TX_AW(TX_AW), .MAX_BYTES(MAX_BYTES), .TX_START_WORDS(16)
  ) dut (
    .rgmii_rxc(rxc), .rgmii_rx_ctl(rx_ctl_pin), .rgmii_rxd(rxd_pin),
    .rgmii_txc(txc_pin), .rgmii_tx_ctl(tx_ctl_pin), .rgmii_txd(txd_pin), .rxc_out(rxc_out),
    .clk_tx(clk_tx), .clk_core(clk_core), .tx_rst(tx_rst), .rx_rst(rx_arst), .core_rst(core_rst),
    .rx_valid(rx_valid), .rx_data(rx_data), .rx_ctl(rx_ctl), .rx_ready(rx_ready),
    .rx_words(rx_words), .rx_frames(rx_frames),
    .tx_valid(tx_valid), .tx_data(tx_data), .tx_ctl(tx_ctl), .tx_ready(tx_ready),
    .tx_commit(tx_commit), .tx_drop(tx_drop), .tx_ok(tx_ok), .tx_words(tx_words),
    .tx_released(), .tx_published(), .tx_publish_hold(1'b0),
    .pause_req(pause_req), .pause_quanta(pause_quanta), .pause_busy(pause_busy), .mac_addr(mac_addr),
    .host_write(1'b0), .host_write_addr(8'd0), .host_write_data(16'd0), .host_commit(1'b0),
    .host_length(10'd0), .host_admit(1'b0), .host_flushed(),
    .ev_rx_frame(ev_rx_frame), .ev_rx_fcs(ev_rx_fcs), .ev_rx_runt(ev_rx_runt),
    .ev_rx_long(ev_rx_long), .ev_rx_overflow(ev_rx_overflow), .ev_rx_pause(ev_rx_pause),
    .ev_tx_frame(ev_tx_frame), .ev_tx_host(), .ev_tx_underrun(ev_tx_underrun), .ev_tx_pause(ev_tx_pause),
    .ev_rx_clock_lost(ev_rx_clock_lost), .ev_rx_flushed(ev_rx_flushed), .ev_tx_flushed(ev_tx_flushed)
  );

  // CHECK BOOKKEEPING
  integer passed = 0;
  integer failed = 0;

  task check;
    input       condition;
    input [8*64-1:0] name;
    begin
      if (condition)
        passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("FAIL %0t ns: %0s", $time / 1000, name);
      end
    end
  endtask

  // REGISTERED DECODES
  // The MAC TX state decodes behind its ready, its byte count flags and the
  // TX FIFO output valid are registered from next values. Every clk_tx cycle
  // after the first reset they must equal the decodes of the current state
  // that they replace, and the ready must equal its former expression.
  integer decode_cycles = 0;
  integer decode_mismatches = 0;
  reg     tx_reset_seen = 1'b0;

  wire tx_idle_free = dut.mac_tx.state == dut.mac_tx.S_IDLE && !dut.mac_tx.pause_valid;
  wire tx_need_word = dut.mac_tx.state == dut.mac_tx.S_PAYLOAD && !dut.mac_tx.two_left;
  wire tx_want_start = tx_idle_free && !dut.mac_tx.skip && dut.mac_tx.hold_zero &&
                       (dut.mac_tx.rd_commit || !CLIENT);
  wire tx_want_discard = (dut.mac_tx.skip && dut.mac_tx.state != dut.mac_tx.S_PAYLOAD) ||
                         (CLIENT && tx_idle_free && !dut.mac_tx.skip && !dut.mac_tx.rd_commit);
  wire tx_buffer_valid = !dut.tx_fifo.rd_hold && dut.tx_fifo.count != 3'd0 &&
                         !(CLIENT && dut.tx_fifo.end_taken);

  // The client TX FIFO keeps its next read pointer and the even commit RAM's
  // address as counters of their own.
  wire fifo_counters_agree = dut.tx_fifo.read_plus === dut.tx_fifo.read_ptr + 1'b1
`ifdef CLIENT_PORT
                             && dut.tx_fifo.verdict.even_addr === (dut.tx_fifo.frames_read + 8'd1) >> 1
`endif
                             ;

  always @(posedge clk_tx) begin
    // The commit bit reads X until its LUT RAM entry is first written
    if (tx_reset_seen && ^{tx_want_start, tx_want_discard, tx_buffer_valid} !== 1'bx) begin
      decode_cycles = decode_cycles + 1;
      if (dut.mac_tx.want_start !== tx_want_start || dut.mac_tx.want_discard !== tx_want_discard ||
          dut.mac_tx.rd_ready !== (tx_need_word || tx_want_start || tx_want_discard) ||
          dut.mac_tx.word_due !== tx_need_word ||
          dut.mac_tx.idle !== (dut.mac_tx.state == dut.mac_tx.S_IDLE) ||
          dut.mac_tx.idle_open !== (dut.mac_tx.state == dut.mac_tx.S_IDLE && dut.mac_tx.hold_zero) ||
          dut.mac_tx.hold_one !== (dut.mac_tx.hold == 22'd1) ||
          dut.mac_tx.idle_take !== (dut.mac_tx.state == dut.mac_tx.S_IDLE &&
                                    (dut.mac_tx.hold_zero || (CLIENT && !dut.mac_tx.rd_commit))) ||
          dut.tx_fifo.buffer_valid !== tx_buffer_valid || !fifo_counters_agree ||
          dut.mac_tx.pad_needed !== (dut.mac_tx.bytes_next < dut.mac_tx.MIN_PAYLOAD) ||
          dut.mac_tx.pad_filled !== (dut.mac_tx.bytes_next == dut.mac_tx.MIN_PAYLOAD) ||
          dut.mac_tx.pause_last !== (dut.mac_tx.bytes == 12'd17)) begin
        if (decode_mismatches < 5)
          $display("FAIL %0t ns: tx registered decodes differ from the state", $time / 1000);
        decode_mismatches = decode_mismatches + 1;
      end
    end
    if (tx_rst)
      tx_reset_seen <= 1'b1;
  end

  // REFERENCE CRC AND FRAME CONTENT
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

  function [7:0] content;
    input integer seed;
    input integer index;
    begin
      if (index == 0)
        content = 8'h02;              // unicast DA, never the PAUSE address
      else
        content = (seed * 37 + index * 11 + (index >> 7) * 5) & 8'hFF;
    end
  endfunction

  reg [7:0] frame [0:4095];           // frame under construction, no FCS
  integer   frame_len;

  task build_frame;
    input integer length;
    input integer seed;
    integer i;
    begin
      frame_len = length;
      for (i = 0; i < length; i = i + 1)
        frame[i] = content(seed, i);
    end
  endtask

  task build_pause;
    input [47:0] source;
    input [15:0] quanta;
    integer i;
    begin
      frame_len = 60;
      for (i = 0; i < 60; i = i + 1)
        frame[i] = 8'h00;
      {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} = 48'h0180C2000001;
      {frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} = source;
      {frame[12], frame[13], frame[14], frame[15]} = 32'h88080001;
      {frame[16], frame[17]} = quanta;
    end
  endtask

  // RGMII RX DRIVER
  // Entries are {mark, dv, er, byte}. Data changes on the edge opposite to the
  // one that samples it, as from a PHY in RGMII-ID mode.
  localparam LINE = 262144;
  reg [10:0] line [0:LINE-1];
  integer    line_head = 0;
  integer    line_tail = 0;
  reg [10:0] line_now = 11'd0;
  realtime   mark_time = 0;

  always @(negedge rxc) begin
    if (line_head != line_tail) begin
      line_now  = line[line_head % LINE];
      line_head = line_head + 1;
      if (line_now[10])
        mark_time = $realtime;
    end else
      line_now = 11'd0;
    rxd_pin    <= line_now[3:0];
    rx_ctl_pin <= line_now[9];
  end

  always @(posedge rxc) begin
    rxd_pin    <= line_now[7:4];
    rx_ctl_pin <= line_now[9] ^ line_now[8];
  end

  task line_push;
    input [10:0] entry;
    begin
      if (line_tail - line_head >= LINE)
        check(1'b0, "testbench: RX line queue overflow");
      line[line_tail % LINE] = entry;
      line_tail = line_tail + 1;
    end
  endtask

  // Send frame[] with preamble, FCS and a 12-byte gap. fcs_mode 1 corrupts the
  // FCS, error_at >= 0 raises RX_ER on that byte.
  integer rx_preamble = 7;
  integer rx_gap = 12;

  task rx_send;
    input integer fcs_mode;
    input integer error_at;
    input integer mark_end;
    integer i;
    reg [31:0] crc;
    begin
      for (i = 0; i < rx_preamble; i = i + 1)
        line_push({3'b010, 8'h55});
      line_push({3'b010, 8'hD5});
      crc = 32'hFFFFFFFF;
      for (i = 0; i < frame_len; i = i + 1) begin
        crc = crc_byte(crc, frame[i]);
        line_push({1'b0, 1'b1, i == error_at, frame[i]});
      end
      crc = ~crc;
      if (fcs_mode == 1)
        crc = crc ^ 32'h00010000;
      line_push({3'b010, crc[7:0]});
      line_push({3'b010, crc[15:8]});
      line_push({3'b010, crc[23:16]});
      line_push({mark_end[0], 2'b10, crc[31:24]});
      for (i = 0; i < rx_gap; i = i + 1)
        line_push(11'd0);
    end
  endtask

  task rx_wait_idle;
    begin
      while (line_head != line_tail)
        @(posedge clk_core);
    end
  endtask

  // RX EXPECTATIONS
  localparam K_GOOD = 0, K_FCS = 1, K_LONG = 2, K_OVF = 3, K_ABORT = 4, K_MAYBE = 5;

  reg [7:0] rx_expect_mem [0:1048575];
  integer   rx_expect_start [0:1023];
  integer   rx_expect_len [0:1023];
  integer   rx_expect_kind [0:1023];
  integer   rx_expect_n = 0;
  integer   rx_expect_next = 0;
  integer   rx_expect_fill = 0;

  task rx_expect;
    input integer kind;
    integer i;
    begin
      if (rx_expect_n >= 1024 || rx_expect_fill + frame_len > 1048576)
        check(1'b0, "testbench: RX expectation store full");
      rx_expect_start[rx_expect_n] = rx_expect_fill;
      rx_expect_len[rx_expect_n]   = frame_len;
      rx_expect_kind[rx_expect_n]  = kind;
      for (i = 0; i < frame_len; i = i + 1)
        rx_expect_mem[rx_expect_fill + i] = frame[i];
      rx_expect_fill = rx_expect_fill + frame_len;
      rx_expect_n    = rx_expect_n + 1;
    end
  endtask

  // RX READER, CORE SIDE
  reg [7:0]  got [0:4095];
  integer    got_len = 0;
  reg [15:0] got_head = 16'd0;
  reg        reader_in_frame = 1'b0;
  reg        reader_stop = 1'b0;
  integer    reader_frames = 0;
  integer    reader_errors = 0;
  integer    reader_words = 0;

  // an S-tagged frame gives its length in HEAD up to 67 bytes
  function integer head_limit;
    input integer e;
    head_limit = (rx_expect_len[e] > 13 && rx_expect_mem[rx_expect_start[e] + 12] == 8'h88
                  && rx_expect_mem[rx_expect_start[e] + 13] == 8'hA8) ? 68 : 64;
  endfunction

  function matches;
    input integer e;
    input [15:0] end_word;
    integer i;
    integer kind;
    reg ok;
    begin
      kind = rx_expect_kind[e];
      ok = 1'b1;
      for (i = 0; i < got_len; i = i + 1)
        if (i >= rx_expect_len[e] || got[i] !== rx_expect_mem[rx_expect_start[e] + i])
          ok = 1'b0;
      if (end_word[11:0] != got_len)
        ok = 1'b0;
      case (kind)
        K_GOOD, K_MAYBE:
          ok = ok && end_word[15:12] == 4'b1000 && got_len == rx_expect_len[e] &&
               got_head == ((got_len < head_limit(e)) ? got_len : 0);
        K_FCS:
          ok = ok && end_word[15:12] == 4'b0100 && got_len == rx_expect_len[e] &&
               got_head == ((got_len < head_limit(e)) ? got_len : 0);
        K_LONG:
          ok = ok && end_word[15:12] == 4'b0010 && got_len >= MAX_BYTES - 8;
        K_OVF:
          ok = ok && end_word[15:12] == 4'b0001;
        default:
          ok = ok && end_word[15] == 1'b0 && end_word[12] == 1'b1;
      endcase
      matches = ok;
    end
  endfunction

  task reader_close;
    input [15:0] end_word;
    reg done;
    begin
      done = 1'b0;
      reader_frames = reader_frames + 1;
      while (!done) begin
        if (rx_expect_next >= rx_expect_n) begin
          check(1'b0, "rx: frame received with none expected");
          done = 1'b1;
        end else if (matches(rx_expect_next, end_word)) begin
          check(1'b1, "rx: frame");
          rx_expect_next = rx_expect_next + 1;
          done = 1'b1;
        end else if (rx_expect_kind[rx_expect_next] == K_OVF ||
                     rx_expect_kind[rx_expect_next] == K_MAYBE) begin
          rx_expect_next = rx_expect_next + 1;
        end else begin
          $display("  rx mismatch: expected %0d (kind %0d, %0d bytes), got %0d bytes, END %h, HEAD %h",
                   rx_expect_next, rx_expect_kind[rx_expect_next], rx_expect_len[rx_expect_next],
                   got_len, end_word, got_head);
          check(1'b0, "rx: frame content or status");
          rx_expect_next = rx_expect_next + 1;
          done = 1'b1;
        end
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (core_rst)
      reader_in_frame = 1'b0;
    else if (rx_valid && rx_ready) begin
      reader_words = reader_words + 1;
      case (rx_ctl)
        `KD_CTL_HEAD: begin
          if (reader_in_frame) begin
            reader_errors = reader_errors + 1;
            check(1'b0, "rx: HEAD inside a frame");
          end
          reader_in_frame = 1'b1;
          got_len  = 0;
          got_head = rx_data;
        end
        `KD_CTL_DATA2, `KD_CTL_DATA1: begin
          if (!reader_in_frame) begin
            reader_errors = reader_errors + 1;
            check(1'b0, "rx: data outside a frame");
          end
          got[got_len] = rx_data[15:8];
          got_len = got_len + 1;
          if (rx_ctl == `KD_CTL_DATA2) begin
            got[got_len] = rx_data[7:0];
            got_len = got_len + 1;
          end
        end
        default: begin
          if (!reader_in_frame)
            check(1'b0, "rx: END outside a frame");
          reader_in_frame = 1'b0;
          reader_close(rx_data);
        end
      endcase
    end
    #1;
    rx_ready = !reader_stop && ($random & 3) != 0;
  end

  task rx_wait_checked;
    integer guard;
    begin
      guard = 0;
      while (rx_expect_next < rx_expect_n && guard < 400000) begin
        @(posedge clk_core);
        guard = guard + 1;
        // Trailing optional frames may never come
        if (line_head == line_tail && guard > 2000 && !reader_in_frame && rx_valid == 1'b0 &&
            (rx_expect_kind[rx_expect_next] == K_OVF || rx_expect_kind[rx_expect_next] == K_MAYBE))
          rx_expect_next = rx_expect_next + 1;
      end
      check(rx_expect_next >= rx_expect_n, "rx: every expected frame arrived");
      rx_expect_next = rx_expect_n;
    end
  endtask

  // EVENT COUNTERS
  integer n_rx_frame = 0, n_rx_fcs = 0, n_rx_runt = 0, n_rx_long = 0, n_rx_overflow = 0, n_rx_pause = 0;
  integer n_tx_frame = 0, n_tx_underrun = 0, n_tx_pause = 0;
  integer n_rx_clock_lost = 0, n_rx_flushed = 0, n_tx_flushed = 0;

  always @(posedge clk_core) begin
    n_rx_frame    = n_rx_frame + ev_rx_frame;
    n_rx_fcs      = n_rx_fcs + ev_rx_fcs;
    n_rx_runt     = n_rx_runt + ev_rx_runt;
    n_rx_long     = n_rx_long + ev_rx_long;
    n_rx_overflow = n_rx_overflow + ev_rx_overflow;
    n_rx_pause    = n_rx_pause + ev_rx_pause;
    n_tx_frame    = n_tx_frame + ev_tx_frame;
    n_tx_underrun = n_tx_underrun + ev_tx_underrun;
    n_tx_pause    = n_tx_pause + ev_tx_pause;
    n_rx_clock_lost = n_rx_clock_lost + ev_rx_clock_lost;
    n_rx_flushed    = n_rx_flushed + ev_rx_flushed;
    n_tx_flushed    = n_tx_flushed + ev_tx_flushed;
  end

  task clear_events;
    begin
      repeat (20) @(posedge clk_core);
      n_rx_frame = 0; n_rx_fcs = 0; n_rx_runt = 0; n_rx_long = 0; n_rx_overflow = 0; n_rx_pause = 0;
      n_tx_frame = 0; n_tx_underrun = 0; n_tx_pause = 0;
      n_rx_clock_lost = 0; n_rx_flushed = 0; n_tx_flushed = 0;
    end
  endtask

  // TX DRIVER, CORE SIDE
  // Operations {op, ctl, data} run in order, one stream word per cycle.
  localparam OP_WORD = 0, OP_WORD_COMMIT = 1, OP_WORD_DROP = 2, OP_COMMIT = 3, OP_DROP = 4,
             OP_IDLE = 5, OP_ROOM = 6, OP_WAIT_OK = 7;

  reg [21:0] ops [0:65535];
  integer    op_head = 0;
  integer    op_tail = 0;
  integer    idle_left = 0;

  task op_push;
    input [3:0]  op;
    input [1:0]  ctl;
    input [15:0] data;
    begin
      if (op_tail - op_head >= 65536)
        check(1'b0, "testbench: TX operation queue overflow");
      ops[op_tail % 65536] = {op, ctl, data};
      op_tail = op_tail + 1;
    end
  endtask

  always @(posedge clk_core) begin : driver
    reg [21:0] op;
    reg        busy;
    #1;
    tx_valid  = 1'b0;
    tx_commit = 1'b0;
    tx_drop   = 1'b0;
    busy = 1'b0;
    if (idle_left > 0) begin
      idle_left = idle_left - 1;
      busy = 1'b1;
    end
    while (!busy && op_head != op_tail) begin
      op = ops[op_head % 65536];
      case (op[21:18])
        OP_WORD, OP_WORD_COMMIT, OP_WORD_DROP: begin
          tx_valid  = 1'b1;
          tx_ctl    = op[17:16];
          tx_data   = op[15:0];
          tx_commit = op[21:18] == OP_WORD_COMMIT;
          tx_drop   = op[21:18] == OP_WORD_DROP;
          op_head   = op_head + 1;
          busy      = 1'b1;
        end
        OP_COMMIT, OP_DROP: begin
          tx_commit = op[21:18] == OP_COMMIT;
          tx_drop   = op[21:18] == OP_DROP;
          op_head   = op_head + 1;
          busy      = 1'b1;
        end
        OP_IDLE: begin
          idle_left = op[15:0] - 1;
          op_head   = op_head + 1;
          busy      = 1'b1;
        end
        OP_ROOM:
          if (tx_words < op[15:0])
            op_head = op_head + 1;
          else
            busy = 1'b1;
        default:
          if (tx_ok)
            op_head = op_head + 1;
          else
            busy = 1'b1;
      endcase
    end
  end

  task tx_wait_ops;
    begin
      while (op_head != op_tail)
        @(posedge clk_core);
    end
  endtask

  // TX EXPECTATIONS
  localparam T_GOOD = 0, T_BAD = 1, T_UNDERRUN = 2;

  reg [7:0] tx_expect_mem [0:1048575];
  integer   tx_expect_start [0:1023];
  integer   tx_expect_len [0:1023];
  integer   tx_expect_kind [0:1023];
  integer   tx_expect_n = 0;
  integer   tx_expect_next = 0;
  integer   tx_expect_fill = 0;
  integer   tx_cut_allowed = 0;

  task tx_expect;
    input integer kind;
    integer i;
    begin
      if (tx_expect_n >= 1024 || tx_expect_fill + frame_len > 1048576)
        check(1'b0, "testbench: TX expectation store full");
      tx_expect_start[tx_expect_n] = tx_expect_fill;
      tx_expect_len[tx_expect_n]   = frame_len;
      tx_expect_kind[tx_expect_n]  = kind;
      for (i = 0; i < frame_len; i = i + 1)
        tx_expect_mem[tx_expect_fill + i] = frame[i];
      tx_expect_fill = tx_expect_fill + frame_len;
      tx_expect_n    = tx_expect_n + 1;
    end
  endtask

  // Queue frame[] on the TX stream. verdict: 0 none, 1 commit after the END,
  // 2 drop after the END, 3 commit with the END, 4 drop with the END.
  reg tx_room = 1'b1;

  task tx_queue;
    input integer end_good;
    input integer verdict;
    input integer gap;
    integer i;
    reg [3:0] end_op;
    begin
      if (tx_room)
        op_push(OP_ROOM, 2'd0, TX_DEPTH - frame_len / 2 - 8);
      for (i = 0; i + 1 < frame_len; i = i + 2)
        op_push(OP_WORD, `KD_CTL_DATA2, {frame[i], frame[i+1]});
      if (frame_len % 2)
        op_push(OP_WORD, `KD_CTL_DATA1, {frame[frame_len-1], 8'h00});
      end_op = (verdict == 3) ? OP_WORD_COMMIT : (verdict == 4) ? OP_WORD_DROP : OP_WORD;
      op_push(end_op, `KD_CTL_END, {end_good[0], 3'b000, frame_len[11:0]});
      if (gap > 0)
        op_push(OP_IDLE, 2'd0, gap);
      if (verdict == 1)
        op_push(OP_COMMIT, 2'd0, 16'd0);
      if (verdict == 2)
        op_push(OP_DROP, 2'd0, 16'd0);
    end
  endtask

  // RGMII TX MONITOR
  reg [7:0] mon [0:4095];
  reg       mon_error [0:4095];
  integer   mon_len = 0;
  reg       mon_in_frame = 1'b0;
  integer   mon_gap = 100;
  integer   mon_frames = 0;
  integer   mon_gap_min = 100;
  realtime  mon_start_time = 0;
  reg [3:0] mon_low = 4'd0;
  reg       mon_en = 1'b0;

  always @(posedge txc_pin) begin
    #2000;
    mon_low = txd_pin;
    mon_en  = tx_ctl_pin;
  end

  always @(negedge txc_pin) begin
    #2000;
    monitor_byte({txd_pin, mon_low}, mon_en, mon_en ^ tx_ctl_pin);
  end

  task monitor_byte;
    input [7:0] value;
    input       en;
    input       er;
    begin
      if (en) begin
        if (!mon_in_frame) begin
          mon_in_frame   = 1'b1;
          mon_len        = 0;
          mon_start_time = $realtime;
          if (mon_frames > 0 && mon_gap < mon_gap_min)
            mon_gap_min = mon_gap;
        end
        mon[mon_len]       = value;
        mon_error[mon_len] = er;
        mon_len = mon_len + 1;
      end else begin
        if (mon_in_frame) begin
          mon_in_frame = 1'b0;
          mon_frames   = mon_frames + 1;
          mon_gap      = 0;
          monitor_close;
        end
        mon_gap = mon_gap + 1;
      end
    end
  endtask

  function tx_matches;
    input integer e;
    input integer payload;
    input         fcs_good;
    input         fcs_inverted;
    input         error_last;
    input         error_other;
    integer i;
    integer padded;
    reg ok;
    reg [7:0] want;
    begin
      padded = (tx_expect_len[e] < 60) ? 60 : tx_expect_len[e];
      ok = 1'b1;
      for (i = 0; i < payload; i = i + 1) begin
        want = (i < tx_expect_len[e]) ? tx_expect_mem[tx_expect_start[e] + i] : 8'h00;
        if (i >= padded || mon[8 + i] !== want)
          ok = 1'b0;
      end
      case (tx_expect_kind[e])
        T_GOOD:  ok = ok && payload == padded && fcs_good && !error_last && !error_other;
        T_BAD:   ok = ok && payload == padded && fcs_inverted && error_last && !error_other;
        default: ok = ok && payload >= 60 && fcs_inverted && error_last && !error_other;
      endcase
      tx_matches = ok;
    end
  endfunction

  task monitor_close;
    integer i;
    integer payload;
    reg [31:0] crc;
    reg [31:0] fcs;
    reg preamble_ok;
    reg error_other;
    begin
      preamble_ok = mon_len >= 12 && mon[7] == 8'hD5;
      for (i = 0; i < 7; i = i + 1)
        if (mon[i] != 8'h55)
          preamble_ok = 1'b0;
      payload = mon_len - 12;
      crc = 32'hFFFFFFFF;
      for (i = 0; i < payload; i = i + 1)
        crc = crc_byte(crc, mon[8 + i]);
      fcs = {mon[mon_len-1], mon[mon_len-2], mon[mon_len-3], mon[mon_len-4]};
      error_other = 1'b0;
      for (i = 0; i + 1 < mon_len; i = i + 1)
        if (mon_error[i])
          error_other = 1'b1;

      if (tx_expect_next < tx_expect_n && preamble_ok &&
          tx_matches(tx_expect_next, payload, fcs == ~crc, fcs == crc, mon_error[mon_len-1], error_other)) begin
        check(1'b1, "tx: frame");
        tx_expect_next = tx_expect_next + 1;
      end else if (tx_cut_allowed > 0 && (fcs != ~crc || !preamble_ok)) begin
        tx_cut_allowed = tx_cut_allowed - 1;
      end else begin
        $display("  tx mismatch: expected %0d of %0d (kind %0d, %0d bytes), got %0d payload bytes, fcs %0s, er %b",
                 tx_expect_next, tx_expect_n, tx_expect_kind[tx_expect_next], tx_expect_len[tx_expect_next],
                 payload, (fcs == ~crc) ? "good" : (fcs == crc) ? "inverted" : "bad", mon_error[mon_len-1]);
        $write("  got:");
        for (i = 0; i < 84 && i < mon_len; i = i + 1)
          $write(" %h", mon[i]);
        $write("\n");
        check(1'b0, "tx: frame content, FCS or TX_ER");
        if (tx_expect_next < tx_expect_n)
          tx_expect_next = tx_expect_next + 1;
      end
    end
  endtask

  task tx_wait_checked;
    integer guard;
    begin
      guard = 0;
      while (tx_expect_next < tx_expect_n && guard < 400000) begin
        @(posedge clk_core);
        guard = guard + 1;
      end
      check(tx_expect_next >= tx_expect_n, "tx: every expected frame was sent");
      tx_expect_next = tx_expect_n;
    end
  endtask

  task wait_ns;
    input integer ns;
    begin
      #(ns * 1000);
    end
  endtask

  task pause_request;
    input [15:0] quanta;
    begin
      while (pause_busy)
        @(posedge clk_core);
      #1;
      pause_req    = 1'b1;
      pause_quanta = quanta;
      @(posedge clk_core);
      #1;
      pause_req = 1'b0;
    end
  endtask


  // TESTS
  integer i;
  integer seed;
  integer words_before;
  realtime t0;
  realtime t1;

  initial begin : tests
    $display("kd_port unit test, CLIENT=%0d RX_AW=%0d TX_AW=%0d MAX_BYTES=%0d", CLIENT, RX_AW, TX_AW, MAX_BYTES);
    seed = 1;
    repeat (20) @(posedge clk_core);
    #1 core_rst = 1'b0;
    @(posedge clk_tx);
    #1 tx_rst = 1'b0;
    wait (present);
    wait (tx_ok);
    repeat (50) @(posedge clk_core);
    check(rx_valid === 1'b0 && tx_ready === 1'b1 && pause_busy === 1'b0, "reset: outputs known and idle");
    check({ev_rx_frame, ev_rx_fcs, ev_rx_runt, ev_rx_long, ev_rx_overflow, ev_rx_pause,
           ev_tx_frame, ev_tx_underrun, ev_tx_pause} === 9'd0, "reset: no event pulses");
    check(n_rx_clock_lost + n_rx_flushed + n_tx_flushed == 0 &&
          {ev_rx_clock_lost, ev_rx_flushed, ev_tx_flushed} === 3'd0,
          "reset: no loss counted at power-up");
    check(^{rx_words, rx_frames, tx_words, tx_ctl_pin, txd_pin} !== 1'bx && tx_ctl_pin === 1'b0,
          "reset: counts and TX pins known, TX idle");

    // ---------------------------------------------------------------------
    $display("%0t ns: RX: good frames of many lengths", $time / 1000);
    for (i = 0; i < 24; i = i + 1) begin
      build_frame((i < 8) ? 60 + i : (i < 16) ? 100 + i * 61 : MAX_BYTES - 4 - (i - 16), seed);
      seed = seed + 1;
      rx_send(0, -1, 0);
      rx_expect(K_GOOD);
    end
    rx_wait_idle;
    rx_wait_checked;
    repeat (20) @(posedge clk_core);
    check(n_rx_frame == 24, "rx: ev_rx_frame counts good frames");
    clear_events;

    // ---------------------------------------------------------------------
    $display("%0t ns: RX: FCS error, RX_ER, runts, too long", $time / 1000);
    build_frame(200, seed); seed = seed + 1;
    rx_send(1, -1, 0); rx_expect(K_FCS);
    build_frame(61, seed); seed = seed + 1;
    rx_send(1, -1, 0); rx_expect(K_FCS);
    build_frame(300, seed); seed = seed + 1;
    rx_send(0, 150, 0); rx_expect(K_FCS);
    build_frame(59, seed); seed = seed + 1;
    rx_send(0, -1, 0);
    build_frame(20, seed); seed = seed + 1;
    rx_send(0, -1, 0);
    build_frame(1, seed); seed = seed + 1;
    rx_send(1, -1, 0);
    build_frame(90, seed); seed = seed + 1;
    rx_send(0, -1, 0); rx_expect(K_GOOD);
    build_frame(MAX_BYTES + 60, seed); seed = seed + 1;
    rx_send(0, -1, 0); rx_expect(K_LONG);
    build_frame(MAX_BYTES - 3, seed); seed = seed + 1;
    rx_send(0, -1, 0); rx_expect(K_LONG);
    build_frame(MAX_BYTES - 4, seed); seed = seed + 1;
    rx_send(0, -1, 0); rx_expect(K_GOOD);
    rx_wait_idle;
    rx_wait_checked;
    repeat (20) @(posedge clk_core);
    check(n_rx_fcs == 3, "rx: ev_rx_fcs counts FCS and RX_ER frames");
    check(n_rx_runt == 3, "rx: runts rolled back and counted");
    check(n_rx_long == 2, "rx: too-long frames truncated and counted");
    check(n_rx_frame == 2, "rx: good frames around errors counted");
    clear_events;

    // ---------------------------------------------------------------------
    $display("%0t ns: RX: overflow with the reader stopped", $time / 1000);
    reader_stop = 1'b1;
    for (i = 0; i < (CLIENT ? 5 : 1); i = i + 1) begin
      build_frame(1500, seed); seed = seed + 1;
      rx_send(0, -1, 0); rx_expect(K_GOOD);
    end
    build_frame(1000, seed); seed = seed + 1;
    rx_send(0, -1, 0); rx_expect(K_OVF);
    build_frame(1000, seed); seed = seed + 1;
    rx_send(0, -1, 0); rx_expect(K_OVF);
    rx_wait_idle;
    repeat (200) @(posedge clk_core);
    check(rx_frames == (CLIENT ? 6 : 2), "rx: rx_frames counts published frames while stopped");
    check(rx_words > RX_DEPTH - 8, "rx: rx_words shows a full FIFO");
    check(n_rx_overflow == 2, "rx: both overflowing frames counted");
    words_before = rx_words;
    reader_words = 0;
    reader_stop = 1'b0;
    while (rx_words != 0 || rx_valid)
      @(posedge clk_core);
    check(reader_words == words_before, "rx: rx_words equals the words then read");
    build_frame(400, seed); seed = seed + 1;
    rx_send(0, -1, 0); rx_expect(K_GOOD);
    rx_wait_idle;
    rx_wait_checked;
    clear_events;

    // ---------------------------------------------------------------------
    $display("%0t ns: TX: frames of many lengths, padding, FCS and gap", $time / 1000);
    for (i = 0; i < 20; i = i + 1) begin
      build_frame((i < 6) ? 1 + i * 11 : (i < 10) ? 58 + i - 6 : 64 + i * 97, seed); seed = seed + 1;
      tx_queue(1, CLIENT ? 1 : 0, 0);
      tx_expect(T_GOOD);
    end
    build_frame(MAX_BYTES - 4, seed); seed = seed + 1;
    tx_queue(1, CLIENT ? 3 : 0, 0); tx_expect(T_GOOD);
    tx_wait_ops;
    tx_wait_checked;
    check(mon_gap_min >= 12, "tx: gap of at least 12 bytes");
    repeat (20) @(posedge clk_core);
    check(n_tx_frame == 21, "tx: ev_tx_frame counts frames");

    // Line rate: back-to-back frames leave exactly the minimum gap
    mon_gap_min = 100;
    for (i = 0; i < 6; i = i + 1) begin
      build_frame(300, seed); seed = seed + 1;
      tx_queue(1, CLIENT ? 3 : 0, 0); tx_expect(T_GOOD);
    end
    tx_wait_ops;
    tx_wait_checked;
    check(mon_gap_min == 12, "tx: back-to-back frames at line rate");

    // END with good clear
    build_frame(500, seed); seed = seed + 1;
    tx_queue(0, CLIENT ? 1 : 0, 0); tx_expect(T_BAD);
    build_frame(30, seed); seed = seed + 1;
    tx_queue(0, CLIENT ? 1 : 0, 0); tx_expect(T_BAD);
    build_frame(200, seed); seed = seed + 1;
    tx_queue(1, CLIENT ? 1 : 0, 0); tx_expect(T_GOOD);
    tx_wait_ops;
    tx_wait_checked;
    clear_events;

    // ---------------------------------------------------------------------
    $display("%0t ns: TX: underrun (early publish on WAN ports only)", $time / 1000);
    if (!CLIENT) begin
      build_frame(800, seed); seed = seed + 1;
      op_push(OP_ROOM, 2'd0, 16);
      for (i = 0; i < 60; i = i + 1)
        op_push(OP_WORD, `KD_CTL_DATA2, {frame[2*i], frame[2*i+1]});
      op_push(OP_IDLE, 2'd0, 300);
      for (i = 60; i < 400; i = i + 1)
        op_push(OP_WORD, `KD_CTL_DATA2, {frame[2*i], frame[2*i+1]});
      op_push(OP_WORD, `KD_CTL_END, {4'b1000, 12'd800});
      tx_expect(T_UNDERRUN);
      build_frame(150, seed); seed = seed + 1;
      tx_queue(1, 0, 0); tx_expect(T_GOOD);
      tx_wait_ops;
      tx_wait_checked;
      repeat (20) @(posedge clk_core);
      check(n_tx_underrun == 1, "tx: underrun counted once");
      check(n_tx_frame == 2, "tx: underrun frame and the next one sent, nothing else");
      $display("  tx frames %0d underruns %0d", n_tx_frame, n_tx_underrun);
      clear_events;
    end

    // ---------------------------------------------------------------------
    $display("%0t ns: TX: commit and drop on the client hold buffer", $time / 1000);
    if (CLIENT) begin
      build_frame(300, seed); seed = seed + 1;
      tx_queue(1, 1, 5); tx_expect(T_GOOD);                        // commit later
      build_frame(250, seed); seed = seed + 1;
      tx_queue(1, 2, 5);                                           // drop, nothing follows
      build_frame(70, seed); seed = seed + 1;
      tx_queue(1, 3, 0); tx_expect(T_GOOD);                        // commit with the END
      build_frame(120, seed); seed = seed + 1;
      tx_queue(1, 4, 0);                                           // drop with the END

      // Drop after the next frame has started
      build_frame(400, seed); seed = seed + 1;
      tx_queue(1, 0, 0);
      build_frame(222, seed + 1000);
      for (i = 0; i < 5; i = i + 1)
        op_push(OP_WORD, `KD_CTL_DATA2, {frame[2*i], frame[2*i+1]});
      op_push(OP_WORD_DROP, `KD_CTL_DATA2, {frame[10], frame[11]});
      for (i = 6; i < 111; i = i + 1)
        op_push(OP_WORD, `KD_CTL_DATA2, {frame[2*i], frame[2*i+1]});
      op_push(OP_WORD, `KD_CTL_END, {4'b1000, 12'd222});
      op_push(OP_IDLE, 2'd0, 20);
      op_push(OP_COMMIT, 2'd0, 16'd0);
      tx_expect(T_GOOD);
      seed = seed + 1;

      // Commit after the next frame has started, then drop a long one
      build_frame(180, seed); seed = seed + 1;
      tx_queue(1, 0, 0); tx_expect(T_GOOD);
      build_frame(90, seed + 1000);
      for (i = 0; i < 3; i = i + 1)
        op_push(OP_WORD, `KD_CTL_DATA2, {frame[2*i], frame[2*i+1]});
      op_push(OP_WORD_COMMIT, `KD_CTL_DATA2, {frame[6], frame[7]});
      for (i = 4; i < 45; i = i + 1)
        op_push(OP_WORD, `KD_CTL_DATA2, {frame[2*i], frame[2*i+1]});
      op_push(OP_WORD, `KD_CTL_END, {4'b1000, 12'd90});
      op_push(OP_IDLE, 2'd0, 30);
      op_push(OP_COMMIT, 2'd0, 16'd0);
      tx_expect(T_GOOD);
      seed = seed + 1;
      build_frame(1800, seed); seed = seed + 1;
      tx_queue(1, 2, 40);
      build_frame(64, seed); seed = seed + 1;
      tx_queue(1, 1, 10); tx_expect(T_GOOD);

      // Verdict with no frame waiting is ignored
      op_push(OP_COMMIT, 2'd0, 16'd0);
      op_push(OP_DROP, 2'd0, 16'd0);
      build_frame(77, seed); seed = seed + 1;
      tx_queue(1, 1, 3); tx_expect(T_GOOD);

      tx_wait_ops;
      tx_wait_checked;
      repeat (20) @(posedge clk_core);
      check(n_tx_frame == 7, "tx: only committed frames sent");
      check(tx_words == 0, "tx: hold buffer empty after dropped frames");
      clear_events;
    end

    // ---------------------------------------------------------------------
    $display("%0t ns: PAUSE send, ahead of waiting data", $time / 1000);
    build_frame(1500, seed); seed = seed + 1;
    tx_queue(1, CLIENT ? 1 : 0, 0); tx_expect(T_GOOD);
    build_pause(mac_addr, 16'h1234); tx_expect(T_GOOD);
    build_frame(1200, seed); seed = seed + 1;
    tx_queue(1, CLIENT ? 1 : 0, 0); tx_expect(T_GOOD);
    build_frame(100, seed); seed = seed + 1;
    tx_queue(1, CLIENT ? 1 : 0, 0); tx_expect(T_GOOD);
    wait (mon_in_frame);
    #1000000;
    pause_request(16'h1234);
    @(posedge clk_core);
    check(pause_busy === 1'b1, "pause: busy while the request is pending");
    tx_wait_ops;
    tx_wait_checked;
    repeat (20) @(posedge clk_core);
    check(pause_busy === 1'b0, "pause: busy clears after sending");
    check(n_tx_pause == 1 && n_tx_frame == 3, "pause: one PAUSE and three frames");
    clear_events;

    // ---------------------------------------------------------------------
    $display("%0t ns: PAUSE honour", $time / 1000);
    build_pause(48'h02_00_00_00_00_99, 16'd200);
    rx_send(0, -1, 1);
    rx_wait_idle;
    wait (n_rx_pause == 1);
    t0 = mark_time;
    build_frame(100, seed); seed = seed + 1;
    tx_queue(1, CLIENT ? 3 : 0, 0); tx_expect(T_GOOD);
    wait (mon_in_frame);
    t1 = mon_start_time;
    check(t1 - t0 >= 102400000.0, "honour: frame held for 200 quanta");
    check(t1 - t0 <= 104400000.0, "honour: frame resumes after 200 quanta");
    tx_wait_checked;

    // PAUSE sent while paused, then quanta 0 resumes at once
    build_pause(48'h02_00_00_00_00_99, 16'd2000);
    rx_send(0, -1, 0);
    rx_wait_idle;
    wait (n_rx_pause == 2);
    build_pause(mac_addr, 16'h0042); tx_expect(T_GOOD);
    pause_request(16'h0042);
    build_frame(100, seed); seed = seed + 1;
    tx_queue(1, CLIENT ? 3 : 0, 0); tx_expect(T_GOOD);
    wait (n_tx_pause == 1);
    #20000000;
    check(tx_expect_next == tx_expect_n - 1, "honour: data held, PAUSE still sent");
    build_pause(48'h02_00_00_00_00_99, 16'd0);
    rx_send(0, -1, 1);
    rx_wait_idle;
    t0 = mark_time;
    wait (mon_in_frame);
    t1 = mon_start_time;
    check(t1 - t0 < 2000000.0, "honour: quanta 0 resumes at once");
    tx_wait_checked;
    rx_wait_checked;
    check(n_rx_pause == 3 && n_rx_frame == 0, "honour: PAUSE frames never reach the reader");
    clear_events;

    // ---------------------------------------------------------------------
    $display("%0t ns: stress, shortest preamble and gap, long random streams", $time / 1000);
    rx_preamble = 0;
    rx_gap = 1;
    for (i = 0; i < 40; i = i + 1) begin
      build_frame(60 + ($random & 63), seed); seed = seed + 1;
      rx_send((i % 7) == 3, -1, 0);
      rx_expect(((i % 7) == 3) ? K_FCS : K_GOOD);
    end
    rx_preamble = 7;
    rx_gap = 12;
    for (i = 0; i < 300; i = i + 1) begin
      build_frame(60 + ($random & 255), seed); seed = seed + 1;
      rx_send(0, -1, 0);
      rx_expect(K_GOOD);
      build_frame(1 + ($random & 255), seed + 5000);
      if (CLIENT && (i % 3) == 1)
        tx_queue(1, (i % 2) ? 2 : 4, i % 5);
      else begin
        tx_queue(1, CLIENT ? ((i % 2) ? 1 : 3) : 0, i % 5);
        tx_expect(T_GOOD);
      end
    end
    rx_wait_idle;
    rx_wait_checked;
    tx_wait_ops;
    tx_wait_checked;
    repeat (200) @(posedge clk_core);
    check(rx_frames == 0 && rx_words == 0, "stress: RX FIFO empty after the stream");
    check(tx_words == 0, "stress: TX FIFO empty after the stream");
    check(n_rx_frame == 334 && n_rx_fcs == 6, "stress: RX events");
    clear_events;

    // ---------------------------------------------------------------------
    $display("%0t ns: RX clock stopped in mid-frame, then restored", $time / 1000);
    build_frame(1400, seed); seed = seed + 1;
    rx_send(0, -1, 0); rx_expect(K_ABORT);
    wait (line_head > line_tail - 800);
    rxc_run = 1'b0;
    line_head = line_tail;
    t0 = $realtime;
    wait (!present);
    t1 = $realtime;
    check(t1 - t0 < 2000000.0, "clock: loss declared within 2 us");
    repeat (100) @(posedge clk_core);
    check(rx_expect_next == rx_expect_n, "clock: reader got the aborted END");
    check(rx_valid === 1'b0 && reader_in_frame == 1'b0, "clock: reader idle after the abort");
    check(n_rx_clock_lost == 1 && n_rx_frame + n_rx_fcs == 0, "clock: cut frame counted as RxClockLost only");
    check(n_rx_flushed == 0, "clock: frame begun by the reader not flushed");
    #5000000;
    rxc_run = 1'b1;
    t0 = $realtime;
    wait (present);
    t1 = $realtime;
    check(t1 - t0 > STABLE * 10666.0 && t1 - t0 < STABLE * 10666.0 + 3000000.0,
          "clock: present again after the stable time");
    #1000000;
    for (i = 0; i < 3; i = i + 1) begin
      build_frame(64 + i * 300, seed); seed = seed + 1;
      rx_send(0, -1, 0); rx_expect(K_GOOD);
    end
    rx_wait_idle;
    rx_wait_checked;
    clear_events;

    // ---------------------------------------------------------------------
    $display("%0t ns: RX reset alone in mid-frame (port disabled), frames around the release", $time / 1000);
    build_frame(1000, seed); seed = seed + 1;
    rx_send(0, -1, 0); rx_expect(K_ABORT);
    wait (line_head > line_tail - 500);
    port_enable = 1'b0;
    repeat (100) @(posedge clk_core);
    check(rx_expect_next == rx_expect_n, "rx reset: reader got the aborted END");
    rx_wait_idle;
    // Frames straddling the release are whole or absent
    for (i = 0; i < 12; i = i + 1) begin
      build_frame(80, seed); seed = seed + 1;
      rx_send(0, -1, 0); rx_expect(K_MAYBE);
    end
    wait (line_head > line_tail - 400);
    port_enable = 1'b1;
    rx_wait_idle;
    for (i = 0; i < 3; i = i + 1) begin
      build_frame(64 + i * 21, seed); seed = seed + 1;
      rx_send(0, -1, 0); rx_expect(K_GOOD);
    end
    rx_wait_idle;
    rx_wait_checked;
    repeat (20) @(posedge clk_core);
    check(n_rx_clock_lost == 1 && n_rx_flushed == 0, "rx reset: one frame cut, none flushed");
    clear_events;

    // ---------------------------------------------------------------------
    $display("%0t ns: RX clock lost with complete frames waiting", $time / 1000);
    // The reader stops inside the first frame, which is then the reader's.
    // The next two wait complete and are flushed, the fourth is cut.
    build_frame(600, seed); seed = seed + 1;
    rx_send(0, -1, 0); rx_expect(K_ABORT);
    build_frame(100, seed); seed = seed + 1;
    rx_send(0, -1, 0);
    build_frame(70, seed); seed = seed + 1;
    rx_send(1, -1, 0);
    build_frame(400, seed); seed = seed + 1;
    rx_send(0, -1, 0);
    wait (reader_in_frame);
    reader_stop = 1'b1;
    wait (line_head > line_tail - 200);
    rxc_run = 1'b0;
    line_head = line_tail;
    wait (!present);
    repeat (400) @(posedge clk_core);
    check(n_rx_clock_lost == 1, "flush: cut frame counted as RxClockLost");
    check(n_rx_flushed == 2, "flush: complete frames not begun counted as RxFlushed");
    check(n_rx_frame == 2 && n_rx_fcs == 1, "flush: complete frames counted at their end");
    $display("  clock lost %0d, flushed %0d, frames %0d", n_rx_clock_lost, n_rx_flushed, n_rx_frame);
    rxc_run = 1'b1;
    reader_stop = 1'b0;
    wait (present);
    #1000000;
    check(rx_expect_next == rx_expect_n, "flush: reader got the aborted END of its frame");
    check(rx_frames == 0 && rx_words == 0, "flush: nothing stale left in the RX FIFO");
    for (i = 0; i < 2; i = i + 1) begin
      build_frame(80 + i * 100, seed); seed = seed + 1;
      rx_send(0, -1, 0); rx_expect(K_GOOD);
    end
    rx_wait_idle;
    rx_wait_checked;
    repeat (400) @(posedge clk_core);
    check(n_rx_clock_lost == 1 && n_rx_flushed == 2, "flush: counts unchanged by later frames");
    clear_events;

    // ---------------------------------------------------------------------
    $display("%0t ns: TX reset alone in mid-traffic", $time / 1000);
    build_frame(1500, seed); seed = seed + 1;
    tx_queue(1, CLIENT ? 3 : 0, 0);
    build_frame(300, seed); seed = seed + 1;
    tx_queue(1, CLIENT ? 3 : 0, 0);
    tx_wait_ops;
    wait (mon_in_frame);
    build_frame(900, seed); seed = seed + 1;
    tx_room = 0;
    tx_queue(1, CLIENT ? 3 : 0, 0);                 // cut off while written
    tx_room = 1;
    repeat (10) @(posedge clk_core);
    tx_cut_allowed = 1;
    @(posedge clk_tx);
    #1 tx_rst = 1'b1;
    repeat (4) @(posedge clk_tx);
    #1 tx_rst = 1'b0;
    tx_wait_ops;
    #20000000;
    check(tx_expect_next == tx_expect_n && mon_in_frame == 1'b0 && tx_cut_allowed == 0,
          "tx reset: frame on the wire cut, nothing stale after it");
    check(n_tx_flushed == 2 && n_tx_frame == 0,
          "tx reset: frame on the wire and the queued one counted as TxFlushed");
    tx_cut_allowed = 0;

    // A frame written in the first cycle after the TX reset
    @(posedge clk_tx);
    #1 tx_rst = 1'b1;
    wait (!tx_ok);
    op_push(OP_WAIT_OK, 2'd0, 16'd0);
    build_frame(333, seed); seed = seed + 1;
    tx_queue(1, CLIENT ? 3 : 0, 0); tx_expect(T_GOOD);
    repeat (4) @(posedge clk_tx);
    #1 tx_rst = 1'b0;
    tx_wait_ops;
    tx_wait_checked;
    repeat (400) @(posedge clk_core);
    check(n_tx_flushed == 2 && n_tx_frame == 1, "tx reset: an empty FIFO flushes nothing");
    clear_events;

    // ---------------------------------------------------------------------
    $display("%0t ns: Core reset alone in mid-traffic", $time / 1000);
    build_frame(1500, seed); seed = seed + 1;
    tx_queue(1, CLIENT ? 3 : 0, 0); tx_expect(T_UNDERRUN);
    build_frame(1500, seed); seed = seed + 1;
    tx_queue(1, CLIENT ? 3 : 0, 0);
    wait (mon_in_frame);
    build_frame(1200, seed); seed = seed + 1;
    rx_send(0, -1, 0);
    #4000000;
    check(reader_in_frame == 1'b1, "core reset: RX frame in flight at the reset");
    @(posedge clk_core);
    #1 core_rst = 1'b1;
    op_head = op_tail;
    idle_left = 0;
    wait (!tx_ok);
    op_push(OP_WAIT_OK, 2'd0, 16'd0);
    build_frame(444, seed); seed = seed + 1;
    tx_queue(1, CLIENT ? 3 : 0, 0); tx_expect(T_GOOD);
    repeat (3) @(posedge clk_core);
    #1 core_rst = 1'b0;
    tx_wait_ops;
    tx_wait_checked;
    rx_wait_idle;
    wait (present);
    #1000000;
    build_frame(555, seed); seed = seed + 1;
    rx_send(0, -1, 0); rx_expect(K_GOOD);
    rx_wait_idle;
    rx_wait_checked;
    #20000000;
    check(tx_expect_next == tx_expect_n && mon_in_frame == 1'b0, "core reset: no stale or duplicate frame");
    check(reader_errors == 0, "core reset: reader saw well-formed frames only");
    check(n_rx_clock_lost + n_rx_flushed + n_tx_flushed == 0, "core reset: no loss counted");

    check(decode_cycles > 0 && decode_mismatches == 0,
          "tx: registered decodes match the state");

    // ---------------------------------------------------------------------
    // Last, so that the reset cases above keep their timing.
    $display("%0t ns: RX: S-tagged frames around the early publish", $time / 1000);
    for (i = 0; i < 12; i = i + 1) begin
      build_frame(60 + i, seed);
      seed = seed + 1;
      {frame[12], frame[13]} = 16'h88A8;
      rx_send(0, -1, 0);
      rx_expect(K_GOOD);
    end
    rx_wait_idle;
    rx_wait_checked;

    // ---------------------------------------------------------------------
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50000000000;
    check(1'b0, "watchdog: test did not finish");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
