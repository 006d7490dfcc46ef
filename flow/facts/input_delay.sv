// Two inputs captured behind the I/O cell delay line
module input_delay (
  input  logic       clk,
  input  logic [1:0] pin,
  output logic       q
);

  logic [1:0] captured;

  io_input_reg #(.WIDTH(2), .INPUT_DELAY(40)) capture (.clk, .pad(pin), .q(captured));

  always_ff @(posedge clk) q <= ^captured;

endmodule
