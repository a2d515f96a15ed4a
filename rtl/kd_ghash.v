// GHASH engine shared by the four channels of one lane.
module kd_ghash (
  input              clk,
  input              rst,
  input              in_valid,
  input      [1:0]   in_ch,
  input              in_first,
  input              in_last,
  input      [127:0] in_x,
  input      [127:0] in_h,
  output reg         out_valid,
  output reg [1:0]   out_ch,
  output reg [127:0] out_s
);

  // Inside the engine bit i of a polynomial is the coefficient of x^i, the
  // reverse of the GCM block order, so that shifts and slices read naturally.
  function [127:0] reflect;
    input [127:0] block;
    integer i;
    begin
      for (i = 0; i < 128; i = i + 1)
        reflect[i] = block[127-i];
    end
  endfunction

  // 64x64 Karatsuba recombination of low, high and middle 32x32 products
  function [126:0] join64;
    input [62:0] low;
    input [62:0] high;
    input [62:0] middle;
    begin
      join64 = {64'b0, low} ^ {high, 64'b0}
             ^ {32'b0, middle ^ low ^ high, 32'b0};
    end
  endfunction

  // reduction modulo x^128 + x^7 + x^2 + x + 1
  function [127:0] reduce;
    input [254:0] c;
    reg [133:0] fold;
    reg [12:0]  spill;
    begin
      fold   = {7'b0, c[254:128]} ^ {6'b0, c[254:128], 1'b0}
             ^ {5'b0, c[254:128], 2'b0} ^ {c[254:128], 7'b0};
      spill  = {7'b0, fold[133:128]} ^ {6'b0, fold[133:128], 1'b0}
             ^ {5'b0, fold[133:128], 2'b0} ^ {fold[133:128], 7'b0};
      reduce = c[127:0] ^ fold[127:0] ^ {115'b0, spill};
    end
  endfunction

  // CAPTURE
  // The block is held for both multiply passes, so blocks must be at least
  // two cycles apart.
  reg [127:0] x_held;
  reg [127:0] h_held;
  reg [1:0]   ch_held;
  reg         last_held;
  reg         captured;

  always @(posedge clk) begin
    if (in_valid) begin
      x_held    <= reflect(in_x);
      h_held    <= reflect(in_h);
      ch_held   <= in_ch;
      last_held <= in_last;
    end
  end

  // ACCUMULATORS
  // A first block clears its accumulator as it is captured, a cycle before
  // the read, so the clear uses the flip-flop reset and not the read path.
  reg  [511:0] acc;                                      // channel n at [128n +: 128]
  wire [127:0] sum;
  wire         sum_valid;
  wire [1:0]   sum_ch;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : channel
      always @(posedge clk) begin
        if (in_valid && in_first && in_ch == c)
          acc[128*c +: 128] <= 128'b0;
        else if (sum_valid && sum_ch == c)
          acc[128*c +: 128] <= sum;
      end
    end
  endgenerate

  // OPERANDS
  // Nine 32x32 products over two passes. L and H are the 64-bit halves of an
  // operand, 0 and 1 their 32-bit halves, mm = L0+L1+H0+H1.
  //   unit  pass 0   pass 1
  //   0     L0       H0
  //   1     L1       H1
  //   2     L0+L1    L0+H0
  //   3     H0+H1    L1+H1
  //   4     mm times the low half of b's mm, then times its high half
  // Units 2 and 3 keep one slice in both passes, so every operand bit fits
  // one LUT4.
  reg          second;
  wire [127:0] y;

  // The accumulator read is placed as two LUT4s and a PFUMX per bit. Left
  // alone the mapper builds this 7-input function from up to eight LUT4s.
  wire [127:0] y_low  = x_held ^ (ch_held[0] ? acc[255:128] : acc[127:0]);
  wire [127:0] y_high = x_held ^ (ch_held[0] ? acc[511:384] : acc[383:256]);

  genvar i;
  generate
    for (i = 0; i < 128; i = i + 1) begin : read
      kd_ghash_pfumx pick (.a(y_high[i]), .b(y_low[i]), .s(ch_held[1]), .z(y[i]));
    end
  endgenerate

  wire [31:0]  y_mid = y[31:0] ^ y[63:32] ^ y[95:64] ^ y[127:96];
  wire [31:0]  h_mid = h_held[31:0] ^ h_held[63:32] ^ h_held[95:64] ^ h_held[127:96];
  wire [15:0]  h_mid_pass;

  // Unit 4 takes the two halves of the same 9-input sum, again built from
  // two LUT4s and a PFUMX per bit.
  generate
    for (i = 0; i < 16; i = i + 1) begin : half
      kd_ghash_pfumx pick (.a(h_mid[16+i]), .b(h_mid[i]), .s(second), .z(h_mid_pass[i]));
    end
  endgenerate

  reg [31:0] op_a0, op_a1, op_a2, op_a3, op_a4;
  reg [31:0] op_b0, op_b1, op_b2, op_b3;
  reg [15:0] op_b4;

  always @(posedge clk) begin
    second <= captured;

    op_a0 <= second ? y[95:64]  : y[31:0];
    op_a1 <= second ? y[127:96] : y[63:32];
    op_a2 <= y[31:0]   ^ (second ? y[95:64] : y[63:32]);
    op_a3 <= y[127:96] ^ (second ? y[63:32] : y[95:64]);
    op_a4 <= y_mid;

    op_b0 <= second ? h_held[95:64]  : h_held[31:0];
    op_b1 <= second ? h_held[127:96] : h_held[63:32];
    op_b2 <= h_held[31:0]   ^ (second ? h_held[95:64] : h_held[63:32]);
    op_b3 <= h_held[127:96] ^ (second ? h_held[63:32] : h_held[95:64]);
    op_b4 <= h_mid_pass;
  end

  // MULTIPLY
  wire [62:0] unit0, unit1, unit2, unit3;
  wire [46:0] unit4;

  kd_ghash_clmul #(.WA(32), .WB(32)) multiplier0 (.a(op_a0), .b(op_b0), .p(unit0));
  kd_ghash_clmul #(.WA(32), .WB(32)) multiplier1 (.a(op_a1), .b(op_b1), .p(unit1));
  kd_ghash_clmul #(.WA(32), .WB(32)) multiplier2 (.a(op_a2), .b(op_b2), .p(unit2));
  kd_ghash_clmul #(.WA(32), .WB(32)) multiplier3 (.a(op_a3), .b(op_b3), .p(unit3));
  kd_ghash_clmul #(.WA(32), .WB(16)) multiplier4 (.a(op_a4), .b(op_b4), .p(unit4));

  reg [298:0] product;                                   // latest pass
  reg [298:0] product_prev;                              // pass before

  always @(posedge clk) begin
    product      <= {unit4, unit3, unit2, unit1, unit0};
    product_prev <= product;
  end

  // COMBINE
  wire [62:0] p_l0  = product_prev[62:0];
  wire [62:0] p_l1  = product_prev[125:63];
  wire [62:0] p_lm  = product_prev[188:126];
  wire [62:0] p_hm  = product_prev[251:189];
  wire [46:0] p_mm0 = product_prev[298:252];
  wire [62:0] p_h0  = product[62:0];
  wire [62:0] p_h1  = product[125:63];
  wire [62:0] p_m0  = product[188:126];
  wire [62:0] p_m1  = product[251:189];
  wire [46:0] p_mm1 = product[298:252];

  wire [62:0]  p_mm = {16'b0, p_mm0} ^ {p_mm1, 16'b0};
  wire [126:0] p_l  = join64(p_l0, p_l1, p_lm);
  wire [126:0] p_h  = join64(p_h0, p_h1, p_hm);
  wire [126:0] p_m  = join64(p_m0, p_m1, p_mm);

  reg [254:0] wide;

  always @(posedge clk)
    wide <= {128'b0, p_l} ^ {p_h, 128'b0} ^ {64'b0, p_m ^ p_l ^ p_h, 64'b0};

  // REDUCE AND REPORT
  assign sum = reduce(wide);

  always @(posedge clk)
    if (sum_valid)
      out_s <= reflect(sum);

  // CONTROL PIPELINE
  // Tags of a block, one entry per cycle from the first pass to the wide
  // product. Entry 3 belongs to the block in the wide product register.
  reg [3:0] tag_valid;
  reg [3:0] tag_last;
  reg [7:0] tag_ch;                                      // entry n at [2n +: 2]

  assign sum_valid = tag_valid[3];
  assign sum_ch    = tag_ch[7:6];

  always @(posedge clk) begin
    tag_valid <= {tag_valid[2:0], captured};
    tag_last  <= {tag_last[2:0], last_held};
    tag_ch    <= {tag_ch[5:0], ch_held};
    out_valid <= tag_valid[3] && tag_last[3];
    if (tag_valid[3])
      out_ch <= tag_ch[7:6];
    if (rst) begin
      tag_valid <= 4'b0;
      out_valid <= 1'b0;
      out_ch    <= 2'd0;
    end
  end

  always @(posedge clk) begin
    captured <= in_valid;
    if (rst)
      captured <= 1'b0;
  end

endmodule
