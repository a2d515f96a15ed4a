// Host frame registers, counters and host RX buffer of one channel, beside its WAN port.
`include "kd_defs.vh"

module kd_host_frames #(
  parameter CHANNEL = 0
) (
  input  wire        clk,
  input  wire        rst,

  // REGISTER BUS
  input  wire        bus_wr,
  input  wire        bus_rd,
  input  wire [15:0] bus_addr,
  input  wire [31:0] bus_wdata,
  output reg         bus_rack,
  output reg  [31:0] bus_rdata,

  input  wire        stag,              // CH_CONTROL[5]
  input  wire        host_clear,        // no egress frame ahead, from the PAUSE logic
  output reg  [9:0]  backlog_bytes,     // host frame term of B
  output wire        rx_waiting,

  // WAN RX STREAM, PORT AND LANE SIDES
  input  wire        port_valid,
  input  wire [17:0] port_data,
  output wire        port_ready,
  output wire        lane_valid,
  output wire [17:0] lane_data,
  input  wire        lane_ready,

  // HOST TX, TO THE WAN PORT
  output reg         tx_write,
  output reg  [7:0]  tx_write_addr,
  output reg  [15:0] tx_write_data,
  output reg         tx_commit,
  output reg  [9:0]  tx_length,
  output reg         tx_admit,
  input  wire        tx_sent,
  input  wire        tx_flushed
);

  localparam [15:0] REG_BASE     = 16'h0200 + 16'h0010 * CHANNEL;
  localparam [15:0] TX_BUF_BASE  = 16'h0800 + 16'h0080 * CHANNEL;
  localparam [15:0] RX_BUF_BASE  = 16'h1000 + 16'h0200 * CHANNEL;

  localparam [2:0] SENT = 3'd1, BAD_TYPE = 3'd2, BAD_LENGTH = 3'd3, FLUSHED = 3'd4;

  // BUS ENTRY
  // The host block sits at the top of the die, so the bus is registered here
  // and decoded from the registers. The length compares of a commit are
  // made ahead of the register, which keeps them off the commit decision.
  reg        write_strobe;
  reg        read_strobe;
  reg [15:0] address;
  reg [31:0] write_data;
  reg        length_lt14;
  reg        length_lt18;
  reg        length_lt22;
  reg        length_lt60;
  reg        length_gt512;

  always @(posedge clk) begin
    write_strobe <= bus_wr && !rst;
    read_strobe  <= bus_rd && !rst;
    address      <= bus_addr;
    write_data   <= bus_wdata;
    length_lt14  <= bus_wdata[9:0] < 10'd14;
    length_lt18  <= bus_wdata[9:0] < 10'd18;
    length_lt22  <= bus_wdata[9:0] < 10'd22;
    length_lt60  <= bus_wdata[9:0] < 10'd60;
    length_gt512 <= bus_wdata[9:0] > 10'd512;
  end

  wire own_regs   = address[15:4] == REG_BASE[15:4];
  wire own_tx_buf = address[15:7] == TX_BUF_BASE[15:7];
  wire own_rx_buf = address[15:9] == RX_BUF_BASE[15:9];

  wire write_regs   = write_strobe && own_regs;
  wire write_tx_buf = write_strobe && own_tx_buf;

  // HOST TX BUFFER WRITES AND HEADER CAPTURE
  // A bus word is written as two halfwords in consecutive cycles, the second
  // from the entry register, which holds the word until the next access. The
  // type fields behind SA are compared as they are written, for the commit
  // check.
  reg        tx_busy;
  reg        low_due;
  reg        first_vlan, first_stag, first_eapol;   // bytes 12 and 13
  reg        second_vlan, second_eapol;              // bytes 16 and 17
  reg        third_eapol;                            // bytes 20 and 21

  wire buffer_write = write_tx_buf && !tx_busy;
  wire write_vlan   = write_data[31:16] == `KD_ETYPE_VLAN;
  wire write_stag   = write_data[31:16] == `KD_ETYPE_STAG;
  wire write_eapol  = write_data[31:16] == `KD_ETYPE_EAPOL;

  always @(posedge clk)
    if (rst) begin
      low_due      <= 1'b0;
      tx_write     <= 1'b0;
      first_vlan   <= 1'b0;
      first_stag   <= 1'b0;
      first_eapol  <= 1'b0;
      second_vlan  <= 1'b0;
      second_eapol <= 1'b0;
      third_eapol  <= 1'b0;
    end else begin
      tx_write      <= buffer_write || low_due;
      low_due       <= buffer_write;
      tx_write_addr <= {address[6:0], low_due};
      tx_write_data <= low_due ? write_data[15:0] : write_data[31:16];
      if (buffer_write)
        case (address[6:0])
          7'd3: {first_vlan, first_stag, first_eapol} <= {write_vlan, write_stag, write_eapol};
          7'd4: {second_vlan, second_eapol} <= {write_vlan, write_eapol};
          7'd5: third_eapol <= write_eapol;
          default: ;
        endcase
    end

  // COMMIT CHECK
  // The EtherType behind the tags in clear that the channel allows, and the
  // bytes that a frame needs to hold it, follow the captured fields by one
  // cycle. The host writes its commit in a later SPI transfer.
  reg type_18;                  // the frame must hold 18 bytes
  reg type_22;                  // or 22
  reg type_eapol;

  always @(posedge clk)
    if (first_vlan) begin
      type_18    <= 1'b1;
      type_22    <= 1'b0;
      type_eapol <= second_eapol;
    end else if (first_stag && stag && second_vlan) begin
      type_18    <= 1'b0;
      type_22    <= 1'b1;
      type_eapol <= third_eapol;
    end else if (first_stag && stag) begin
      type_18    <= 1'b1;
      type_22    <= 1'b0;
      type_eapol <= second_eapol;
    end else begin
      type_18    <= 1'b0;
      type_22    <= 1'b0;
      type_eapol <= first_eapol;
    end

  wire [9:0] commit_length = write_data[9:0];
  wire       control_write = write_regs && address[3:0] == 4'h0;
  wire       commit        = control_write && !tx_busy;
  wire       length_bad    = length_lt14 || length_gt512 || (type_18 && length_lt18) ||
                             (type_22 && length_lt22);

  // HOST TX STATE
  // A host frame waits until no egress frame that began before its commit is
  // ahead of it, or for 2^15 cycles, before the WAN port may start it. The
  // PAUSE logic clears its flag within a few cycles of the commit, so the
  // flag is ignored for the first 16, and a flag left from the frame before
  // cannot start this one. The length and the term of B are taken from every
  // control write while no frame is committed, so only the busy flag waits
  // for the check.
  reg  [2:0]  tx_result;
  reg  [15:0] tx_wait;
  reg  [9:0]  commit_bytes;
  reg         host_clear_in;
  reg         ev_tx_refused;

  wire [9:0] padded_length = length_lt60 ? 10'd60 : commit_length;

  always @(posedge clk)
    if (rst) begin
      tx_busy        <= 1'b0;
      tx_result      <= 3'd0;
      tx_commit      <= 1'b0;
      tx_length      <= 10'd0;
      tx_wait        <= 16'd0;
      tx_admit       <= 1'b0;
      host_clear_in  <= 1'b0;
      commit_bytes   <= 10'd0;
      backlog_bytes  <= 10'd0;
      ev_tx_refused  <= 1'b0;
    end else begin
      tx_commit      <= 1'b0;
      ev_tx_refused  <= 1'b0;
      host_clear_in  <= host_clear;
      tx_admit       <= (host_clear_in && tx_wait[15:4] != 12'd0) || tx_wait[15];
      backlog_bytes  <= tx_busy ? commit_bytes : 10'd0;
      if (tx_busy && !tx_wait[15])
        tx_wait <= tx_wait + 16'd1;

      if (commit) begin
        tx_length    <= commit_length;
        commit_bytes <= padded_length + 10'd24;
      end

      if (commit) begin
        if (length_bad || !type_eapol) begin
          tx_result     <= length_bad ? BAD_LENGTH : BAD_TYPE;
          ev_tx_refused <= 1'b1;
        end else begin
          tx_busy   <= 1'b1;
          tx_result <= 3'd0;
          tx_commit <= 1'b1;
          tx_wait   <= 16'd0;
        end
      end else if (tx_busy && (tx_sent || tx_flushed)) begin
        tx_busy   <= 1'b0;
        tx_result <= tx_sent ? SENT : FLUSHED;
        tx_wait   <= 16'd0;
      end
    end

  // WAN RX TAP AND HOST RX BUFFER
  reg         release_frame;

  always @(posedge clk)
    release_frame <= !rst && write_regs && address[3:0] == 4'h3 && write_data[0];

  wire        store_en;
  wire [9:0]  store_addr;
  wire [15:0] store_data;
  wire [10:0] rx_length;
  wire        ev_rx_stored, ev_rx_error, ev_rx_too_long, ev_rx_full;

  kd_host_tap tap (
    .clk(clk), .rst(rst), .stag(stag),
    .in_valid(port_valid), .in_data(port_data), .in_ready(port_ready),
    .out_valid(lane_valid), .out_data(lane_data), .out_ready(lane_ready),
    .store_en(store_en), .store_addr(store_addr), .store_data(store_data),
    .release_frame(release_frame), .waiting(rx_waiting), .length(rx_length),
    .ev_stored(ev_rx_stored), .ev_error(ev_rx_error), .ev_too_long(ev_rx_too_long),
    .ev_full(ev_rx_full)
  );

  // A bus word is read as two halfwords, issued in consecutive cycles. The
  // RAM answers two cycles after each, so the read is acknowledged five
  // cycles after bus_rd.
  reg        rx_read_second;
  reg  [8:0] rx_read_word;
  reg  [2:0] rx_read_stage;
  reg        rx_read_inside;
  reg [15:0] rx_read_high;

  wire        rx_read_first = read_strobe && own_rx_buf;
  wire [9:0]  rx_read_addr  = rx_read_second ? {rx_read_word, 1'b1} : {address[8:0], 1'b0};
  wire [15:0] rx_read_data;

  kd_frame_fifo_ram #(.AW(10), .W(16)) rx_buffer (
    .wr_clk(clk), .wr_en(store_en), .wr_addr(store_addr), .wr_data(store_data),
    .rd_clk(clk), .rd_en(1'b1), .rd_addr(rx_read_addr), .rd_data(rx_read_data)
  );

  always @(posedge clk)
    if (rst) begin
      rx_read_second <= 1'b0;
      rx_read_stage  <= 3'd0;
    end else begin
      rx_read_second <= rx_read_first;
      rx_read_stage  <= {rx_read_stage[1:0], rx_read_first};
      if (rx_read_first) begin
        rx_read_word   <= address[8:0];
        rx_read_inside <= !(&address[8:4] && |address[3:2]);   // below word 500
      end
      if (rx_read_stage[1])
        rx_read_high <= rx_read_data;
    end

  // COUNTERS
  // The seven counters sit in distributed RAM at their register offsets and
  // share one incrementer. An event marks its counter due. The lowest due
  // counter is read in a cycle that no register read uses the read port,
  // known a cycle ahead from bus_rd, and written back incremented in the
  // next, so a counter lags its event by a few cycles at most. A count
  // starts every other cycle, so no count reads a value still being
  // written. The reset zeroes the RAM, one word a cycle, within its 16
  // cycles.
  reg  [31:0] counters [0:15];
  reg  [10:4] count_due;
  reg  [3:0]  count_pick;
  reg         count_turn;
  reg         count_write;
  reg  [3:0]  count_slot;
  reg  [31:0] count_held;
  reg  [3:0]  sweep;

  wire [3:0]  count_addr  = count_turn ? count_pick : address[3:0];
  wire [31:0] count_value = counters[count_addr];
  wire [10:4] count_events = {ev_rx_full, ev_rx_too_long, ev_rx_error, ev_rx_stored,
                              tx_busy && tx_flushed && !tx_sent, ev_tx_refused, tx_busy && tx_sent};
  wire [10:4] count_left = (count_due & ~(count_turn ? 7'd1 << (count_pick - 4'd4) : 7'd0)) | count_events;

  always @(posedge clk)
    if (rst || count_write)
      counters[rst ? sweep : count_slot] <= rst ? 32'd0 : count_held + 32'd1;

  always @(posedge clk) begin
    count_held <= count_value;
    count_slot <= count_pick;
  end

  integer k;

  always @(posedge clk)
    if (rst) begin
      count_due   <= 7'd0;
      count_pick  <= 4'd4;
      count_turn  <= 1'b0;
      count_write <= 1'b0;
      sweep       <= sweep + 4'd1;
    end else begin
      count_due   <= count_left;
      count_turn  <= count_left != 7'd0 && !count_turn && !bus_rd;
      count_write <= count_turn;
      count_pick  <= 4'd4;
      for (k = 10; k >= 4; k = k - 1)
        if (count_left[k])
          count_pick <= k[3:0];
    end

  initial sweep = 4'd0;

  // REGISTER READS
  reg [31:0] register_value;

  always @(*)
    case (address[3:0])
      4'h1:    register_value = {28'd0, tx_result, tx_busy};
      4'h2:    register_value = {5'd0, rx_length, 15'd0, rx_waiting};
      4'h4, 4'h5, 4'h6, 4'h7, 4'h8, 4'h9, 4'hA:
               register_value = count_value;
      default: register_value = 32'd0;
    endcase

  wire register_read = read_strobe && own_regs;
  wire buffer_read   = rx_read_stage[2];

  always @(posedge clk)
    if (rst) begin
      bus_rack  <= 1'b0;
      bus_rdata <= 32'd0;
    end else begin
      bus_rack  <= register_read || buffer_read;
      bus_rdata <= register_read ? register_value :
                   (buffer_read && rx_read_inside) ? {rx_read_high, rx_read_data} : 32'd0;
    end

endmodule
