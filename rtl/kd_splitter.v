// Lane splitter: four block formers, SA requests and the slot issue stage.
`include "kd_defs.vh"

module kd_splitter #(
  parameter VARIANT            = `KD_STD,
  parameter DIR                = 0,
  parameter TX_AW              = 10,
  parameter TX_LOW_WATER_WORDS = 128,
  parameter HOLD_ROOM_WORDS    = 1080,
  parameter UW                 = DIR ? 26 : 43
) (
  input                    clk,
  input                    rst,
  input      [2:0]         phase,
  input      [3:0]         stag,

  input      [3:0]         rx_valid,
  output     [3:0]         rx_ready,
  input      [7:0]         rx_ctl,
  input      [63:0]        rx_data,
  input      [4*TX_AW+3:0] tx_words,
  input      [3:0]         tx_ok,

  // egress SA table
  output reg               txq_valid,
  output reg [1:0]         txq_ch,
  input                    txq_ready,
  input                    txr_valid,
  input                    txr_drop,
  input      [1:0]         txr_reason,
  input      [2:0]         txr_ctx,
  input      [1:0]         txr_an,
  input      [31:0]        txr_pn,
  input      [95:0]        txr_iv,
  input      [63:0]        txr_sci,
  input                    txr_sc,
  input      [1:0]         txr_offset,

  // ingress SA table
  output reg               rxq_valid,
  output reg [1:0]         rxq_ch,
  output reg [1:0]         rxq_an,
  output reg [31:0]        rxq_pn,
  output reg               rxq_sc,
  output reg [63:0]        rxq_sci,
  input                    rxq_ready,
  input                    rxr_valid,
  input                    rxr_nosa,
  input                    rxr_nosci,
  input      [2:0]         rxr_ctx,
  input      [95:0]        rxr_iv,
  input      [1:0]         rxr_offset,
  input      [3:0]         verdict_done,

  // responses a cycle late, for the verdict store
  output                   rsp_valid,
  output     [1:0]         rsp_ch,
  output     [1:0]         rsp_number,

  // issue
  output reg               iss_valid,
  output reg [1:0]         iss_kind,
  output reg [1:0]         iss_ch,
  output reg               iss_first,
  output reg [2:0]         iss_ctx,
  output reg [UW-1:0]      iss_u,
  output reg [127:0]       iss_data,
  output reg [127:0]       iss_block,

  output     [3:0]         ev_out_drop_down,
  output     [3:0]         ev_out_drop_nosa,
  output     [3:0]         ev_in_notag,
  output     [3:0]         ev_in_badtag,
  output     [3:0]         ev_in_nosa,
  output     [3:0]         ev_in_nosci,
  output     [3:0]         ev_in_overrun,
  output     [3:0]         ev_in_aborted
);

  // SLOT SELECT
  // Channel k is selected on phase 2k-1 so that its block enters the AES
  // pipeline on phase 2k.
  wire [2:0] slot_phase;

  generate
    if (DIR == 0) begin : phase_copy
      // The egress formers sit far from the slot counter, so they take a
      // registered copy of phase. It equals phase whenever the lane is out of
      // reset. The ingress splitter has no long path from phase, and a second
      // identical copy would be merged with this one by synthesis.
      reg [2:0] copy;
      always @(posedge clk)
        copy <= phase + 3'd1;
      assign slot_phase = copy;
    end else begin : phase_direct
      assign slot_phase = phase;
    end
  endgenerate

  wire [1:0] slot_ch = slot_phase[2:1] + 2'd1;
  wire       slot    = slot_phase[0];

  // FORMERS
  wire [3:0]    head_valid, head_l, head_c, head_first, head_parity;
  wire [7:0]    number;
  wire [4*UW-1:0] head_u;
  wire [31:0]   head_ctr;
  wire [511:0]  head_data;
  wire [3:0]    req;
  reg  [3:0]    req_ack;
  reg  [3:0]    rsp;
  reg  [3:0]    local_drop;                   // answered here, WAN TX FIFO out of service
  reg  [3:0]    tx_open;
  wire [7:0]    req_an;
  wire [127:0]  req_pn;
  wire [3:0]    req_sc;
  wire [255:0]  req_sci;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : former
      wire grant = slot && slot_ch == c;
      if (DIR == 0) begin : egress
        kd_former_egress #(
          .TX_AW(TX_AW), .TX_LOW_WATER_WORDS(TX_LOW_WATER_WORDS)
        ) unit (
          .clk(clk), .rst(rst),
          .in_valid(rx_valid[c]), .in_ctl(rx_ctl[2*c +: 2]), .in_data(rx_data[16*c +: 16]),
          .in_ready(rx_ready[c]), .stag(stag[c]),
          .req(req[c]), .req_ack(req_ack[c]),
          .rsp(rsp[c] || local_drop[c]), .rsp_drop(txr_drop || local_drop[c]),
          .rsp_reason(txr_reason[0] && !local_drop[c]),
          .rsp_an(txr_an), .rsp_pn(txr_pn), .rsp_sci(txr_sci), .rsp_sc(txr_sc),
          .rsp_offset(txr_offset), .number(number[2*c +: 2]),
          .grant(grant), .head_valid(head_valid[c]), .head_l(head_l[c]), .head_c(head_c[c]),
          .head_first(head_first[c]), .head_u(head_u[UW*c +: UW]), .head_ctr(head_ctr[8*c +: 8]),
          .head_data(head_data[128*c +: 128]), .head_parity(head_parity[c]),
          .tx_words(tx_words[(TX_AW+1)*c +: TX_AW+1]),
          .ev_drop_down(ev_out_drop_down[c]), .ev_drop_nosa(ev_out_drop_nosa[c])
        );
        assign req_an[2*c +: 2]   = 2'b00;
        assign req_pn[32*c +: 32] = 32'd0;
        assign req_sc[c]          = 1'b0;
        assign req_sci[64*c +: 64] = 64'd0;
        assign ev_in_notag[c]   = 1'b0;
        assign ev_in_badtag[c]  = 1'b0;
        assign ev_in_nosa[c]    = 1'b0;
        assign ev_in_nosci[c]   = 1'b0;
        assign ev_in_overrun[c] = 1'b0;
        assign ev_in_aborted[c] = 1'b0;
      end else begin : ingress
        kd_former_ingress #(
          .VARIANT(VARIANT), .TX_AW(TX_AW), .HOLD_ROOM_WORDS(HOLD_ROOM_WORDS)
        ) unit (
          .clk(clk), .rst(rst),
          .in_valid(rx_valid[c]), .in_ctl(rx_ctl[2*c +: 2]), .in_data(rx_data[16*c +: 16]),
          .in_ready(rx_ready[c]), .stag(stag[c]),
          .req(req[c]), .req_ack(req_ack[c]),
          .req_an(req_an[2*c +: 2]), .req_pn(req_pn[32*c +: 32]), .req_sc(req_sc[c]),
          .req_sci(req_sci[64*c +: 64]),
          .rsp(rsp[c]), .rsp_nosa(rxr_nosa), .rsp_nosci(rxr_nosci), .rsp_offset(rxr_offset),
          .number(number[2*c +: 2]),
          .grant(grant), .head_valid(head_valid[c]), .head_l(head_l[c]), .head_c(head_c[c]),
          .head_first(head_first[c]), .head_u(head_u[UW*c +: UW]), .head_ctr(head_ctr[8*c +: 8]),
          .head_data(head_data[128*c +: 128]), .head_parity(head_parity[c]),
          .tx_words(tx_words[(TX_AW+1)*c +: TX_AW+1]), .verdict_done(verdict_done[c]),
          .ev_notag(ev_in_notag[c]), .ev_badtag(ev_in_badtag[c]), .ev_nosa(ev_in_nosa[c]),
          .ev_nosci(ev_in_nosci[c]), .ev_overrun(ev_in_overrun[c]),
          .ev_aborted(ev_in_aborted[c])
        );
        assign ev_out_drop_down[c] = 1'b0;
        assign ev_out_drop_nosa[c] = 1'b0;
      end
    end
  endgenerate

  // REQUEST ARBITER
  // An egress frame whose WAN TX FIFO is out of service is answered here as
  // a channel that is down, so it never reaches the SA table and takes no
  // PN. The channel has no other request open, so the answer cannot meet
  // one from the table.
  reg        out_busy;
  reg [1:0]  rotate;
  reg [1:0]  pick;
  reg [1:0]  candidate;
  reg        pick_valid;
  integer    n;

  always @(*) begin
    pick       = rotate;
    pick_valid = 1'b0;
    for (n = 3; n >= 0; n = n - 1) begin
      candidate = rotate + n[1:0];
      if (req[candidate] && !req_ack[candidate]) begin
        pick       = candidate;
        pick_valid = 1'b1;
      end
    end
  end

  // The request fields are taken a cycle after the pick, from a registered
  // channel number, so the arbiter stays out of the field multiplexer.
  reg        loading;
  reg [1:0]  load_ch;
  reg [1:0]  pick_an;
  reg [31:0] pick_pn;
  reg [63:0] pick_sci;
  always @(*)
    case (load_ch)
      2'd0: begin pick_an = req_an[1:0]; pick_pn = req_pn[31:0];   pick_sci = req_sci[63:0];    end
      2'd1: begin pick_an = req_an[3:2]; pick_pn = req_pn[63:32];  pick_sci = req_sci[127:64];  end
      2'd2: begin pick_an = req_an[5:4]; pick_pn = req_pn[95:64];  pick_sci = req_sci[191:128]; end
      default: begin pick_an = req_an[7:6]; pick_pn = req_pn[127:96]; pick_sci = req_sci[255:192]; end
    endcase

  wire q_ready = DIR ? rxq_ready : txq_ready;
  wire q_fire  = out_busy && q_ready;

  // The egress table takes a request in any cycle with txq_ready high, so
  // the next pick is loaded while the one ahead waits, and requests of four
  // channels go out on consecutive cycles. The ingress table answers one at
  // a time, and its picks wait for the output to clear.
  wire out_free  = !out_busy || q_fire;
  wire load_drop = DIR == 0 && loading && !tx_open[load_ch];
  wire load_move = loading && out_free && !load_drop;
  wire load_free = !loading || load_drop || load_move;
  wire pick_ok   = pick_valid && (DIR == 0 ? load_free : !out_busy && !loading);

  // responses come back in request order
  reg [1:0] order [0:3];
  reg [1:0] order_write, order_read;
  wire      r_valid = DIR ? rxr_valid : txr_valid;

  always @(posedge clk) begin
    req_ack    <= 4'b0000;
    local_drop <= 4'b0000;
    tx_open    <= tx_ok;
    if (pick_ok) begin
      loading       <= 1'b1;
      load_ch       <= pick;
      req_ack[pick] <= 1'b1;
      rotate        <= pick + 2'd1;
    end else if (load_free) begin
      loading       <= 1'b0;
    end
    if (load_drop) begin
      local_drop[load_ch] <= 1'b1;
    end
    if (load_move) begin
      out_busy <= 1'b1;
      txq_ch   <= load_ch;
      rxq_ch   <= load_ch;
      rxq_an   <= pick_an;
      rxq_pn   <= pick_pn;
      rxq_sc   <= req_sc[load_ch];
      rxq_sci  <= pick_sci;
    end else if (q_fire) begin
      out_busy <= 1'b0;
    end

    if (q_fire) begin
      order[order_write] <= DIR ? rxq_ch : txq_ch;
      order_write        <= order_write + 2'd1;
    end
    if (r_valid)
      order_read <= order_read + 2'd1;

    if (rst) begin
      loading     <= 1'b0;
      out_busy    <= 1'b0;
      rotate      <= 2'd0;
      order_write <= 2'd0;
      order_read  <= 2'd0;
      req_ack     <= 4'b0000;
      local_drop  <= 4'b0000;
    end
  end

  always @(*) begin
    txq_valid = (DIR == 0) && out_busy;
    rxq_valid = (DIR == 1) && out_busy;
  end

  wire [1:0] r_ch = order[order_read];

  always @(*) begin
    rsp = 4'b0000;
    rsp[r_ch] = r_valid;
  end

  // RESPONSE STORE
  // The IV store and the realigner's verdict store are written a cycle after
  // the response, which keeps the order lookup off their write addresses. A
  // frame's first block issues two cycles after its response at the earliest.
  wire [2:0]  r_ctx = DIR ? rxr_ctx : txr_ctx;
  wire [95:0] r_iv  = DIR ? rxr_iv : txr_iv;
  reg         stored_valid;
  reg [1:0]   stored_ch, stored_number;
  reg [98:0]  stored_iv;

  always @(posedge clk) begin
    stored_valid  <= r_valid && !rst;
    stored_ch     <= r_ch;
    stored_number <= number[2*r_ch +: 2];
    stored_iv     <= {r_ctx, r_iv};
  end

  assign rsp_valid  = stored_valid;
  assign rsp_ch     = stored_ch;
  assign rsp_number = stored_number;

  // IV STORE
  // Two frames of a channel can be in the former at once, so the IV and
  // context are kept per channel and frame parity.
  reg [98:0] iv_store [0:7];

  always @(posedge clk)
    if (stored_valid)
      iv_store[{stored_ch, stored_number[0]}] <= stored_iv;

  wire [98:0] iv_read = iv_store[{slot_ch, head_parity[slot_ch]}];

  // ISSUE
  wire          sel_l    = head_l[slot_ch];
  reg  [UW-1:0] sel_u;
  reg  [127:0]  sel_block;
  reg  [7:0]    sel_ctr;
  always @(*)
    case (slot_ch)
      2'd0: begin sel_u = head_u[0 +: UW];    sel_block = head_data[127:0];   sel_ctr = head_ctr[7:0];   end
      2'd1: begin sel_u = head_u[UW +: UW];   sel_block = head_data[255:128]; sel_ctr = head_ctr[15:8];  end
      2'd2: begin sel_u = head_u[2*UW +: UW]; sel_block = head_data[383:256]; sel_ctr = head_ctr[23:16]; end
      default: begin sel_u = head_u[3*UW +: UW]; sel_block = head_data[511:384]; sel_ctr = head_ctr[31:24]; end
    endcase

  always @(posedge clk) begin
    iss_valid <= slot && head_valid[slot_ch];
    iss_kind  <= sel_l ? `KD_KIND_L : head_c[slot_ch] ? `KD_KIND_C : `KD_KIND_A;
    iss_ch    <= slot_ch;
    iss_first <= head_first[slot_ch];
    iss_u     <= sel_u;
    iss_ctx   <= iv_read[98:96];
    iss_data  <= sel_block;
    iss_block <= {iv_read[95:0], 24'd0, sel_l ? 8'd1 : sel_ctr};
    if (rst)
      iss_valid <= 1'b0;
  end

endmodule
