// Output pins registered in the I/O cell
module io_output_reg #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] pad
);

`ifdef SYNTHESIS
  // The I/O cell register has only an asynchronous set or clear, so the reset
  // value picks the primitive bit by bit.
  for (genvar i = 0; i < WIDTH; i++) begin : bit_reg
    if (RESET_VALUE[i]) begin : set
      OFS1P3BX ff (.D(d[i]), .SP(1'b1), .SCLK(clk), .PD(rst), .Q(pad[i]));
    end else begin : clear
      OFS1P3DX ff (.D(d[i]), .SP(1'b1), .SCLK(clk), .CD(rst), .Q(pad[i]));
    end
  end
`else
  always_ff @(posedge clk or posedge rst)
    if (rst) pad <= RESET_VALUE;
    else     pad <= d;
`endif

endmodule
