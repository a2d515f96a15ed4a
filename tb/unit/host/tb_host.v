// Unit testbench of the SPI slave, register bus master and global registers.
`timescale 1ns / 1ps

module tb_host;

  localparam VARIANT = 1;
  localparam real CORE_HALF = 16.0 / 3.0;
  localparam real SCK_HALF = 20.0;

  reg clk_core = 1'b0;
  always #(CORE_HALF) clk_core = ~clk_core;

  reg spi_sck = 1'b0;
  reg spi_cs_n = 1'b1;
  reg spi_mosi = 1'b0;
  wire spi_miso;

  reg core_rst = 1'b1;
  reg core_ready = 1'b0;
  reg pll_lock = 1'b1;
  reg [15:0] irq_set = 16'd0;
  reg [3:0]  irq_level = 4'd0;

  wire        bus_wr, bus_rd;
  wire [15:0] bus_addr;
  wire [31:0] bus_wdata;
  reg         slave_rack = 1'b0;
  reg  [31:0] slave_rdata = 32'd0;

  wire        irq, soft_reset;
  wire [7:0]  phy_reset_n;
  wire [63:0] pn_warn;
  wire [1:0]  mdio_start;
  wire [27:0] mdio_command;

  kd_host #(.VARIANT(VARIANT)) dut (
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .clk_core(clk_core), .core_rst(core_rst), .core_ready(core_ready), .pll_lock(pll_lock),
    .bus_wr(bus_wr), .bus_rd(bus_rd), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_rack(slave_rack), .bus_rdata(slave_rdata),
    .rx_present(8'hA5), .ch_up(4'h9), .irq_set(irq_set), .irq_level(irq_level), .irq(irq),
    .soft_reset(soft_reset), .phy_reset_n(phy_reset_n), .pn_warn(pn_warn),
    .mdio_start(mdio_start), .mdio_command(mdio_command),
    .mdio_busy(2'b00), .mdio_rdata(32'h1234_5678)
  );

  // REGISTER BUS SLAVE MODEL
  // Owns 0x0100 to 0x01FF and answers reads after a latency of 1 to 4 cycles.
  reg [31:0] memory [0:255];
  integer    writes = 0;
  integer    reads = 0;
  integer    latency = 2;
  integer    countdown = 0;
  reg [7:0]  read_index;
  integer    i;

  initial
    for (i = 0; i < 256; i = i + 1)
      memory[i] = 32'h0;

  always @(posedge clk_core) begin
    slave_rack  <= 1'b0;
    slave_rdata <= 32'd0;
    if (bus_wr && bus_addr[15:8] == 8'h01) begin
      memory[bus_addr[7:0]] <= bus_wdata;
      writes <= writes + 1;
    end
    if (bus_rd)
      reads <= reads + 1;
    if (bus_rd && bus_addr[15:8] == 8'h01) begin
      read_index <= bus_addr[7:0];
      countdown  <= latency;
    end else if (countdown != 0) begin
      countdown <= countdown - 1;
      if (countdown == 1) begin
        slave_rack  <= 1'b1;
        slave_rdata <= memory[read_index];
      end
    end
  end

  integer soft_resets = 0;
  always @(posedge clk_core)
    if (soft_reset)
      soft_resets <= soft_resets + 1;

  // CHECKS
  integer passed = 0;
  integer failed = 0;

  task check(input [511:0] name, input [63:0] got, input [63:0] expected);
    begin
      if (got === expected) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $display("FAIL %0s: got %h, expected %h", name, got, expected);
      end
    end
  endtask

  // SPI MASTER
  // Mode 0: MOSI set while SCK is low, MISO sampled on the rising edge.
  reg [7:0] status_seen;

  task spi_byte(input [7:0] out, output [7:0] in);
    integer b;
    begin
      for (b = 7; b >= 0; b = b - 1) begin
        spi_mosi = out[b];
        #(SCK_HALF);
        spi_sck = 1'b1;
        in[b] = spi_miso;
        #(SCK_HALF);
        spi_sck = 1'b0;
      end
    end
  endtask

  task spi_begin(input [7:0] command, input [15:0] address);
    reg [7:0] ignored;
    begin
      spi_cs_n = 1'b0;
      #(SCK_HALF);
      spi_byte(command, status_seen);
      spi_byte(address[15:8], ignored);
      spi_byte(address[7:0], ignored);
    end
  endtask

  task spi_end;
    begin
      #(SCK_HALF);
      spi_cs_n = 1'b1;
      #(4 * SCK_HALF);
    end
  endtask

  task spi_word(input [31:0] out, output [31:0] in);
    begin
      spi_byte(out[31:24], in[31:24]);
      spi_byte(out[23:16], in[23:16]);
      spi_byte(out[15:8], in[15:8]);
      spi_byte(out[7:0], in[7:0]);
    end
  endtask

  task write_word(input [15:0] address, input [31:0] data);
    reg [31:0] ignored;
    begin
      spi_begin(8'h02, address);
      spi_word(data, ignored);
      spi_end;
    end
  endtask

  task read_word(input [15:0] address, output [31:0] data);
    reg [7:0] turnaround;
    begin
      spi_begin(8'h03, address);
      spi_byte(8'h00, turnaround);
      spi_word(32'h0, data);
      spi_end;
    end
  endtask

  task settle;
    repeat (20) @(posedge clk_core);
  endtask

  reg [31:0] value;
  reg [31:0] burst [0:3];
  reg [7:0]  partial;
  integer    before;

  initial begin
    // reset, then ready
    repeat (10) @(posedge clk_core);
    core_rst = 1'b0;
    repeat (5) @(posedge clk_core);

    // ACCESS WHILE NOT READY
    before = writes;
    write_word(16'h0101, 32'hBAD0_0001);
    settle;
    check("write while not ready is discarded", writes - before, 0);
    check("status byte while not ready", status_seen, 8'h02);
    memory[8'h02] = 32'h5555_AAAA;
    read_word(16'h0102, value);
    check("read while not ready returns zero", value, 32'h0);

    core_ready = 1'b1;
    settle;

    // SINGLE WRITE AND READ
    write_word(16'h0110, 32'hDEAD_BEEF);
    settle;
    check("status byte when ready", status_seen, 8'h03);
    check("single write", memory[8'h10], 32'hDEAD_BEEF);
    read_word(16'h0110, value);
    check("single read", value, 32'hDEAD_BEEF);

    // SLOWEST ALLOWED SLAVE
    latency = 4;
    read_word(16'h0110, value);
    check("read with 4-cycle acknowledge", value, 32'hDEAD_BEEF);
    latency = 2;

    // BURST WRITE AND READ
    spi_begin(8'h02, 16'h0120);
    spi_word(32'h1111_0000, value);
    spi_word(32'h2222_0001, value);
    spi_word(32'h3333_0002, value);
    spi_word(32'h4444_0003, value);
    spi_end;
    settle;
    check("burst write word 0", memory[8'h20], 32'h1111_0000);
    check("burst write word 3", memory[8'h23], 32'h4444_0003);
    check("burst write stops at its end", memory[8'h24], 32'h0);

    spi_begin(8'h03, 16'h0120);
    spi_byte(8'h00, partial);
    spi_word(32'h0, burst[0]);
    spi_word(32'h0, burst[1]);
    spi_word(32'h0, burst[2]);
    spi_word(32'h0, burst[3]);
    spi_end;
    check("turnaround byte is zero", partial, 8'h00);
    check("burst read word 0", burst[0], 32'h1111_0000);
    check("burst read word 1", burst[1], 32'h2222_0001);
    check("burst read word 2", burst[2], 32'h3333_0002);
    check("burst read word 3", burst[3], 32'h4444_0003);

    // CS_N ABORT MID-WORD
    before = writes;
    spi_begin(8'h02, 16'h0130);
    spi_word(32'hAAAA_0001, value);
    spi_byte(8'h55, partial);
    spi_byte(8'h66, partial);
    spi_end;
    settle;
    check("abort keeps the complete word", memory[8'h30], 32'hAAAA_0001);
    check("abort drops the partial word", memory[8'h31], 32'h0);
    check("abort makes exactly one write", writes - before, 1);

    // A later transfer starts cleanly after the abort.
    write_word(16'h0132, 32'h0BAD_F00D);
    settle;
    check("write after abort", memory[8'h32], 32'h0BAD_F00D);

    // UNCLAIMED ADDRESS AND UNKNOWN COMMAND
    read_word(16'h0800, value);
    check("unclaimed address reads zero", value, 32'h0);
    before = reads + writes;
    spi_begin(8'h07, 16'h0110);
    spi_word(32'hFFFF_FFFF, value);
    spi_end;
    settle;
    check("unknown command makes no access", reads + writes - before, 0);

    // GLOBAL REGISTERS
    read_word(16'h0000, value);
    check("ID", value, 32'h4B44_0100 | VARIANT);
    read_word(16'h0001, value);
    check("STATUS", value, {18'd0, 4'h9, 8'hA5, 1'b1, 1'b1});
    read_word(16'h0006, value);
    check("PN_WARN_LO reset", value, 32'hC000_0000);
    write_word(16'h0005, 32'h0000_00C3);
    settle;
    check("PHY reset pins", phy_reset_n, 8'hC3);
    read_word(16'h0005, value);
    check("PHY_RESET_N reads back", value, 32'hC3);

    read_word(16'h0003, value);
    check("IRQ_STATUS clear after reset", value, 32'h0);

    // interrupt, W1C and IRQ in the status byte
    write_word(16'h0004, 32'h0000_0100);
    @(posedge clk_core) irq_set = 16'h0101;
    @(posedge clk_core) irq_set = 16'h0000;
    settle;
    check("IRQ pin", irq, 1'b1);
    read_word(16'h0003, value);
    check("IRQ_STATUS", value, 32'h0101);
    check("status byte shows IRQ", status_seen, 8'h83);
    write_word(16'h0003, 32'h0000_0100);
    settle;
    check("IRQ cleared by W1C", irq, 1'b0);
    read_word(16'h0003, value);
    check("W1C leaves other bits", value, 32'h0001);

    // host frame waiting bits follow their levels and ignore W1C
    irq_level = 4'b0100;
    settle;
    read_word(16'h0003, value);
    check("IRQ_STATUS shows the waiting level", value, 32'h4_0001);
    check("waiting bit not enabled", irq, 1'b0);
    write_word(16'h0004, 32'h0004_0000);
    settle;
    check("IRQ pin from a waiting bit", irq, 1'b1);
    read_word(16'h0004, value);
    check("IRQ_ENABLE holds 20 bits", value, 32'h0004_0000);
    write_word(16'h0003, 32'h000F_0001);
    settle;
    read_word(16'h0003, value);
    check("W1C leaves the waiting bits", value, 32'h4_0000);
    irq_level = 4'b0000;
    settle;
    check("IRQ pin falls with the level", irq, 1'b0);
    write_word(16'h0004, 32'h0000_0000);

    // MDIO command and status
    write_word(16'h000A, 32'h6123_0000);
    settle;
    check("MDIO command", mdio_command, 28'h612_0000);
    read_word(16'h000B, value);
    check("MDIO1_STAT read data", value, 32'h0000_1234);

    // soft reset
    before = soft_resets;
    write_word(16'h0002, 32'h1);
    settle;
    check("soft reset pulse", soft_resets - before, 1);

    // CORE RESET IN THE MIDDLE OF A BURST
    // Words completed before the reset are applied, words completed during
    // the reset or the sweep are discarded, and the shift logic runs on.
    // The host may pause SCK between words, which gives the core its
    // few cycles to take each word before the reset state changes.
    spi_begin(8'h02, 16'h0140);
    spi_word(32'hC0DE_0000, value);
    #100 core_rst = 1'b1;
    core_ready = 1'b0;
    spi_word(32'hC0DE_0001, value);
    #100 core_rst = 1'b0;
    spi_word(32'hC0DE_0002, value);
    #100 core_ready = 1'b1;
    spi_word(32'hC0DE_0003, value);
    spi_end;
    settle;
    check("word before the reset applied", memory[8'h40], 32'hC0DE_0000);
    check("word during the reset discarded", memory[8'h41], 32'h0);
    check("word during the sweep discarded", memory[8'h42], 32'h0);
    check("word after ready applied", memory[8'h43], 32'hC0DE_0003);

    // An access whose last bit is sampled just before ready rises is
    // discarded or applied whole, and the next one is applied.
    core_ready = 1'b0;
    spi_begin(8'h02, 16'h0150);
    spi_byte(8'h12, partial);
    spi_byte(8'h34, partial);
    spi_byte(8'h56, partial);
    fork
      spi_byte(8'h78, partial);
      begin
        #(15 * SCK_HALF + 1.0);
        @(posedge clk_core) core_ready = 1'b1;
      end
    join
    spi_word(32'h9ABC_DEF0, value);
    spi_end;
    settle;
    check("access at the first ready cycle is whole or absent",
          memory[8'h50] === 32'h1234_5678 || memory[8'h50] === 32'h0, 1'b1);
    check("access after ready applied", memory[8'h51], 32'h9ABC_DEF0);

    // LOST LOCK
    pll_lock = 1'b0;
    read_word(16'h0110, value);
    check("status byte with lock lost", status_seen, 8'h00);
    check("read with lock lost returns zero", value, 32'h0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
