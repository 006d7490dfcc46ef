// Loop sum: the offset step plus the fine or coarse residual, as the near bit picks
module base_loop_adder (
  input  logic              near,
  input  logic [13:0]       offset,
  input  logic signed [8:0] fine,
  input  logic signed [8:0] steps,
  output logic [13:0]       sum
);

  logic [13:0] fine_bits, coarse_bits;

  assign fine_bits   = 14'(fine);
  assign coarse_bits = {steps[8], steps[8], steps, 3'b000};

`ifdef SYNTHESIS
  // Each carry cell picks the fine or the coarse bit inside its own LUT, so the
  // loop has no multiplexer level between the tables and the carry chain. The
  // LUT gives propagate A ^ (B ? D : C), and its low quarter, A alone, is the
  // generate.
  logic [7:0] carry;

  assign carry[0] = 1'b0;

  for (genvar i = 0; i < 7; i++) begin : gen_cell
    localparam int LOW  = 2 * i;
    localparam int HIGH = 2 * i + 1;

    CCU2C #(
      .INIT0     (16'h569A),
      .INIT1     (16'h569A),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) u_cell (
      .CIN  (carry[i]),
      .A0   (offset[LOW]),
      .B0   (near),
      .C0   (coarse_bits[LOW]),
      .D0   (fine_bits[LOW]),
      .A1   (offset[HIGH]),
      .B1   (near),
      .C1   (coarse_bits[HIGH]),
      .D1   (fine_bits[HIGH]),
      .S0   (sum[LOW]),
      .S1   (sum[HIGH]),
      .COUT (carry[i+1])
    );
  end
`else
  assign sum = offset + (near ? fine_bits : coarse_bits);
`endif

endmodule
