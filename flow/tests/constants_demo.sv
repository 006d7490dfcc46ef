// A delay line in distributed RAM and two multipliers, for the local-constants pass
module constants_demo (
  input  logic               clk,
  input  logic [7:0]         d,
  input  logic [3:0]         delay,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  input  logic [15:0]        c,
  input  logic [15:0]        e,
  output logic [7:0]         q,
  output logic signed [31:0] signed_product,
  output logic [31:0]        unsigned_product
);

  logic [7:0] line [0:15];
  logic [3:0] position;

  always_ff @(posedge clk) begin
    position       <= position + 4'd1;
    line[position] <= d;
    q              <= line[position - delay];
  end

  always_ff @(posedge clk) begin
    signed_product   <= a * b;
    unsigned_product <= c * e;
  end

endmodule
