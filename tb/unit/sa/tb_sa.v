// Unit testbench of the SA table and the statistics block, one variant per run.
`timescale 1ns/1ps
`include "kd_defs.vh"

module tb_sa;

  parameter VARIANT = 0;
  localparam XPN = (VARIANT == `KD_XPN);
  localparam [63:0] LAST_PN = XPN ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0000_0000_FFFF_FFFF;

  reg clk = 1'b0;
  always #5 clk = !clk;
  reg rst = 1'b1;

  // DUT SIGNALS
  reg         bus_wr = 0, bus_rd = 0;
  reg  [15:0] bus_addr = 0;
  reg  [31:0] bus_wdata = 0;
  wire        sa_rack, st_rack;
  wire [31:0] sa_rdata, st_rdata;
  reg  [3:0]  ch_up = 4'hF;
  reg  [63:0] pn_warn = XPN ? 64'hFFFF_FFFF_C000_0000 : 64'h0000_0000_C000_0000;
  wire [191:0] mac_addr;
  wire [3:0]  ch_sci;
  wire        sa_sweep_done, st_sweep_done;

  reg         txq_valid = 0;
  reg  [1:0]  txq_ch = 0;
  wire        txq_ready, txr_valid, txr_drop, txr_sc;
  wire [1:0]  txr_reason, txr_an, txr_offset;
  wire [2:0]  txr_ctx;
  wire [3:0]  txr_gen;
  wire [31:0] txr_pn;
  wire [95:0] txr_iv;
  wire [63:0] txr_sci;
  reg         txd_valid = 0;
  reg  [2:0]  txd_ctx = 0;

  reg         rxq_valid = 0, rxq_sc = 0;
  reg  [1:0]  rxq_ch = 0, rxq_an = 0;
  reg  [31:0] rxq_pn = 0;
  reg  [63:0] rxq_sci = 0;
  wire        rxq_ready, rxr_valid, rxr_nosa, rxr_nosci;
  wire [2:0]  rxr_ctx;
  wire [3:0]  rxr_gen;
  wire [63:0] rxr_pn;
  wire [95:0] rxr_iv;
  wire [1:0]  rxr_offset;
  reg         rxv_valid = 0, rxv_icv_ok = 0, rxv_good = 0, rxv_badtag = 0;
  reg  [1:0]  rxv_ch = 0;
  reg  [2:0]  rxv_ctx = 0;
  reg  [3:0]  rxv_gen = 0;
  reg  [63:0] rxv_pn = 0;
  reg  [11:0] rxv_octets = 0;
  wire        rxa_valid, rxa_ok;

  wire        tx_kx_valid, rx_kx_valid;
  wire [2:0]  tx_kx_ctx, rx_kx_ctx;
  wire [255:0] tx_kx_key, rx_kx_key;
  reg         tx_kx_ready = 0, rx_kx_ready = 0, tx_kx_done = 0, rx_kx_done = 0;

  wire [3:0]  ev_changeover, ev_pn_warn, ev_in_ok, ev_in_late, ev_in_notvalid;
  wire [3:0]  ev_in_stale, ev_in_tagerr, ev_in_aborted;
  wire [47:0] ev_in_octets;

  reg  [71:0] port_events = 0;
  reg  [3:0]  ev_out_frame = 0, ev_out_aborted = 0, ev_out_drop_nosa = 0, ev_out_drop_down = 0;
  reg  [3:0]  ev_out_pause = 0, ev_in_notag = 0, ev_in_badtag = 0, ev_in_nosa = 0;
  reg  [3:0]  ev_in_nosci = 0, ev_in_overrun = 0;
  reg  [47:0] ev_out_octets = 0;

  kd_sa_table #(.VARIANT(VARIANT)) dut (
    .clk(clk), .rst(rst), .core_ready(sa_sweep_done && st_sweep_done), .sweep_done(sa_sweep_done),
    .bus_wr(bus_wr), .bus_rd(bus_rd), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_rack(sa_rack), .bus_rdata(sa_rdata),
    .ch_up(ch_up), .pn_warn(pn_warn), .mac_addr(mac_addr), .ch_sci(ch_sci),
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
    .ev_in_ok(ev_in_ok), .ev_in_octets(ev_in_octets), .ev_in_late(ev_in_late),
    .ev_in_notvalid(ev_in_notvalid), .ev_in_stale(ev_in_stale),
    .ev_in_tagerr(ev_in_tagerr), .ev_in_aborted(ev_in_aborted)
  );

  kd_stats stats (
    .clk(clk), .rst(rst), .sweep_done(st_sweep_done),
    .bus_wr(bus_wr), .bus_rd(bus_rd), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_rack(st_rack), .bus_rdata(st_rdata),
    .port_events(port_events),
    .ev_out_frame(ev_out_frame), .ev_out_aborted(ev_out_aborted), .ev_out_octets(ev_out_octets),
    .ev_out_drop_nosa(ev_out_drop_nosa), .ev_out_drop_down(ev_out_drop_down),
    .ev_out_pause(ev_out_pause),
    .ev_in_ok(ev_in_ok), .ev_in_octets(ev_in_octets), .ev_in_late(ev_in_late),
    .ev_in_notvalid(ev_in_notvalid), .ev_in_notag(ev_in_notag), .ev_in_badtag(ev_in_badtag),
    .ev_in_nosa(ev_in_nosa), .ev_in_nosci(ev_in_nosci), .ev_in_overrun(ev_in_overrun),
    .ev_in_stale(ev_in_stale), .ev_in_tagerr(ev_in_tagerr), .ev_in_aborted(ev_in_aborted)
  );

  // RESULTS
  integer passed = 0, failed = 0;
  integer case_errors = 0;
  reg [8*48:1] case_name;

  task check;
    input ok;
    input [8*72:1] what;
    begin
      if (ok !== 1'b1) begin
        case_errors = case_errors + 1;
        $display("  FAIL %0s: %0s", case_name, what);
      end
    end
  endtask

  task begin_case;
    input [8*48:1] name;
    begin
      case_name = name;
      case_errors = 0;
    end
  endtask

  task end_case;
    begin
      if (case_errors == 0) begin
        passed = passed + 1;
        $display("PASS %0s", case_name);
      end else begin
        failed = failed + 1;
        $display("FAIL %0s", case_name);
      end
    end
  endtask

  // KEY EXPANSION UNITS
  // Each takes a request after two cycles and reports kx_done 20 cycles later,
  // and flags an install into a context that still has a frame in its lane.
  integer tx_open [0:7];
  integer rx_open [0:7];
  integer tx_kx_count = 0, rx_kx_count = 0;
  reg [255:0] last_tx_key, last_rx_key;
  integer kx_overwrites = 0;
  integer i;

  initial for (i = 0; i < 8; i = i + 1) begin tx_open[i] = 0; rx_open[i] = 0; end

  task expand;
    input is_tx;
    begin
      repeat (2) @(posedge clk);
      @(negedge clk);
      if (is_tx) tx_kx_ready = 1; else rx_kx_ready = 1;
      @(negedge clk);
      tx_kx_ready = 0; rx_kx_ready = 0;
      repeat (20) @(posedge clk);
      @(negedge clk);
      if (is_tx) tx_kx_done = 1; else rx_kx_done = 1;
      @(negedge clk);
      tx_kx_done = 0; rx_kx_done = 0;
    end
  endtask

  always @(posedge clk) begin
    if (tx_kx_valid && tx_kx_ready) begin
      tx_kx_count = tx_kx_count + 1;
      last_tx_key = tx_kx_key;
      if (tx_open[tx_kx_ctx] != 0) kx_overwrites = kx_overwrites + 1;
    end
    if (rx_kx_valid && rx_kx_ready) begin
      rx_kx_count = rx_kx_count + 1;
      last_rx_key = rx_kx_key;
      if (rx_open[rx_kx_ctx] != 0) kx_overwrites = kx_overwrites + 1;
    end
  end

  reg tx_kx_seen = 0, rx_kx_seen = 0;
  always @(posedge clk) begin
    if (tx_kx_valid && !tx_kx_seen) begin tx_kx_seen = 1; fork expand(1); join_none end
    if (!tx_kx_valid) tx_kx_seen = 0;
    if (rx_kx_valid && !rx_kx_seen) begin rx_kx_seen = 1; fork expand(0); join_none end
    if (!rx_kx_valid) rx_kx_seen = 0;
  end

  // EVENT TALLIES
  integer n_ok [0:3], n_late [0:3], n_notvalid [0:3], n_stale [0:3], n_tagerr [0:3], n_aborted [0:3];
  integer n_changeover [0:3], n_warn [0:3];
  initial for (i = 0; i < 4; i = i + 1) begin
    n_ok[i] = 0; n_late[i] = 0; n_notvalid[i] = 0; n_stale[i] = 0; n_tagerr[i] = 0;
    n_aborted[i] = 0; n_changeover[i] = 0; n_warn[i] = 0;
  end
  integer t;
  always @(posedge clk)
    if (!rst) for (t = 0; t < 4; t = t + 1) begin
      n_ok[t] = n_ok[t] + ev_in_ok[t];
      n_late[t] = n_late[t] + ev_in_late[t];
      n_notvalid[t] = n_notvalid[t] + ev_in_notvalid[t];
      n_stale[t] = n_stale[t] + ev_in_stale[t];
      n_tagerr[t] = n_tagerr[t] + ev_in_tagerr[t];
      n_aborted[t] = n_aborted[t] + ev_in_aborted[t];
      n_changeover[t] = n_changeover[t] + ev_changeover[t];
      n_warn[t] = n_warn[t] + ev_pn_warn[t];
    end

  // RESPONSES
  integer txr_count = 0, rxr_count = 0, rxa_count = 0;
  reg        r_drop, r_sc, r_nosa, r_nosci, a_ok;
  reg [1:0]  r_reason, r_an, r_offset;
  reg [2:0]  r_ctx;
  reg [3:0]  r_gen;
  reg [63:0] r_pn, r_sci;
  reg [95:0] r_iv;

  always @(posedge clk) begin
    if (txr_valid) begin
      txr_count = txr_count + 1;
      r_drop = txr_drop; r_reason = txr_reason; r_ctx = txr_ctx; r_gen = txr_gen;
      r_an = txr_an; r_pn = {32'd0, txr_pn}; r_iv = txr_iv; r_sci = txr_sci; r_sc = txr_sc;
      r_offset = txr_offset;
      if (!txr_drop) tx_open[txr_ctx] = tx_open[txr_ctx] + 1;
    end
    if (rxr_valid) begin
      rxr_count = rxr_count + 1;
      r_nosa = rxr_nosa; r_nosci = rxr_nosci; r_ctx = rxr_ctx; r_gen = rxr_gen;
      r_pn = rxr_pn; r_iv = rxr_iv; r_offset = rxr_offset;
      if (!rxr_nosa && !rxr_nosci) rx_open[rxr_ctx] = rx_open[rxr_ctx] + 1;
    end
    if (rxa_valid) begin
      rxa_count = rxa_count + 1;
      a_ok = rxa_ok;
    end
  end

  // BUS ACCESS
  integer slow_reads = 0;

  task write;
    input [15:0] address;
    input [31:0] data;
    begin
      @(negedge clk);
      bus_wr = 1; bus_addr = address; bus_wdata = data;
      @(negedge clk);
      bus_wr = 0;
      repeat (3) @(negedge clk);
    end
  endtask

  task read;
    input  [15:0] address;
    output [31:0] data;
    integer wait_cycles;
    begin
      @(negedge clk);
      bus_rd = 1; bus_addr = address;
      @(negedge clk);
      bus_rd = 0;
      wait_cycles = 1;
      while (!(sa_rack || st_rack) && wait_cycles < 9) begin
        @(negedge clk);
        wait_cycles = wait_cycles + 1;
      end
      if (wait_cycles > 4) slow_reads = slow_reads + 1;
      data = sa_rdata | st_rdata;
      repeat (2) @(negedge clk);
    end
  endtask

  // ADDRESSES
  localparam SA_CMD = 16'h0010, SA_CMD_STAT = 16'h0011;
  function [15:0] chan;
    input [1:0] ch;
    input [5:0] offset;
    chan = 16'h0100 + 16'h40 * ch + offset;
  endfunction

  localparam [255:0] KEY  = 256'h000102030405060708090A0B0C0D0E0F_F0E1D2C3B4A5968778695A4B3C2D1E0F;
  localparam [31:0]  SSCI = 32'h7A30C118;
  localparam [95:0]  SALT = 96'hE630E81A48DE86A21C66FA6D;
  localparam [63:0]  SCI0 = 64'h0012_3456_789A_0001;
  localparam [63:0]  PEER = 64'h00AA_BBCC_DDEE_0001;

  // INSTALL AND COMMANDS
  reg [31:0] value;

  task command;
    input  [3:0] kind;
    input  [1:0] ch;
    input        slot;
    output [2:0] result;
    integer polls;
    begin
      write(SA_CMD, {kind, 22'd0, ch, 3'd0, slot});
      polls = 0;
      value = 32'h8000_0000;
      while (value[31] && polls < 200) begin
        read(SA_CMD_STAT, value);
        polls = polls + 1;
      end
      result = value[2:0];
    end
  endtask

  task install;
    input  [3:0]  kind;                   // 1 TX, 2 RX
    input  [1:0]  ch;
    input         slot;
    input  [63:0] pn;
    input  [1:0]  an;
    input  [255:0] key;
    output [2:0]  result;
    integer w;
    begin
      for (w = 0; w < 8; w = w + 1)
        write(16'h0020 + w, key[255 - 32*w -: 32]);
      write(16'h0028, pn[31:0]);
      write(16'h0029, pn[63:32]);
      write(16'h002A, SSCI);
      write(16'h002B, SALT[95:64]);
      write(16'h002C, SALT[63:32]);
      write(16'h002D, SALT[31:0]);
      write(16'h002E, {30'd0, an});
      command(kind, ch, slot, result);
    end
  endtask

  function [95:0] expected_iv;
    input [63:0] sci;
    input [63:0] pn;
    expected_iv = XPN ? ({SSCI, pn} ^ SALT) : {sci, pn[31:0]};
  endfunction

  // FRAME REQUESTS
  // A request is taken at the edge after a negedge that sees txq_valid and
  // txq_ready high.
  task frame_request;
    input [1:0] ch;
    begin
      @(negedge clk);
      txq_valid = 1; txq_ch = ch;
      while (!txq_ready) @(negedge clk);
      @(negedge clk);
      txq_valid = 0;
    end
  endtask

  task frame_start;
    input [1:0] ch;
    integer count_before;
    begin
      count_before = txr_count;
      frame_request(ch);
      while (txr_count == count_before) @(posedge clk);
      @(negedge clk);
    end
  endtask

  task frame_done;
    input [2:0] ctx;
    begin
      @(negedge clk);
      txd_valid = 1; txd_ctx = ctx;
      tx_open[ctx] = tx_open[ctx] - 1;
      @(negedge clk);
      txd_valid = 0;
    end
  endtask

  task parse;
    input [1:0]  ch;
    input [1:0]  an;
    input [31:0] pn;
    input        sc;
    input [63:0] sci;
    integer count_before;
    begin
      count_before = rxr_count;
      @(negedge clk);
      rxq_valid = 1; rxq_ch = ch; rxq_an = an; rxq_pn = pn; rxq_sc = sc; rxq_sci = sci;
      @(posedge clk);
      while (!rxq_ready) @(posedge clk);
      @(negedge clk);
      rxq_valid = 0;
      while (rxr_count == count_before) @(posedge clk);
      @(negedge clk);
    end
  endtask

  // Pulse a verdict without waiting for its answer.
  task verdict_pulse;
    input [1:0]  ch;
    input [2:0]  ctx;
    input [3:0]  gen;
    input [63:0] pn;
    input        icv_ok;
    input        good;
    input        badtag;
    begin
      @(negedge clk);
      rxv_valid = 1; rxv_ch = ch; rxv_ctx = ctx; rxv_gen = gen; rxv_pn = pn;
      rxv_icv_ok = icv_ok; rxv_good = good; rxv_badtag = badtag; rxv_octets = 12'd100;
      rx_open[ctx] = rx_open[ctx] - 1;
      @(negedge clk);
      rxv_valid = 0;
    end
  endtask

  task wait_answers;
    input integer count;
    integer guard;
    begin
      guard = 0;
      while (rxa_count < count && guard < 100) begin
        @(posedge clk);
        guard = guard + 1;
      end
      @(negedge clk);
    end
  endtask

  task verdict;
    input [1:0]  ch;
    input [2:0]  ctx;
    input [3:0]  gen;
    input [63:0] pn;
    input        icv_ok;
    input        good;
    input        badtag;
    integer count_before;
    begin
      count_before = rxa_count;
      verdict_pulse(ch, ctx, gen, pn, icv_ok, good, badtag);
      wait_answers(count_before + 1);
    end
  endtask

  task reset_core;
    integer guard, t2;
    begin
      @(negedge clk);
      rst = 1;
      for (t2 = 0; t2 < 8; t2 = t2 + 1) begin tx_open[t2] = 0; rx_open[t2] = 0; end
      for (t2 = 0; t2 < 4; t2 = t2 + 1) begin
        n_ok[t2] = 0; n_late[t2] = 0; n_notvalid[t2] = 0; n_stale[t2] = 0; n_tagerr[t2] = 0;
        n_aborted[t2] = 0; n_changeover[t2] = 0; n_warn[t2] = 0;
      end
      repeat (3) @(negedge clk);
      rst = 0;
      guard = 0;
      while (!(sa_sweep_done && st_sweep_done) && guard < 1000) begin
        @(negedge clk);
        guard = guard + 1;
      end
    end
  endtask

  task read_pn;
    input  [15:0] address;
    output [63:0] pn;
    reg [31:0] low, high;
    begin
      read(address, low);
      read(address + 1, high);
      pn = {high, low};
    end
  endtask

  // Channel 0 enabled with SCI, replay protection on and the given window.
  task setup_channel;
    input [1:0]  ch;
    input [31:0] window;
    begin
      write(chan(ch, 6'h00), 32'h0000_001B);
      write(chan(ch, 6'h02), SCI0[63:32] + ch);
      write(chan(ch, 6'h03), SCI0[31:0]);
      write(chan(ch, 6'h04), PEER[63:32]);
      write(chan(ch, 6'h05), PEER[31:0]);
      write(chan(ch, 6'h06), window);
    end
  endtask

  // COUNTERS
  task read_counter;
    input  [15:0] address;
    output [63:0] count;
    reg [31:0] low, high;
    begin
      read(address, low);
      read(address + 1, high);
      count = {high, low};
    end
  endtask

  `include "cases.vh"

endmodule
