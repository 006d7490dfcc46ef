// Two register pairs across a clock delayed by ten LUTs, one launched on each side
module hold_demo (
  input  logic clk, d_early, d_late,
  output logic q_early, q_late
);

  localparam int STAGES = 10;

  logic [STAGES:0] stage;
  logic late_clk;

  // Explicit LUTs, so that synthesis can't merge the chain into one
  assign stage[0] = clk;
  for (genvar i = 0; i < STAGES; i++) begin : chain
    LUT4 #(.INIT(16'hAAAA)) buffer (.A(stage[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(stage[i + 1]));
  end
  assign late_clk = stage[STAGES];

  logic early_launch, early_capture, late_launch, late_capture;

  // Early to late: the capture edge comes after the launch edge
  always_ff @(posedge clk) early_launch <= d_early;
  always_ff @(posedge late_clk) early_capture <= early_launch;
  always_ff @(posedge late_clk) q_early <= early_capture;

  // Late to early
  always_ff @(posedge late_clk) late_launch <= d_late;
  always_ff @(posedge clk) late_capture <= late_launch;
  always_ff @(posedge clk) q_late <= late_capture;

endmodule
