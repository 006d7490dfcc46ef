// Product of a signed input and a fixed coefficient, built from shifted adds
module const_mult
  import color_pkg::*;
#(
  parameter int     IN_BITS  = 11,
  parameter int     OUT_BITS = 24,
  parameter longint COEF     = 1
) (
  input  logic signed [IN_BITS-1:0]  x,
  output logic signed [OUT_BITS-1:0] p
);

  localparam logic [63:0] ADD_MASK = csd_mask(COEF, 1);
  localparam logic [63:0] SUB_MASK = csd_mask(COEF, -1);

  logic signed [OUT_BITS-1:0] wide;

  assign wide = OUT_BITS'(x);

  always_comb begin
    p = '0;
    for (int i = 0; i < OUT_BITS; i++) begin
      if (ADD_MASK[i]) p = p + (wide <<< i);
      if (SUB_MASK[i]) p = p - (wide <<< i);
    end
  end

endmodule
