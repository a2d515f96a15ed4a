// Ingress block former of one channel: WAN frame in, GCM blocks out.
`include "kd_defs.vh"

module kd_former_ingress #(
  parameter VARIANT         = `KD_STD,
  parameter TX_AW           = 12,
  parameter HOLD_ROOM_WORDS = 1080
) (
  input              clk,
  input              rst,

  input              in_valid,
  input      [1:0]   in_ctl,
  input      [15:0]  in_data,
  output             in_ready,

  output reg         req,
  input              req_ack,
  output     [1:0]   req_an,
  output     [31:0]  req_pn,
  output             req_sc,
  output     [63:0]  req_sci,
  input              rsp,
  input              rsp_nosa,
  input              rsp_nosci,
  input      [1:0]   rsp_offset,
  output reg [1:0]   number,

  input              grant,
  output             head_valid,
  output             head_l,
  output             head_c,
  output             head_first,
  output     [25:0]  head_u,
  output     [7:0]   head_ctr,
  output     [127:0] head_data,
  output             head_parity,
  input      [TX_AW:0] tx_words,
  input              verdict_done,

  output reg         ev_notag,
  output reg         ev_badtag,
  output reg         ev_nosa,
  output reg         ev_nosci,
  output reg         ev_overrun
);

  localparam ST_IDLE    = 4'd0;
  localparam ST_ADDR    = 4'd1;
  localparam ST_TYPE    = 4'd2;
  localparam ST_TCI     = 4'd3;
  localparam ST_ETYPE   = 4'd4;
  localparam ST_TCISL   = 4'd5;
  localparam ST_PN      = 4'd6;
  localparam ST_SCI     = 4'd7;
  localparam ST_WAIT    = 4'd8;
  localparam ST_DATA    = 4'd9;
  localparam ST_FLUSH   = 4'd10;
  localparam ST_ICV     = 4'd11;
  localparam ST_DISCARD = 4'd12;
  localparam ST_CLEAR   = 4'd13;

  localparam ROOM_LIMIT = (1 << TX_AW) - HOLD_ROOM_WORDS;

  (* fsm_encoding = "one-hot" *) reg [3:0] state;

  // FRAME STATE
  reg         has_tag;
  reg [15:0]  tci;
  reg [7:0]   tci_an;
  reg [5:0]   sl;
  reg         ended;
  reg [3:0]   end_flags;
  reg         rsp_got;
  reg         got_nosa, got_nosci;
  reg [5:0]   to_offset;                                // clear bytes still to come
  reg         offset_two, offset_zero;                  // to_offset is 2, is 0
  reg         pn_high_zero;
  reg         accepted;
  reg [2:0]   word_index;
  reg [5:0]   secure;                                   // secure bytes, saturating
  reg [6:0]   len_a;
  reg [10:0]  len_c;
  reg [7:0]   ctr;

  // HOLDBACK, NEWEST WORD IN held[8]
  reg [15:0]  held [0:8];
  reg [4:0]   held_bytes;
  reg         held_full, held_odd;                      // 16 and 17 bytes held

  // FILL REGISTER
  reg [127:0] fill;
  reg [2:0]   fill_pos;
  reg [4:0]   fill_bytes;
  reg         fill_c;
  reg         fill_first;
  reg         fill_second;
  reg         fill_full;
  reg [4:0]   close_bytes;
  reg         close_c;
  reg         close_first;
  reg         close_second;
  reg [7:0]   close_ctr;
  reg         close_l;
  reg         closing;                                  // the block closes this cycle
  reg         closing_a;
  reg         closing_l;
  reg         dropped;
  reg [25:0]  close_lu;

  // ISSUE QUEUE
  reg         q_valid;
  reg [127:0] q_data;
  reg         q_c;
  reg         q_first;
  reg [25:0]  q_u;
  reg [7:0]   q_ctr;
  reg         q_parity;
  reg         q_l;
  reg [1:0]   unanswered;                               // L issued, verdict not back

  assign req_an  = tci_an[1:0];
  assign req_sc  = tci_an[5];
  assign req_pn  = fill[127:96];
  assign req_sci = fill[95:32];

  // HEAD OF QUEUE
  // A frame starts only when at most one verdict of the channel is open, so
  // the realigner never holds an END while a later block arrives.
  wire q_ready = q_valid && (accepted || q_parity != number[0])
              && !(q_first && unanswered == 2'd2);

  assign head_valid  = q_ready;
  assign head_l      = q_l;
  assign head_c      = q_c;
  assign head_first  = q_first;
  assign head_u      = q_u;
  assign head_ctr    = q_ctr;
  assign head_data   = q_data;
  assign head_parity = q_parity;

  wire pop   = grant && head_valid;
  wire pop_l = pop && q_l;

  // PARSE CHECKS
  wire [7:0] tcisl_an = in_data[15:8];
  wire       tci_bad  = tcisl_an[7] || !tcisl_an[3] || !tcisl_an[2]
                     || (tcisl_an[6] && tcisl_an[5]) || (tcisl_an[5] && tcisl_an[4])
                     || in_data[7:6] != 2'b00;
  wire       pn_zero  = (VARIANT == `KD_STD) && pn_high_zero && in_data == 16'h0000;
  wire       in_end   = in_ctl == `KD_CTL_END;
  wire       in_two   = in_ctl == `KD_CTL_DATA2;
  wire       room     = tx_words <= ROOM_LIMIT;
  wire       is_vlan   = in_two && in_data == `KD_ETYPE_VLAN && state == ST_TYPE;
  wire       is_macsec = in_two && in_data == `KD_ETYPE_MACSEC;

  // WRITE PATH
  wire transfer  = fill_full && !q_valid;
  wire can_write = (!fill_full || transfer) && !closing;

  reg        write;
  reg [15:0] write_word;
  reg        write_one;
  reg        write_secure;
  reg        take;
  reg        shift;

  always @(*) begin
    write        = 1'b0;
    write_word   = in_data;
    write_one    = 1'b0;
    write_secure = 1'b0;
    take         = 1'b0;
    shift        = 1'b0;
    case (state)
      ST_IDLE:
        take = in_valid && !closing;
      ST_TCI, ST_DISCARD:
        take = in_valid;
      // Header words wait for the fill register whatever they hold, which
      // keeps the word's content out of the accept decision.
      ST_TYPE, ST_ETYPE: begin
        take  = in_valid && can_write;
        write = take && is_macsec;
      end
      ST_ADDR, ST_TCISL, ST_PN, ST_SCI: begin
        take  = in_valid && can_write;
        write = take && in_two;
      end
      ST_WAIT:
        // the holdback fills while the SA table answers
        if (!held_full && !held_odd && (in_two || in_ctl == `KD_CTL_DATA1)) begin
          take  = in_valid;
          shift = take;
        end
      ST_DATA: begin
        take         = in_valid && (can_write || !held_full);
        write        = take && held_full && in_two;
        write_word   = held[1];
        write_secure = 1'b1;
        shift        = take && !in_end;
      end
      ST_FLUSH:
        if (held_odd && !closing) begin
          write        = can_write;
          write_word   = {held[0][15:8], 8'h00};
          write_one    = 1'b1;
          write_secure = 1'b1;
        end
      ST_ICV: begin
        // the ICV leaves through the fill register as the L block's data,
        // realigned by a byte when the frame ended on an odd byte
        write      = can_write;
        write_word = held_odd ? {held[0][7:0], held[1][15:8]} : held[1];
        shift      = write;
      end
      default: ;
    endcase
  end

  assign in_ready = take;

  wire [4:0]  write_bytes   = write_one ? 5'd1 : 5'd2;
  wire [4:0]  fill_bytes_wr = fill_bytes + write_bytes;
  // A block is closed the cycle after its last write, which keeps the close
  // bookkeeping out of the input path. No write happens in that cycle.
  wire        close_a       = !fill_c && ((write && write_secure && offset_two)
                                       || (state == ST_CLEAR && !closing));
  wire        close_flush   = state == ST_FLUSH && !closing
                           && (held_odd ? write : !fill_full && fill_bytes != 5'd0);
  wire        close_request = (write && fill_pos == 3'd7) || close_a || close_flush;

  wire        parse_drop = (take && (
                              (state == ST_ADDR && !in_two)
                           || ((state == ST_TYPE || state == ST_ETYPE) && !is_vlan && !is_macsec)
                           || (state == ST_TCI && !in_two)
                           || (state == ST_TCISL && (!in_two || tci_bad))
                           || ((state == ST_PN || state == ST_SCI)
                               && (!in_two || (state == ST_PN && word_index == 3'd1 && pn_zero)))))
                        || (state == ST_WAIT && rsp_got && !req && (got_nosa || got_nosci));

  wire        too_short = !held_full && !held_odd;
  wire        sl_bad    = (secure < 6'd48) ? (secure != sl) : (sl != 6'd0);

  // FILL, HOLDBACK AND QUEUE
  integer i;
  always @(posedge clk) begin
    for (i = 0; i < 8; i = i + 1)
      if (write && fill_pos == i)
        fill[127-16*i -: 16] <= write_word;

    if (shift) begin
      for (i = 0; i < 8; i = i + 1)
        held[i] <= held[i+1];
      held[8] <= {in_data[15:8], in_two ? in_data[7:0] : 8'h00};
    end

    if (transfer) begin
      q_data   <= fill;
      q_c      <= close_c;
      q_l      <= close_l;
      q_first  <= close_first;
      q_u      <= close_l ? close_lu
                : {1'b0, has_tag, tci, close_second ? (tci_an[5] ? 3'd6 : 3'd2) : 3'd0, close_bytes};
      q_ctr    <= close_ctr;
      q_parity <= number[0];
    end

    if (closing) begin
      close_bytes  <= fill_bytes;
      close_c      <= fill_c;
      close_first  <= fill_first;
      close_second <= fill_second;
      close_ctr    <= ctr;
      close_l      <= closing_l;
      close_lu     <= {number, too_short || sl_bad, held_odd, end_flags, len_c, len_a};
    end
  end

  // CONTROL
  always @(posedge clk) begin
    ev_notag   <= 1'b0;
    ev_badtag  <= 1'b0;
    ev_nosa    <= 1'b0;
    ev_nosci   <= 1'b0;
    ev_overrun <= 1'b0;

    if (req_ack)
      req <= 1'b0;

    if (rsp) begin
      rsp_got   <= 1'b1;
      got_nosa  <= rsp_nosa;
      got_nosci <= rsp_nosci;
      to_offset   <= (rsp_offset == 2'd1) ? 6'd30 : (rsp_offset == 2'd2) ? 6'd50 : 6'd0;
      offset_two  <= 1'b0;
      offset_zero <= rsp_offset == 2'd0;
    end

    if (write) begin
      fill_pos   <= fill_pos + 3'd1;
      fill_bytes <= fill_bytes_wr;
      if (write_secure) begin
        // clear bytes come in pairs, only the last secure byte can be single
        to_offset   <= to_offset - 6'd2;
        offset_two  <= to_offset == 6'd4;
        offset_zero <= to_offset == 6'd2;
        secure    <= (secure > 6'd61) ? 6'd63 : secure + {4'b0, write_bytes[1:0]};
      end
      if (state != ST_ICV) begin
        if (fill_c)
          len_c <= len_c + {6'b0, write_bytes};
        else
          len_a <= len_a + write_bytes[1:0];
      end
    end

    if (shift && state != ST_ICV) begin
      held_bytes <= (held_full && in_two) ? 5'd16 : held_bytes + (in_two ? 5'd2 : 5'd1);
      held_full  <= held_full ? in_two : (in_two && held_bytes == 5'd14);
      held_odd   <= held_full && !in_two;
    end

    closing   <= close_request;
    closing_a <= close_a;
    closing_l <= state == ST_ICV;
    if (closing) begin
      fill_pos    <= 3'd0;
      fill_bytes  <= 5'd0;
      fill_first  <= 1'b0;
      fill_second <= fill_first;
      if (fill_c)
        ctr <= ctr + 8'd1;
      if (closing_a)
        fill_c <= 1'b1;
    end

    if (closing)
      fill_full <= 1'b1;
    else if (transfer)
      fill_full <= 1'b0;

    if (transfer)
      q_valid <= 1'b1;
    else if (pop)
      q_valid <= 1'b0;

    if (pop_l && !verdict_done)
      unanswered <= unanswered + 2'd1;
    else if (!pop_l && verdict_done)
      unanswered <= unanswered - 2'd1;

    if (take && in_end && state != ST_IDLE && state != ST_DISCARD) begin
      ended     <= 1'b1;
      end_flags <= in_data[15:12];
    end

    case (state)
      ST_IDLE:
        if (take && in_ctl == `KD_CTL_HEAD) begin
          has_tag     <= 1'b0;
          ended       <= 1'b0;
          rsp_got     <= 1'b0;
          accepted    <= 1'b0;
          number      <= number + 2'd1;
          word_index  <= 3'd0;
          secure      <= 6'd0;
          len_a       <= 7'd0;
          len_c       <= 11'd0;
          ctr         <= 8'd2;
          held_bytes  <= 5'd0;
          held_full   <= 1'b0;
          held_odd    <= 1'b0;
          fill_pos    <= 3'd0;
          fill_bytes  <= 5'd0;
          fill_c      <= 1'b0;
          fill_first  <= 1'b1;
          fill_second <= 1'b0;
          if (room) begin
            state <= ST_ADDR;
          end else begin
            ev_overrun <= 1'b1;
            state      <= ST_DISCARD;
          end
        end

      ST_ADDR:
        if (take) begin
          if (!in_two) begin
            ev_notag <= in_end && in_data[`KD_END_GOOD];
            state    <= in_end ? ST_IDLE : ST_DISCARD;
          end else if (fill_pos == 3'd5) begin
            state <= ST_TYPE;
          end
        end

      ST_TYPE, ST_ETYPE:
        if (take) begin
          if (is_vlan) begin
            has_tag <= 1'b1;
            state   <= ST_TCI;
          end else if (is_macsec) begin
            state <= ST_TCISL;
          end else begin
            ev_notag <= !in_end || in_data[`KD_END_GOOD];
            state    <= in_end ? ST_IDLE : ST_DISCARD;
          end
        end

      ST_TCI:
        if (take) begin
          tci <= in_data;
          if (in_two) begin
            state <= ST_ETYPE;
          end else begin
            ev_notag <= !in_end || in_data[`KD_END_GOOD];
            state    <= in_end ? ST_IDLE : ST_DISCARD;
          end
        end

      ST_TCISL:
        if (take) begin
          tci_an <= in_data[15:8];
          sl     <= in_data[5:0];
          if (!in_two || tci_bad) begin
            ev_badtag <= !in_end || in_data[`KD_END_GOOD];
            state     <= in_end ? ST_IDLE : ST_DISCARD;
          end else begin
            state <= ST_PN;
          end
        end

      ST_PN, ST_SCI:
        if (take) begin
          word_index   <= word_index + 3'd1;
          pn_high_zero <= in_data == 16'h0000;
          if (!in_two || (state == ST_PN && word_index == 3'd1 && pn_zero)) begin
            ev_badtag <= !in_end || in_data[`KD_END_GOOD];
            state     <= in_end ? ST_IDLE : ST_DISCARD;
          end else if (state == ST_PN && word_index == 3'd1) begin
            state <= tci_an[5] ? ST_SCI : ST_WAIT;
            req   <= !tci_an[5];
          end else if (state == ST_SCI && word_index == 3'd5) begin
            state <= ST_WAIT;
            req   <= 1'b1;
          end
        end

      ST_WAIT:
        if (rsp_got && !req) begin
          if (got_nosa || got_nosci) begin
            ev_nosa  <= got_nosa;
            ev_nosci <= !got_nosa && got_nosci;
            state    <= ended ? ST_IDLE : ST_DISCARD;
          end else begin
            accepted <= 1'b1;
            state    <= offset_zero ? ST_CLEAR : ST_DATA;
          end
        end

      // offset 0 closes the last A block as soon as the SA is known
      ST_CLEAR:
        if (!closing)
          state <= ST_DATA;

      ST_DATA:
        if (take && in_end)
          state <= ST_FLUSH;

      ST_FLUSH:
        if (!closing && (!held_odd || write))
          state <= ST_ICV;

      ST_ICV:
        if (write && fill_pos == 3'd7)
          state <= ST_IDLE;

      ST_DISCARD:
        if (take && in_end)
          state <= ST_IDLE;

      default:
        state <= ST_IDLE;
    endcase

    // A frame dropped at parse takes its first block with it, one cycle
    // later so that the parse checks stay off the fill path. The L block of
    // the frame before can still be waiting in the fill register or Q.
    dropped <= parse_drop;
    if (dropped) begin
      if (!close_l || closing)
        fill_full <= 1'b0;
      if ((transfer && !close_l) || (q_valid && !q_l && q_parity == number[0]))
        q_valid <= 1'b0;
    end

    if (rst) begin
      state        <= ST_IDLE;
      req          <= 1'b0;
      rsp_got      <= 1'b0;
      number       <= 2'd0;
      accepted     <= 1'b0;
      fill_full    <= 1'b0;
      closing      <= 1'b0;
      dropped      <= 1'b0;
      q_valid      <= 1'b0;
      unanswered   <= 2'd0;
    end
  end

endmodule
