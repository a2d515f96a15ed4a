// Dual-clock simple dual-port RAM of the frame FIFOs, two cycles read latency.
module kd_frame_fifo_ram #(
  parameter AW = 10,
  parameter W  = 18
) (
  input  wire          wr_clk,
  input  wire          wr_en,
  input  wire [AW-1:0] wr_addr,
  input  wire [W-1:0]  wr_data,
  input  wire          rd_clk,
  input  wire          rd_en,
  input  wire [AW-1:0] rd_addr,
  output wire [W-1:0]  rd_data
);

  // Banks of 1024 words, one EBR each at 18 bits. Every bank output is
  // registered in the fabric before the bank select, because an EBR without
  // its output register has about 5 ns clock to output.
  localparam BW    = (AW > 10) ? 10 : AW;
  localparam BANKS = 1 << (AW - BW);
  localparam SW    = (AW > BW) ? AW - BW : 1;

  wire [W-1:0] bank_out [0:BANKS-1];

  genvar b;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : bank
      reg [W-1:0] mem [0:(1<<BW)-1];
      reg [W-1:0] read = {W{1'b0}};
      reg [W-1:0] held = {W{1'b0}};
      wire        bank_write;

      if (BANKS == 1) begin : single
        assign bank_write = wr_en;
      end else begin : multiple
        assign bank_write = wr_en && wr_addr[AW-1:BW] == b;
      end

      always @(posedge wr_clk)
        if (bank_write)
          mem[wr_addr[BW-1:0]] <= wr_data;

      always @(posedge rd_clk) begin
        if (rd_en)
          read <= mem[rd_addr[BW-1:0]];
        held <= read;
      end

      assign bank_out[b] = held;
    end
  endgenerate

  generate
    if (BANKS == 1) begin : one_bank
      assign rd_data = bank_out[0];
    end else begin : bank_select
      reg [SW-1:0] select_read = {SW{1'b0}};
      reg [SW-1:0] select_out = {SW{1'b0}};

      always @(posedge rd_clk) begin
        if (rd_en)
          select_read <= rd_addr[AW-1:BW];
        select_out <= select_read;
      end

      assign rd_data = bank_out[select_out];
    end
  endgenerate

endmodule
