// Read-only model of the ECP5 DP16KD block RAM, 18-bit ports, for netlist simulation.
module DP16KD (
   input  DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
          DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
   input  ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8,
          ADA9, ADA10, ADA11, ADA12, ADA13,
   input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
   output DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
          DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
   input  DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
          DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
   input  ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8,
          ADB9, ADB10, ADB11, ADB12, ADB13,
   input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
   output DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
          DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

   parameter DATA_WIDTH_A = 18;
   parameter DATA_WIDTH_B = 18;
   parameter REGMODE_A = "NOREG";
   parameter REGMODE_B = "NOREG";
   parameter RESETMODE = "SYNC";
   parameter ASYNC_RESET_RELEASE = "SYNC";
   parameter CSDECODE_A = "0b000";
   parameter CSDECODE_B = "0b000";
   parameter WRITEMODE_A = "NORMAL";
   parameter WRITEMODE_B = "NORMAL";
   parameter CLKAMUX = "CLKA";
   parameter CLKBMUX = "CLKB";
   parameter GSR = "ENABLED";
   parameter INITVAL_00 = 320'h0;
   parameter INITVAL_01 = 320'h0;
   parameter INITVAL_02 = 320'h0;
   parameter INITVAL_03 = 320'h0;
   parameter INITVAL_04 = 320'h0;
   parameter INITVAL_05 = 320'h0;
   parameter INITVAL_06 = 320'h0;
   parameter INITVAL_07 = 320'h0;
   parameter INITVAL_08 = 320'h0;
   parameter INITVAL_09 = 320'h0;
   parameter INITVAL_0A = 320'h0;
   parameter INITVAL_0B = 320'h0;
   parameter INITVAL_0C = 320'h0;
   parameter INITVAL_0D = 320'h0;
   parameter INITVAL_0E = 320'h0;
   parameter INITVAL_0F = 320'h0;
   parameter INITVAL_10 = 320'h0;
   parameter INITVAL_11 = 320'h0;
   parameter INITVAL_12 = 320'h0;
   parameter INITVAL_13 = 320'h0;
   parameter INITVAL_14 = 320'h0;
   parameter INITVAL_15 = 320'h0;
   parameter INITVAL_16 = 320'h0;
   parameter INITVAL_17 = 320'h0;
   parameter INITVAL_18 = 320'h0;
   parameter INITVAL_19 = 320'h0;
   parameter INITVAL_1A = 320'h0;
   parameter INITVAL_1B = 320'h0;
   parameter INITVAL_1C = 320'h0;
   parameter INITVAL_1D = 320'h0;
   parameter INITVAL_1E = 320'h0;
   parameter INITVAL_1F = 320'h0;
   parameter INITVAL_20 = 320'h0;
   parameter INITVAL_21 = 320'h0;
   parameter INITVAL_22 = 320'h0;
   parameter INITVAL_23 = 320'h0;
   parameter INITVAL_24 = 320'h0;
   parameter INITVAL_25 = 320'h0;
   parameter INITVAL_26 = 320'h0;
   parameter INITVAL_27 = 320'h0;
   parameter INITVAL_28 = 320'h0;
   parameter INITVAL_29 = 320'h0;
   parameter INITVAL_2A = 320'h0;
   parameter INITVAL_2B = 320'h0;
   parameter INITVAL_2C = 320'h0;
   parameter INITVAL_2D = 320'h0;
   parameter INITVAL_2E = 320'h0;
   parameter INITVAL_2F = 320'h0;
   parameter INITVAL_30 = 320'h0;
   parameter INITVAL_31 = 320'h0;
   parameter INITVAL_32 = 320'h0;
   parameter INITVAL_33 = 320'h0;
   parameter INITVAL_34 = 320'h0;
   parameter INITVAL_35 = 320'h0;
   parameter INITVAL_36 = 320'h0;
   parameter INITVAL_37 = 320'h0;
   parameter INITVAL_38 = 320'h0;
   parameter INITVAL_39 = 320'h0;
   parameter INITVAL_3A = 320'h0;
   parameter INITVAL_3B = 320'h0;
   parameter INITVAL_3C = 320'h0;
   parameter INITVAL_3D = 320'h0;
   parameter INITVAL_3E = 320'h0;
   parameter INITVAL_3F = 320'h0;

   reg [17:0] memory [0:1023];
   reg [17:0] read_a, read_b, out_a, out_b;

   task load_row;
      input integer row;
      input [319:0] value;
      integer k;
      for (k = 0; k < 16; k = k + 1)
         memory[16 * row + k] = value[20 * k +: 18];
   endtask

   initial begin
      if (DATA_WIDTH_A != 18 || DATA_WIDTH_B != 18) begin
         $display("DP16KD model: only the 18-bit mode is modelled");
         $finish;
      end
      load_row(0, INITVAL_00);
      load_row(1, INITVAL_01);
      load_row(2, INITVAL_02);
      load_row(3, INITVAL_03);
      load_row(4, INITVAL_04);
      load_row(5, INITVAL_05);
      load_row(6, INITVAL_06);
      load_row(7, INITVAL_07);
      load_row(8, INITVAL_08);
      load_row(9, INITVAL_09);
      load_row(10, INITVAL_0A);
      load_row(11, INITVAL_0B);
      load_row(12, INITVAL_0C);
      load_row(13, INITVAL_0D);
      load_row(14, INITVAL_0E);
      load_row(15, INITVAL_0F);
      load_row(16, INITVAL_10);
      load_row(17, INITVAL_11);
      load_row(18, INITVAL_12);
      load_row(19, INITVAL_13);
      load_row(20, INITVAL_14);
      load_row(21, INITVAL_15);
      load_row(22, INITVAL_16);
      load_row(23, INITVAL_17);
      load_row(24, INITVAL_18);
      load_row(25, INITVAL_19);
      load_row(26, INITVAL_1A);
      load_row(27, INITVAL_1B);
      load_row(28, INITVAL_1C);
      load_row(29, INITVAL_1D);
      load_row(30, INITVAL_1E);
      load_row(31, INITVAL_1F);
      load_row(32, INITVAL_20);
      load_row(33, INITVAL_21);
      load_row(34, INITVAL_22);
      load_row(35, INITVAL_23);
      load_row(36, INITVAL_24);
      load_row(37, INITVAL_25);
      load_row(38, INITVAL_26);
      load_row(39, INITVAL_27);
      load_row(40, INITVAL_28);
      load_row(41, INITVAL_29);
      load_row(42, INITVAL_2A);
      load_row(43, INITVAL_2B);
      load_row(44, INITVAL_2C);
      load_row(45, INITVAL_2D);
      load_row(46, INITVAL_2E);
      load_row(47, INITVAL_2F);
      load_row(48, INITVAL_30);
      load_row(49, INITVAL_31);
      load_row(50, INITVAL_32);
      load_row(51, INITVAL_33);
      load_row(52, INITVAL_34);
      load_row(53, INITVAL_35);
      load_row(54, INITVAL_36);
      load_row(55, INITVAL_37);
      load_row(56, INITVAL_38);
      load_row(57, INITVAL_39);
      load_row(58, INITVAL_3A);
      load_row(59, INITVAL_3B);
      load_row(60, INITVAL_3C);
      load_row(61, INITVAL_3D);
      load_row(62, INITVAL_3E);
      load_row(63, INITVAL_3F);
   end

   wire [9:0] addr_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4};
   wire [9:0] addr_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4};

   always @(posedge CLKA) begin
      if (WEA === 1'b1) begin
         $display("DP16KD model: writes are not modelled");
         $finish;
      end
      if (CEA)
         read_a <= memory[addr_a];
      if (OCEA)
         out_a <= read_a;
   end

   always @(posedge CLKB) begin
      if (WEB === 1'b1) begin
         $display("DP16KD model: writes are not modelled");
         $finish;
      end
      if (CEB)
         read_b <= memory[addr_b];
      if (OCEB)
         out_b <= read_b;
   end

   wire [17:0] data_a = (REGMODE_A == "OUTREG") ? out_a : read_a;
   wire [17:0] data_b = (REGMODE_B == "OUTREG") ? out_b : read_b;

   assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
           DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_a;
   assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
           DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_b;

endmodule
