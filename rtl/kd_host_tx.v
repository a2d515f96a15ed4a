// Host frame source of a WAN MAC TX, chosen against the TX FIFO at frame boundaries.
`include "kd_defs.vh"

module kd_host_tx (
  // CORE SIDE
  input  wire        clk_core,
  input  wire        core_rst,
  input  wire        commit,            // pulse, taken while no host frame is pending
  input  wire [9:0]  length,            // bytes without FCS, held until the next commit
  input  wire        admit,             // B at or below T, or the frame has waited long
  output wire        flushed,           // pulse, a tx reset discarded the frame

  // TX SIDE
  input  wire        clk,
  input  wire        rst,
  output wire        ram_read,
  output wire [7:0]  ram_addr,
  input  wire [15:0] ram_data,          // two cycles after ram_read

  input  wire        fifo_valid,
  input  wire [17:0] fifo_data,
  output wire        fifo_ready,
  output wire        mac_valid,
  output wire [17:0] mac_data,
  input  wire        mac_ready,
  input  wire        mac_frame,         // ev_frame of the MAC TX
  output wire        frame_host,        // that frame came from the host buffer
  output wire        frame_fifo
);

  localparam [1:0] KIND_DATA2 = 2'd0, KIND_DATA1 = 2'd1, KIND_END = 2'd2;

  // CROSSINGS
  // The commit is never dropped on this side, because a commit during a tx
  // reset is sent after it. A core reset clears the core side, so the frame
  // it finds here is discarded. No commit can arrive while it is seen high,
  // because the host cannot write during the reset and the sweep.
  wire       commit_tx;
  wire [9:0] length_tx;
  wire       core_rst_tx;
  wire       admit_tx;
  reg        flush_tx;

  kd_handshake #(.W(10)) commit_crossing (
    .src_clk(clk_core), .src_rst(core_rst), .src_valid(commit), .src_data(length), .src_busy(),
    .dst_clk(clk), .dst_rst(1'b0), .dst_valid(commit_tx), .dst_data(length_tx), .dst_ready(1'b1)
  );

  kd_sync #(.W(2)) core_to_tx (.clk(clk), .d({core_rst, admit}), .q({core_rst_tx, admit_tx}));

  kd_pulse_sync flush_event (
    .src_clk(clk), .src_rst(1'b0), .src_pulse(flush_tx),
    .dst_clk(clk_core), .dst_rst(core_rst), .dst_pulse(flushed)
  );

  // SOURCE SELECT
  // The select moves only while neither stream is inside a frame and no
  // word is taken, so the MAC TX always reads whole frames from one source.
  // The FIFO's ready keeps one register more in front of its pop.
  reg        select;
  reg        fifo_open;
  reg        host_open;
  reg        mac_host;           // the MAC TX frame came from the host buffer
  reg        pending;            // committed frame not yet sent
  reg        out_valid;
  reg [17:0] slot_0;

  reg  host_turn;                // select and out_valid, from the cycle after select rises

  wire host_pop = host_turn && mac_ready;
  wire fifo_pop = !select && mac_ready && fifo_valid;

  assign fifo_ready = mac_ready && !select;
  assign mac_valid  = select ? host_turn : fifo_valid;
  assign mac_data   = select ? slot_0 : fifo_data;
  assign frame_host = mac_frame && mac_host;
  assign frame_fifo = mac_frame && !mac_host;

  wire start_host = pending && out_valid && admit_tx && !core_rst_tx && !fifo_open && !fifo_pop;

  always @(posedge clk)
    if (rst) begin
      select    <= 1'b0;
      fifo_open <= 1'b0;
      host_open <= 1'b0;
      mac_host  <= 1'b0;
    end else begin
      select <= select ? (pending || host_open) : start_host;
      if (fifo_pop)
        fifo_open <= fifo_data[17:16] != `KD_CTL_END;
      if (host_pop)
        host_open <= slot_0[17:16] != `KD_CTL_END;
      if (host_pop && !host_open)
        mac_host <= 1'b1;
      else if (mac_frame)
        mac_host <= 1'b0;
    end

  // PENDING FRAME
  // The first cycle of a tx reset discards a frame committed before it, and
  // a frame that ends in that cycle is discarded as well, like its event.
  reg rst_seen;

  always @(posedge clk) begin
    rst_seen <= rst;
    flush_tx <= 1'b0;
    if (core_rst_tx)
      pending <= 1'b0;
    else if (commit_tx)
      pending <= 1'b1;
    else if (rst && !rst_seen) begin
      pending  <= 1'b0;
      flush_tx <= pending;
    end else if (frame_host && !rst)
      pending <= 1'b0;
  end

  initial begin
    pending  = 1'b0;
    rst_seen = 1'b1;
    flush_tx = 1'b0;
  end

  // READER
  // Up to three words wait for the MAC TX, with the head in slot 0. Reads
  // are issued without the MAC TX's ready, two cycles ahead of their data,
  // and the END is made here. The words left to issue count down, and the
  // kind of the next one is kept in flags, so the issue is one LUT of flops.
  // The reader starts again from the first word during a tx reset, so a
  // frame committed then is sent after it. A core reset inside the frame
  // ends it with an END whose good bit is clear, so the MAC TX cuts it.
  reg        flight_1, flight_2;
  reg [1:0]  kind_1, kind_2;
  reg [7:0]  address;
  reg [8:0]  left;               // words still to issue, the END included
  reg        left_any;
  reg        end_due;            // the next word is the END
  reg        last_due;           // the next word is the last data word
  reg        odd;
  reg [1:0]  count;
  reg [17:0] slot_1, slot_2;

  wire [8:0] words_tx = length_tx[9:1] + {8'd0, length_tx[0]};
  wire       room     = count == 2'd0 || (count == 2'd1 && !(flight_1 && flight_2)) ||
                        (count == 2'd2 && !flight_1 && !flight_2);
  wire       issue    = pending && left_any && room;
  wire [1:0] kind     = end_due ? KIND_END : (last_due && odd) ? KIND_DATA1 : KIND_DATA2;

  assign ram_read = issue && !end_due;
  assign ram_addr = address;

  wire [17:0] arrived = (kind_2 == KIND_END)   ? {`KD_CTL_END, 4'b1000, 2'b00, length_tx} :
                        (kind_2 == KIND_DATA1) ? {`KD_CTL_DATA1, ram_data} : {`KD_CTL_DATA2, ram_data};

  wire [1:0] count_kept  = count + {1'b0, flight_2};
  wire [1:0] count_taken = count_kept - 2'd1;
  wire       valid_kept  = count_kept != 2'd0;
  wire       valid_taken = count_taken != 2'd0;
  wire [2:0] land = host_pop ? {count == 2'd3, count == 2'd2, count == 2'd1} :
                               {count == 2'd2, count == 2'd1, count == 2'd0};

  always @(posedge clk)
    if (rst || core_rst_tx || commit_tx) begin
      address  <= 8'd0;
      left     <= words_tx + 9'd1;
      left_any <= !core_rst_tx && (commit_tx || pending);
      end_due  <= 1'b0;
      last_due <= words_tx == 9'd1;
      odd      <= length_tx[0];
    end else if (issue) begin
      address  <= address + 8'd1;
      left     <= left - 9'd1;
      left_any <= left != 9'd1;
      end_due  <= left == 9'd2;
      last_due <= left == 9'd3;
    end

  always @(posedge clk)
    if (rst || (core_rst_tx && !host_open)) begin
      flight_1  <= 1'b0;
      flight_2  <= 1'b0;
      count     <= 2'd0;
      out_valid <= 1'b0;
      host_turn <= 1'b0;
    end else if (core_rst_tx) begin
      flight_1 <= 1'b0;
      flight_2 <= 1'b0;
      if (host_pop && slot_0[17:16] == `KD_CTL_END) begin
        count     <= 2'd0;
        out_valid <= 1'b0;
        host_turn <= 1'b0;
      end else begin
        count     <= 2'd1;
        out_valid <= 1'b1;
        host_turn <= select;
        slot_0    <= {`KD_CTL_END, 16'h1000};
      end
    end else begin
      flight_1  <= issue;
      kind_1    <= kind;
      flight_2  <= flight_1;
      kind_2    <= kind_1;
      count     <= host_pop ? count_taken : count_kept;
      out_valid <= host_pop ? valid_taken : valid_kept;
      host_turn <= select && (host_pop ? valid_taken : valid_kept);
      if (flight_2 && land[0])
        slot_0 <= arrived;
      else if (host_pop)
        slot_0 <= slot_1;
      if (flight_2 && land[1])
        slot_1 <= arrived;
      else if (host_pop)
        slot_1 <= slot_2;
      if (flight_2 && land[2])
        slot_2 <= arrived;
    end

endmodule
