// SDRAM clock and its phase-shifted copy from the reference copy on URC_GPLL1T_IN
module pll_sdram #(
  parameter int SHIFT_STEPS     = 16,
  parameter int SIM_LOCK_CYCLES = 16
) (
  input  logic ref_clk,
  output logic sdram_clk,
  output logic shift_clk,
  output logic locked
);

  if (SHIFT_STEPS < 0 || SHIFT_STEPS > 31) begin : shift_range
    $error("pll_sdram: SHIFT_STEPS must lie in 0 to 31");
  end

`ifdef SYNTHESIS
  logic shift_pll;

  // shift_clk lags sdram_clk by SHIFT_STEPS eighths of a VCO period, which is
  // 11.25 degrees or 0.234 ns at 133.65 MHz.
  localparam int SHIFT_COARSE = SHIFT_STEPS / 8;
  localparam int SHIFT_FINE   = SHIFT_STEPS % 8;

  // 148.5 x 9 / 10 = 133.65 MHz, VCO 534.6 MHz. ecppll offers 30 and 27 for the
  // dividers, and we take 10 and 9 to run the phase detector at 14.85 MHz.
  (* FREQUENCY_PIN_CLKI = "148.5", FREQUENCY_PIN_CLKOP = "133.65", FREQUENCY_PIN_CLKOS = "133.65" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(10), .CLKFB_DIV(9), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4),
    .CLKOS_CPHASE(1 + SHIFT_COARSE), .CLKOS_FPHASE(SHIFT_FINE)
  ) pll (
    .CLKI(ref_clk), .CLKFB(sdram_clk),
    .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .CLKOP(sdram_clk), .CLKOS(shift_pll), .CLKOS2(), .CLKOS3(), .CLKINTFB(), .LOCK(locked),
    .INTLOCK(), .REFCLK()
  );

  // shift_clk drives only I/O cell clock pins; its own buffer keeps it off the
  // globals that the block RAM clocks need (see pll_video).
  DCCA shift_buffer (.CLKI(shift_pll), .CE(1'b1), .CLKO(shift_clk));
`else
  // Simulation passes the input through on both outputs, so the testbench
  // drives ref_clk at the SDRAM frequency and sees no phase shift.
  int lock_count;

  initial lock_count = 0;

  assign sdram_clk = ref_clk;
  assign shift_clk = ref_clk;
  assign locked = lock_count >= SIM_LOCK_CYCLES;

  always @(posedge ref_clk)
    if (lock_count < SIM_LOCK_CYCLES) lock_count <= lock_count + 1;
`endif

endmodule
