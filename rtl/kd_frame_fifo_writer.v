// Core-side writer of a TX frame FIFO: early publish, or commit and drop.
`include "kd_defs.vh"

module kd_frame_fifo_writer #(
  parameter AW          = 10,
  parameter CLIENT      = 0,
  parameter START_WORDS = 16
) (
  input  wire          clk,
  input  wire          rst,

  input  wire          tx_valid,
  input  wire [1:0]    tx_ctl,
  input  wire [15:0]   tx_data,
  input  wire          tx_commit,
  input  wire          tx_drop,

  input  wire          fifo_ok,
  input  wire [AW:0]   fifo_ptr,
  input  wire          fifo_room,
  output reg           fifo_en,
  output reg  [17:0]   fifo_data,
  output reg           fifo_publish,
  output reg  [AW:0]   fifo_publish_ptr,
  output reg           fifo_publish_frame,
  output reg           fifo_publish_commit,
  output reg           fifo_rewind,
  output reg           entered,         // a frame became visible to the MAC TX
  output reg           lost_commit      // commit of a frame already lost to a FIFO reset
);

  reg         in_frame;
  reg         skip;            // rest of a lost frame, up to its END
  reg  [AW:0] words;           // words of this frame, saturating
  reg         pending;         // CLIENT: a frame waits for its verdict
  reg  [AW:0] pending_end;
  reg         nothing_after;   // no word written since the waiting END
  reg         shown;           // this frame already published early

  wire        word = tx_valid && tx_ctl != `KD_CTL_HEAD;
  wire        is_end = tx_ctl == `KD_CTL_END;
  wire        write = fifo_ok && word && !skip;
  wire        room = fifo_room;                        // one word and the END
  wire        closes = write && (is_end || !room);     // this cycle ends a frame
  wire [AW:0] after = fifo_ptr + {{AW{1'b0}}, 1'b1};
  wire        verdict = CLIENT && fifo_ok && (tx_commit || tx_drop);

  // Verdict target: the waiting frame, or one whose END is written now
  wire        resolve_pending = verdict && pending;
  wire        resolve_now = verdict && !pending && closes;
  wire        violation = CLIENT && pending && !verdict && closes;

  always @(*) begin
    fifo_en             = write;
    fifo_data           = (is_end || room) ? {tx_ctl, tx_data} : {`KD_CTL_END, 4'b0001, 12'd0};
    fifo_publish        = 1'b0;
    fifo_publish_ptr    = after;
    fifo_publish_frame  = 1'b0;
    fifo_publish_commit = 1'b0;
    fifo_rewind         = 1'b0;

    if (!CLIENT) begin
      if (closes) begin
        fifo_publish       = 1'b1;
        fifo_publish_frame = 1'b1;
      end else if (write && words >= START_WORDS - 1)
        fifo_publish = 1'b1;
    end else if (resolve_now) begin
      if (tx_commit) begin
        fifo_publish        = 1'b1;
        fifo_publish_frame  = 1'b1;
        fifo_publish_commit = 1'b1;
      end else
        fifo_rewind = 1'b1;
    end else if (resolve_pending || violation) begin
      // A dropped frame is rolled back while nothing follows it, otherwise
      // published with its commit bit clear and skipped by the MAC TX.
      if (tx_commit && !violation) begin
        fifo_publish        = 1'b1;
        fifo_publish_ptr    = pending_end;
        fifo_publish_frame  = 1'b1;
        fifo_publish_commit = 1'b1;
      end else if (!write && nothing_after)
        fifo_rewind = 1'b1;
      else begin
        fifo_publish       = 1'b1;
        fifo_publish_ptr   = pending_end;
        fifo_publish_frame = 1'b1;
      end
    end
  end

  // VISIBLE FRAMES
  // A WAN frame is visible from its first publish, a client frame from its
  // commit. A frame of an END alone is never sent, so it is left out.
  always @(posedge clk)
    if (rst || !fifo_ok) begin
      shown   <= 1'b0;
      entered <= 1'b0;
    end else if (!CLIENT) begin
      if (closes)
        shown <= 1'b0;
      else if (fifo_publish)
        shown <= 1'b1;
      entered <= fifo_publish && !shown && in_frame;
    end else begin
      shown   <= 1'b0;
      entered <= fifo_publish && fifo_publish_frame && fifo_publish_commit;
    end

  // VERDICT OF A LOST FRAME
  // A client frame whose END was in the FIFO when it went out of service
  // still gets its verdict, because the lane has finished with it. Its commit
  // is passed on to be counted as flushed, since no other counter sees it.
  reg  orphan;                 // verdict owed to a frame the reset removed
  wire owed = CLIENT && (orphan || (!fifo_ok && pending));

  always @(posedge clk)
    if (rst) begin
      orphan      <= 1'b0;
      lost_commit <= 1'b0;
    end else begin
      orphan      <= owed && !tx_commit && !tx_drop;
      lost_commit <= owed && tx_commit;
    end

  always @(posedge clk)
    if (rst) begin
      in_frame    <= 1'b0;
      skip        <= 1'b0;
      words       <= {(AW+1){1'b0}};
      pending     <= 1'b0;
      pending_end <= {(AW+1){1'b0}};
      nothing_after <= 1'b0;
    end else if (!fifo_ok) begin
      // Skip the rest of a cut frame only while its source keeps sending it.
      // The realigner stops a frame that meets tx_ok low, so after its words
      // in flight it goes quiet, and skipping up to the next END would then
      // swallow the first frame after the reset.
      pending  <= 1'b0;
      in_frame <= 1'b0;
      words    <= {(AW+1){1'b0}};
      skip     <= word && !is_end;
    end else begin
      if (word && skip && is_end)
        skip <= 1'b0;

      if (write) begin
        if (closes) begin
          in_frame <= 1'b0;
          words    <= {(AW+1){1'b0}};
          skip     <= !is_end;
        end else begin
          in_frame <= 1'b1;
          if (words != START_WORDS)
            words <= words + {{AW{1'b0}}, 1'b1};
        end
      end

      if (closes && !resolve_now) begin
        pending     <= CLIENT;
        pending_end <= after;
      end else if (resolve_pending)
        pending <= 1'b0;
      nothing_after <= closes || (nothing_after && !write);
    end

endmodule
