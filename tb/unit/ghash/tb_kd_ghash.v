// Unit testbench of the GHASH engine, driven from files made by run_ghash.py.
`timescale 1ns/1ps
`include "kd_defs.vh"

module tb_kd_ghash;

  // STIMULUS
  // One line per cycle: {rst, valid, ch[1:0], first, last, 2'b0, x, h}.
  localparam STIM_MAX = 1 << 20;
  localparam EXP_MAX  = 1 << 18;

  reg [263:0] stim   [0:STIM_MAX-1];
  reg [167:0] want [0:EXP_MAX-1];                     // {cycle, 6'b0, ch, s}
  integer     cycles;
  integer     expected;

  reg         clk = 1'b0;
  reg         rst = 1'b1;
  reg         in_valid = 1'b0;
  reg [1:0]   in_ch = 2'd0;
  reg         in_first = 1'b0;
  reg         in_last = 1'b0;
  reg [127:0] in_x = 128'b0;
  reg [127:0] in_h = 128'b0;
  wire        out_valid;
  wire [1:0]  out_ch;
  wire [127:0] out_s;

  kd_ghash dut (
    .clk(clk), .rst(rst),
    .in_valid(in_valid), .in_ch(in_ch), .in_first(in_first), .in_last(in_last),
    .in_x(in_x), .in_h(in_h),
    .out_valid(out_valid), .out_ch(out_ch), .out_s(out_s)
  );

  always #5 clk = ~clk;

  // CHECKING
  integer cycle;
  integer next;
  integer passed;
  integer failed;
  reg     was_reset;

  task check_outputs;
    begin
      if (was_reset && out_valid !== 1'b0 && out_valid !== 1'b1) begin
        failed = failed + 1;
        $display("FAIL cycle %0d: out_valid is %b", cycle, out_valid);
      end else if (out_valid === 1'b1) begin
        if (next >= expected) begin
          failed = failed + 1;
          $display("FAIL cycle %0d: unexpected result ch %0d s %h", cycle, out_ch, out_s);
        end else if (want[next][167:136] != cycle || want[next][129:128] !== out_ch
                     || want[next][127:0] !== out_s) begin
          failed = failed + 1;
          $display("FAIL cycle %0d: got ch %0d s %h, expected cycle %0d ch %0d s %h",
                   cycle, out_ch, out_s, want[next][167:136], want[next][129:128],
                   want[next][127:0]);
          next = next + 1;
        end else begin
          passed = passed + 1;
          next = next + 1;
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("expected=%d", expected)) begin
      $display("FAIL: +cycles and +expected must be given");
      $display("0 passed, 1 failed");
      $finish;
    end
    $readmemh("stim.hex", stim, 0, cycles - 1);
    if (expected > 0)
      $readmemh("expect.hex", want, 0, expected - 1);
    if (^stim[cycles-1] === 1'bx || (expected > 0 && ^want[expected-1] === 1'bx)) begin
      $display("FAIL: stim.hex or expect.hex is missing or short");
      $display("0 passed, 1 failed");
      $finish;
    end

    passed = 0;
    failed = 0;
    next = 0;
    was_reset = 1'b0;

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      check_outputs;
      {rst, in_valid, in_ch, in_first, in_last} = stim[cycle][263:258];
      in_x = stim[cycle][255:128];
      in_h = stim[cycle][127:0];
      if (rst === 1'b1)
        was_reset = 1'b1;
    end

    if (next != expected) begin
      failed = failed + (expected - next);
      $display("FAIL: %0d expected results never appeared", expected - next);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
