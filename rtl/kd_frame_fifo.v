// Dual-clock frame FIFO with a published pointer, rollback and a reset handshake.
`include "kd_defs.vh"

module kd_frame_fifo #(
  parameter AW      = 10,
  parameter VERDICT = 0,       // keep a commit bit per published frame
  parameter HOLD    = 0        // cycles a publish waits before the reader may see it
) (
  // WRITE SIDE
  input  wire          wr_clk,
  input  wire          wr_arst,              // own reset, may assert asynchronously
  output wire          wr_ok,                // both sides out of reset
  output wire [AW:0]   wr_ptr,               // next append address
  output reg           wr_room,              // at least two words free
  output reg           wr_room_head,         // at least three words free
  output wire [AW:0]   wr_used,              // written and not yet read
  output wire [AW:0]   wr_published,
  output wire [AW:0]   wr_released,          // published and not yet read
  input  wire          wr_en,
  input  wire [17:0]   wr_data,
  input  wire          wr_poke,              // never in the same cycle as wr_en
  input  wire [AW:0]   wr_poke_addr,
  input  wire [17:0]   wr_poke_data,
  input  wire          wr_publish,
  input  wire [AW:0]   wr_publish_ptr,
  input  wire          wr_publish_frame,     // a complete frame becomes visible
  input  wire          wr_publish_commit,
  input  wire          wr_rewind,            // drop every unpublished word
  input  wire          wr_hold_publish,      // keep new publishes from the reader (HOLD > 0)

  // READ SIDE
  input  wire          rd_clk,
  input  wire          rd_rst,
  output wire          rd_ok,
  output wire          rd_valid,
  output wire [17:0]   rd_data,
  output wire          rd_commit,            // commit bit of the frame at the output
  output wire          rd_commit_next,       // rd_commit after the next edge
  input  wire          rd_ready,
  output wire [AW:0]   rd_words,
  output wire [7:0]    rd_frames,
  output reg           rd_flush,             // the read side has just gone into reset
  output reg  [7:0]    rd_flush_frames       // complete frames then lost unread
);

  localparam STRETCH = 4'd15;

  function [AW:0] gray_to_binary;
    input [AW:0] gray;
    integer i;
    begin
      gray_to_binary[AW] = gray[AW];
      for (i = AW - 1; i >= 0; i = i - 1)
        gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
    end
  endfunction

  // WRITE SIDE RESET
  // Each side announces its own reset for at least 15 of its cycles, so the
  // other side sees it, and both sides are cleared together for a while.
  reg       wr_down = 1'b1;
  reg [3:0] wr_stretch = STRETCH;
  wire      rd_down_at_wr;
  reg       rd_down = 1'b1;

  always @(posedge wr_clk or posedge wr_arst)
    if (wr_arst) begin
      wr_down    <= 1'b1;
      wr_stretch <= STRETCH;
    end else if (wr_stretch != 4'd0)
      wr_stretch <= wr_stretch - 4'd1;
    else
      wr_down <= 1'b0;

  kd_sync #(.W(1)) rd_down_to_wr (.clk(wr_clk), .d(rd_down), .q(rd_down_at_wr));

  // The hold is registered because it gates every decision of the writer
  reg wr_hold = 1'b1;

  always @(posedge wr_clk or posedge wr_arst)
    if (wr_arst)
      wr_hold <= 1'b1;
    else
      wr_hold <= wr_down | rd_down_at_wr;

  assign wr_ok = !wr_hold;

  // WRITE POINTERS
  reg  [AW:0] write_ptr = {(AW+1){1'b0}};
  reg  [AW:0] publish_ptr = {(AW+1){1'b0}};
  reg  [7:0]  publish_frames = 8'd0;
  reg  [AW:0] read_ptr_at_wr = {(AW+1){1'b0}};
  wire [AW:0] read_gray_at_wr;
  reg  [AW:0] read_gray = {(AW+1){1'b0}};

  kd_sync #(.W(AW+1)) read_ptr_to_wr (.clk(wr_clk), .d(read_gray), .q(read_gray_at_wr));

  // The controls arrive late from the writer's decisions, so they only steer
  // muxes. The room flags come from a free count two cycles old and ask for
  // two more words than the writers need. Adding the depth to the read
  // pointer only flips its top bit.
  wire [AW:0] write_plus  = write_ptr + {{AW{1'b0}}, 1'b1};
  wire [AW:0] write_next  = wr_rewind ? publish_ptr : wr_en ? write_plus : write_ptr;
  wire [AW:0] read_limit  = {~read_ptr_at_wr[AW], read_ptr_at_wr[AW-1:0]};
  reg  [AW:0] free_seen = {1'b1, {AW{1'b0}}};

  always @(posedge wr_clk or posedge wr_arst)
    if (wr_arst) begin
      write_ptr      <= {(AW+1){1'b0}};
      publish_ptr    <= {(AW+1){1'b0}};
      publish_frames <= 8'd0;
      read_ptr_at_wr <= {(AW+1){1'b0}};
      free_seen      <= {1'b1, {AW{1'b0}}};
      wr_room        <= 1'b1;
      wr_room_head   <= 1'b1;
    end else if (wr_hold) begin
      // Room is already right for the first cycle after the hold
      write_ptr      <= {(AW+1){1'b0}};
      publish_ptr    <= {(AW+1){1'b0}};
      publish_frames <= 8'd0;
      read_ptr_at_wr <= {(AW+1){1'b0}};
      free_seen      <= {1'b1, {AW{1'b0}}};
      wr_room        <= 1'b1;
      wr_room_head   <= 1'b1;
    end else begin
      write_ptr      <= write_next;
      read_ptr_at_wr <= gray_to_binary(read_gray_at_wr);
      free_seen      <= read_limit - write_ptr;
      wr_room        <= free_seen >= 4;
      wr_room_head   <= free_seen >= 5;
      if (wr_publish) begin
        publish_ptr    <= wr_publish_ptr;
        publish_frames <= publish_frames + {7'd0, wr_publish_frame};
      end
    end

  assign wr_ptr       = write_ptr;
  assign wr_used      = write_ptr - read_ptr_at_wr;
  assign wr_published = publish_ptr;
  assign wr_released  = publish_ptr - read_ptr_at_wr;

  // PUBLISHED POINTER CROSSING
  // The published pointer jumps by whole frames, so it cannot cross as gray
  // code. It crosses with its frame count as one bundle under a two-phase
  // handshake, and the bundle is held still while the request is in flight.
  // The bundle is cleared on the write clock only. A write side whose clock
  // has stopped thus leaves the reader's frame count intact for the flush
  // count, instead of racing the reset through two synchronizers.
  reg         request = 1'b0;
  reg  [AW+8:0] bundle = {(AW+9){1'b0}};
  reg         acknowledge = 1'b0;
  wire        acknowledge_at_wr;

  kd_sync #(.W(1)) acknowledge_to_wr (.clk(wr_clk), .d(acknowledge), .q(acknowledge_at_wr));

  wire shown_now;

  always @(posedge wr_clk)
    if (wr_hold) begin
      request <= 1'b0;
      bundle  <= {(AW+9){1'b0}};
    end else if (request == acknowledge_at_wr && bundle != {publish_frames, publish_ptr} && shown_now) begin
      request <= ~request;
      bundle  <= {publish_frames, publish_ptr};
    end

  // DELAYED PUBLISH
  // A client TX FIFO shows a published frame to the MAC TX only once the
  // PAUSE law has seen it, and not while a PAUSE request is on its way, so
  // a PAUSE frame never waits behind a frame that the law did not count.
  generate
    if (HOLD > 0) begin : delayed
      reg [4:0] age = 5'd0;

      always @(posedge wr_clk)
        if (wr_hold || wr_publish)
          age <= 5'd0;
        else if (age != HOLD)
          age <= age + 5'd1;

      assign shown_now = age == HOLD && !wr_hold_publish;
    end else begin : direct
      assign shown_now = 1'b1;
    end
  endgenerate

  // RAM
  // The write port is registered to keep the writers' decisions off the EBR
  // inputs. A word is published no earlier than the cycle of its write, and
  // the published pointer needs several cycles to reach the reader, so the
  // extra cycle is never seen.
  reg  [AW-1:0] ram_wr_addr = {AW{1'b0}};
  reg           ram_wr_en = 1'b0;
  reg  [17:0]   ram_wr_data = 18'd0;
  wire          ram_rd_en;
  wire [AW-1:0] ram_rd_addr;
  wire [17:0]   ram_rd_data;

  always @(posedge wr_clk) begin
    ram_wr_en   <= wr_ok && (wr_en || wr_poke);
    ram_wr_addr <= wr_poke ? wr_poke_addr[AW-1:0] : write_ptr[AW-1:0];
    ram_wr_data <= wr_poke ? wr_poke_data : wr_data;
  end

  kd_frame_fifo_ram #(.AW(AW), .W(18)) ram (
    .wr_clk(wr_clk), .wr_en(ram_wr_en), .wr_addr(ram_wr_addr), .wr_data(ram_wr_data),
    .rd_clk(rd_clk), .rd_en(ram_rd_en), .rd_addr(ram_rd_addr), .rd_data(ram_rd_data)
  );

  // READ SIDE RESET
  reg  [3:0] rd_stretch = STRETCH;
  wire       wr_down_at_rd;

  always @(posedge rd_clk)
    if (rd_rst) begin
      rd_down    <= 1'b1;
      rd_stretch <= STRETCH;
    end else if (rd_stretch != 4'd0)
      rd_stretch <= rd_stretch - 4'd1;
    else
      rd_down <= 1'b0;

  kd_sync #(.W(1)) wr_down_to_rd (.clk(rd_clk), .d(wr_down), .q(wr_down_at_rd));

  reg  rd_hold = 1'b1;
  wire rd_hold_next = rd_rst | rd_down | wr_down_at_rd;

  always @(posedge rd_clk)
    rd_hold <= rd_hold_next;

  assign rd_ok = !rd_hold;

  // PUBLISHED POINTER AT THE READER
  wire        request_at_rd;
  reg  [AW:0] visible_ptr = {(AW+1){1'b0}};
  reg  [7:0]  visible_frames = 8'd0;

  kd_sync #(.W(1)) request_to_rd (.clk(rd_clk), .d(request), .q(request_at_rd));

  wire        arrival = request_at_rd != acknowledge;

  always @(posedge rd_clk)
    if (rd_hold) begin
      acknowledge    <= 1'b0;
      visible_ptr    <= {(AW+1){1'b0}};
      visible_frames <= 8'd0;
    end else if (arrival) begin
      acknowledge                   <= request_at_rd;
      {visible_frames, visible_ptr} <= bundle;
    end

  // PREFETCH
  // The RAM has two cycles of read latency. Up to four words wait in a small
  // buffer, with the head always in slot 0. Reads are issued without looking
  // at the reader's ready, which keeps it off the EBR enable, and the fourth
  // slot still lets a steady reader take one word every cycle.
  reg  [AW:0] read_ptr = {(AW+1){1'b0}};
  reg         flight_1 = 1'b0;           // read issued one cycle ago
  reg         flight_2 = 1'b0;           // data arrives this cycle
  reg  [2:0]  count = 3'd0;
  reg  [17:0] slot_0 = 18'd0;
  reg  [17:0] slot_1 = 18'd0;
  reg  [17:0] slot_2 = 18'd0;
  reg  [17:0] slot_3 = 18'd0;
  reg         abort = 1'b0;
  reg         in_frame = 1'b0;
  reg  [11:0] bytes = 12'd0;
  reg  [7:0]  frames_read = 8'd0;
  reg         end_taken = 1'b0;

  // The reader's ready arrives late from across the EBR column, so the
  // output valid and the count are worked out for both outcomes of the pop
  // and the pop only selects. A client FIFO hides its output for one cycle
  // after an END, while the commit bit of the next frame is read.
  reg         buffer_valid = 1'b0;       // not in hold, words buffered, settled
  wire        pop = !abort && buffer_valid && rd_ready;
  wire        head_end = slot_0[17:16] == `KD_CTL_END;
  wire        end_popped = pop && head_end;
  wire [2:0]  in_use = count + {2'd0, flight_1} + {2'd0, flight_2};
  reg         available = 1'b0;          // words published one cycle ago remain
  wire        issue = !rd_hold && available && in_use != 3'd4;
  wire [2:0]  count_kept = count + {2'd0, flight_2};
  wire [2:0]  count_taken = count_kept - 3'd1;
  wire [2:0]  count_next = pop ? count_taken : count_kept;
  wire        valid_kept = !rd_hold_next && count_kept != 3'd0;
  wire        valid_taken = !rd_hold_next && count_taken != 3'd0 && !(VERDICT && head_end);

  // The RAM word arrives late from the EBR column, so it enters each slot
  // through the last mux. A word that was not read lands past the count.
  wire [3:0]  land = pop ? {1'b1, count == 3'd3, count == 3'd2, count == 3'd1} :
                           {count >= 3'd3, count == 3'd2, count == 3'd1, count == 3'd0};

  // A client TX FIFO keeps the pointer after the next read in a register of
  // its own, so that the compare behind available starts from a register.
  reg  [AW:0] read_next = {{AW{1'b0}}, 1'b1};
  wire [AW:0] read_plus = VERDICT ? read_next : read_ptr + {{AW{1'b0}}, 1'b1};
  wire [AW:0] read_plus_gray = read_plus ^ (read_plus >> 1);

  assign ram_rd_en   = issue;
  assign ram_rd_addr = read_ptr[AW-1:0];

  always @(posedge rd_clk)
    if (rd_hold) begin
      read_ptr  <= {(AW+1){1'b0}};
      read_next <= {{AW{1'b0}}, 1'b1};
      read_gray <= {(AW+1){1'b0}};
      available <= 1'b0;
      flight_1  <= 1'b0;
      flight_2  <= 1'b0;
      count     <= 3'd0;
      buffer_valid <= 1'b0;
    end else begin
      if (issue) begin
        read_ptr  <= read_plus;
        read_next <= read_plus + {{AW{1'b0}}, 1'b1};
        read_gray <= read_plus_gray;
      end
      available <= issue ? visible_ptr != read_plus : visible_ptr != read_ptr;
      flight_1 <= issue;
      flight_2 <= flight_1;
      count    <= count_next;
      buffer_valid <= pop ? valid_taken : valid_kept;

      // Slot k holds the word k places behind the head
      slot_0 <= land[0] ? ram_rd_data : pop ? slot_1 : slot_0;
      slot_1 <= land[1] ? ram_rd_data : pop ? slot_2 : slot_1;
      slot_2 <= land[2] ? ram_rd_data : pop ? slot_3 : slot_2;
      slot_3 <= land[3] ? ram_rd_data : slot_3;
    end

  // FRAME TRACKING AND ABORT
  // A reader caught inside a frame by a reset of the FIFO gets an END with
  // good clear and the lost-clock bit set, so it can close the frame.
  wire [1:0] head_ctl = slot_0[17:16];

  always @(posedge rd_clk)
    if (rd_rst) begin
      abort       <= 1'b0;
      in_frame    <= 1'b0;
      bytes       <= 12'd0;
      frames_read <= 8'd0;
      end_taken   <= 1'b0;
    end else begin
      if (abort) begin
        if (rd_ready) begin
          abort    <= 1'b0;
          in_frame <= 1'b0;
          bytes    <= 12'd0;
        end
      end else if (rd_hold)
        abort <= in_frame;
      else if (pop) begin
        if (head_ctl == `KD_CTL_END) begin
          in_frame    <= 1'b0;
          bytes       <= 12'd0;
        end else begin
          in_frame <= 1'b1;
          if (head_ctl == `KD_CTL_DATA2)
            bytes <= bytes + 12'd2;
          else if (head_ctl == `KD_CTL_DATA1)
            bytes <= bytes + 12'd1;
        end
      end

      end_taken <= end_popped;
      if (rd_hold)
        frames_read <= 8'd0;
      else if (end_popped)
        frames_read <= frames_read + 8'd1;
    end

  // FLUSH COUNT
  // Taken in the first cycle of the hold, from the frame count before the
  // last arrival and the reader state after its last pop. A frame that the
  // reader has begun is not counted.
  // The write side clears its bundle when it goes down, and that bundle can
  // arrive one cycle before the hold. The count one cycle older is then
  // taken, because a frame count below the frames read is never real.
  reg  [7:0] visible_before = 8'd0;
  reg  [7:0] visible_older = 8'd0;
  reg        hold_seen = 1'b1;

  wire [7:0] unread_before = visible_before - frames_read;
  wire [7:0] unread_older = visible_older - frames_read;
  wire [7:0] unread = !unread_before[7] ? unread_before : !unread_older[7] ? unread_older : 8'd0;

  always @(posedge rd_clk) begin
    visible_before  <= visible_frames;
    visible_older   <= visible_before;
    hold_seen       <= rd_hold;
    rd_flush        <= rd_hold && !hold_seen;
    rd_flush_frames <= unread - {7'd0, in_frame && unread != 8'd0};
  end

  initial begin
    rd_flush        = 1'b0;
    rd_flush_frames = 8'd0;
  end

  assign rd_valid  = abort || buffer_valid;
  assign rd_data   = abort ? {`KD_CTL_END, 4'b0001, bytes} : slot_0;
  assign rd_words  = visible_ptr - read_ptr + {{(AW-2){1'b0}}, count} + {{AW{1'b0}}, flight_1} +
                     {{AW{1'b0}}, flight_2};
  assign rd_frames = visible_frames - frames_read;

  // COMMIT BITS
  // A bit is written one core cycle before the bundle that publishes its
  // frame, and sampled at least two read cycles after that bundle arrives, so
  // the LUT RAM read needs no synchronizer. The next value of rd_commit
  // comes from registers, so that the MAC TX can register it. Even and odd
  // frames have a RAM each, so that the bits of the frame at the output and
  // of the one after it are both read with one read port per RAM.
  // The even RAM is read for frames_read + 1, which is kept as a counter of
  // its own so that the increment stays off the LUT RAM address.
  generate
    if (VERDICT) begin : verdict
      reg       commit_even [0:127];
      reg       commit_odd [0:127];
      reg [6:0] even_addr = 7'd0;        // frames_read + 1, halved
      reg       even_read = 1'b0;        // even frame of frames_read and the one after
      reg       odd_read = 1'b0;         // odd frame of the two
      reg       odd_frame = 1'b0;        // frames_read was odd
      reg       commit_now = 1'b0;
      wire       commit_next = (odd_frame ^ end_taken) ? odd_read : even_read;

      always @(posedge rd_clk)
        if (rd_rst || rd_hold)
          even_addr <= 7'd0;
        else if (end_popped && !frames_read[0])
          even_addr <= even_addr + 7'd1;

      always @(posedge wr_clk)
        if (wr_ok && wr_publish && wr_publish_frame) begin
          if (publish_frames[0])
            commit_odd[publish_frames[7:1]] <= wr_publish_commit;
          else
            commit_even[publish_frames[7:1]] <= wr_publish_commit;
        end

      always @(posedge rd_clk) begin
        even_read  <= commit_even[even_addr];
        odd_read   <= commit_odd[frames_read[7:1]];
        odd_frame  <= frames_read[0];
        commit_now <= commit_next;
      end

      assign rd_commit      = commit_now;
      assign rd_commit_next = commit_next;
    end else begin : no_verdict
      assign rd_commit      = 1'b1;
      assign rd_commit_next = 1'b1;
    end
  endgenerate

endmodule
