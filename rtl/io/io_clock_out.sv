// Clock forwarded to a pin through the I/O cell DDR register
module io_clock_out #(
  parameter bit INVERT = 1'b0
) (
  input  logic clk,
  output logic pad
);

`ifdef SYNTHESIS
  ODDRX1F ddr (.D0(!INVERT), .D1(INVERT), .SCLK(clk), .RST(1'b0), .Q(pad));
`else
  assign pad = clk ^ INVERT;
`endif

endmodule
