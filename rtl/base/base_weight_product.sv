// Two bits of the interpolation weight times the rise, (w0 ? r : 0) + (w1 ? 2r : 0)
module base_weight_product (
  input  logic [1:0]         weight,
  input  logic signed [12:0] rise,
  output logic signed [14:0] product
);

`ifdef SYNTHESIS
  // Each carry cell gates both terms inside its own LUT, so the product takes
  // no LUT outside the chain. The LUT gives propagate (A & B) ^ (C & D), and its
  // low quarter, A & B, is the generate.
  logic [16:0] shifted;
  logic [8:0]  carry;
  logic [15:0] sum;

  assign shifted  = {{3{rise[12]}}, rise, 1'b0};
  assign carry[0] = 1'b0;

  for (genvar i = 0; i < 8; i++) begin : gen_cell
    localparam int LOW  = 2 * i;
    localparam int HIGH = 2 * i + 1;

    logic a1, b1, c1, d1;

    // Bit 0 has no second term, so its C and D are held low.
    assign a1 = HIGH <= 14 ? shifted[HIGH > 14 ? 15 : HIGH + 1] : 1'b0;
    assign b1 = HIGH <= 14 ? weight[0] : 1'b0;
    assign c1 = HIGH <= 14 ? shifted[HIGH > 14 ? 14 : HIGH] : 1'b0;
    assign d1 = HIGH <= 14 ? weight[1] : 1'b0;

    CCU2C #(
      .INIT0     (16'h7888),
      .INIT1     (16'h7888),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) u_cell (
      .CIN  (carry[i]),
      .A0   (shifted[LOW + 1]),
      .B0   (weight[0]),
      .C0   (LOW == 0 ? 1'b0 : shifted[LOW]),
      .D0   (LOW == 0 ? 1'b0 : weight[1]),
      .A1   (a1),
      .B1   (b1),
      .C1   (c1),
      .D1   (d1),
      .S0   (sum[LOW]),
      .S1   (sum[HIGH]),
      .COUT (carry[i+1])
    );
  end

  assign product = $signed(sum[14:0]);
`else
  assign product = (weight[0] ? 15'(rise) : 15'sd0) + (weight[1] ? 15'(rise) <<< 1 : 15'sd0);
`endif

endmodule
