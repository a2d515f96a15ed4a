// WAN RX tap that takes EAPOL frames out of the ingress stream into the host RX buffer.
`include "kd_defs.vh"

module kd_host_tap (
  input  wire        clk,
  input  wire        rst,
  input  wire        stag,            // CH_CONTROL[5], taken at each HEAD

  // WAN RX FIFO side
  input  wire        in_valid,
  input  wire [17:0] in_data,
  output reg         in_ready,

  // lane side, towards the register slice
  output wire        out_valid,
  output wire [17:0] out_data,
  input  wire        out_ready,

  // host RX buffer
  output reg         store_en,
  output reg  [9:0]  store_addr,
  output reg  [15:0] store_data,
  input  wire        release_frame,
  output reg         waiting,
  output reg  [10:0] length,

  output reg         ev_stored,
  output reg         ev_error,
  output reg         ev_too_long,
  output reg         ev_full
);

  localparam AW    = 4;
  localparam DEPTH = 1 << AW;

  localparam [11:0] MAX_LENGTH = `KD_HOST_RX_MAX - 4;

  // INPUT STAGE
  // The type compares and the length compare of an END are made as a word
  // is taken, so the parse and the drop decision start from flops.
  wire push = in_valid && in_ready;

  reg        stage_valid;
  reg [17:0] stage_word;
  reg        stage_eapol;
  reg        stage_ctag;
  reg        stage_stag;
  reg        stage_long;

  wire [1:0] stage_ctl  = stage_word[17:16];
  wire       stage_head = stage_valid && stage_ctl == `KD_CTL_HEAD;
  wire       stage_end  = stage_valid && stage_ctl == `KD_CTL_END;
  wire       stage_data = stage_valid && !stage_ctl[1];

  always @(posedge clk)
    if (rst) begin
      stage_valid <= 1'b0;
      stage_word  <= 18'd0;
      stage_eapol <= 1'b0;
      stage_ctag  <= 1'b0;
      stage_stag  <= 1'b0;
      stage_long  <= 1'b0;
    end else begin
      stage_valid <= push;
      stage_word  <= in_data;
      stage_eapol <= in_data == {`KD_CTL_DATA2, `KD_ETYPE_EAPOL};
      stage_ctag  <= in_data == {`KD_CTL_DATA2, `KD_ETYPE_VLAN};
      stage_stag  <= in_data == {`KD_CTL_DATA2, `KD_ETYPE_STAG};
      stage_long  <= in_data[11:0] > MAX_LENGTH;
    end

  // ROUTE PER FRAME
  // Words of at most two frames are held, so each route is kept by frame
  // parity. The input side writes a frame's route once it is known, and the
  // output side clears it when the frame's END leaves.
  reg  [1:0] known;
  reg  [1:0] to_host;
  reg        in_parity;
  reg        out_parity;

  // PARSE
  // An EAPOL frame has EtherType 0x888E behind SA and the tags in clear that
  // the channel allows: S and C, S (both with stag only), C or none. Any
  // other word at a type position, a short word there or an END first sends
  // the frame to the lane. The next type position is kept as a flag, so each
  // decision is one LUT of flops.
  reg       decided;
  reg       in_host;          // input frame is an EAPOL frame
  reg       frame_stag;
  reg [3:0] index;            // data words of the frame taken so far
  reg [3:0] type_at;          // data word of the next type field: 6, 8 or 10
  reg       type_next;        // the next data word is at type_at
  reg       first_type;
  reg       after_stag;

  wire at_type   = stage_data && type_next && !decided;
  wire take_host = at_type && stage_eapol;
  wire go_on     = at_type && ((first_type && (stage_ctag || (stage_stag && frame_stag))) ||
                               (after_stag && stage_ctag));
  wire take_lane = (at_type && !stage_eapol && !go_on) || (stage_end && !decided);

  always @(posedge clk)
    if (rst || stage_head || stage_end) begin
      decided    <= 1'b0;
      index      <= 4'd0;
      type_at    <= 4'd6;
      type_next  <= 1'b0;
      first_type <= 1'b1;
      after_stag <= 1'b0;
    end else if (stage_data) begin
      if (index != 4'd15)
        index <= index + 4'd1;
      if (take_host || take_lane)
        decided <= 1'b1;
      if (go_on) begin
        type_at    <= type_at + 4'd2;
        first_type <= 1'b0;
        after_stag <= first_type && stage_stag;
      end
      type_next <= !go_on && index + 4'd1 == type_at;
    end

  always @(posedge clk)
    if (rst) begin
      in_host    <= 1'b0;
      frame_stag <= 1'b0;
      in_parity  <= 1'b0;
    end else begin
      if (stage_head)
        frame_stag <= stag;
      if (stage_end)
        in_parity <= !in_parity;
      if (take_host)
        in_host <= 1'b1;
      else if (stage_end)
        in_host <= 1'b0;
    end

  // HEAD BUFFER
  // Each word keeps its length flag in a bit of its own.
  reg  [18:0]   buffer [0:DEPTH-1];
  reg  [AW-1:0] write_ptr;
  reg  [AW-1:0] read_ptr;
  reg  [AW:0]   count;          // words in the buffer
  reg  [AW:0]   held;           // and in the stage
  reg  [1:0]    ends;
  reg           have;           // count is not zero

  always @(posedge clk)
    if (stage_valid)
      buffer[write_ptr] <= {stage_long, stage_word};

  wire [18:0] head = buffer[read_ptr];
  wire        head_known = out_parity ? known[1] : known[0];
  wire        head_host  = out_parity ? to_host[1] : to_host[0];
  wire        head_end   = head[17:16] == `KD_CTL_END;

  assign out_valid = have && head_known && !head_host;
  assign out_data  = head[17:0];

  wire host_pop = have && head_known && head_host;
  wire pop      = host_pop || (out_valid && out_ready);

  // The lane's ready arrives from the register slice between port and lane,
  // so the next figures are formed for both outcomes and the pop only
  // selects.
  wire [AW:0] count_kept = count + {{AW{1'b0}}, stage_valid};
  wire [AW:0] held_kept  = held + {{AW{1'b0}}, push};
  wire        have_kept  = have || stage_valid;
  wire        have_taken = count[AW:1] != 0 || (have && stage_valid);

  // ROOM
  // Lane pops are left out, which only makes the ready cautious. Once a
  // frame is known to be EAPOL, words are taken only while at most two are
  // held, the steady state of one taken and one stored per cycle. Its END
  // then leaves within two cycles of entering, so the waiting bit follows
  // the END's read from the FIFO by three. At most two frames' ENDs are held.
  wire take_in  = push && !host_pop;
  wire room     = held <= DEPTH - 3 || (held == DEPTH - 2 && !take_in);
  wire host_low = held <= 1 || (held == 2 && !take_in) || (held == 3 && !push && host_pop);
  wire end_in   = push && in_data[17:16] == `KD_CTL_END;
  wire ends_low = ends == 2'd0 ? !(stage_end && end_in) : ends == 2'd1 && !stage_end && !end_in;

  always @(posedge clk)
    if (rst) begin
      write_ptr  <= {AW{1'b0}};
      read_ptr   <= {AW{1'b0}};
      count      <= {(AW+1){1'b0}};
      held       <= {(AW+1){1'b0}};
      ends       <= 2'd0;
      have       <= 1'b0;
      out_parity <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (stage_valid)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      count    <= pop ? count_kept - 1'b1 : count_kept;
      held     <= pop ? held_kept - 1'b1 : held_kept;
      have     <= pop ? have_taken : have_kept;
      ends     <= ends + {1'b0, stage_end} - {1'b0, pop && head_end};
      if (pop && head_end)
        out_parity <= !out_parity;
      in_ready <= room && ends_low && (host_low || !(take_host || (in_host && !stage_end)));
    end

  always @(posedge clk)
    if (rst) begin
      known   <= 2'b00;
      to_host <= 2'b00;
    end else begin
      if (pop && head_end)
        known[out_parity] <= 1'b0;
      if (take_host || take_lane) begin
        known[in_parity]   <= 1'b1;
        to_host[in_parity] <= take_host;
      end
    end

  // HOST RX BUFFER
  // The buffer is taken when the frame's HEAD leaves, which follows the read
  // of its EtherType by one cycle unless a lane frame is still ahead. Frames
  // leave in order, so an EAPOL frame before it has its verdict by then. A
  // frame that finds the buffer full counts at once and never again. Data
  // words are written from address 0, and writes stop at the RAM's end. A
  // frame cut there is too long anyway.
  reg         storing;
  reg  [10:0] store_next;

  wire        head_good = head[`KD_END_GOOD] && !head[`KD_END_FCS];
  wire        head_head = head[17:16] == `KD_CTL_HEAD;

  always @(posedge clk)
    if (rst) begin
      storing     <= 1'b0;
      store_en    <= 1'b0;
      store_addr  <= 10'd0;
      store_data  <= 16'd0;
      store_next  <= 11'd0;
      waiting     <= 1'b0;
      length      <= 11'd0;
      ev_stored   <= 1'b0;
      ev_error    <= 1'b0;
      ev_too_long <= 1'b0;
      ev_full     <= 1'b0;
    end else begin
      store_en    <= host_pop && storing && !head[17] && !store_next[10];
      store_addr  <= store_next[9:0];
      store_data  <= head[15:0];
      ev_stored   <= 1'b0;
      ev_error    <= 1'b0;
      ev_too_long <= 1'b0;
      ev_full     <= host_pop && head_head && waiting;

      if (host_pop && head_head) begin
        storing    <= !waiting;
        store_next <= 11'd0;
      end else if (host_pop && !head[17] && !store_next[10])
        store_next <= store_next + 11'd1;

      if (release_frame)
        waiting <= 1'b0;

      if (host_pop && head_end && storing) begin
        if (!head_good)
          ev_error <= 1'b1;
        else if (head[18])
          ev_too_long <= 1'b1;
        else begin
          ev_stored <= 1'b1;
          waiting   <= 1'b1;
          length    <= head[10:0];
        end
      end
    end

endmodule
