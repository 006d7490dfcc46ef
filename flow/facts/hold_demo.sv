// Short path into a register whose clock arrives late through fabric routing
module hold_demo (
  input  logic clk, enable, d,
  output logic q
);

  logic launch, capture, late_clk;

  always_ff @(posedge clk) launch <= d;

  assign late_clk = clk & enable;

  always_ff @(posedge late_clk) capture <= launch;
  always_ff @(posedge late_clk) q <= capture;

endmodule
