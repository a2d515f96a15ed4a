// Egress side of the SA table: frame starts, PN assignment, changeover and TX SA commands.
`include "kd_defs.vh"

module kd_sa_tx #(
  parameter VARIANT = 0
) (
  input  wire         clk,
  input  wire         rst,
  output reg          sweep_done,

  // CHANNEL SETTINGS
  input  wire [3:0]   ch_enable,
  input  wire [3:0]   ch_up,
  input  wire [3:0]   ch_sc,
  input  wire [7:0]   ch_offset,
  input  wire [63:0]  pn_warn,

  // FRAME START
  input  wire         txq_valid,
  input  wire [1:0]   txq_ch,
  output reg          txq_ready,          // depends on no input
  output reg          txr_valid,
  output reg          txr_drop,
  output reg  [1:0]   txr_reason,
  output reg  [2:0]   txr_ctx,
  output reg  [3:0]   txr_gen,
  output reg  [1:0]   txr_an,
  output reg  [31:0]  txr_pn,
  output reg  [95:0]  txr_iv,
  output reg  [63:0]  txr_sci,
  output reg          txr_sc,
  output reg  [1:0]   txr_offset,
  input  wire         txd_valid,
  input  wire [2:0]   txd_ctx,

  // COMMANDS
  input  wire         cmd_valid,          // held until cmd_done
  input  wire [3:0]   cmd_kind,           // SA_CMD codes 1, 3 and 4
  input  wire [2:0]   cmd_ctx,
  input  wire [63:0]  cmd_pn,
  input  wire [95:0]  cmd_mask,
  input  wire [1:0]   cmd_an,
  output reg          cmd_done,
  output reg  [2:0]   cmd_result,
  output reg          kx_valid,
  output reg  [2:0]   kx_ctx,
  input  wire         kx_ready,
  input  wire         kx_done,

  // STATUS AND EVENTS
  output reg  [7:0]   sa_valid,
  output reg  [7:0]   sa_exhausted,
  output reg  [3:0]   current,
  output wire [15:0]  sa_an,
  output reg  [3:0]   ev_changeover,
  output reg  [3:0]   ev_pn_warn,

  // REGISTER ACCESS, DATA THREE CYCLES AFTER reg_rd
  input  wire         reg_rd_next,        // reg_rd of the next cycle
  input  wire         reg_rd,
  input  wire         reg_wr,             // SCI words only
  input  wire [4:0]   reg_addr,           // next PN {00,ctx}, SCI {110,ch}
  input  wire         reg_high,
  input  wire [31:0]  reg_wdata,
  output reg          reg_rack,
  output reg  [63:0]  reg_rdata
);

  localparam XPN = (VARIANT == `KD_XPN);
  localparam PW  = XPN ? 64 : 32;

  // SA STATE
  reg [1:0]  an       [0:7];
  reg [3:0]  gen      [0:7];
  reg [3:0]  inflight [0:7];

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : an_bus
      assign sa_an[2*g+1:2*g] = an[g];
    end
  endgenerate

  // SA CHOICE AT FRAME START, the exhaustion backstop included
  wire       start_slot = current[txq_ch];
  wire [2:0] start_ctx  = {txq_ch, start_slot};
  wire [2:0] other_ctx  = {txq_ch, !start_slot};
  wire       channel_ok = ch_enable[txq_ch] && ch_up[txq_ch];
  wire       backstop   = sa_valid[start_ctx] && sa_exhausted[start_ctx] &&
                          sa_valid[other_ctx] && !sa_exhausted[other_ctx];
  wire [2:0] use_ctx    = backstop ? other_ctx : start_ctx;
  wire       usable     = sa_valid[use_ctx] && !sa_exhausted[use_ctx];
  wire       take       = txq_valid && txq_ready;

  // PIPELINE, STAGES A (table read) AND B (next PN written, answer registered)
  // A register read takes stage A in a cycle that txq_ready kept free.
  reg          a_valid, b_valid;
  reg          a_read, b_read;
  reg          a_sci_word, b_sci_word;
  reg          a_swept, b_swept;             // read during the sweep, answered as zero
  reg [1:0]    a_ch, b_ch;
  reg [2:0]    a_ctx, b_ctx;
  reg          a_drop, b_drop;
  reg [1:0]    a_reason, b_reason;
  reg [PW:0]   b_pn;
  reg [63:0]   b_sci;

  wire          b_past   = b_pn[PW];
  wire          b_assign = b_valid && !b_drop && !b_past;
  wire [PW:0]   b_next   = b_pn + {{PW{1'b0}}, 1'b1};
  wire          b_last   = &b_pn[PW-1:0];
  wire          b_warn   = b_pn[PW-1:0] > pn_warn[PW-1:0];
  wire [95:0]   b_iv;
  reg  [64:0]   read_pn;

  always @* begin
    read_pn = 65'd0;
    read_pn[PW:0] = b_pn;
  end

  // A start of a channel whose previous start is in B takes that one's next
  // PN from B, because the write of B lands at the edge that ends the read.
  // The lane asks once per frame and waits for the answer, so this is a
  // backstop against PN reuse rather than a path of normal traffic.
  wire          forward  = b_assign && b_ctx == a_ctx;

  // COMMANDS
  // A command applies only after a cycle with no frame start taken or in A
  // or B, and txq_ready is low from the cycle after it arrives, so the
  // refusal checks registered a cycle ahead see settled counts and slots.
  // An install writes the slot in the cycle after, in which no start can be
  // taken either, to keep the command decode off the table write port.
  reg       cmd_busy;
  reg       install_write;
  reg [2:0] write_ctx;
  reg       kx_wait;
  reg       command_ready;
  reg       check_current, check_inflight, check_usable, check_switch;
  wire      command_waiting = cmd_valid && !cmd_busy && !cmd_done;   // cmd_valid drops a cycle after cmd_done
  wire      take_command    = command_waiting && command_ready;

  // SWEEP, the tables are zeroed after a core reset
  reg       sweeping;
  reg [2:0] sweep_addr;

  // TABLES IN LUT RAM, read in stage A
  (* ram_style = "distributed" *) reg [PW:0] table_pn  [0:7];     // next PN, the top bit is the carry past the last PN
  (* ram_style = "distributed" *) reg [31:0] table_sci_high [0:3];
  (* ram_style = "distributed" *) reg [31:0] table_sci_low  [0:3];

  // A next PN is written by B, by an install, or by the sweep, never two at once.
  wire       pn_write   = b_assign || install_write || sweeping;
  wire [2:0] pn_address = sweeping ? sweep_addr : install_write ? write_ctx : b_ctx;
  wire [PW:0] pn_data   = sweeping ? {(PW+1){1'b0}} : install_write ? {1'b0, cmd_pn[PW-1:0]} : b_next;

  always @(posedge clk) begin
    if (pn_write)
      table_pn[pn_address] <= pn_data;
    if (sweeping || (reg_wr && reg_high))
      table_sci_high[sweeping ? sweep_addr[1:0] : reg_addr[1:0]] <= sweeping ? 32'd0 : reg_wdata;
    if (sweeping || (reg_wr && !reg_high))
      table_sci_low[sweeping ? sweep_addr[1:0] : reg_addr[1:0]] <= sweeping ? 32'd0 : reg_wdata;
    b_pn <= forward ? b_next : table_pn[a_ctx];
    b_sci <= {table_sci_high[a_ch], table_sci_low[a_ch]};
  end

  // IV MASKS AND IV
  generate
    if (XPN) begin : masks
      (* ram_style = "distributed" *) reg [95:0] table_mask [0:7];
      reg [95:0] b_mask;

      always @(posedge clk) begin
        if (install_write)
          table_mask[write_ctx] <= cmd_mask;
        b_mask <= table_mask[a_ctx];
      end

      assign b_iv = {b_mask[95:64], b_pn[63:32] ^ b_mask[63:32], b_pn[31:0] ^ b_mask[31:0]};
    end else begin : sci_iv
      assign b_iv = {b_sci, b_pn[31:0]};
    end
  endgenerate

  integer i;

  always @(posedge clk) begin
    txr_valid <= 1'b0;
    cmd_done <= 1'b0;
    reg_rack <= 1'b0;
    ev_changeover <= 4'd0;
    ev_pn_warn <= 4'd0;

    if (rst) begin
      sweep_done <= 1'b0;
      sweeping <= 1'b1;
      sweep_addr <= 3'd0;
      txq_ready <= 1'b0;
      sa_valid <= 8'd0;
      sa_exhausted <= 8'd0;
      current <= 4'd0;
      for (i = 0; i < 8; i = i + 1) begin
        an[i] <= 2'd0;
        gen[i] <= 4'd0;
        inflight[i] <= 4'd0;
      end
      a_valid <= 1'b0;
      a_read <= 1'b0;
      b_valid <= 1'b0;
      b_read <= 1'b0;
      cmd_busy <= 1'b0;
      install_write <= 1'b0;
      kx_valid <= 1'b0;
      kx_wait <= 1'b0;
      command_ready <= 1'b0;
    end else begin

      // SWEEP
      if (sweeping) begin
        sweep_addr <= sweep_addr + 1'b1;
        if (sweep_addr == 3'd7) begin
          sweeping <= 1'b0;
          sweep_done <= 1'b1;
        end
      end

      // TAKE
      txq_ready <= !command_waiting && !reg_rd_next && !sweeping;
      a_valid <= take;
      a_read <= reg_rd;
      if (take) begin
        a_ch <= txq_ch;
        a_ctx <= use_ctx;
        a_drop <= !(channel_ok && usable);
        a_reason <= channel_ok ? 2'd1 : 2'd0;
        if (channel_ok && backstop) begin
          current[txq_ch] <= !start_slot;
          ev_changeover[txq_ch] <= 1'b1;
        end
      end else if (reg_rd) begin
        a_ch <= reg_addr[1:0];
        a_ctx <= reg_addr[2:0];
        a_sci_word <= reg_addr[4];
        a_swept <= sweeping;
      end

      // STAGE A
      b_valid <= a_valid;
      b_read <= a_read;
      b_sci_word <= a_sci_word;
      b_swept <= a_swept;
      b_ch <= a_ch;
      b_ctx <= a_ctx;
      b_drop <= a_drop;
      b_reason <= a_reason;

      // STAGE B
      // A next PN past the last PN is met only behind a start that took the
      // last PN from B, and that start is dropped with reason 1.
      if (b_valid) begin
        txr_valid <= 1'b1;
        txr_drop <= !b_assign;
        txr_reason <= b_drop ? b_reason : 2'd1;
        txr_ctx <= b_ctx;
        txr_gen <= gen[b_ctx];
        txr_an <= an[b_ctx];
        txr_pn <= b_pn[31:0];
        txr_iv <= b_iv;
        txr_sci <= b_sci;
        txr_sc <= ch_sc[b_ch];
        txr_offset <= ch_offset[2*b_ch +: 2];
      end
      if (b_assign) begin
        if (b_last)
          sa_exhausted[b_ctx] <= 1'b1;
        ev_pn_warn[b_ch] <= b_warn;
      end
      reg_rack <= b_read;
      if (b_read)
        reg_rdata <= b_swept ? 64'd0 : b_sci_word ? b_sci : read_pn[63:0];

      // IN-FLIGHT COUNT, a frame start and a txd can meet in one cycle
      for (i = 0; i < 8; i = i + 1)
        inflight[i] <= inflight[i] + {3'd0, b_assign && b_ctx == i[2:0]}
                                   - {3'd0, txd_valid && txd_ctx == i[2:0]};

      // COMMANDS
      install_write <= 1'b0;
      command_ready <= command_waiting && !take && !a_valid && !b_valid && !take_command;
      check_current <= cmd_ctx[0] == current[cmd_ctx[2:1]] && sa_valid[cmd_ctx];
      check_inflight <= inflight[cmd_ctx] != 4'd0;
      check_usable <= sa_valid[cmd_ctx] && !sa_exhausted[cmd_ctx];
      check_switch <= current[cmd_ctx[2:1]] != cmd_ctx[0];
      if (take_command) begin
        cmd_done <= 1'b1;
        cmd_result <= 3'd0;
        case (cmd_kind)
          4'd1: begin
            if (check_current) begin
              cmd_result <= 3'd1;
            end else if (check_inflight) begin
              cmd_result <= 3'd2;
            end else begin
              cmd_done <= 1'b0;
              cmd_busy <= 1'b1;
              install_write <= 1'b1;
              write_ctx <= cmd_ctx;
            end
          end
          4'd3: begin
            if (!check_usable) begin
              cmd_result <= 3'd3;
            end else if (check_switch) begin
              current[cmd_ctx[2:1]] <= cmd_ctx[0];
              ev_changeover[cmd_ctx[2:1]] <= 1'b1;
            end
          end
          default: begin
            if (check_current) begin
              cmd_result <= 3'd1;
            end else begin
              sa_valid[cmd_ctx] <= 1'b0;
              sa_exhausted[cmd_ctx] <= 1'b0;
            end
          end
        endcase
      end

      // INSTALL, the key follows the words written at this edge
      if (install_write) begin
        sa_valid[write_ctx] <= 1'b0;
        sa_exhausted[write_ctx] <= 1'b0;
        gen[write_ctx] <= gen[write_ctx] + 1'b1;
        an[write_ctx] <= cmd_an;
        kx_valid <= 1'b1;
        kx_ctx <= write_ctx;
      end

      // KEY EXPANSION
      if (kx_valid && kx_ready) begin
        kx_valid <= 1'b0;
        kx_wait <= 1'b1;
      end
      if (kx_done && kx_wait) begin
        kx_wait <= 1'b0;
        sa_valid[write_ctx] <= 1'b1;
        cmd_busy <= 1'b0;
        cmd_done <= 1'b1;
        cmd_result <= 3'd0;
      end

`ifndef SYNTHESIS
      if (txd_valid && inflight[txd_ctx] == 4'd0)
        $display("%t kd_sa_tx: txd without a frame in flight", $time);
      if (kx_done && !kx_wait)
        $display("%t kd_sa_tx: unexpected kx_done", $time);
      if (reg_rd && take)
        $display("%t kd_sa_tx: register read met a frame start", $time);
`endif
    end
  end

endmodule
