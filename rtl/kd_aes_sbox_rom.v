// Two S-box lookups per cycle from one block RAM, returning S(x) and 2S(x).
module kd_aes_sbox_rom (
   input         clk,
   input  [7:0]  addr_a,
   input  [7:0]  addr_b,
   output [15:0] data_a,   // {S, 2S}, two cycles after the address
   output [15:0] data_b
);

`include "kd_aes_sbox.vh"

   function [15:0] entry;
      input [7:0] index;
      reg   [7:0] value;
      begin
         value = aes_sbox(index);
         entry = {value, aes_xtime(value)};
      end
   endfunction

`ifdef SYNTHESIS

   // BLOCK RAM, 1024 x 18, OUTPUT REGISTER ON
   // Instantiated because the Yosys block RAM mapping leaves the output
   // register unused, and a fabric register behind the array costs a 4.8 ns
   // clock-to-output plus a route on its own path. Only the first 256 words
   // are used.
   function [319:0] init_row;
      input integer row;
      integer k, index;
      begin
         init_row = 320'd0;
         for (k = 0; k < 16; k = k + 1) begin
            index = 16 * row + k;
            if (index < 256)
               init_row[20 * k +: 18] = {2'b00, entry(index[7:0])};
         end
      end
   endfunction

   wire [17:0] out_a, out_b;

   assign data_a = out_a[15:0];
   assign data_b = out_b[15:0];

   DP16KD #(
      .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
      .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
      .GSR("DISABLED"),
      .INITVAL_00(init_row( 0)), .INITVAL_01(init_row( 1)), .INITVAL_02(init_row( 2)), .INITVAL_03(init_row( 3)),
      .INITVAL_04(init_row( 4)), .INITVAL_05(init_row( 5)), .INITVAL_06(init_row( 6)), .INITVAL_07(init_row( 7)),
      .INITVAL_08(init_row( 8)), .INITVAL_09(init_row( 9)), .INITVAL_0A(init_row(10)), .INITVAL_0B(init_row(11)),
      .INITVAL_0C(init_row(12)), .INITVAL_0D(init_row(13)), .INITVAL_0E(init_row(14)), .INITVAL_0F(init_row(15))
   ) table_ram (
      .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b0), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .ADA0(1'b0), .ADA1(1'b0), .ADA2(1'b0), .ADA3(1'b0),
      .ADA4(addr_a[0]), .ADA5(addr_a[1]), .ADA6(addr_a[2]), .ADA7(addr_a[3]),
      .ADA8(addr_a[4]), .ADA9(addr_a[5]), .ADA10(addr_a[6]), .ADA11(addr_a[7]),
      .ADA12(1'b0), .ADA13(1'b0),
      .DIA0(1'b0), .DIA1(1'b0), .DIA2(1'b0), .DIA3(1'b0), .DIA4(1'b0), .DIA5(1'b0),
      .DIA6(1'b0), .DIA7(1'b0), .DIA8(1'b0), .DIA9(1'b0), .DIA10(1'b0), .DIA11(1'b0),
      .DIA12(1'b0), .DIA13(1'b0), .DIA14(1'b0), .DIA15(1'b0), .DIA16(1'b0), .DIA17(1'b0),
      .DOA0(out_a[0]), .DOA1(out_a[1]), .DOA2(out_a[2]), .DOA3(out_a[3]),
      .DOA4(out_a[4]), .DOA5(out_a[5]), .DOA6(out_a[6]), .DOA7(out_a[7]),
      .DOA8(out_a[8]), .DOA9(out_a[9]), .DOA10(out_a[10]), .DOA11(out_a[11]),
      .DOA12(out_a[12]), .DOA13(out_a[13]), .DOA14(out_a[14]), .DOA15(out_a[15]),
      .DOA16(out_a[16]), .DOA17(out_a[17]),

      .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0),
      .ADB4(addr_b[0]), .ADB5(addr_b[1]), .ADB6(addr_b[2]), .ADB7(addr_b[3]),
      .ADB8(addr_b[4]), .ADB9(addr_b[5]), .ADB10(addr_b[6]), .ADB11(addr_b[7]),
      .ADB12(1'b0), .ADB13(1'b0),
      .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
      .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
      .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
      .DOB0(out_b[0]), .DOB1(out_b[1]), .DOB2(out_b[2]), .DOB3(out_b[3]),
      .DOB4(out_b[4]), .DOB5(out_b[5]), .DOB6(out_b[6]), .DOB7(out_b[7]),
      .DOB8(out_b[8]), .DOB9(out_b[9]), .DOB10(out_b[10]), .DOB11(out_b[11]),
      .DOB12(out_b[12]), .DOB13(out_b[13]), .DOB14(out_b[14]), .DOB15(out_b[15]),
      .DOB16(out_b[16]), .DOB17(out_b[17])
   );

`else

   // BEHAVIOURAL MODEL
   reg [15:0] table_rom [0:255];
   reg [15:0] read_a, read_b, hold_a, hold_b;
   integer i;

   initial
      for (i = 0; i < 256; i = i + 1)
         table_rom[i] = entry(i[7:0]);

   always @(posedge clk) begin
      read_a <= table_rom[addr_a];
      read_b <= table_rom[addr_b];
      hold_a <= read_a;
      hold_b <= read_b;
   end

   assign data_a = hold_a;
   assign data_b = hold_b;

`endif

endmodule
