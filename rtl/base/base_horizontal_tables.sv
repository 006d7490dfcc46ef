// Fine and coarse residual tables of both horizontal passes, both halves in each memory.
//
// Port A serves the causal pass and the copy engine's writes into the idle half, port B
// the anti-causal pass. The fine table is addressed by {half, s[8:0]} and the coarse
// table by {half, (s + 8192)[13:3]}, both taken straight from the loop sums, and the
// read registers are the loop registers of the two passes.
module base_horizontal_tables #(
  parameter HORIZONTAL_DIR = "rtl/base/tables"
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              live,
  input  logic              causal_half,

  input  logic [13:0]       causal_address,
  input  logic              causal_clear,
  output logic signed [8:0] causal_fine,
  output logic [9:0]        causal_coarse,

  input  logic [13:0]       anti_address,
  input  logic              anti_clear,
  output logic signed [8:0] anti_fine,
  output logic [9:0]        anti_coarse,

  input  logic              write_request,
  input  logic              write_near,
  input  logic signed [8:0] write_fine,
  input  logic signed [8:0] write_steps
);

  (* no_rw_check *) logic [8:0] phi_table_fine [0:1023];
  (* no_rw_check *) logic [9:0] phi_table_coarse [0:4095];

  initial begin
    $readmemh({HORIZONTAL_DIR, "/phi_fine.hex"}, phi_table_fine);
    $readmemh({HORIZONTAL_DIR, "/phi_coarse.hex"}, phi_table_coarse);
  end

  // Copy writes, landing in the clock after the request
  logic       write_active, write_fine_active;
  logic [8:0] fine_data;
  logic [9:0] coarse_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_active      <= 1'b0;
      write_fine_active <= 1'b0;
    end else begin
      write_active      <= write_request;
      write_fine_active <= write_request & write_near;
    end

  always_ff @(posedge clk)
    if (write_request) begin
      fine_data   <= write_fine;
      coarse_data <= {write_near, write_steps};
    end

  // Port A
  // A block RAM's read reset also blocks a write in its clock, so the writes are
  // gated with the clear as the RAM would do it. The copy never lets them meet.
  logic [9:0]  causal_fine_address;
  logic [11:0] causal_coarse_address;

  assign causal_fine_address   = {causal_half, causal_address[8:0]};
  assign causal_coarse_address = {causal_half, causal_address[13:3]};

  always_ff @(posedge clk) begin
    if (write_fine_active && !causal_clear) phi_table_fine[causal_fine_address] <= fine_data;
    if (causal_clear) causal_fine <= '0;
    else              causal_fine <= phi_table_fine[causal_fine_address];
  end

  always_ff @(posedge clk) begin
    if (write_active && !causal_clear) phi_table_coarse[causal_coarse_address] <= coarse_data;
    if (causal_clear) causal_coarse <= '0;
    else              causal_coarse <= phi_table_coarse[causal_coarse_address];
  end

  // Port B
  always_ff @(posedge clk) begin
    if (anti_clear) anti_fine <= '0;
    else            anti_fine <= phi_table_fine[{live, anti_address[8:0]}];
    if (anti_clear) anti_coarse <= '0;
    else            anti_coarse <= phi_table_coarse[{live, anti_address[13:3]}];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (write_active === 1'b1 && causal_clear !== 1'b0)
      $error("base_horizontal_tables: copy write blocked by a read clear");
`endif

endmodule
