// Host frame registers, counters and buffer access of the four channels.
`include "kd_defs.vh"

module kd_host_frames (
  input  wire        clk,
  input  wire        rst,

  // REGISTER BUS
  input  wire        bus_wr,
  input  wire        bus_rd,
  input  wire [15:0] bus_addr,
  input  wire [31:0] bus_wdata,
  output reg         bus_rack,
  output reg  [31:0] bus_rdata,

  input  wire [3:0]  stag,              // CH_CONTROL[5] per channel

  // HOST RX, FROM THE TAPS
  output reg  [3:0]  rx_release,
  output wire [9:0]  rx_read_addr,      // halfword, to every host RX buffer
  input  wire [63:0] rx_read_data,
  input  wire [3:0]  rx_waiting,
  input  wire [43:0] rx_length,
  input  wire [3:0]  rx_stored,
  input  wire [3:0]  rx_error,
  input  wire [3:0]  rx_too_long,
  input  wire [3:0]  rx_full,

  // HOST TX, TO THE WAN PORTS AND THE PAUSE LOGIC
  output reg  [3:0]  tx_write,
  output reg  [7:0]  tx_write_addr,     // halfword
  output reg  [15:0] tx_write_data,
  output reg  [3:0]  tx_commit,
  output reg  [9:0]  tx_length,         // valid with tx_commit
  output reg  [3:0]  tx_admit,
  output reg  [39:0] host_bytes,        // term of B while committed
  output reg  [3:0]  host_force,        // waited 2^15 cycles
  input  wire [3:0]  host_clear,        // no egress frame ahead
  input  wire [3:0]  tx_sent,
  input  wire [3:0]  tx_flushed
);

  localparam [2:0] SENT = 3'd1, BAD_TYPE = 3'd2, BAD_LENGTH = 3'd3, FLUSHED = 3'd4;

  integer c, i, j, n;

  // BUS ENTRY
  // The address decodes and the length compares of a commit are made ahead
  // of the register, which keeps them off the read mux and the commit
  // decision.
  reg        write_strobe;
  reg        read_strobe;
  reg [15:0] address;
  reg [31:0] write_data;
  reg        length_lt14;
  reg        length_lt18;
  reg        length_lt22;
  reg        length_lt60;
  reg        length_gt512;
  reg        own_regs;
  reg        own_tx_buf;
  reg        own_rx_buf;
  reg        status_tx;
  reg        status_rx;
  reg        counter_here;
  reg [2:0]  read_slot;
  reg        buffer_inside;
  reg        entry_busy;               // tx_busy, type_18, type_22 and type_eapol
  reg        entry_18;                 // of the register's channel
  reg        entry_22;
  reg        entry_eapol;
  reg  [3:0] tx_busy;
  reg  [3:0] type_18;                  // the frame must hold 18 bytes
  reg  [3:0] type_22;                  // or 22
  reg  [3:0] type_eapol;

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

    // Registers at 0x0200 + 0x10 c, HOST_TX_BUF at 0x0800 + 0x80 c and
    // HOST_RX_BUF at 0x1000 + 0x200 c
    own_regs      <= bus_addr[15:6] == 10'h008;
    own_tx_buf    <= bus_addr[15:9] == 7'h04;
    own_rx_buf    <= bus_addr[15:11] == 5'h02;
    status_tx     <= bus_addr[3:0] == 4'h1;
    status_rx     <= bus_addr[3:0] == 4'h2;
    counter_here  <= bus_addr[3:0] >= 4'h4 && bus_addr[3:0] <= 4'hA;
    read_slot     <= bus_addr[2:0] - 3'd4;
    buffer_inside <= bus_addr[8:0] < 9'd500;
    entry_busy    <= tx_busy[bus_addr[5:4]];
    entry_18      <= type_18[bus_addr[5:4]];
    entry_22      <= type_22[bus_addr[5:4]];
    entry_eapol   <= type_eapol[bus_addr[5:4]];
  end

  // The taps, ports and PAUSE logic sit across the die, so what comes from
  // them is registered here.
  reg [3:0]  waiting_in, stored_in, error_in, too_long_in, full_in, sent_in, flushed_in;
  reg [43:0] length_in;

  always @(posedge clk) begin
    waiting_in  <= rx_waiting;
    length_in   <= rx_length;
    stored_in   <= rst ? 4'd0 : rx_stored;
    error_in    <= rst ? 4'd0 : rx_error;
    too_long_in <= rst ? 4'd0 : rx_too_long;
    full_in     <= rst ? 4'd0 : rx_full;
    sent_in     <= rst ? 4'd0 : tx_sent;
    flushed_in  <= rst ? 4'd0 : tx_flushed;
  end

  wire [1:0] reg_ch     = address[5:4];
  wire [1:0] tx_ch      = address[8:7];
  wire [1:0] rx_ch      = address[10:9];
  wire [3:0] offset     = address[3:0];

  // HOST TX BUFFER WRITES AND HEADER CAPTURE
  // A bus word is written as two halfwords in consecutive cycles, the second
  // from the entry register, which holds the word until the next access. The
  // type fields behind SA are compared as they are written.
  reg        low_due;
  reg  [3:0] first_vlan, first_stag, first_eapol;   // bytes 12 and 13
  reg  [3:0] second_vlan, second_eapol;              // bytes 16 and 17
  reg  [3:0] third_eapol;                            // bytes 20 and 21

  wire buffer_write = write_strobe && own_tx_buf && !tx_busy[tx_ch];
  wire write_vlan   = write_data[31:16] == `KD_ETYPE_VLAN;
  wire write_stag   = write_data[31:16] == `KD_ETYPE_STAG;
  wire write_eapol  = write_data[31:16] == `KD_ETYPE_EAPOL;

  always @(posedge clk)
    if (rst) begin
      low_due      <= 1'b0;
      tx_write     <= 4'd0;
      first_vlan   <= 4'd0;
      first_stag   <= 4'd0;
      first_eapol  <= 4'd0;
      second_vlan  <= 4'd0;
      second_eapol <= 4'd0;
      third_eapol  <= 4'd0;
    end else begin
      low_due       <= buffer_write;
      tx_write      <= (buffer_write || low_due) ? 4'd1 << tx_ch : 4'd0;
      tx_write_addr <= {address[6:0], low_due};
      tx_write_data <= low_due ? write_data[15:0] : write_data[31:16];
      for (i = 0; i < 4; i = i + 1)
        if (buffer_write && tx_ch == i[1:0])
          case (address[6:0])
            7'd3: begin
              first_vlan[i]  <= write_vlan;
              first_stag[i]  <= write_stag;
              first_eapol[i] <= write_eapol;
            end
            7'd4: begin
              second_vlan[i]  <= write_vlan;
              second_eapol[i] <= write_eapol;
            end
            7'd5: third_eapol[i] <= write_eapol;
            default: ;
          endcase
    end

  // COMMIT CHECK
  // Per channel, the EtherType behind the tags in clear that the channel
  // allows and the bytes that a frame needs to hold it follow the captured
  // fields by one cycle. The host writes its commit in a later SPI transfer.
  always @(posedge clk)
    for (j = 0; j < 4; j = j + 1) begin
      type_18[j]    <= first_vlan[j] || (first_stag[j] && stag[j] && !second_vlan[j]);
      type_22[j]    <= !first_vlan[j] && first_stag[j] && stag[j] && second_vlan[j];
      type_eapol[j] <= first_vlan[j] ? second_eapol[j] :
                       (first_stag[j] && stag[j]) ? (second_vlan[j] ? third_eapol[j] : second_eapol[j]) :
                       first_eapol[j];
    end

  wire [9:0] commit_length = write_data[9:0];
  wire       control_write = write_strobe && own_regs && offset == 4'h0;
  wire       commit        = control_write && !entry_busy;
  wire       length_bad    = length_lt14 || length_gt512 || (entry_18 && length_lt18) || (entry_22 && length_lt22);
  wire       accept        = commit && !length_bad && entry_eapol;
  wire [9:0] padded_length = length_lt60 ? 10'd60 : commit_length;

  // HOST TX STATE
  // A host frame waits until the PAUSE logic finds no egress frame ahead of
  // it, or for 2^15 cycles, which also enters its term of B. The PAUSE
  // logic lowers its flag within a few cycles of the commit, so the flag is
  // ignored for the first 16, and a flag left from the frame before cannot
  // start this one.
  reg [2:0]  tx_result [0:3];
  reg [15:0] tx_wait [0:3];
  reg [3:0]  host_clear_in;
  reg        ev_tx_refused;
  reg [1:0]  refused_ch;

  always @(posedge clk)
    if (rst) begin
      tx_busy       <= 4'd0;
      tx_commit     <= 4'd0;
      tx_length     <= 10'd0;
      tx_admit      <= 4'd0;
      host_bytes    <= 40'd0;
      host_force    <= 4'd0;
      host_clear_in <= 4'd0;
      ev_tx_refused <= 1'b0;
      refused_ch    <= 2'd0;
      for (n = 0; n < 4; n = n + 1) begin
        tx_result[n] <= 3'd0;
        tx_wait[n]   <= 16'd0;
      end
    end else begin
      tx_commit     <= 4'd0;
      ev_tx_refused <= commit && !accept;
      refused_ch    <= reg_ch;
      host_clear_in <= host_clear;
      if (commit)
        tx_length <= commit_length;

      for (n = 0; n < 4; n = n + 1) begin
        tx_admit[n]   <= (host_clear_in[n] && tx_wait[n][15:4] != 12'd0) || tx_wait[n][15];
        host_force[n] <= tx_wait[n][15];
        if (tx_busy[n] && !tx_wait[n][15])
          tx_wait[n] <= tx_wait[n] + 16'd1;

        if (commit && reg_ch == n[1:0]) begin
          if (!accept)
            tx_result[n] <= length_bad ? BAD_LENGTH : BAD_TYPE;
          else begin
            tx_busy[n]             <= 1'b1;
            tx_result[n]           <= 3'd0;
            tx_commit[n]           <= 1'b1;
            tx_wait[n]             <= 16'd0;
            host_bytes[10*n +: 10] <= padded_length + 10'd24;
          end
        end else if (tx_busy[n] && (sent_in[n] || flushed_in[n])) begin
          tx_busy[n]             <= 1'b0;
          tx_result[n]           <= sent_in[n] ? SENT : FLUSHED;
          tx_wait[n]             <= 16'd0;
          host_bytes[10*n +: 10] <= 10'd0;
        end
      end
    end

  always @(posedge clk)
    rx_release <= (!rst && write_strobe && own_regs && offset == 4'h3 && write_data[0]) ? 4'd1 << reg_ch : 4'd0;

  // COUNTERS
  // The 28 counters sit in distributed RAM, eight words per channel, and
  // share one incrementer. The RAM is kept twice, one copy read by the
  // incrementer and one by the bus. An event marks its counter due. A scan
  // stops at a due counter, reads it, writes it back incremented in the next
  // cycle and moves on, so a counter lags its event by 64 cycles at most. The
  // scan steps past the counter it writes, so no count reads a value still
  // being written. The reset sets the held value to all ones and writes it
  // incremented, zero, into one word a cycle, which clears the RAM within its
  // first 33 cycles.
  reg  [31:0] counters [0:31];        // read by the incrementer
  reg  [31:0] counters_read [0:31];   // the same words, read by the bus
  reg  [31:0] count_due;
  reg  [4:0]  count_pick;
  reg         count_turn;
  reg         count_write;
  reg  [4:0]  count_slot;
  reg  [31:0] count_held;
  reg  [4:0]  sweep;
  reg         rst_seen;
  reg  [31:0] count_events;

  wire [31:0] count_value = counters[count_pick];
  wire [31:0] read_value  = counters_read[{reg_ch, read_slot}];
  wire [31:0] count_left  = (count_due & ~(count_turn ? 32'd1 << count_pick : 32'd0)) | count_events;

  // Offsets 4 to 10 of each channel, slots 0 to 6 of its eight words
  always @(*)
    for (c = 0; c < 4; c = c + 1)
      count_events[8*c +: 8] = {1'b0, full_in[c], too_long_in[c], error_in[c], stored_in[c],
                                tx_busy[c] && flushed_in[c] && !sent_in[c], ev_tx_refused && refused_ch == c[1:0],
                                tx_busy[c] && sent_in[c]};

  always @(posedge clk)
    if ((rst && rst_seen) || count_write) begin
      counters[rst ? sweep : count_slot]      <= count_held + 32'd1;
      counters_read[rst ? sweep : count_slot] <= count_held + 32'd1;
    end

  always @(posedge clk) begin
    rst_seen   <= rst;
    count_held <= rst ? 32'hFFFFFFFF : count_value;
    count_slot <= count_pick;
  end

  always @(posedge clk)
    if (rst) begin
      count_due   <= 32'd0;
      count_pick  <= 5'd0;
      count_turn  <= 1'b0;
      count_write <= 1'b0;
      sweep       <= sweep + 5'd1;
    end else begin
      count_due   <= count_left;
      count_turn  <= !count_turn && count_due[count_pick];
      count_write <= count_turn;
      if (count_turn || !count_due[count_pick])
        count_pick <= count_pick + 5'd1;
    end

  initial sweep = 5'd0;

  // HOST RX BUFFER READS
  // A bus word is read as two halfwords, issued in consecutive cycles from
  // the entry register to every buffer. Each buffer answers two cycles after
  // its address, and the answers are registered here as they arrive from
  // the WAN strip, so a read is acknowledged six cycles after bus_rd.
  reg  [3:0]  rx_read_stage;
  reg  [63:0] rx_arrived;
  reg  [15:0] rx_read_high;

  wire [15:0] rx_picked = rx_arrived[16*rx_ch +: 16];

  assign rx_read_addr = {address[8:0], rx_read_stage[0]};

  always @(posedge clk) begin
    rx_read_stage <= rst ? 4'd0 : {rx_read_stage[2:0], read_strobe && own_rx_buf};
    rx_arrived    <= rx_read_data;
    if (rx_read_stage[2])
      rx_read_high <= rx_picked;
  end

  // REGISTER READS
  // Write-only and unused offsets and buffer words from 500 on are left to
  // the host block's time-out. The data register is cleared when nothing
  // answers, so the zero of the bus costs no logic in front of it.
  wire register_read = read_strobe && own_regs;
  wire buffer_read   = rx_read_stage[3];
  wire answer        = register_read ? (status_tx || status_rx || counter_here) : buffer_read && buffer_inside;

  always @(posedge clk) begin
    bus_rack <= !rst && answer;
    if (rst || !answer)
      bus_rdata <= 32'd0;
    else if (!register_read)
      bus_rdata <= {rx_read_high, rx_picked};
    else if (status_tx)
      bus_rdata <= {28'd0, tx_result[reg_ch], tx_busy[reg_ch]};
    else if (status_rx)
      bus_rdata <= {5'd0, length_in[11*reg_ch +: 11], 15'd0, waiting_in[reg_ch]};
    else
      bus_rdata <= read_value;
  end

endmodule
