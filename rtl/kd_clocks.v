// PLL making the transmit and core clocks from the board oscillator.
`timescale 1ns / 1ps
module kd_clocks (
  input  wire osc,        // 25 MHz
  output wire clk_tx,     // 125 MHz
  output wire clk_core,   // 93.75 MHz
  output wire pll_lock
);

  // VCO 750 MHz: 25 MHz reference, feedback from CLKOP (125 MHz) divided by 5.
  // CPHASE follows the ecppll convention of half an output period.
`ifdef SYNTHESIS
  wire clkop;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "93.75" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(6),
    .CLKOP_CPHASE(3),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(8),
    .CLKOS_CPHASE(3),
    .CLKOS_FPHASE(0)
  ) pll (
    .RST(1'b0),
    .STDBY(1'b0),
    .CLKI(osc),
    .CLKFB(clkop),
    .CLKINTFB(),
    .CLKOP(clkop),
    .CLKOS(clk_core),
    .PHASESEL0(1'b0),
    .PHASESEL1(1'b0),
    .PHASEDIR(1'b1),
    .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0),
    .LOCK(pll_lock)
  );

  assign clk_tx = clkop;
`else
  // BEHAVIOURAL MODEL
  // Delays are in ns, so the testbench must set a 1 ns time unit.
  // Lock follows 32 reference edges and drops when the reference stops for
  // more than two of its periods. Output clocks run only while locked.
  reg        tx_model = 1'b0;
  reg        core_model = 1'b0;
  reg        stall = 1'b0;
  reg  [5:0] edges = 6'd0;
  realtime   last_edge = 0.0;

  always @(posedge osc)
    last_edge <= $realtime;

  always begin
    #(40.0);
    stall = ($realtime - last_edge) > 80.0;
  end

  always @(posedge osc or posedge stall)
    if (stall)
      edges <= 6'd0;
    else if (edges != 6'd32)
      edges <= edges + 6'd1;

  assign pll_lock = edges == 6'd32;

  always begin
    #(4.0);
    tx_model = pll_lock ? ~tx_model : 1'b0;
  end

  always begin
    #(16.0 / 3.0);
    core_model = pll_lock ? ~core_model : 1'b0;
  end

  assign clk_tx   = tx_model;
  assign clk_core = core_model;
`endif

endmodule
