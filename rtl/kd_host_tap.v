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

  localparam [1:0] AT_TYPE = 2'd0, AFTER_C = 2'd1, AFTER_S = 2'd2, AFTER_SC = 2'd3;

  // INPUT STAGE
  // The type compares are made as a word is taken, so the parse below starts
  // from flops.
  wire push = in_valid && in_ready;

  reg        stage_valid;
  reg [17:0] stage_word;
  reg        stage_eapol;
  reg        stage_ctag;
  reg        stage_stag;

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
    end else begin
      stage_valid <= push;
      stage_word  <= in_data;
      stage_eapol <= in_data == {`KD_CTL_DATA2, `KD_ETYPE_EAPOL};
      stage_ctag  <= in_data == {`KD_CTL_DATA2, `KD_ETYPE_VLAN};
      stage_stag  <= in_data == {`KD_CTL_DATA2, `KD_ETYPE_STAG};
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
  // the frame to the lane.
  reg       decided;
  reg       in_host;          // input frame is an EAPOL frame
  reg       frame_stag;
  reg [3:0] index;            // data words of the frame taken so far
  reg [1:0] tag_state;

  wire at_type = stage_data && !decided &&
                 ((tag_state == AT_TYPE && index == 4'd6) ||
                  ((tag_state == AFTER_C || tag_state == AFTER_S) && index == 4'd8) ||
                  (tag_state == AFTER_SC && index == 4'd10));
  wire take_host = at_type && stage_eapol;
  wire go_on     = at_type && ((tag_state == AT_TYPE && (stage_ctag || (stage_stag && frame_stag))) ||
                               (tag_state == AFTER_S && stage_ctag));
  wire take_lane = (at_type && !stage_eapol && !go_on) || (stage_end && !decided);

  always @(posedge clk)
    if (rst) begin
      decided    <= 1'b0;
      in_host    <= 1'b0;
      frame_stag <= 1'b0;
      index      <= 4'd0;
      tag_state     <= AT_TYPE;
      in_parity  <= 1'b0;
    end else begin
      if (stage_head) begin
        decided    <= 1'b0;
        frame_stag <= stag;
        index      <= 4'd0;
        tag_state     <= AT_TYPE;
      end else if (stage_end) begin
        decided   <= 1'b0;
        index     <= 4'd0;
        tag_state    <= AT_TYPE;
        in_parity <= !in_parity;
      end else if (stage_data) begin
        if (index != 4'd15)
          index <= index + 4'd1;
        if (take_host || take_lane)
          decided <= 1'b1;
        if (go_on)
          tag_state <= (tag_state == AT_TYPE && stage_ctag) ? AFTER_C : (tag_state == AT_TYPE) ? AFTER_S : AFTER_SC;
      end

      if (take_host)
        in_host <= 1'b1;
      else if (stage_end)
        in_host <= 1'b0;
    end

  // HEAD BUFFER
  reg  [17:0]   buffer [0:DEPTH-1];
  reg  [AW-1:0] write_ptr;
  reg  [AW-1:0] read_ptr;
  reg  [AW:0]   count;
  reg  [1:0]    ends;
  reg           have;           // count is not zero

  always @(posedge clk)
    if (stage_valid)
      buffer[write_ptr] <= stage_word;

  wire [17:0] head = buffer[read_ptr];
  wire        head_known = out_parity ? known[1] : known[0];
  wire        head_host  = out_parity ? to_host[1] : to_host[0];
  wire        head_end   = head[17:16] == `KD_CTL_END;

  assign out_valid = have && head_known && !head_host;
  assign out_data  = head;

  wire host_pop = have && head_known && head_host;
  wire pop      = host_pop || (out_valid && out_ready);

  // The lane's ready arrives from the register slice between port and lane,
  // so the next count is formed for both outcomes and the pop only selects.
  wire [AW:0] count_kept  = count + {{AW{1'b0}}, stage_valid};
  wire [AW:0] count_taken = count_kept - 1'b1;
  wire [AW:0] count_next  = pop ? count_taken : count_kept;

  // Lane pops are left out of the room check, which only makes it cautious.
  // Once a frame is known to be EAPOL, words are taken only while at most
  // two are held, the steady state of one taken and one stored per cycle.
  // Its END then leaves within two cycles of entering, so the waiting bit
  // follows the END's read from the FIFO by three.
  wire [AW+1:0] held_next = {1'b0, count_kept} + {{(AW+1){1'b0}}, push} -
                            {{(AW+1){1'b0}}, host_pop};
  wire [2:0]    ends_next = {1'b0, ends} + {2'b00, stage_end} +
                            {2'b00, push && in_data[17:16] == `KD_CTL_END};
  wire          host_next = take_host || (in_host && !stage_end);

  always @(posedge clk)
    if (rst) begin
      write_ptr  <= {AW{1'b0}};
      read_ptr   <= {AW{1'b0}};
      count      <= {(AW+1){1'b0}};
      ends       <= 2'd0;
      have       <= 1'b0;
      out_parity <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (stage_valid)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      count <= count_next;
      have  <= pop ? count_taken != 0 : count_kept != 0;
      ends  <= ends + {1'b0, stage_end} - {1'b0, pop && head_end};
      if (pop && head_end)
        out_parity <= !out_parity;
      in_ready <= held_next <= DEPTH - 2 && ends_next < 3'd2 && !(host_next && held_next > 2);
    end

  always @(posedge clk)
    if (rst) begin
      known    <= 2'b00;
      to_host  <= 2'b00;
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
  // leave in order, so an EAPOL frame before it has its verdict by then.
  // Data words are written from address 0, and writes stop at the RAM's end.
  // A frame cut there is too long anyway.
  reg         storing;
  reg  [10:0] store_next;

  wire        head_good = head[`KD_END_GOOD] && !head[`KD_END_FCS];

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
      ev_full     <= 1'b0;

      if (host_pop && head[17:16] == `KD_CTL_HEAD) begin
        storing    <= !waiting;
        store_next <= 11'd0;
      end else if (host_pop && !head[17] && !store_next[10])
        store_next <= store_next + 11'd1;

      if (release_frame)
        waiting <= 1'b0;

      // Drops count once, the full buffer first
      if (host_pop && head_end) begin
        if (!storing)
          ev_full <= 1'b1;
        else if (!head_good)
          ev_error <= 1'b1;
        else if (head[11:0] > MAX_LENGTH)
          ev_too_long <= 1'b1;
        else begin
          ev_stored <= 1'b1;
          waiting   <= 1'b1;
          length    <= head[10:0];
        end
      end
    end

endmodule
