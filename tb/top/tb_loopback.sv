// Stand-in for the framer that loops every RGMII port back on itself, used to check the testbench.
`timescale 1ps/1ps

module tb_loopback #(
  parameter VARIANT = 0
) (
  input         osc_25m,
  input  [7:0]  rgmii_rxc,
  input  [7:0]  rgmii_rx_ctl,
  input  [31:0] rgmii_rxd,
  output [7:0]  rgmii_txc,
  output [7:0]  rgmii_tx_ctl,
  output [31:0] rgmii_txd,
  output [1:0]  mdc,
  inout  [1:0]  mdio,
  output [7:0]  phy_reset_n,
  input         spi_sck,
  input         spi_cs_n,
  input         spi_mosi,
  output        spi_miso,
  output        irq
);

  // RGMII LOOP
  // Data is delayed by the PHY clock delay so TXC comes out edge aligned, as
  // from an ODDR.
  reg [7:0]  tx_ctl_delayed;
  reg [31:0] txd_delayed;
  always @(rgmii_rx_ctl or rgmii_rxd) begin
    tx_ctl_delayed <= #2000 rgmii_rx_ctl;
    txd_delayed <= #2000 rgmii_rxd;
  end
  assign rgmii_txc = rgmii_rxc;
  assign rgmii_tx_ctl = tx_ctl_delayed;
  assign rgmii_txd = txd_delayed;

  // REGISTERS
  reg [31:0] registers [0:255];
  integer k;
  initial begin
    for (k = 0; k < 256; k = k + 1)
      registers[k] = 32'd0;
    registers[0] = 32'h4B440100 | VARIANT;
  end

  reg ready;
  initial begin
    ready = 1'b0;
    #5000000 ready = 1'b1;
  end
  wire [7:0] status = {irq, 5'd0, 1'b1, ready};
  assign irq = registers[4][0];
  assign phy_reset_n = registers[5][7:0];

  // SPI SLAVE, MODE 0
  event      mdio_start;
  integer    mdio_request;
  integer    bit_count;
  reg [31:0] shift_in;
  reg [7:0]  command;
  reg [15:0] address;
  reg [31:0] read_word;
  reg        miso;
  assign spi_miso = spi_cs_n ? irq : miso;

  always @(negedge spi_cs_n) begin
    bit_count = 0;
    miso = status[7];
  end

  always @(posedge spi_sck) if (!spi_cs_n) begin
    shift_in = {shift_in[30:0], spi_mosi};
    bit_count = bit_count + 1;
    if (bit_count == 8)
      command = shift_in[7:0];
    if (bit_count == 24)
      address = shift_in[15:0];
    if (command == 8'h02 && bit_count >= 56 && (bit_count - 24) % 32 == 0) begin
      if (ready) begin
        registers[address[7:0]] = shift_in;
        if (address == 16'h0008 || address == 16'h000A) begin
          mdio_request = address == 16'h0008 ? 0 : 1;
          -> mdio_start;
        end
      end
      address = address + 1;
    end
  end

  always @(negedge spi_sck) if (!spi_cs_n) begin
    if (bit_count < 8)
      miso = status[7 - bit_count];
    else if (command == 8'h03 && bit_count >= 32) begin
      if ((bit_count - 32) % 32 == 0) begin
        read_word = ready ? registers[address[7:0]] : 32'd0;
        address = address + 1;
      end
      miso = read_word[31 - (bit_count - 32) % 32];
    end else
      miso = 1'b0;
  end

  // MDIO MASTER
  reg [1:0] mdc_level;
  reg [1:0] mdio_drive;
  reg [1:0] mdio_level;
  reg [31:0] mdio_command;
  integer mdio_bus;
  integer n;
  assign mdc = mdc_level;
  assign mdio[0] = mdio_drive[0] ? mdio_level[0] : 1'bz;
  assign mdio[1] = mdio_drive[1] ? mdio_level[1] : 1'bz;

  initial begin
    mdc_level = 2'b00;
    mdio_drive = 2'b00;
    mdio_level = 2'b11;
  end

  task mdio_bit(input integer bus, input value);
    begin
      mdio_level[bus] = value;
      #200000 mdc_level[bus] = 1'b1;
      #200000 mdc_level[bus] = 1'b0;
    end
  endtask

  always @(mdio_start) begin
    mdio_bus = mdio_request;
    mdio_command = registers[8 + 2 * mdio_bus];
    registers[9 + 2 * mdio_bus] = 32'h80000000;
    mdio_drive[mdio_bus] = 1'b1;
    for (n = 0; n < 32; n = n + 1)
      mdio_bit(mdio_bus, 1'b1);
    mdio_bit(mdio_bus, 1'b0);
    mdio_bit(mdio_bus, 1'b1);
    for (n = 31; n >= 20; n = n - 1)
      mdio_bit(mdio_bus, mdio_command[n]);
    if (mdio_command[31:30] == 2'b01) begin
      mdio_bit(mdio_bus, 1'b1);
      mdio_bit(mdio_bus, 1'b0);
      for (n = 15; n >= 0; n = n - 1)
        mdio_bit(mdio_bus, mdio_command[n]);
      mdio_drive[mdio_bus] = 1'b0;
      mdio_bit(mdio_bus, 1'b1);
      registers[9 + 2 * mdio_bus] = 32'd0;
    end else begin
      mdio_drive[mdio_bus] = 1'b0;
      mdio_bit(mdio_bus, 1'b1);
      mdio_bit(mdio_bus, 1'b1);
      for (n = 15; n >= 0; n = n - 1) begin
        #200000 mdc_level[mdio_bus] = 1'b1;
        registers[9 + 2 * mdio_bus][n] = mdio[mdio_bus];
        #200000 mdc_level[mdio_bus] = 1'b0;
      end
      mdio_bit(mdio_bus, 1'b1);
      registers[9 + 2 * mdio_bus][31] = 1'b0;
    end
  end

endmodule
