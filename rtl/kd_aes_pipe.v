// AES counter-mode pipeline with round-key store, one block every two cycles.
`include "kd_defs.vh"

module kd_aes_pipe #(
   parameter VARIANT = 0
) (
   input              clk,
   input              rst,

   input              in_valid,
   input      [2:0]   in_ctx,
   input      [127:0] in_block,
   output             out_valid,
   output     [127:0] out_block,

   input              kx_valid,
   input      [2:0]   kx_ctx,
   input      [255:0] kx_key,
   output             kx_ready,
   output             kx_done,
   output     [127:0] kx_h
);

   localparam UNITS   = (VARIANT == 1) ? 7 : 5;
   localparam LATENCY = (VARIANT == 1) ? `KD_AES_LAT_XPN : `KD_AES_LAT_STD;

   // KEY EXPANSION
   wire         key_we;
   wire [3:0]   key_round;
   wire [2:0]   key_ctx;
   wire [127:0] key_data;

   kd_aes_keyx #(.VARIANT(VARIANT)) expand (
      .clk(clk),
      .rst(rst),
      .kx_valid(kx_valid),
      .kx_ctx(kx_ctx),
      .kx_key(kx_key),
      .kx_ready(kx_ready),
      .kx_done(kx_done),
      .kx_h(kx_h),
      .key_we(key_we),
      .key_round(key_round),
      .key_ctx(key_ctx),
      .key_data(key_data)
   );

   // INPUT AND WHITENING
   // Blocks enter the first unit on every other cycle only. A block that
   // arrives on the other cycle waits one cycle in the input register, which
   // holds it because the next block is at least two cycles away. Blocks that
   // did not wait get the cycle back at the output.
   reg         even;                     // next cycle is an entry cycle
   reg         held_valid;
   reg [2:0]   held_ctx;
   reg [127:0] held_block;
   reg         hold;

   reg         start_valid;
   reg [2:0]   start_ctx;
   reg         start_waited;
   reg [127:0] start_state;

   wire [127:0] whitening_key;
   wire         enter = (held_valid && even) || hold;

   kd_aes_key_ram #(.AW(3)) whitening (
      .clk(clk),
      .write_enable(key_we && key_round == 4'd0),
      .write_addr(key_ctx),
      .write_data(key_data),
      .read_addr(held_ctx),
      .read_data(whitening_key)
   );

   always @(posedge clk) begin
      if (rst) begin
         even        <= 1'b0;
         held_valid  <= 1'b0;
         hold        <= 1'b0;
         start_valid <= 1'b0;
      end else begin
         even        <= !even;
         held_valid  <= in_valid;
         hold        <= held_valid && !even;
         start_valid <= enter;
      end
      if (in_valid) begin
         held_ctx   <= in_ctx;
         held_block <= in_block;
      end
      start_ctx    <= held_ctx;
      start_waited <= hold;
      if (enter)
         start_state <= held_block ^ whitening_key;
   end

   // ROUND UNITS
   wire         unit_valid [0:UNITS];
   wire [2:0]   unit_ctx   [0:UNITS];
   wire         unit_waited  [0:UNITS];
   wire [127:0] unit_state [0:UNITS];

   assign unit_valid[0] = start_valid;
   assign unit_ctx[0]   = start_ctx;
   assign unit_waited[0]  = start_waited;
   assign unit_state[0] = start_state;

   genvar u;
   generate
      for (u = 0; u < UNITS; u = u + 1) begin : unit
         kd_aes_round #(
            .FIRST_ROUND(2 * u + 1),
            .LAST(u == UNITS - 1)
         ) rounds (
            .clk(clk),
            .rst(rst),
            .in_valid(unit_valid[u]),
            .in_ctx(unit_ctx[u]),
            .in_waited(unit_waited[u]),
            .in_state(unit_state[u]),
            .out_valid(unit_valid[u+1]),
            .out_ctx(unit_ctx[u+1]),
            .out_waited(unit_waited[u+1]),
            .out_state(unit_state[u+1]),
            .key_we(key_we),
            .key_round(key_round),
            .key_ctx(key_ctx),
            .key_data(key_data)
         );
      end
   endgenerate

   // OUTPUT
   // The last unit presents a block for one cycle only, so it is registered.
   // Blocks leave the units on even cycles, so the register holds each for
   // two cycles, and a block that did not wait at the input is read in the
   // second.
   reg [127:0] result;
   reg [2:1]   result_valid;
   reg [2:1]   result_waited;

   always @(posedge clk) begin
      if (rst)
         result_valid <= 2'b00;
      else
         result_valid <= {result_valid[1], unit_valid[UNITS]};
      result_waited <= {result_waited[1], unit_waited[UNITS]};
      if (unit_valid[UNITS])
         result <= unit_state[UNITS];
   end

   assign out_valid = (result_valid[1] && result_waited[1])
                   || (result_valid[2] && !result_waited[2]);
   assign out_block = result;

   // LATENCY CHECK
`ifndef SYNTHESIS
   initial
      if (LATENCY != 6 * UNITS + 4) begin
         $display("kd_aes_pipe: LATENCY %0d does not match the pipeline, %0d",
                  LATENCY, 6 * UNITS + 4);
         $finish;
      end
`endif

endmodule
