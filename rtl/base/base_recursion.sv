// One horizontal pass of the edge-preserving recursion e[n] = phi(dx[n] + e[n-1]).
//
// Samples arrive one a clock, and the pass forms dx and limits it outside the
// loop. The loop itself is the range table read, one add and the table
// address: loop_residual is the table's read register and holds e[n-1] while
// loop_index for sample n is formed. The table is a double-buffered pair whose
// port A takes writes into the idle half and, between writes, side reads.
module base_recursion
  import itm_pkg::*;
#(
  parameter string TABLE_DIR = "rtl/tables"
) (
  input  logic              clk,
  input  logic              live,

  input  logic              sample_valid,
  input  logic              sample_first,
  input  logh_t             sample,
  output logic              residual_valid,
  output logic signed [8:0] residual,

  input  logic              table_write,
  input  logic              table_half,
  input  logic [10:0]       table_address,
  input  logic [8:0]        table_data,
  input  logic [10:0]       side_index,
  output logic signed [8:0] side_residual
);

  localparam logic signed [13:0] LIMIT = 14'(PHI_DX_SAT);

  // Reset contents, both halves
  (* no_rw_check *) logic signed [8:0] phi_table [0:2*PHI_ENTRIES-1];

  initial begin
    $readmemh({TABLE_DIR, "/phi_default.hex"}, phi_table, 0, PHI_ENTRIES - 1);
    $readmemh({TABLE_DIR, "/phi_default.hex"}, phi_table, PHI_ENTRIES, 2*PHI_ENTRIES - 1);
  end

  // Difference and limit
  logh_t              previous;
  logic signed [13:0] difference;
  logic signed [10:0] step;
  logic               step_valid;

  assign difference = sample_first ? 14'sd0 : 14'(sample) - 14'(previous);

  always_ff @(posedge clk) begin
    if (sample_valid) previous <= sample;
    step_valid  <= sample_valid;
    if (difference > LIMIT)       step <= 11'(LIMIT);
    else if (difference < -LIMIT) step <= 11'(-LIMIT);
    else                          step <= 11'(difference);
  end

  // Loop
  logic signed [8:0]  loop_residual;
  logic signed [10:0] loop_index;

  assign loop_index = step + 11'(loop_residual);

  // Entry i of a half holds phi(i - 1024), so the address is the index with its
  // sign bit inverted. The read register is cleared as the first sample of a
  // line moves into step, which gives e[-1] = 0 without a gate in the loop.
  always_ff @(posedge clk)
    if (sample_first) loop_residual <= '0;
    else              loop_residual <= phi_table[{live, ~loop_index[10], loop_index[9:0]}];

  always_ff @(posedge clk) residual_valid <= step_valid;

  assign residual = loop_residual;

  // Port A, writes first
  logic [11:0] port_a_address;

  assign port_a_address = table_write ? {table_half, table_address}
                                      : {live, ~side_index[10], side_index[9:0]};

  always_ff @(posedge clk) begin
    if (table_write) phi_table[port_a_address] <= table_data;
    side_residual <= phi_table[port_a_address];
  end

endmodule
