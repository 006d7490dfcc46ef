// Bidirectional pins with output, enable and input registered in the I/O cell
module io_bidir_reg #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  input  logic [WIDTH-1:0] drive,
  output logic [WIDTH-1:0] q,
  inout  wire  [WIDTH-1:0] pad
);

  // One I/O cell has a single clock and a single set or reset, so the input
  // register shares clk and rst with the output and enable registers. A capture
  // on another clock must be done in the fabric instead.

`ifdef SYNTHESIS
  for (genvar i = 0; i < WIDTH; i++) begin : bit_reg
    logic out_bit, tristate_bit, in_bit;

    if (RESET_VALUE[i]) begin : set
      OFS1P3BX out_ff (.D(d[i]), .SP(1'b1), .SCLK(clk), .PD(rst), .Q(out_bit));
    end else begin : clear
      OFS1P3DX out_ff (.D(d[i]), .SP(1'b1), .SCLK(clk), .CD(rst), .Q(out_bit));
    end

    OFS1P3BX tristate_ff (.D(~drive[i]), .SP(1'b1), .SCLK(clk), .PD(rst), .Q(tristate_bit));
    BB buffer (.I(out_bit), .T(tristate_bit), .O(in_bit), .B(pad[i]));
    IFS1P3DX in_ff (.D(in_bit), .SP(1'b1), .SCLK(clk), .CD(rst), .Q(q[i]));
  end
`else
  logic [WIDTH-1:0] out_bits, drive_bits;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_bits   <= RESET_VALUE;
      drive_bits <= '0;
    end else begin
      out_bits   <= d;
      drive_bits <= drive;
    end

  for (genvar i = 0; i < WIDTH; i++) begin : bit_pad
    assign pad[i] = drive_bits[i] ? out_bits[i] : 1'bz;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) q <= '0;
    else     q <= pad;
`endif

endmodule
