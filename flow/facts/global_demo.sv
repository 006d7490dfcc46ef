// Nine clocks from pins: seven clock a block RAM, two clock flip-flops only. With
// EXPLICIT = 0 nextpnr inserts every global buffer itself; with EXPLICIT = 1 the two
// flip-flop-only clocks have a DCCA of their own, as vout_clk and sdram_shift_clk do.
module global_demo #(parameter int EXPLICIT = 0) (
  input  logic [8:0] clk,
  input  logic [8:0] d,
  output logic [8:0] q
);
  for (genvar i = 0; i < 9; i++) begin : g
    logic c;
    if (EXPLICIT != 0 && i >= 7) begin : dcc
      DCCA u_dcc (.CLKI(clk[i]), .CE(1'b1), .CLKO(c));
    end else begin : nodcc
      assign c = clk[i];
    end
    logic [7:0] sh;
    always_ff @(posedge c) sh <= {sh[6:0], d[i]};
    if (i < 7) begin : ram
      logic [15:0] mem [0:1023];
      logic [15:0] r;
      logic [9:0] a;
      always_ff @(posedge c) begin
        a <= a + 10'd1;
        if (sh[0]) mem[a] <= {8'h00, sh};
        r <= mem[a ^ 10'h155];
      end
      assign q[i] = ^r;
    end else begin : noram
      assign q[i] = ^sh;
    end
  end
endmodule
