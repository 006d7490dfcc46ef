// Loop address: the offset step plus the residual of the live table half
module base_loop_adder (
  input  logic        live,
  input  logic [10:0] offset,
  input  logic [8:0]  residual_lower,
  input  logic [8:0]  residual_upper,
  output logic [10:0] address
);

  logic [10:0] lower, upper;

  assign lower = {{2{residual_lower[8]}}, residual_lower};
  assign upper = {{2{residual_upper[8]}}, residual_upper};

`ifdef SYNTHESIS
  // Each carry cell selects the live half inside its own LUT, so the loop has
  // no multiplexer level between the table and the carry chain. The LUT gives
  // propagate A ^ (B ? D : C), and its low quarter, A alone, is the generate.
  logic [6:0]  carry;
  logic [11:0] sum;

  assign carry[0] = 1'b0;

  for (genvar i = 0; i < 6; i++) begin : gen_cell
    localparam int LOW  = 2 * i;
    localparam int HIGH = 2 * i + 1;

    logic a1, c1, d1;

    assign a1 = HIGH <= 10 ? offset[HIGH > 10 ? 10 : HIGH] : 1'b0;
    assign c1 = HIGH <= 10 ? lower[HIGH > 10 ? 10 : HIGH] : 1'b0;
    assign d1 = HIGH <= 10 ? upper[HIGH > 10 ? 10 : HIGH] : 1'b0;

    CCU2C #(
      .INIT0     (16'h569A),
      .INIT1     (16'h569A),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) u_cell (
      .CIN  (carry[i]),
      .A0   (offset[LOW]),
      .B0   (live),
      .C0   (lower[LOW]),
      .D0   (upper[LOW]),
      .A1   (a1),
      .B1   (live),
      .C1   (c1),
      .D1   (d1),
      .S0   (sum[LOW]),
      .S1   (sum[HIGH]),
      .COUT (carry[i+1])
    );
  end

  assign address = sum[10:0];
`else
  assign address = offset + (live ? upper : lower);
`endif

endmodule

