// Egress PAUSE law of one channel, from its backlog in WAN byte times.
`include "kd_defs.vh"

module kd_pause_ctrl #(
  parameter RX_AW            = 12,
  parameter TX_AW            = 10,
  parameter THRESHOLD        = 1216,   // byte times, egress without SCI
  parameter THRESHOLD_SCI    = 992,    // byte times, egress with SCI
  parameter OVERHEAD         = 48,     // per frame without SCI
  parameter OVERHEAD_SCI     = 56,     // per frame with SCI
  parameter RESUME           = 256,    // resume level R, byte times
  parameter LEAD             = 2112,   // refresh lead, byte times
  parameter SPACING          = 7168    // PAUSE spacing D, byte times
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             sci,            // channel sends the SCI in the SecTAG
  input  wire [RX_AW:0]   buffer_words,   // client RX FIFO, the PAUSE buffer
  input  wire [7:0]       buffer_frames,
  input  wire [TX_AW:0]   wan_words,      // WAN TX FIFO
  input  wire             lane_in,        // word taken by the egress lane
  input  wire [1:0]       lane_in_ctl,
  input  wire             lane_out,       // word written by the egress lane
  input  wire [1:0]       lane_out_ctl,
  input  wire             client_idle,    // client TX has nothing to send
  input  wire             pause_sent,     // client port's ev_tx_pause
  input  wire             pause_busy,
  output reg              pause_req,
  output reg  [15:0]      pause_quanta
);

  // Time is counted in ticks of a third of a byte time, so one core cycle
  // (4/3 byte times at 93.75 MHz) is exactly 4 ticks.
  localparam TICKS_PER_CYCLE = 4;
  localparam B_W   = 18;                 // backlog, byte times
  localparam REM_W = 20;                 // pause in force, ticks
  localparam DEBT_W = 20;                // signed debt, ticks

  localparam signed [DEBT_W-1:0] DEBT_STEP  = 3 * SPACING;
  localparam signed [DEBT_W-1:0] DEBT_FLOOR = -6 * SPACING;
  localparam signed [DEBT_W-1:0] DEBT_CEIL  = 1 << 18;
  localparam [DEBT_W-1:0]        LEVEL_CEIL = DEBT_CEIL - DEBT_FLOOR;
  localparam [DEBT_W-1:0]        LEVEL_STEP = DEBT_STEP;

  // Constant products as shifts and adds, to keep them out of multipliers.
  function [B_W-1:0] frames_times;
    input [8:0] frames;
    input [7:0] overhead;
    integer i;
    begin
      frames_times = {B_W{1'b0}};
      for (i = 0; i < 8; i = i + 1)
        if (overhead[i])
          frames_times = frames_times + ({{(B_W-9){1'b0}}, frames} << i);
    end
  endfunction

  // BYTES IN THE LANE
  // Bytes taken minus bytes written, held at zero. The SecTAG and ICV leave
  // more than came in, so the count can fall short of the true figure by
  // one frame's expansion at most.
  // The byte counts are registered first, because lane_in carries the
  // lane's combinational ready.
  localparam LANE_W = 10;

  reg [1:0] bytes_in;
  reg [1:0] bytes_out;

  always @(posedge clk)
    if (rst) begin
      bytes_in  <= 2'd0;
      bytes_out <= 2'd0;
    end else begin
      bytes_in  <= !lane_in ? 2'd0 :
                   lane_in_ctl == `KD_CTL_DATA2 ? 2'd2 :
                   lane_in_ctl == `KD_CTL_DATA1 ? 2'd1 : 2'd0;
      bytes_out <= !lane_out ? 2'd0 :
                   lane_out_ctl == `KD_CTL_DATA2 ? 2'd2 :
                   lane_out_ctl == `KD_CTL_DATA1 ? 2'd1 : 2'd0;
    end

  reg  [LANE_W-1:0] lane_bytes;
  wire [LANE_W+1:0] lane_next = {2'b00, lane_bytes} + {{LANE_W{1'b0}}, bytes_in} -
                                {{LANE_W{1'b0}}, bytes_out};

  always @(posedge clk)
    if (rst)
      lane_bytes <= {LANE_W{1'b0}};
    else if (lane_next[LANE_W+1])
      lane_bytes <= {LANE_W{1'b0}};
    else if (lane_next[LANE_W])
      lane_bytes <= {LANE_W{1'b1}};
    else
      lane_bytes <= lane_next[LANE_W-1:0];

  // BACKLOG
  // The port's figures leave its pointer arithmetic unregistered, so they are
  // registered on entry. A frame still arriving is counted with its overhead
  // as well, so the backlog never lags the buffer.
  reg [RX_AW:0] words_in;
  reg           nonempty_in;
  reg [7:0]     frames_in;
  reg [TX_AW:0] wan_in;
  reg           sci_in;

  wire [8:0] frames = {1'b0, frames_in} + {8'd0, nonempty_in};

  reg [B_W-1:0] word_bytes;
  reg [B_W-1:0] overhead_bytes;
  reg [B_W-1:0] backlog;
  reg [B_W-1:0] threshold;

  always @(posedge clk)
    if (rst) begin
      words_in       <= {(RX_AW+1){1'b0}};
      nonempty_in    <= 1'b0;
      frames_in      <= 8'd0;
      wan_in         <= {(TX_AW+1){1'b0}};
      sci_in         <= 1'b0;
      word_bytes     <= {B_W{1'b0}};
      overhead_bytes <= {B_W{1'b0}};
      backlog        <= {B_W{1'b0}};
      threshold      <= THRESHOLD[B_W-1:0];
    end else begin
      words_in       <= buffer_words;
      nonempty_in    <= buffer_words != 0;
      frames_in      <= buffer_frames;
      wan_in         <= wan_words;
      sci_in         <= sci;
      word_bytes     <= {{(B_W-RX_AW-2){1'b0}}, words_in, 1'b0} +
                        {{(B_W-TX_AW-2){1'b0}}, wan_in, 1'b0} +
                        {{(B_W-LANE_W){1'b0}}, lane_bytes};
      overhead_bytes <= sci_in ? frames_times(frames, OVERHEAD_SCI[7:0]) : frames_times(frames, OVERHEAD[7:0]);
      backlog        <= word_bytes + overhead_bytes;
      threshold      <= sci_in ? THRESHOLD_SCI[B_W-1:0] : THRESHOLD[B_W-1:0];
    end

  // PAUSE IN FORCE
  // The client counts as paused for Q x 64 byte times from the moment its
  // PAUSE frame has been sent.
  reg [REM_W-1:0] remaining;
  reg [12:0]      quanta_sent;

  wire [REM_W-1:0] pause_ticks = {quanta_sent, 7'd0} + {1'b0, quanta_sent, 6'd0};

  // DEBT
  // The debt starts at its floor, the state of an idle client TX. The fast
  // fall of D/84 byte times per byte time is 1024/3 ticks per core cycle,
  // taken as 341, 341, 342 over three cycles.
  reg  [1:0]               third;
  reg                      idle;          // client_idle, registered
  reg  [8:0]               fall;          // applied one cycle after it is formed
  // The debt is held as its height above the floor, so the floor is the
  // borrow of the fall and the ceiling a compare done beside the step.
  reg  [DEBT_W-1:0]        level;

  wire [DEBT_W:0]          level_fallen = {1'b0, level} - {{(DEBT_W-8){1'b0}}, fall};

  // REQUEST
  // Ticks on both sides: 3 B - 3 T >= remaining. The margin is registered
  // from the backlog, so the request sees the backlog one cycle later.
  reg                    pending;
  reg  [3:0]             busy_low;
  reg  signed [B_W+2:0]  margin;
  reg  [B_W-1:0]         above_resume;

  wire [B_W+1:0] backlog_ticks   = {2'b00, backlog} + {1'b0, backlog, 1'b0};
  wire [B_W+1:0] threshold_ticks = {2'b00, threshold} + {1'b0, threshold, 1'b0};
  wire           ends_soon = remaining <= 3 * LEAD;
  wire           over = !margin[B_W+2] && {{(REM_W-B_W-2){1'b0}}, margin[B_W+1:0]} >= remaining;
  wire           request = !pending && !pause_busy && ends_soon && over;

  // QUANTA
  // Q = max(ceil((B - R) / 64), ceil(E / 64)), with E the debt after the
  // request when it is positive. ceil(E / 64) is ceil(ceil(ticks / 64) / 3),
  // and ceil(blocks / 3) is (blocks + 2) x 10923 / 2^15, exact below 2^14
  // blocks. DEBT_CEIL, twelve spacings, keeps the block count in that range
  // and the longest pause within REM_W. The bytes of the client frame in
  // progress (r) are not visible here and are taken as zero.
  //
  // The quanta take three cycles after the request, so the request goes to
  // the port three cycles after the decision, with the figures of the
  // decision cycle. The multiplier block that the design has spare takes
  // the division.
  reg  [2:0]               stage;
  reg  signed [DEBT_W-1:0] debt_taken;
  reg  [B_W-1:0]           above_taken;
  reg  [DEBT_W-7:0]        debt_blocks;      // ceil(E / 64) + 2
  reg  [B_W-7:0]           quanta_backlog;
  reg                      debt_positive;
  reg  [31:0]              debt_product;
  reg  [15:0]              quanta_b;

  wire [15:0] unused_fraction = {debt_product[31], debt_product[14:0]};
  wire [15:0] quanta_debt = debt_positive ? debt_product[30:15] : 16'd0;
  wire [15:0] quanta = (quanta_b > quanta_debt) ? quanta_b : quanta_debt;

  always @(posedge clk)
    if (rst) begin
      margin         <= {1'b1, {(B_W+2){1'b0}}};  // below any threshold
      above_resume   <= {B_W{1'b0}};
      stage          <= 3'd0;
      debt_taken     <= {DEBT_W{1'b0}};
      above_taken    <= {B_W{1'b0}};
      debt_blocks    <= {(DEBT_W-6){1'b0}};
      quanta_backlog <= {(B_W-6){1'b0}};
      debt_positive  <= 1'b0;
      debt_product   <= 32'd0;
      quanta_b       <= 16'd0;
    end else begin
      margin       <= $signed({1'b0, backlog_ticks}) - $signed({1'b0, threshold_ticks});
      above_resume <= (backlog > RESUME) ? backlog - RESUME : {B_W{1'b0}};

      stage <= {stage[1:0], request};
      if (request) begin
        debt_taken  <= $signed(level) + DEBT_FLOOR + DEBT_STEP;
        above_taken <= above_resume;
      end
      debt_blocks    <= debt_taken[DEBT_W-2:6] + {{(DEBT_W-7){1'b0}}, debt_taken[5:0] != 6'd0} +
                        {{(DEBT_W-8){1'b0}}, 2'd2};
      debt_positive  <= debt_taken > 0;
      quanta_backlog <= above_taken[B_W-1:6] + {{(B_W-7){1'b0}}, above_taken[5:0] != 6'd0};
      debt_product   <= {{(38-DEBT_W){1'b0}}, debt_blocks} * 32'd10923;
      quanta_b       <= {{(22-B_W){1'b0}}, quanta_backlog};
    end

  always @(posedge clk)
    if (rst) begin
      third        <= 2'd0;
      idle         <= 1'b0;
      fall         <= 9'd0;
      level        <= {DEBT_W{1'b0}};
      remaining    <= {REM_W{1'b0}};
      quanta_sent  <= 13'd0;
      pending      <= 1'b0;
      busy_low     <= 4'd0;
      pause_req    <= 1'b0;
      pause_quanta <= 16'd0;
    end else begin
      third     <= (third == 2'd2) ? 2'd0 : third + 2'd1;
      idle      <= client_idle;
      fall      <= TICKS_PER_CYCLE + (idle ? (third == 2'd2 ? 9'd342 : 9'd341) : 9'd0);
      pause_req <= 1'b0;

      // debt, one step per request, falling to its floor
      if (request)
        level <= (level > LEVEL_CEIL - LEVEL_STEP) ? LEVEL_CEIL : level + LEVEL_STEP;
      else if (level_fallen[DEBT_W])
        level <= {DEBT_W{1'b0}};
      else
        level <= level_fallen[DEBT_W-1:0];

      if (pause_sent)
        remaining <= pause_ticks;
      else
        remaining <= (remaining > TICKS_PER_CYCLE) ? remaining - TICKS_PER_CYCLE : {REM_W{1'b0}};

      // The port may drop a request in its own reset, so a pending request
      // also ends when the port has been idle for longer than the event
      // takes to arrive.
      busy_low <= (pause_busy || pause_req || request || stage != 3'd0) ? 4'd0 :
                  (busy_low == 4'hF) ? busy_low : busy_low + 4'd1;
      if (pause_sent || busy_low == 4'hF)
        pending <= 1'b0;
      if (request)
        pending <= 1'b1;

      if (stage[2]) begin
        pause_req    <= 1'b1;
        pause_quanta <= quanta;
        quanta_sent  <= quanta[12:0];
      end
    end

endmodule
