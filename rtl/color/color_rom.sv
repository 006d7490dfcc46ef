// Two-port table in one block RAM, loaded at configuration
module color_rom #(
  parameter int ADDR_BITS = 10,
  parameter int DATA_BITS = 18,
  parameter     DIR       = "rtl/tables",
  parameter     NAME      = ""
) (
  input  logic                 clk,
  input  logic [ADDR_BITS-1:0] addr_a,
  input  logic [ADDR_BITS-1:0] addr_b,
  output logic [DATA_BITS-1:0] data_a,
  output logic [DATA_BITS-1:0] data_b
);

  logic [DATA_BITS-1:0] mem [2**ADDR_BITS];

  initial $readmemh({DIR, "/", NAME}, mem);

  always_ff @(posedge clk) begin
    data_a <= mem[addr_a];
    data_b <= mem[addr_b];
  end

endmodule
