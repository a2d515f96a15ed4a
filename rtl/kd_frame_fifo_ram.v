// Dual-clock simple dual-port RAM of the frame FIFOs, two cycles read latency.
module kd_frame_fifo_ram #(
  parameter AW = 10,
  parameter W  = 18
) (
  input  wire          wr_clk,
  input  wire          wr_en,
  input  wire [AW-1:0] wr_addr,
  input  wire [W-1:0]  wr_data,
  input  wire          rd_clk,
  input  wire          rd_en,
  input  wire [AW-1:0] rd_addr,
  output wire [W-1:0]  rd_data
);

  // Banks of 1024 words, one EBR each at 18 bits. The EBR's own output
  // register holds the word for the second cycle. Yosys maps inferred block
  // RAM without it, and the array alone has 5 ns clock to output, so the
  // synthesized banks are instantiated.
  localparam BW    = (AW > 10) ? 10 : AW;
  localparam BANKS = 1 << (AW - BW);
  localparam SW    = (AW > BW) ? AW - BW : 1;

  wire [W-1:0] bank_out [0:BANKS-1];

  genvar b;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : bank
      wire bank_write;

      if (BANKS == 1) begin : single
        assign bank_write = wr_en;
      end else begin : multiple
        assign bank_write = wr_en && wr_addr[AW-1:BW] == b;
      end

`ifdef SYNTHESIS
      wire [9:0]  write_word = wr_addr[BW-1:0];
      wire [9:0]  read_word = rd_addr[BW-1:0];
      wire [17:0] write_data = wr_data;
      wire [17:0] read_data;

      assign bank_out[b] = read_data[W-1:0];

      // Port A writes, port B reads. ADx1 and ADx0 are the byte enables.
      DP16KD #(
        .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
        .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
        .GSR("DISABLED")
      ) mem (
        .CLKA(wr_clk), .CEA(bank_write), .OCEA(1'b0), .WEA(bank_write), .RSTA(1'b0),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b0), .ADA3(1'b0),
        .ADA4(write_word[0]), .ADA5(write_word[1]), .ADA6(write_word[2]), .ADA7(write_word[3]),
        .ADA8(write_word[4]), .ADA9(write_word[5]), .ADA10(write_word[6]), .ADA11(write_word[7]),
        .ADA12(write_word[8]), .ADA13(write_word[9]),
        .DIA0(write_data[0]), .DIA1(write_data[1]), .DIA2(write_data[2]), .DIA3(write_data[3]),
        .DIA4(write_data[4]), .DIA5(write_data[5]), .DIA6(write_data[6]), .DIA7(write_data[7]),
        .DIA8(write_data[8]), .DIA9(write_data[9]), .DIA10(write_data[10]), .DIA11(write_data[11]),
        .DIA12(write_data[12]), .DIA13(write_data[13]), .DIA14(write_data[14]), .DIA15(write_data[15]),
        .DIA16(write_data[16]), .DIA17(write_data[17]),
        .DOA0(), .DOA1(), .DOA2(), .DOA3(), .DOA4(), .DOA5(), .DOA6(), .DOA7(), .DOA8(),
        .DOA9(), .DOA10(), .DOA11(), .DOA12(), .DOA13(), .DOA14(), .DOA15(), .DOA16(), .DOA17(),

        .CLKB(rd_clk), .CEB(rd_en), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0),
        .ADB4(read_word[0]), .ADB5(read_word[1]), .ADB6(read_word[2]), .ADB7(read_word[3]),
        .ADB8(read_word[4]), .ADB9(read_word[5]), .ADB10(read_word[6]), .ADB11(read_word[7]),
        .ADB12(read_word[8]), .ADB13(read_word[9]),
        .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
        .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
        .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
        .DOB0(read_data[0]), .DOB1(read_data[1]), .DOB2(read_data[2]), .DOB3(read_data[3]),
        .DOB4(read_data[4]), .DOB5(read_data[5]), .DOB6(read_data[6]), .DOB7(read_data[7]),
        .DOB8(read_data[8]), .DOB9(read_data[9]), .DOB10(read_data[10]), .DOB11(read_data[11]),
        .DOB12(read_data[12]), .DOB13(read_data[13]), .DOB14(read_data[14]), .DOB15(read_data[15]),
        .DOB16(read_data[16]), .DOB17(read_data[17])
      );
`else
      reg [W-1:0] mem [0:(1<<BW)-1];
      reg [W-1:0] read = {W{1'b0}};
      reg [W-1:0] held = {W{1'b0}};

      always @(posedge wr_clk)
        if (bank_write)
          mem[wr_addr[BW-1:0]] <= wr_data;

      always @(posedge rd_clk) begin
        if (rd_en)
          read <= mem[rd_addr[BW-1:0]];
        held <= read;
      end

      assign bank_out[b] = held;
`endif
    end
  endgenerate

  generate
    if (BANKS == 1) begin : one_bank
      assign rd_data = bank_out[0];
    end else begin : bank_select
      reg [SW-1:0] select_read = {SW{1'b0}};
      reg [SW-1:0] select_out = {SW{1'b0}};

      always @(posedge rd_clk) begin
        if (rd_en)
          select_read <= rd_addr[AW-1:BW];
        select_out <= select_read;
      end

      assign rd_data = bank_out[select_out];
    end
  endgenerate

endmodule
