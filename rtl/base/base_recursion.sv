// One horizontal pass of the edge-preserving recursion e[n] = phi(dx[n] + e[n-1]).
//
// Samples arrive one a clock, and the pass forms dx and limits it outside the
// loop. The loop itself is the range table read, one add and the table
// address: loop_residual holds the read registers of the two table halves,
// and loop_address is formed from the live one in the carry chain. The table
// holds phi already rounded to loop steps, and port A of each half takes
// writes into the idle half only.
module base_recursion
  import itm_pkg::*;
#(
  parameter HORIZONTAL_DIR = "rtl/base/tables"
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
  input  logic [8:0]        table_data
);

  localparam logic signed [13:0] LIMIT = 14'(PHI_DX_SAT);

  // Difference and limit
  // The step carries the table offset of 1024, so the loop sum is the RAM
  // address with no inverter after the carry chain.
  logh_t              previous;
  logic signed [13:0] difference;
  logic [10:0]        loop_offset;
  logic               step_valid;

  assign difference = sample_first ? 14'sd0 : 14'(sample) - 14'(previous);

  always_ff @(posedge clk) begin
    if (sample_valid) previous <= sample;
    step_valid <= sample_valid;
    if (difference > LIMIT)       loop_offset <= 11'(1024 + PHI_DX_SAT);
    else if (difference < -LIMIT) loop_offset <= 11'(1024 - PHI_DX_SAT);
    else                          loop_offset <= 11'(difference + 14'sd1024);
  end

  // Loop
  logic [10:0] loop_address;

  base_loop_adder u_loop_adder (
    .live           (live),
    .offset         (loop_offset),
    .residual_lower (gen_half[0].loop_residual),
    .residual_upper (gen_half[1].loop_residual),
    .address        (loop_address)
  );

  for (genvar h = 0; h < 2; h++) begin : gen_half
    (* no_rw_check *) logic [8:0] phi_table [0:PHI_ENTRIES-1];
    logic [8:0] loop_residual;

    initial $readmemh({HORIZONTAL_DIR, "/phi_horizontal.hex"}, phi_table);

    // The read registers are cleared as the first sample of a line moves into
    // the step register, which gives e[-1] = 0 without a gate in the loop.
    always_ff @(posedge clk)
      if (sample_first) loop_residual <= '0;
      else              loop_residual <= phi_table[loop_address];

    // Port A, writes only
    always_ff @(posedge clk)
      if (table_write && table_half == h[0]) phi_table[table_address] <= table_data;
  end

  // Output, registered once more so the half select stays out of the next stage
  logic loop_valid;

  always_ff @(posedge clk) begin
    loop_valid     <= step_valid;
    residual_valid <= loop_valid;
    residual       <= $signed(live ? gen_half[1].loop_residual : gen_half[0].loop_residual);
  end

endmodule
