// SPI slave, register bus master and global registers.
module kd_host #(
  parameter VARIANT = 0
) (
  // SPI, sck domain
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,

  input  wire        clk_core,
  input  wire        core_rst,
  input  wire        core_ready,
  input  wire        pll_lock,          // asynchronous

  // register bus
  output reg         bus_wr,
  output reg         bus_rd,
  output reg  [15:0] bus_addr,
  output reg  [31:0] bus_wdata,
  input  wire        bus_rack,          // OR of the other blocks
  input  wire [31:0] bus_rdata,

  // status and interrupts
  input  wire [7:0]  rx_present,
  input  wire [3:0]  ch_up,
  input  wire [15:0] irq_set,           // one-cycle pulses, IRQ_STATUS bits
  input  wire [3:0]  irq_level,         // levels, IRQ_STATUS[19:16]
  output reg         irq,
  output reg         soft_reset,
  output reg  [7:0]  phy_reset_n,
  output wire [63:0] pn_warn,

  // MDIO masters, 0 client and 1 WAN
  output reg  [1:0]  mdio_start,
  output reg  [27:0] mdio_command,      // op, PHY, register, write data
  input  wire [1:0]  mdio_busy,
  input  wire [31:0] mdio_rdata         // {WAN, client}
);

  localparam [7:0] CMD_WRITE = 8'h02;
  localparam [7:0] CMD_READ  = 8'h03;

  localparam [2:0] PH_CMD    = 3'd0;
  localparam [2:0] PH_ADDR   = 3'd1;
  localparam [2:0] PH_TURN   = 3'd2;
  localparam [2:0] PH_DATA   = 3'd3;
  localparam [2:0] PH_IGNORE = 3'd4;

  // SCK DOMAIN
  // MOSI is taken at the rising edge by the register of its own I/O cell and
  // shifted in at the following falling edge, so no logic sits between the
  // pin and its first register and MOSI setup does not depend on the SCK
  // insertion. The state below therefore moves at the falling edge, half an
  // SCK period after the bit it takes in.
  (* syn_useioff = 1 *) reg mosi_in;

  always @(posedge spi_sck)
    mosi_in <= spi_mosi;

  // Everything here is cleared by CS_N high, except the request registers
  // below, which must outlive the transfer until the core has taken them.
  reg [2:0]  phase;
  reg [4:0]  bit_index;
  reg [30:0] shift;
  reg        is_read;
  reg [15:0] address;                   // address of the next request

  wire [31:0] word_in = {shift, mosi_in};

  reg        issue;
  reg        issue_write;
  reg [15:0] issue_address;

  always @(*) begin
    issue         = 1'b0;
    issue_write   = 1'b0;
    issue_address = address;
    case (phase)
      PH_ADDR:
        if (bit_index == 5'd15 && is_read) begin
          issue         = 1'b1;
          issue_address = word_in[15:0];
        end
      PH_DATA:
        if (is_read && bit_index == 5'd0) begin
          issue = 1'b1;
        end else if (!is_read && bit_index == 5'd31) begin
          issue       = 1'b1;
          issue_write = 1'b1;
        end
      default: ;
    endcase
  end

  // Next state, also read by the MISO logic, which shows the state after
  // the bit taken in at the same edge
  reg [2:0]  phase_next;
  reg [4:0]  bit_index_next;
  reg        is_read_next;
  reg [15:0] address_next;

  always @(*) begin
    phase_next     = phase;
    bit_index_next = bit_index + 5'd1;
    is_read_next   = is_read;
    address_next   = address;
    case (phase)
      PH_CMD:
        if (bit_index == 5'd7) begin
          bit_index_next = 5'd0;
          is_read_next   = word_in[7:0] == CMD_READ;
          phase_next     = (word_in[7:0] == CMD_READ || word_in[7:0] == CMD_WRITE) ? PH_ADDR : PH_IGNORE;
        end
      PH_ADDR:
        if (bit_index == 5'd15) begin
          bit_index_next = 5'd0;
          phase_next     = is_read ? PH_TURN : PH_DATA;
          address_next   = is_read ? word_in[15:0] + 16'd1 : word_in[15:0];
        end
      PH_TURN:
        if (bit_index == 5'd7) begin
          bit_index_next = 5'd0;
          phase_next     = PH_DATA;
        end
      PH_DATA:
        if (issue)
          address_next = address + 16'd1;
      default:
        bit_index_next = 5'd0;
    endcase
  end

  always @(negedge spi_sck or posedge spi_cs_n)
    if (spi_cs_n) begin
      phase     <= PH_CMD;
      bit_index <= 5'd0;
      shift     <= 31'd0;
      is_read   <= 1'b0;
      address   <= 16'd0;
    end else begin
      phase     <= phase_next;
      bit_index <= bit_index_next;
      shift     <= word_in[30:0];
      is_read   <= is_read_next;
      address   <= address_next;
    end

  // Request to the core. The toggle and its payload have no reset, so CS_N
  // rising just after the last bit of a word neither loses the access nor
  // makes a false one. issue is low while CS_N is high because phase is.
  reg        request = 1'b0;
  reg        request_write = 1'b0;
  reg [15:0] request_address = 16'd0;
  reg [31:0] request_data = 32'd0;

  always @(negedge spi_sck)
    if (issue) begin
      request         <= ~request;
      request_write   <= issue_write;
      request_address <= issue_address;
      request_data    <= word_in;
    end

  // MISO
  // MISO changes on the falling edge. Before the first falling edge it shows
  // the IRQ bit of the status byte straight from the core register.
  reg        started;
  reg        miso_bit;
  // The crossing registers are kept by name, so the routed-delay check can
  // find them as crossing endpoints.
  (* keep *) reg        ready_cdc;      // core_ready, one bit ahead of status bit 0
  (* keep *) reg        word_ready_cdc; // core_ready with each read word
  (* keep *) reg [31:0] word_cdc;       // read_hold, one bit ahead of its word
  reg [31:0] read_hold;                 // core domain

  wire load_word = is_read_next && ((phase_next == PH_TURN && bit_index_next == 5'd7) ||
                                    (phase_next == PH_DATA && bit_index_next == 5'd31));

  always @(negedge spi_sck or posedge spi_cs_n)
    if (spi_cs_n) begin
      started        <= 1'b0;
      miso_bit       <= 1'b0;
      ready_cdc      <= 1'b0;
      word_ready_cdc <= 1'b0;
      word_cdc       <= 32'd0;
    end else begin
      started <= 1'b1;
      if (phase_next == PH_CMD && bit_index_next == 5'd6)
        ready_cdc <= core_ready;
      if (load_word) begin
        word_cdc       <= read_hold;
        word_ready_cdc <= core_ready;
      end

      // pll_lock gates the data as well, because a lost lock can stop the
      // core clock before read_hold and core_ready are cleared.
      miso_bit <= 1'b0;
      case (phase_next)
        PH_CMD:
          if (bit_index_next == 5'd6)
            miso_bit <= pll_lock;
          else if (bit_index_next == 5'd7)
            miso_bit <= ready_cdc && pll_lock;
        PH_DATA:
          if (is_read_next)
            miso_bit <= word_cdc[~bit_index_next] && word_ready_cdc && pll_lock;
        default: ;
      endcase
    end

  assign spi_miso = started ? miso_bit : irq;

  // CORE SIDE OF THE CROSSING
  // request is synchronized. Its payload is written on the same sck edge,
  // held for at least 9 sck periods and copied into the core domain every
  // cycle, so the copy is settled when the synchronized toggle moves. The
  // routed delay of the payload may exceed that of request by less than one
  // core period.
  //
  // read_hold goes the other way without a synchronizer. word_cdc takes it
  // 7 sck periods after the request for the first word of a read (during
  // the turnaround byte) and 30 periods after the request for each later
  // word of a burst. The core side takes at most 3 cycles to see the toggle,
  // 1 to issue the read and 8 to time out, so read_hold settles within 12
  // core cycles (128 ns) plus the routed delays. At 25 MHz 7 sck periods
  // are 280 ns. This is a bounded crossing, not a synchronizer, and its bound
  // must be checked against the routed delays. Requests are at least 9 sck
  // periods apart, so a read has always finished before the next request.
  wire request_sync;

  kd_sync #(.W(1)) request_to_core (.clk(clk_core), .d(request), .q(request_sync));

  (* keep *) reg        write_cdc = 1'b0;
  (* keep *) reg [15:0] address_cdc = 16'd0;
  (* keep *) reg [31:0] data_cdc = 32'd0;

  always @(posedge clk_core) begin
    write_cdc   <= request_write;
    address_cdc <= request_address;
    data_cdc    <= request_data;
  end

  reg        request_seen = 1'b0;
  reg        waiting;
  reg [2:0]  wait_count;

  wire        host_rack;
  wire [31:0] host_rdata;
  wire        any_rack  = bus_rack | host_rack;
  wire [31:0] any_rdata = bus_rdata | host_rdata;

  always @(posedge clk_core)
    if (core_rst) begin
      request_seen <= request_sync;
      waiting      <= 1'b0;
      wait_count   <= 3'd0;
      read_hold    <= 32'd0;
      bus_wr       <= 1'b0;
      bus_rd       <= 1'b0;
      bus_addr     <= 16'd0;
      bus_wdata    <= 32'd0;
    end else begin
      bus_wr <= 1'b0;
      bus_rd <= 1'b0;

      if (waiting) begin
        wait_count <= wait_count + 3'd1;
        if (any_rack) begin
          read_hold <= any_rdata;
          waiting   <= 1'b0;
        end else if (wait_count == 3'd7) begin
          read_hold <= 32'd0;
          waiting   <= 1'b0;
        end
      end else if (request_sync != request_seen) begin
        request_seen <= request_sync;
        bus_addr     <= address_cdc;
        bus_wdata    <= data_cdc;

        // accesses while not ready
        if (!core_ready) begin
          read_hold <= 32'd0;
        end else if (write_cdc) begin
          bus_wr <= 1'b1;
        end else begin
          bus_rd     <= 1'b1;
          waiting    <= 1'b1;
          wait_count <= 3'd0;
        end
      end
    end

  // GLOBAL REGISTERS
  localparam [31:0] ID = 32'h4B440100;

  wire own     = bus_addr[15:4] == 12'd0;
  wire own_wr  = bus_wr && own;
  wire own_rd  = bus_rd && own;

  reg [19:0] irq_status;
  reg [19:0] irq_enable;
  reg [31:0] pn_warn_lo;
  reg [31:0] pn_warn_hi;

  reg        rack_reg;
  reg [31:0] rdata_reg;

  always @(posedge clk_core)
    if (core_rst) begin
      irq_status   <= 20'd0;
      irq_enable   <= 20'd0;
      phy_reset_n  <= 8'd0;
      pn_warn_lo   <= 32'hC000_0000;
      pn_warn_hi   <= 32'hFFFF_FFFF;
      soft_reset   <= 1'b0;
      mdio_start   <= 2'b00;
      mdio_command <= 28'd0;
      irq          <= 1'b0;
      rack_reg     <= 1'b0;
      rdata_reg    <= 32'd0;
    end else begin
      soft_reset <= 1'b0;
      mdio_start <= 2'b00;

      // writes
      if (own_wr)
        case (bus_addr[3:0])
          4'h2: soft_reset <= bus_wdata[0];
          4'h4: irq_enable <= bus_wdata[19:0];
          4'h5: phy_reset_n <= bus_wdata[7:0];
          4'h6: pn_warn_lo <= bus_wdata;
          4'h7: pn_warn_hi <= bus_wdata;
          4'h8: if (!mdio_busy[0]) begin
                  mdio_start[0] <= 1'b1;
                  mdio_command  <= {bus_wdata[31:20], bus_wdata[15:0]};
                end
          4'hA: if (!mdio_busy[1]) begin
                  mdio_start[1] <= 1'b1;
                  mdio_command  <= {bus_wdata[31:20], bus_wdata[15:0]};
                end
          default: ;
        endcase

      // A new event wins over a clear of the same bit in the same cycle. The
      // host frame bits follow their levels and ignore the clear.
      irq_status[15:0]  <= (irq_status[15:0] & ~(own_wr && bus_addr[3:0] == 4'h3 ? bus_wdata[15:0] : 16'd0)) |
                           irq_set;
      irq_status[19:16] <= irq_level;
      irq        <= |(irq_status & irq_enable);

      // reads
      rack_reg  <= own_rd;
      rdata_reg <= 32'd0;
      if (own_rd)
        case (bus_addr[3:0])
          4'h0: rdata_reg <= ID | VARIANT;
          4'h1: rdata_reg <= {18'd0, ch_up, rx_present, pll_lock, core_ready};
          4'h3: rdata_reg <= {12'd0, irq_status};
          4'h4: rdata_reg <= {12'd0, irq_enable};
          4'h5: rdata_reg <= {24'd0, phy_reset_n};
          4'h6: rdata_reg <= pn_warn_lo;
          4'h7: rdata_reg <= pn_warn_hi;
          4'h9: rdata_reg <= {mdio_busy[0], 15'd0, mdio_rdata[15:0]};
          4'hB: rdata_reg <= {mdio_busy[1], 15'd0, mdio_rdata[31:16]};
          default: ;
        endcase
    end

  assign host_rack  = rack_reg;
  assign host_rdata = rdata_reg;
  assign pn_warn    = {pn_warn_hi, pn_warn_lo};

endmodule
