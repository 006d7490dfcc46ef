// Down-counter for one command spacing, with a registered idle flag
module sdram_timer (
  input  logic       clk,
  input  logic       rst,
  input  logic       load,
  input  logic [3:0] value,
  output logic       idle
);

  logic [3:0] count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count <= '0;
      idle  <= 1'b1;
    end else if (load) begin
      count <= value;
      idle  <= value == 0;
    end else if (count != 0) begin
      count <= count - 1'b1;
      idle  <= count == 4'd1;
    end

endmodule
