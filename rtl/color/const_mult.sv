// Product of a signed input and a fixed positive coefficient, up to eight signed digits,
// as a registered tree of two-operand adds
module const_mult
  import color_pkg::*;
#(
  parameter int     IN_BITS  = 11,
  parameter int     OUT_BITS = 24,
  parameter longint COEF     = 1
) (
  input  logic                       clk,
  input  logic signed [IN_BITS-1:0]  x,
  output logic signed [OUT_BITS-1:0] p
);

  // Every add takes two operands and is registered, because yosys maps a wider sum to
  // LUT compressors that cost about twice the carry chains.
  logic signed [OUT_BITS-1:0] wide;
  logic signed [OUT_BITS-1:0] leaf [8];
  logic signed [OUT_BITS-1:0] pair [4];
  logic signed [OUT_BITS-1:0] quad [2];

  assign wide = OUT_BITS'(x);

  if (COEF <= 0 || term_shift(COEF, 8) >= 0) begin : g_unsupported
    $error("const_mult: the coefficient must be positive with at most eight signed digits");
  end

  for (genvar k = 0; k < 8; k++) begin : g_leaf
    localparam int SHIFT = term_shift(COEF, k);

    if (SHIFT >= 0) begin : g_term
      assign leaf[k] = wide <<< SHIFT;
    end else begin : g_none
      assign leaf[k] = '0;
    end
  end

  // Each node holds the magnitude of its terms and adds its two halves, or subtracts the
  // negative half from the positive one. An empty half takes its sibling's sign.
  for (genvar j = 0; j < 4; j++) begin : g_pair
    localparam bit A_NEGATIVE = group_negative(COEF, 2 * j, 1);
    localparam bit B_NEGATIVE = group_present(COEF, 2 * j + 1, 1) ? group_negative(COEF, 2 * j + 1, 1)
                                                                   : A_NEGATIVE;

    always_ff @(posedge clk) begin
      if (A_NEGATIVE == B_NEGATIVE) pair[j] <= leaf[2 * j] + leaf[2 * j + 1];
      else if (B_NEGATIVE)          pair[j] <= leaf[2 * j] - leaf[2 * j + 1];
      else                          pair[j] <= leaf[2 * j + 1] - leaf[2 * j];
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_quad
    localparam bit A_NEGATIVE = group_negative(COEF, 4 * j, 2);
    localparam bit B_NEGATIVE = group_present(COEF, 4 * j + 2, 2) ? group_negative(COEF, 4 * j + 2, 2)
                                                                   : A_NEGATIVE;

    always_ff @(posedge clk) begin
      if (A_NEGATIVE == B_NEGATIVE) quad[j] <= pair[2 * j] + pair[2 * j + 1];
      else if (B_NEGATIVE)          quad[j] <= pair[2 * j] - pair[2 * j + 1];
      else                          quad[j] <= pair[2 * j + 1] - pair[2 * j];
    end
  end

  localparam bit LOW_NEGATIVE  = group_negative(COEF, 0, 4);
  localparam bit HIGH_NEGATIVE = group_present(COEF, 4, 4) ? group_negative(COEF, 4, 4) : LOW_NEGATIVE;

  always_ff @(posedge clk) begin
    if (LOW_NEGATIVE == HIGH_NEGATIVE) p <= quad[0] + quad[1];
    else if (HIGH_NEGATIVE)            p <= quad[0] - quad[1];
    else                               p <= quad[1] - quad[0];
  end

endmodule
