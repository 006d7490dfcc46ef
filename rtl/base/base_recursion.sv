// One horizontal pass of the edge-preserving recursion e[n] = R(dz[n] + e[n-1]) in LOG16.
//
// Samples of the fine mean z arrive one a clock, and the pass forms dz and limits it
// outside the loop. The loop is the table read, one add and the table address: the
// fine and coarse tables are read at the loop sum every clock, and the near bit that
// comes with the coarse word picks between them inside the carry chain. The tables
// themselves are shared with the other pass, and the causal pass also takes the copy
// engine's writes, whose address it loads into the offset register in free clocks.
module base_recursion
  import itm_pkg::*;
(
  input  logic               clk,

  input  logic               sample_valid,
  input  logic               sample_first,
  input  log16_t             sample,
  output logic               residual_valid,
  output logic signed [11:0] residual,

  output logic [13:0]        loop_address,
  output logic               table_clear,
  input  logic signed [8:0]  table_fine,
  input  logic [9:0]         table_coarse,

  input  logic               write_request,
  input  logic [13:0]        write_offset
);

  localparam logic signed [16:0] LOWER_LIMIT = -17'sd6656;
  localparam logic [13:0] CENTRE = 14'd8192;

  // Difference and limit
  // The offset carries 8192, so the loop sum is the table address with no inverter
  // after the carry chain. The limits are -6656 and 6655, the ends of the 14-bit sum,
  // and the upper one is decided from the top bits of dz.
  log16_t             previous;
  logic signed [16:0] difference;
  logic               above_limit, below_limit;
  logic [13:0]        loop_offset;
  logic               step_valid;

  assign difference  = sample_first ? 17'sd0 : 17'(sample) - 17'(previous);
  assign above_limit = !difference[16] && (|difference[15:13] || &difference[12:11] && |difference[10:9]);
  assign below_limit = difference < LOWER_LIMIT;

  always_ff @(posedge clk) begin
    if (sample_valid) previous <= sample;
    step_valid <= sample_valid;
    if (write_request)    loop_offset <= write_offset;
    else if (above_limit) loop_offset <= CENTRE + 14'd6655;
    else if (below_limit) loop_offset <= CENTRE - 14'd6656;
    else                  loop_offset <= CENTRE + difference[13:0];
  end

  // Loop
  // The table read registers are cleared as the first sample of a line or a write
  // address moves into the offset register, which gives e[-1] = 0 and makes the
  // loop sum the write address without a gate in the loop.
  assign table_clear = sample_first | write_request;

  base_loop_adder u_loop_adder (
    .near   (table_coarse[9]),
    .offset (loop_offset),
    .fine   (table_fine),
    .steps  (table_coarse[8:0]),
    .sum    (loop_address)
  );

  // Output, registered once more so the fine or coarse pick stays out of the next stage
  logic loop_valid;

  always_ff @(posedge clk) begin
    loop_valid     <= step_valid;
    residual_valid <= loop_valid;
    residual       <= table_coarse[9] ? 12'(table_fine) : {table_coarse[8:0], 3'b000};
  end

`ifndef SYNTHESIS
  // A write clears the read of the clock it is loaded in, so neither a sample nor
  // the residual of the sample before may be in the loop then.
  always_ff @(posedge clk)
    if (write_request === 1'b1 && (sample_valid !== 1'b0 || step_valid !== 1'b0))
      $error("base_recursion: table write on a needed loop read");
`endif

endmodule
