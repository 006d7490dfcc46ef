// Host clock from the bridge clock on ULC_GPLL1T_IN
module pll_host #(
  parameter int SIM_LOCK_CYCLES = 16
) (
  input  logic bridge_clk,
  output logic host_clk,
  output logic locked
);

`ifdef SYNTHESIS
  // VCO 600 MHz. The feedback through the clock tree removes its insertion
  // delay from the bridge interface timing.
  (* FREQUENCY_PIN_CLKI = "100", FREQUENCY_PIN_CLKOP = "100" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0)
  ) pll (
    .CLKI(bridge_clk), .CLKFB(host_clk),
    .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .CLKOP(host_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .CLKINTFB(), .LOCK(locked),
    .INTLOCK(), .REFCLK()
  );
`else
  int lock_count;

  initial lock_count = 0;

  assign host_clk = bridge_clk;
  assign locked = lock_count >= SIM_LOCK_CYCLES;

  always @(posedge bridge_clk)
    if (lock_count < SIM_LOCK_CYCLES) lock_count <= lock_count + 1;
`endif

endmodule
