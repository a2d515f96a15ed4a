// Unit testbench of the clause 22 MDIO master against a PHY model.
`timescale 1ns / 1ps

module tb_mdio;

  reg clk = 1'b0;
  always #(16.0 / 3.0) clk = ~clk;

  reg         rst = 1'b1;
  reg         start = 1'b0;
  reg  [1:0]  op = 2'b00;
  reg  [4:0]  phy = 5'd0;
  reg  [4:0]  register = 5'd0;
  reg  [15:0] wdata = 16'd0;
  wire        busy;
  wire [15:0] rdata;
  wire        mdc;
  wire        mdio_oe;

  // Open drain with the board pull-up; the PHY model drives low as well.
  reg  phy_drive_low = 1'b0;
  wire mdio = (mdio_oe || phy_drive_low) ? 1'b0 : 1'b1;

  kd_mdio dut (
    .clk(clk), .rst(rst), .start(start), .op(op), .phy(phy), .register(register),
    .wdata(wdata), .busy(busy), .rdata(rdata), .mdc(mdc), .mdio_oe(mdio_oe), .mdio_in(mdio)
  );

  // PHY MODEL
  // Samples MDIO at every MDC rising edge. In a read it drives the second
  // turnaround bit and the data, each 100 ns after the rising edge before it.
  reg  [63:0] seen;
  integer     bits = 0;
  reg         reading = 1'b0;
  reg  [15:0] phy_data = 16'hA55A;
  realtime    last_rise = 0.0;
  realtime    period = 0.0;

  always @(posedge mdc) begin
    if (last_rise > 0.0)
      period = $realtime - last_rise;
    last_rise = $realtime;
    seen = {seen[62:0], mdio};
    bits = bits + 1;
    #100;
    if (reading && bits == 47)
      phy_drive_low = 1'b1;
    else if (reading && bits >= 48 && bits <= 63)
      phy_drive_low = !phy_data[63 - bits];
    else
      phy_drive_low = 1'b0;
  end

  // CHECKS
  integer passed = 0;
  integer failed = 0;

  task check(input [511:0] name, input ok);
    begin
      if (ok)
        passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("FAIL %0s at %0t", name, $time);
      end
    end
  endtask

  task command(input [1:0] new_op, input [4:0] new_phy, input [4:0] new_register, input [15:0] data);
    begin
      @(posedge clk) #1;
      op = new_op;
      phy = new_phy;
      register = new_register;
      wdata = data;
      start = 1'b1;
      bits = 0;
      @(posedge clk) #1;
      start = 1'b0;
    end
  endtask

  initial begin
    repeat (5) @(posedge clk);
    #1 rst = 1'b0;

    // write
    command(2'b01, 5'd5, 5'd9, 16'h1234);
    check("busy after start", busy);
    // a command while busy is ignored
    command(2'b10, 5'd7, 5'd7, 16'h0000);
    wait (!busy);
    check("write frame of 64 bits", bits == 64);
    check("write frame content", seen == {32'hFFFF_FFFF, 2'b01, 2'b01, 5'd5, 5'd9, 2'b10, 16'h1234});
    check("MDC period of 38 core cycles", period > 405.0 && period < 406.0);
    check("pin released when idle", !mdio_oe);

    // read
    repeat (50) @(posedge clk);
    reading = 1'b1;
    command(2'b10, 5'd3, 5'd17, 16'hFFFF);
    wait (!busy);
    check("read header", seen[63:18] == {32'hFFFF_FFFF, 2'b01, 2'b10, 5'd3, 5'd17});
    check("read turnaround, master released", seen[17] == 1'b1);
    check("read turnaround, PHY drives low", seen[16] == 1'b0);
    check("read data", rdata == 16'hA55A);
    check("pin released after the read", !mdio_oe);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200_000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
