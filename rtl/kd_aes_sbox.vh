// AES S-box and xtime, shared by the S-box table and the key expansion.

// The S-box is computed in the tower field GF((2^4)^2), with GF(2^4) on
// x^4 + x + 1 and the extension on Y^2 + Y + 8. Both linear maps are given by
// their columns, the image of each input bit from bit 0 up. This maps to
// about 70 LUT4 where a plain 256-entry table takes about 190.
localparam [63:0] AES_TOWER_IN  = {8'he5, 8'h34, 8'hd5, 8'h3c, 8'h4c, 8'h46, 8'h20, 8'h01};
localparam [63:0] AES_TOWER_OUT = {8'h60, 8'h65, 8'h3e, 8'h52, 8'h36, 8'hab, 8'hb2, 8'h1f};

function [3:0] aes_gf16_mul;
   input [3:0] a, b;
   reg   [6:0] product;
   integer i;
   begin
      product = 7'd0;
      for (i = 0; i < 4; i = i + 1)
         if (b[i])
            product = product ^ ({3'd0, a} << i);
      for (i = 6; i > 3; i = i - 1)
         if (product[i])
            product = product ^ (7'h13 << (i - 4));
      aes_gf16_mul = product[3:0];
   end
endfunction

function [3:0] aes_gf16_inv;
   input [3:0] a;
   integer k;
   begin
      aes_gf16_inv = 4'd0;
      for (k = 1; k < 16; k = k + 1)
         if (aes_gf16_mul(a, k[3:0]) == 4'd1)
            aes_gf16_inv = k[3:0];
   end
endfunction

function [7:0] aes_linear;
   input [7:0]  value;
   input [63:0] columns;
   integer i;
   begin
      aes_linear = 8'd0;
      for (i = 0; i < 8; i = i + 1)
         if (value[i])
            aes_linear = aes_linear ^ columns[8 * i +: 8];
   end
endfunction

// The S-box is split in three steps so that the key expansion can register
// the norm and the inverse, about five LUT levels each.
function [11:0] aes_sbox_front;
   input [7:0] x;
   reg   [7:0] tower;
   reg   [3:0] high, low, norm;
   begin
      tower = aes_linear(x, AES_TOWER_IN);
      high  = tower[7:4];
      low   = tower[3:0];
      norm  = aes_gf16_mul(aes_gf16_mul(high, high), 4'h8)
            ^ aes_gf16_mul(high, low) ^ aes_gf16_mul(low, low);
      aes_sbox_front = {high, low, norm};
   end
endfunction

function [7:0] aes_sbox_inverse;
   input [11:0] front;
   reg   [3:0]  high, low, norm_inv;
   begin
      high     = front[11:8];
      low      = front[7:4];
      norm_inv = aes_gf16_inv(front[3:0]);
      aes_sbox_inverse = {aes_gf16_mul(high, norm_inv), aes_gf16_mul(high ^ low, norm_inv)};
   end
endfunction

function [7:0] aes_sbox_back;
   input [7:0] inverse;
   aes_sbox_back = aes_linear(inverse, AES_TOWER_OUT) ^ 8'h63;
endfunction

function [7:0] aes_sbox;
   input [7:0] x;
   aes_sbox = aes_sbox_back(aes_sbox_inverse(aes_sbox_front(x)));
endfunction

function [7:0] aes_xtime;
   input [7:0] x;
   aes_xtime = {x[6:0], 1'b0} ^ (x[7] ? 8'h1b : 8'h00);
endfunction
