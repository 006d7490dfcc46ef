// Command spacing timer, a shift register of busy clocks with idle flags for this clock and the next
module sdram_timer #(
  parameter int CLOCKS = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic load,
  output logic idle,
  output logic soon
);

  // A load fills the register with ones, so every bit is one LUT from the load and
  // the bit above it. idle is bit 0 clear and soon bit 1 clear, which are the flags
  // of a counter loaded with CLOCKS in the same clock.
  if (CLOCKS == 0) begin : none
    logic unused;

    assign unused = &{1'b0, clk, rst, load};
    assign idle   = 1'b1;
    assign soon   = 1'b1;
  end else begin : shift
    logic [CLOCKS:0] busy;

    assign busy[CLOCKS] = 1'b0;

    always_ff @(posedge clk or posedge rst)
      if (rst) busy[CLOCKS-1:0] <= '0;
      else     busy[CLOCKS-1:0] <= load ? '1 : busy[CLOCKS:1];

    assign idle = !busy[0];
    assign soon = !busy[1];
  end

endmodule
