// Transmit MAC: preamble, padding, FCS, PAUSE send and PAUSE honour.
`include "kd_defs.vh"

module kd_mac_tx #(
  parameter CLIENT = 0
) (
  input  wire        clk,
  input  wire        rst,

  // FIFO READ SIDE
  input  wire        rd_valid,
  input  wire [17:0] rd_data,
  input  wire        rd_commit,
  input  wire        rd_commit_next,
  output reg         rd_ready,

  input  wire        pause_valid,     // send one PAUSE frame
  input  wire [15:0] pause_quanta,
  output reg         pause_ready,

  input  wire        hold_valid,      // PAUSE received on this port
  input  wire [15:0] hold_quanta,

  input  wire [47:0] mac_addr,

  output reg         tx_en,
  output reg         tx_er,
  output reg  [7:0]  tx_data,

  output reg         ev_frame,
  output reg         ev_underrun,
  output reg         ev_pause
);

  localparam [2:0] S_IDLE = 3'd0, S_PREAMBLE = 3'd1, S_PAYLOAD = 3'd2, S_PAUSE = 3'd3,
                   S_PAD = 3'd4, S_FCS = 3'd5, S_GAP = 3'd6;

  localparam [11:0] MIN_PAYLOAD = `KD_MIN_FRAME - 4;

  reg  [2:0]  state;
  reg  [3:0]  step;            // preamble, FCS and gap byte counter
  reg  [15:0] word;
  reg         two_left;
  reg  [11:0] bytes;           // payload and pad bytes sent
  reg         pad_needed;      // bytes_next below the minimum payload
  reg         pad_filled;      // bytes_next at the minimum payload
  reg         pause_last;      // last PAUSE field byte being sent
  reg  [31:0] crc;
  reg         bad;
  reg         pause_frame;
  reg  [15:0] quanta;
  reg         skip;            // discard FIFO words up to the next END
  reg  [21:0] hold;            // PAUSE honour, byte times left
  reg         hold_zero;
  reg         hold_one;        // hold at 1, one cycle ahead of the compare
  reg         hold_load;       // PAUSE received in the last cycle
  reg         hold_load_zero;  // its quanta are zero

  wire [1:0]  rd_ctl = rd_data[17:16];
  wire        rd_end = rd_ctl == `KD_CTL_END;

  // BYTE SELECT
  // The PAUSE byte is looked up one cycle ahead to keep the index mux off the
  // CRC path.
  reg  [7:0] pause_byte;
  reg  [7:0] pause_next;
  reg  [4:0] pause_index;      // byte after the one being sent

  always @(*)
    case (pause_index)
      5'd0:  pause_next = 8'h01;
      5'd1:  pause_next = 8'h80;
      5'd2:  pause_next = 8'hC2;
      5'd3:  pause_next = 8'h00;
      5'd4:  pause_next = 8'h00;
      5'd5:  pause_next = 8'h01;
      5'd6:  pause_next = mac_addr[47:40];
      5'd7:  pause_next = mac_addr[39:32];
      5'd8:  pause_next = mac_addr[31:24];
      5'd9:  pause_next = mac_addr[23:16];
      5'd10: pause_next = mac_addr[15:8];
      5'd11: pause_next = mac_addr[7:0];
      5'd12: pause_next = 8'h88;
      5'd13: pause_next = 8'h08;
      5'd14: pause_next = 8'h00;
      5'd15: pause_next = 8'h01;
      5'd16: pause_next = quanta[15:8];
      default: pause_next = quanta[7:0];
    endcase

  always @(posedge clk) begin
    pause_byte <= pause_next;
    if (state == S_PAUSE || (state == S_PREAMBLE && step == 4'd7))
      pause_index <= pause_index + 5'd1;
    else
      pause_index <= 5'd0;
  end

  initial begin
    pause_byte  = 8'h00;
    pause_index = 5'd0;
  end

  wire [31:0] fcs = bad ? crc : ~crc;

  reg [7:0] out_byte;

  always @(*)
    case (state)
      S_PREAMBLE: out_byte = (step == 4'd7) ? 8'hD5 : 8'h55;
      S_PAYLOAD:  out_byte = word[15:8];
      S_PAUSE:    out_byte = pause_byte;
      S_FCS:
        case (step[1:0])
          2'd0:    out_byte = fcs[7:0];
          2'd1:    out_byte = fcs[15:8];
          2'd2:    out_byte = fcs[23:16];
          default: out_byte = fcs[31:24];
        endcase
      default:    out_byte = 8'h00;
    endcase

  // Only payload, PAUSE and pad bytes enter the CRC
  wire [7:0] crc_byte = (state == S_PAYLOAD) ? word[15:8] : (state == S_PAUSE) ? pause_byte : 8'h00;

  wire [31:0] crc_next;
  kd_crc32 crc_unit (.crc(crc), .data(crc_byte), .next(crc_next));

  wire sending = state == S_PREAMBLE || state == S_PAYLOAD || state == S_PAUSE ||
                 state == S_PAD || state == S_FCS;

  // FIFO POP
  // The ready depends on this unit's registers only, not on the FIFO's valid
  // or data, to keep the pop path short. Its state decodes are registered
  // one cycle ahead, because the FIFO's read bookkeeping behind the pop sits
  // along the EBR column, far from this unit. The PAUSE hold and the commit
  // bit enter through idle_take, taken from their next values, so that the
  // ready is one LUT. The hold counter is placed by the receive side's
  // handshake, and its flag was the far end of the pop path. Skip is never
  // set in the payload, so it needs no decode.
  reg  word_due;               // payload word taken this cycle
  reg  idle;                   // state is S_IDLE
  reg  idle_open;              // idle and no PAUSE honoured
  reg  idle_take;              // idle and free to start or discard

  wire idle_free    = idle && !pause_valid;
  wire want_start   = idle_open && !pause_valid && !skip && (rd_commit || !CLIENT);
  wire want_discard = skip || (CLIENT && idle_free && !skip && !rd_commit);
  wire start_data   = want_start && rd_valid;
  wire discard      = want_discard && rd_valid;
  wire data_head    = rd_ctl == `KD_CTL_DATA2 || rd_ctl == `KD_CTL_DATA1;

  always @(*) begin
    rd_ready    = word_due || skip || (!pause_valid && idle_take);
    pause_ready = state == S_IDLE && pause_valid;
  end

  wire [11:0] bytes_next = bytes + 12'd1;

  // PAUSE honour, quanta of 512 bit times
  // A received PAUSE is loaded one cycle after it crosses, with its zero test
  // registered, because the test of all 16 bits in front of the ready decode
  // was the longest clk_tx path at full size. The crossing holds the quanta
  // until its next transfer, many cycles later.
  wire hold_zero_next = hold_load ? hold_load_zero : hold_zero || hold_one;
  wire idle_next      = (state == S_IDLE && !pause_valid && !(start_data && data_head)) ||
                        (state == S_GAP && step == 4'd10);

  // SEQUENCE
  always @(posedge clk)
    if (rst) begin
      state       <= S_IDLE;
      step        <= 4'd0;
      word        <= 16'd0;
      two_left    <= 1'b0;
      bytes       <= 12'd0;
      pad_needed  <= 1'b1;
      pad_filled  <= 1'b0;
      pause_last  <= 1'b0;
      crc         <= 32'hFFFFFFFF;
      bad         <= 1'b0;
      pause_frame <= 1'b0;
      quanta      <= 16'd0;
      skip        <= 1'b0;
      word_due    <= 1'b0;
      idle        <= 1'b1;
      idle_open   <= 1'b1;
      idle_take   <= 1'b1;
      hold        <= 22'd0;
      hold_zero   <= 1'b1;
      hold_one    <= 1'b0;
      hold_load   <= 1'b0;
      tx_en       <= 1'b0;
      tx_er       <= 1'b0;
      tx_data     <= 8'h00;
      ev_frame    <= 1'b0;
      ev_underrun <= 1'b0;
      ev_pause    <= 1'b0;
    end else begin
      ev_frame    <= 1'b0;
      ev_underrun <= 1'b0;
      ev_pause    <= 1'b0;

      tx_en   <= sending;
      tx_er   <= state == S_FCS && step == 4'd3 && bad;
      tx_data <= out_byte;

      hold_load      <= hold_valid;
      hold_load_zero <= hold_quanta == 16'd0;
      hold_zero      <= hold_zero_next;
      hold_one       <= !hold_load && hold == 22'd2;
      if (hold_load)
        hold <= {hold_quanta, 6'd0};
      else if (!hold_zero)
        hold <= hold - 22'd1;

      // Ready decodes of the next state
      word_due <= (state == S_PREAMBLE && step == 4'd7 && !pause_frame && !two_left) ||
                  (state == S_PAYLOAD && (two_left || (rd_valid && rd_ctl == `KD_CTL_DATA1)));
      idle      <= idle_next;
      idle_open <= idle_next && hold_zero_next;
      idle_take <= idle_next && (hold_zero_next || (CLIENT && !rd_commit_next));

      // Byte count flags, one cycle ahead of the compares they replace
      if (state == S_IDLE) begin
        pad_needed <= 1'b1;
        pad_filled <= 1'b0;
        pause_last <= 1'b0;
      end else if (state == S_PAYLOAD || state == S_PAUSE || state == S_PAD) begin
        pad_needed <= pad_needed && bytes != MIN_PAYLOAD - 12'd2;
        pad_filled <= bytes == MIN_PAYLOAD - 12'd2;
        pause_last <= bytes == 12'd16;
      end

      // Discarding words, up to and including an END
      if (discard && rd_end)
        skip <= 1'b0;
      else if (discard && !skip)
        skip <= 1'b1;

      case (state)
        S_IDLE: begin
          step  <= 4'd0;
          bytes <= 12'd0;
          bad   <= 1'b0;
          crc   <= 32'hFFFFFFFF;
          if (pause_valid) begin
            state       <= S_PREAMBLE;
            pause_frame <= 1'b1;
            quanta      <= pause_quanta;
          end else if (start_data) begin
            // An empty frame is dropped, a lone HEAD is ignored
            if (data_head) begin
              state       <= S_PREAMBLE;
              pause_frame <= 1'b0;
              word        <= rd_data[15:0];
              two_left    <= rd_ctl == `KD_CTL_DATA2;
            end
          end
        end

        S_PREAMBLE: begin
          step <= step + 4'd1;
          if (step == 4'd7) begin
            state <= pause_frame ? S_PAUSE : S_PAYLOAD;
            step  <= 4'd0;
          end
        end

        S_PAYLOAD: begin
          crc   <= crc_next;
          bytes <= bytes_next;
          if (two_left) begin
            word     <= {word[7:0], 8'h00};
            two_left <= 1'b0;
          end else if (!rd_valid) begin
            // Underrun, the rest of the frame is discarded
            bad         <= 1'b1;
            skip        <= 1'b1;
            ev_underrun <= 1'b1;
            state       <= pad_needed ? S_PAD : S_FCS;
            step        <= 4'd0;
          end else if (data_head) begin
            word     <= rd_data[15:0];
            two_left <= rd_ctl == `KD_CTL_DATA2;
          end else begin
            bad   <= rd_ctl != `KD_CTL_END || !rd_data[`KD_END_GOOD];
            state <= pad_needed ? S_PAD : S_FCS;
            step  <= 4'd0;
          end
        end

        S_PAUSE: begin
          crc   <= crc_next;
          bytes <= bytes_next;
          if (pause_last)
            state <= S_PAD;
        end

        S_PAD: begin
          crc   <= crc_next;
          bytes <= bytes_next;
          if (pad_filled)
            state <= S_FCS;
        end

        S_FCS: begin
          step <= step + 4'd1;
          if (step == 4'd3) begin
            state       <= S_GAP;
            step        <= 4'd0;
            ev_frame    <= !pause_frame;
            ev_pause    <= pause_frame;
          end
        end

        default: begin
          // The IDLE cycle that follows is the twelfth byte of the gap
          step <= step + 4'd1;
          if (step == 4'd10)
            state <= S_IDLE;
        end
      endcase
    end

endmodule
