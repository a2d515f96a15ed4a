// Two AES rounds per block on one set of 16 S-boxes, two blocks interleaved.
module kd_aes_round #(
   parameter FIRST_ROUND = 1,   // round number of the unit's first round
   parameter LAST        = 0    // second round is the final one, no MixColumns
) (
   input          clk,
   input          rst,

   input          in_valid,     // every other cycle, always the same phase
   input  [2:0]   in_ctx,
   input          in_waited,    // block waited a cycle at the pipeline input
   input  [127:0] in_state,

   output         out_valid,
   output [2:0]   out_ctx,
   output         out_waited,
   output [127:0] out_state,

   input          key_we,
   input  [3:0]   key_round,
   input  [2:0]   key_ctx,
   input  [127:0] key_data
);

   // BLOCK AGES
   // A block is looked up at age 0 and again at age 3, and leaves at age 6.
   // Blocks enter on one phase only, so first lookups fall on that phase and
   // second lookups on the other, and two blocks never meet.
   reg [6:1] valid_age;
   reg [6:1] waited_age;
   reg [2:0] ctx_age [1:6];
   integer a;

   always @(posedge clk) begin
      if (rst)
         valid_age <= 6'd0;
      else
         valid_age <= {valid_age[5:1], in_valid};
      waited_age <= {waited_age[5:1], in_waited};
      ctx_age[1] <= in_ctx;
      for (a = 2; a <= 6; a = a + 1)
         ctx_age[a] <= ctx_age[a-1];
   end

   // ROUND KEYS
   // Address {ctx, second}. A key is read one cycle ahead of its S-box data,
   // at age 1 for the first round and at age 4 for the second.
   wire [3:0]   key_round_rel = key_round - FIRST_ROUND[3:0];
   wire         key_hit = key_we && (key_round_rel[3:1] == 3'd0);
   wire [127:0] key_read;
   reg  [127:0] round_key;

   kd_aes_key_ram #(.AW(4)) keys (
      .clk(clk),
      .write_enable(key_hit),
      .write_addr({key_ctx, key_round_rel[0]}),
      .write_data(key_data),
      .read_addr(valid_age[1] ? {ctx_age[1], 1'b0} : {ctx_age[4], 1'b1}),
      .read_data(key_read)
   );

   always @(posedge clk)
      round_key <= key_read;

   // S-BOXES
   reg  [127:0] state;
   wire [127:0] lookup = in_valid ? in_state : state;
   wire [7:0]   sub [0:15];   // S(x)
   wire [7:0]   dbl [0:15];   // 2S(x)

   genvar i;
   generate
      for (i = 0; i < 8; i = i + 1) begin : rom
         kd_aes_sbox_rom sbox (
            .clk(clk),
            .addr_a(lookup[127-16*i -: 8]),
            .addr_b(lookup[119-16*i -: 8]),
            .data_a({sub[2*i], dbl[2*i]}),
            .data_b({sub[2*i+1], dbl[2*i+1]})
         );
      end
   endgenerate

   // SHIFTROWS, MIXCOLUMNS, ADDROUNDKEY
   // Row r of column c comes from byte r + 4*((c + r) mod 4). The 3S term is
   // formed as 2S ^ S.
   wire [127:0] mixed;
   wire [127:0] final_state;

   genvar c, r;
   generate
      for (c = 0; c < 4; c = c + 1) begin : column
         for (r = 0; r < 4; r = r + 1) begin : row
            localparam B0 = ((r + 0) % 4) + 4 * ((c + r + 0) % 4);
            localparam B1 = ((r + 1) % 4) + 4 * ((c + r + 1) % 4);
            localparam B2 = ((r + 2) % 4) + 4 * ((c + r + 2) % 4);
            localparam B3 = ((r + 3) % 4) + 4 * ((c + r + 3) % 4);
            localparam AT = 127 - 8 * (r + 4 * c);

            assign mixed[AT -: 8] = dbl[B0] ^ dbl[B1] ^ sub[B1] ^ sub[B2] ^ sub[B3]
                                    ^ round_key[AT -: 8];
            assign final_state[AT -: 8] = sub[B0] ^ round_key[AT -: 8];
         end
      end
   endgenerate

   // STATE REGISTER
   // Holds the first-round result for the second lookup at age 3, and the
   // second-round result for the next unit at age 6.
   always @(posedge clk)
      state <= (LAST && valid_age[5]) ? final_state : mixed;

   assign out_valid = valid_age[6];
   assign out_ctx   = ctx_age[6];
   assign out_waited  = waited_age[6];
   assign out_state = state;

endmodule
