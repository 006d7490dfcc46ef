// Output and processing clocks from the reference copy on LRC_GPLL0T_IN
module pll_video #(
  parameter int SIM_LOCK_CYCLES = 16,
  parameter bit SIM_PROC_PHASE  = 1'b0
) (
  input  logic ref_clk,
  output logic vout_clk,
  output logic proc_clk,
  output logic locked
);

`ifdef SYNTHESIS
  logic vout_pll;

  // VCO 594 MHz (148.5 x 4). Both outputs keep the same coarse phase, so every
  // rising edge of proc_clk coincides with one of vout_clk.
  (* FREQUENCY_PIN_CLKI = "148.5", FREQUENCY_PIN_CLKOP = "148.5", FREQUENCY_PIN_CLKOS = "74.25" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(8), .CLKOS_CPHASE(1), .CLKOS_FPHASE(0)
  ) pll (
    .CLKI(ref_clk), .CLKFB(vout_pll),
    .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .CLKOP(vout_pll), .CLKOS(proc_clk), .CLKOS2(), .CLKOS3(), .CLKINTFB(), .LOCK(locked),
    .INTLOCK(), .REFCLK()
  );

  // vout_clk drives only flip-flop and I/O cell clock pins. nextpnr routes the
  // buffers it inserts itself in the reverse order of their fan-out and gives a
  // clock of that kind the lowest free global, which may be one of the eight that
  // reach block RAM clock pins; proc_clk, routed last, then found none and was
  // left unrouted. A buffer placed here is routed after the inserted ones.
  DCCA vout_buffer (.CLKI(vout_pll), .CE(1'b1), .CLKO(vout_clk));
`else
  // Simulation passes the reference through and halves it for proc_clk. The
  // divider uses a blocking assignment so that proc flops sample vout data from
  // before the shared edge, as in hardware. SIM_PROC_PHASE picks which
  // reference edge proc_clk rises on.
  int lock_count;

  initial lock_count = 0;

  assign vout_clk = ref_clk;
  assign locked = lock_count >= SIM_LOCK_CYCLES;

  initial proc_clk = SIM_PROC_PHASE;
  /* verilator lint_off BLKSEQ */
  always @(posedge ref_clk) proc_clk = ~proc_clk;
  /* verilator lint_on BLKSEQ */

  always @(posedge ref_clk)
    if (lock_count < SIM_LOCK_CYCLES) lock_count <= lock_count + 1;
`endif

endmodule
