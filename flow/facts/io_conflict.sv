// One bidirectional pin whose input register runs on a second clock
module io_conflict (
  input  logic clk_a, clk_b, drive, d,
  output logic q,
  inout  wire  pad
);

  logic out_bit, tristate_bit, in_bit;

  OFS1P3DX out_ff (.D(d), .SP(1'b1), .SCLK(clk_a), .CD(1'b0), .Q(out_bit));
  OFS1P3BX tristate_ff (.D(~drive), .SP(1'b1), .SCLK(clk_a), .PD(1'b0), .Q(tristate_bit));
  BB buffer (.I(out_bit), .T(tristate_bit), .O(in_bit), .B(pad));
  IFS1P3DX in_ff (.D(in_bit), .SP(1'b1), .SCLK(clk_b), .CD(1'b0), .Q(q));

endmodule
