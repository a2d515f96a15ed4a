// Unit testbench of the shared CDC primitives and the RX clock monitor.
`timescale 1ps/1fs

module tb_kd_cdc;

  // CLOCKS
  reg clk_src = 1'b0;
  reg clk_dst = 1'b0;
  reg rxc = 1'b0;
  reg clk_core = 1'b0;
  reg rxc_run = 1'b1;
  reg rxc_bursty = 1'b0;
  integer burst = 0;

  always #3999.6 clk_src = ~clk_src;
  always #5333.333 clk_dst = ~clk_dst;
  always #5333.333 clk_core = ~clk_core;

  // RXC can stop, or run in bursts of 40 cycles with 400 ns holes
  always begin
    #3999.6;
    if (!rxc_run)
      rxc = 1'b0;
    else if (rxc_bursty) begin
      burst = (burst + 1) % 180;
      rxc = (burst < 80) ? ~rxc : 1'b0;
    end else
      rxc = ~rxc;
  end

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

  // LEVEL SYNCHRONIZER
  reg  [7:0] level = 8'h00;
  wire [7:0] level_sync;
  kd_sync #(.W(8)) level_unit (.clk(clk_dst), .d(level), .q(level_sync));

  // RESET SYNCHRONIZER
  reg  arst = 1'b1;
  wire rst_out;
  kd_rst_sync reset_unit (.clk(clk_dst), .arst_in(arst), .rst_out(rst_out));

  // PULSE SYNCHRONIZER
  reg  src_rst = 1'b1;
  reg  dst_rst = 1'b1;
  reg  src_pulse = 1'b0;
  wire dst_pulse;
  integer pulses_sent = 0;
  integer pulses_seen = 0;

  kd_pulse_sync pulse_unit (
    .src_clk(clk_src), .src_rst(src_rst), .src_pulse(src_pulse),
    .dst_clk(clk_dst), .dst_rst(dst_rst), .dst_pulse(dst_pulse)
  );

  always @(posedge clk_dst)
    if (dst_pulse)
      pulses_seen = pulses_seen + 1;

  // HANDSHAKE
  reg         hs_valid = 1'b0;
  reg  [15:0] hs_data = 16'd0;
  wire        hs_busy;
  wire        hs_out_valid;
  wire [15:0] hs_out_data;
  reg         hs_ready = 1'b0;
  reg  [15:0] hs_expected [0:255];
  integer     hs_sent = 0;
  integer     hs_seen = 0;
  integer     hs_wrong = 0;
  reg         hs_busy_was = 1'b0;

  always @(posedge clk_src)
    hs_busy_was <= hs_busy;

  kd_handshake #(.W(16)) handshake_unit (
    .src_clk(clk_src), .src_rst(src_rst), .src_valid(hs_valid), .src_data(hs_data), .src_busy(hs_busy),
    .dst_clk(clk_dst), .dst_rst(dst_rst), .dst_valid(hs_out_valid), .dst_data(hs_out_data),
    .dst_ready(hs_ready)
  );

  always @(posedge clk_dst) begin
    if (hs_out_valid && hs_ready) begin
      if (hs_out_data !== hs_expected[hs_seen % 256])
        hs_wrong = hs_wrong + 1;
      hs_seen = hs_seen + 1;
    end
    #1 hs_ready = ($random & 1);
  end

  // CLOCK MONITOR, DEFAULT TIMES
  reg  core_rst = 1'b1;
  reg  enable = 1'b1;
  wire present;
  wire rx_arst;

  kd_clk_monitor monitor (
    .clk_core(clk_core), .core_rst(core_rst), .enable(enable), .rxc(rxc),
    .present(present), .rx_arst(rx_arst)
  );

  // TESTS
  integer i;
  realtime t0;
  realtime t1;

  initial begin : tests
    $display("CDC primitives and clock monitor unit test");
    repeat (5) @(posedge clk_dst);
    #1 core_rst = 1'b0;
    check(rst_out === 1'b1, "rst_sync: held while arst is high");
    #1 arst = 1'b0;
    @(posedge clk_dst);
    #1 check(rst_out === 1'b1, "rst_sync: still held after one edge");
    @(posedge clk_dst);
    #1 check(rst_out === 1'b0, "rst_sync: released on the second edge");
    #2000 arst = 1'b1;
    #1 check(rst_out === 1'b1, "rst_sync: asserts without a clock edge");
    #1000 arst = 1'b0;

    level = 8'hA5;
    repeat (2) @(posedge clk_dst);
    #1 check(level_sync === 8'hA5, "sync: level through two flops");

    // Pulses at random spacing, never closer than four destination cycles
    src_rst = 1'b0;
    dst_rst = 1'b0;
    for (i = 0; i < 200; i = i + 1) begin
      @(posedge clk_src);
      #1 src_pulse = 1'b1;
      pulses_sent = pulses_sent + 1;
      @(posedge clk_src);
      #1 src_pulse = 1'b0;
      repeat (5 + ($random & 7)) @(posedge clk_src);
    end
    repeat (10) @(posedge clk_dst);
    check(pulses_seen == pulses_sent, "pulse_sync: every pulse seen exactly once");

    // Resets on either side make no pulse
    pulses_seen = 0;
    @(posedge clk_src);
    #1 src_rst = 1'b1;
    repeat (3) @(posedge clk_src);
    #1 src_rst = 1'b0;
    @(posedge clk_dst);
    #1 dst_rst = 1'b1;
    repeat (3) @(posedge clk_dst);
    #1 dst_rst = 1'b0;
    repeat (10) @(posedge clk_dst);
    check(pulses_seen == 0, "pulse_sync: no pulse from a reset");
    @(posedge clk_src);
    #1 src_rst = 1'b1; src_pulse = 1'b1;
    @(posedge clk_src);
    #1 src_rst = 1'b0; src_pulse = 1'b0;
    repeat (10) @(posedge clk_dst);
    check(pulses_seen == 0, "pulse_sync: pulse blocked in source reset");

    // Handshake words arrive once each, in order, with a stalling receiver
    while (hs_sent < 100) begin
      @(posedge clk_src);
      #1;
      if (hs_valid && !hs_busy_was)
        hs_valid = 1'b0;
      if (!hs_busy && !hs_valid && ($random & 1)) begin
        hs_data = $random;
        hs_expected[hs_sent % 256] = hs_data;
        hs_valid = 1'b1;
        hs_sent = hs_sent + 1;
      end
    end
    @(posedge clk_src);
    #1 hs_valid = 1'b0;
    repeat (40) @(posedge clk_dst);
    check(hs_seen == hs_sent, "handshake: every word delivered once");
    check(hs_wrong == 0, "handshake: words intact and in order");

    // Clock monitor with its default times
    wait (present);
    t0 = $realtime;
    check(t0 > 95000000.0 && t0 < 110000000.0, "monitor: present about 100 us after reset");
    @(posedge clk_core);
    #1 check(rx_arst === 1'b0, "monitor: RX reset released while present");
    rxc_run = 1'b0;
    t0 = $realtime;
    wait (!present);
    t1 = $realtime;
    check(t1 - t0 < 4000000.0, "monitor: loss declared within 4 us");
    @(posedge clk_core);
    #1 check(rx_arst === 1'b1, "monitor: RX reset asserted on loss");
    #20000000;
    rxc_run = 1'b1;
    t0 = $realtime;
    wait (present);
    t1 = $realtime;
    check(t1 - t0 > 99000000.0 && t1 - t0 < 104000000.0, "monitor: present again after 100 us of steady clock");

    // A clock with holes never counts as steady
    rxc_bursty = 1'b1;
    #400000000;
    check(present === 1'b1, "monitor: holes shorter than the loss time keep it present");
    rxc_run = 1'b0;
    wait (!present);
    #1000000;
    rxc_run = 1'b1;
    #400000000;
    check(present === 1'b0, "monitor: a clock with holes is not taken back");
    rxc_bursty = 1'b0;
    #110000000;
    check(present === 1'b1, "monitor: steady clock taken back");

    // Disable asserts the RX reset at once
    @(posedge clk_core);
    #1 enable = 1'b0;
    repeat (2) @(posedge clk_core);
    #1 check(rx_arst === 1'b1 && present === 1'b1, "monitor: disable resets RX, clock stays present");
    enable = 1'b1;

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5000000000;
    check(1'b0, "watchdog: test did not finish");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
