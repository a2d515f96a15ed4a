// Unit testbench of the AES pipeline against vectors from the golden script.
`timescale 1ns / 1ps
`include "kd_defs.vh"

module tb_aes_pipe;

   parameter VARIANT = 0;

   localparam LATENCY       = (VARIANT == 1) ? `KD_AES_LAT_XPN : `KD_AES_LAT_STD;
   localparam MAX_BLOCKS    = 16384;
   localparam MAX_INSTALLS  = 64;
   localparam INSTALL_LIMIT = 2000;     // cycles allowed for one key install
   localparam INSTALL_TIME  = (VARIANT == 1) ? 659 : 479;   // first kx_valid to kx_done

   // VECTORS
   // Install record: {ctx, key, H}. Traffic record: {flags, gap, ctx, block,
   // expected}. Flags: bit 0 starts the next install, bit 1 first waits for
   // the running install, bit 2 resets the device before the block and
   // abandons the running install.
   reg [387:0] installs [0:MAX_INSTALLS-1];
   reg [267:0] traffic  [0:MAX_BLOCKS-1];
   integer     install_count, block_count, initial_installs;

   // DEVICE
   reg          clk = 1'b0;
   reg          rst = 1'b1;
   reg          in_valid = 1'b0;
   reg  [2:0]   in_ctx = 3'd0;
   reg  [127:0] in_block = 128'd0;
   wire         out_valid;
   wire [127:0] out_block;
   reg          kx_valid = 1'b0;
   reg  [2:0]   kx_ctx = 3'd0;
   reg  [255:0] kx_key = 256'd0;
   wire         kx_ready, kx_done;
   wire [127:0] kx_h;

   // The synthesized netlist has the variant built in and no parameter.
`ifdef NETLIST
   kd_aes_pipe dut (
`else
   kd_aes_pipe #(.VARIANT(VARIANT)) dut (
`endif
      .clk(clk), .rst(rst),
      .in_valid(in_valid), .in_ctx(in_ctx), .in_block(in_block),
      .out_valid(out_valid), .out_block(out_block),
      .kx_valid(kx_valid), .kx_ctx(kx_ctx), .kx_key(kx_key),
      .kx_ready(kx_ready), .kx_done(kx_done), .kx_h(kx_h)
   );

   always #5 clk = ~clk;

   integer cycle = 0;
   always @(posedge clk)
      cycle <= cycle + 1;

   integer passed = 0;
   integer failed = 0;

   task fail;
      input [8*40-1:0] what;
      begin
         failed = failed + 1;
         if (failed <= 20)
            $display("FAIL cycle %0d: %0s", cycle, what);
      end
   endtask

   // INSTALL DRIVER
   integer     install_next = 0;
   reg         install_busy = 1'b0;
   reg         install_go = 1'b0;
   reg         install_abort = 1'b0;
   integer     install_start;
   integer     install_longest = 0;
   reg         install_timed;           // not raised during a reset
   reg [387:0] record;

   always @(posedge clk) begin
      if (install_abort) begin
         install_busy <= 1'b0;
         kx_valid <= 1'b0;
      end else if (install_go && !install_busy) begin
         record = installs[install_next];
         install_next <= install_next + 1;
         install_busy <= 1'b1;
         install_start = cycle;
         install_timed = !rst;
         kx_valid <= 1'b1;
         kx_ctx   <= record[386:384];
         kx_key   <= record[383:128];
      end
      if (rst && kx_ready === 1'b1)
         fail("kx_ready in reset");
      if (kx_valid && kx_ready) begin
         kx_valid <= 1'b0;
         kx_key   <= {8{32'hdeadbeef}};
      end
      if (kx_done) begin
         if (!install_busy || kx_valid)
            fail("kx_done without an accepted install");
         else if (kx_h !== record[127:0]) begin
            fail("kx_h mismatch");
            $display("  ctx %0d got %h want %h", record[386:384], kx_h, record[127:0]);
         end else if (install_timed && cycle - install_start - 1 != INSTALL_TIME) begin
            fail("install time");
            $display("  took %0d cycles", cycle - install_start - 1);
         end else
            passed = passed + 1;
         if (cycle - install_start > install_longest)
            install_longest = cycle - install_start;
         install_busy <= 1'b0;
      end
      if (install_busy && cycle - install_start > INSTALL_LIMIT) begin
         fail("install timed out");
         install_busy <= 1'b0;
         kx_valid <= 1'b0;
      end
   end

   // OUTPUT MONITOR
   // Every issued block must come out exactly LATENCY cycles later, and no
   // other output may appear. A reset drops the blocks in flight.
   reg [127:0] expect_data [0:MAX_BLOCKS-1];
   integer     expect_cycle [0:MAX_BLOCKS-1];
   integer     issued = 0;
   integer     checked = 0;
   integer     dropped = 0;
   integer     reset_mark = 0;              // blocks issued before the last reset

   always @(posedge clk) begin
      if (rst) begin
         while (checked < reset_mark) begin
            checked = checked + 1;
            dropped = dropped + 1;
         end
      end else if (checked < issued && expect_cycle[checked] == cycle) begin
         if (!out_valid)
            fail("missing output");
         else if (out_block !== expect_data[checked]) begin
            fail("wrong output");
            $display("  block %0d got %h want %h", checked, out_block, expect_data[checked]);
         end else
            passed = passed + 1;
         checked = checked + 1;
      end else if (out_valid !== 1'b0)
         fail("unexpected output");
   end

   // ENTRY COVERAGE
   // Blocks offered on odd cycles after a reset wait one cycle at the input.
   integer since_reset = 0;
   integer waited = 0;
   always @(posedge clk) begin
      since_reset <= rst ? 0 : since_reset + 1;
      if (in_valid && !rst && since_reset % 2 == 1)
         waited = waited + 1;
   end

   // TRAFFIC
   integer i, k, gap, resets;
   reg [267:0] block_record;

   initial begin
      resets = 0;
      if (!$value$plusargs("INSTALLS=%d", install_count) ||
          !$value$plusargs("BLOCKS=%d", block_count) ||
          !$value$plusargs("FIRST=%d", initial_installs)) begin
         $display("tb_aes_pipe: INSTALLS, BLOCKS and FIRST plusargs are required");
         $display("0 passed, 1 failed");
         $finish;
      end
      $readmemh("installs.hex", installs, 0, install_count - 1);
      $readmemh("traffic.hex", traffic, 0, block_count - 1);

      repeat (4) @(posedge clk);
      rst <= 1'b0;
      @(posedge clk);

      // INITIAL KEYS, NO TRAFFIC
      for (k = 0; k < initial_installs; k = k + 1) begin
         install_go <= 1'b1;
         @(posedge clk);
         install_go <= 1'b0;
         @(posedge clk);
         while (install_busy) @(posedge clk);
      end

      // BLOCKS AT FULL RATE, INSTALLS ALONGSIDE
      for (i = 0; i < block_count; i = i + 1) begin
         block_record = traffic[i];
         if (block_record[265])
            while (install_busy || install_go) @(posedge clk);
         if (block_record[266]) begin
            // Reset for three cycles. The next install is raised in the last
            // reset cycle, so both ports see a request in the first cycle
            // after the reset.
            resets = resets + 1;
            reset_mark = issued;
            rst <= 1'b1;
            install_abort <= 1'b1;
            @(posedge clk);
            install_abort <= 1'b0;
            install_go <= block_record[264];
            @(posedge clk);
            install_go <= 1'b0;
            @(posedge clk);
            rst <= 1'b0;
         end else if (block_record[264])
            install_go <= 1'b1;
         gap = block_record[263:260];
         in_valid <= 1'b1;
         in_ctx   <= block_record[258:256];
         in_block <= block_record[255:128];
         // The device samples in_valid at the next edge, and the monitor sees
         // the output one edge after the cycle in which it is valid.
         expect_data[issued]  = block_record[127:0];
         expect_cycle[issued] = cycle + LATENCY + 1;
         issued = issued + 1;
         @(posedge clk);
         install_go <= 1'b0;
         in_valid <= 1'b0;
         in_block <= 128'bx;
         in_ctx   <= 3'bx;
         repeat (gap - 1) @(posedge clk);
      end

      repeat (LATENCY + 4) @(posedge clk);
      while (install_busy) @(posedge clk);
      repeat (4) @(posedge clk);

      if (checked != block_count)
         fail("blocks left unchecked");
      if (install_next != install_count)
         fail("installs left unused");
      $display("variant %0d, latency %0d: %0d blocks, %0d waited, %0d dropped by %0d resets",
               VARIANT, LATENCY, checked, waited, dropped, resets);
      $display("%0d installs, longest %0d cycles from the driver's start", install_next, install_longest);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
   end

endmodule
