// Reset generation for the core and transmit domains.
module kd_reset #(
  parameter PATH_COPIES = 11,
  parameter CORE_COPIES = 3
) (
  input  wire       clk_core,
  input  wire       clk_tx,
  input  wire       pll_lock,
  input  wire       soft_reset,        // core-domain pulse
  input  wire       sa_sweep_done,
  input  wire       stats_sweep_done,
  output wire       core_rst,
  output wire [CORE_COPIES-1:0] core_rst_copy,  // SA table, statistics, host and MDIO
  output reg        core_ready,
  output wire [PATH_COPIES-1:0] path_rst,  // core_rst until core_ready
  output wire [7:0] tx_rst             // one per port
);

  localparam STRETCH = 5'd16;

  // CORE RESET
  // A lost lock asserts the reset at once, because the core clock may have
  // stopped. Release and the soft-reset stretch run on the core clock.
  wire lock_rst;

  kd_rst_sync #(.STAGES(3)) core_sync (
    .clk(clk_core), .arst_in(!pll_lock), .rst_out(lock_rst)
  );

  reg [4:0] stretch = STRETCH;
  reg       stretch_rst = 1'b1;

  always @(posedge clk_core or posedge lock_rst)
    if (lock_rst) begin
      stretch     <= STRETCH;
      stretch_rst <= 1'b1;
    end else if (soft_reset) begin
      stretch     <= STRETCH;
      stretch_rst <= 1'b1;
    end else begin
      if (stretch != 5'd0)
        stretch <= stretch - 5'd1;
      stretch_rst <= stretch != 5'd0;
    end

  // stretch_rst is set at once by lock_rst and outlasts it, so it is the
  // core reset on its own and the wide net leaves a flop.
  assign core_rst = stretch_rst;

  // The SA table, the statistics and the host take about 3,400 sinks of the
  // core reset between them, so each has a copy of stretch_rst of its own,
  // for the reason given for path_rst below.
  genvar core_copy;
  generate
    for (core_copy = 0; core_copy < CORE_COPIES; core_copy = core_copy + 1) begin : core_copies
      (* keep_hierarchy *)
      kd_reset_copy register (
        .clk(clk_core), .arst(lock_rst), .rst_next(soft_reset || stretch != 5'd0), .rst(core_rst_copy[core_copy])
      );
    end
  endgenerate

  // CORE READY
  // Block RAM has no reset, so the core stays unready until both sweeps
  // after the reset have finished.
  wire ready_next = !soft_reset && !stretch_rst && sa_sweep_done && stats_sweep_done;

  initial core_ready = 1'b0;

  always @(posedge clk_core or posedge lock_rst)
    if (lock_rst)
      core_ready <= 1'b0;
    else
      core_ready <= ready_next;

  // DATA PATH RESET
  // path_rst is the registered complement of core_ready, one flop for each
  // region that it resets. A single flop drove about 4,800 sinks from the
  // client strip to the WAN strip, and the router spent most of its time
  // ripping up and rerouting arcs of that one net. Each copy keeps its own
  // hierarchy level, or synthesis merges them.
  // Each copy inverts ready_next in a LUT of its own. A shared inverter is
  // packed into the slice of one copy, which then cannot take the region of
  // the unit that it resets.
  genvar copy;
  generate
    for (copy = 0; copy < PATH_COPIES; copy = copy + 1) begin : path_copy
      (* keep_hierarchy *)
      kd_reset_copy #(.INVERT(1)) register (
        .clk(clk_core), .arst(lock_rst), .rst_next(ready_next), .rst(path_rst[copy])
      );
    end
  endgenerate

  // TRANSMIT RESETS
  // One synchronizer per port, so each can sit beside its port instead of
  // one net crossing the die within a 125 MHz cycle. Each keeps its own
  // hierarchy level, or synthesis merges the eight identical chains.
  genvar port;
  generate
    for (port = 0; port < 8; port = port + 1) begin : tx_sync
      (* keep_hierarchy *)
      kd_rst_sync #(.STAGES(3)) sync (
        .clk(clk_tx), .arst_in(!pll_lock), .rst_out(tx_rst[port])
      );
    end
  endgenerate

endmodule
