// Four-line block mean and the causal vertical recursion on quarter columns.
//
// Lines 0 to 2 of a block add their pair sums into a per-column accumulator.
// Line 3 completes the block mean q, rounds it to the loop sample w and runs
// ev[i] = phi(dv[i] + ev[i-1]) down the column. The state memory keeps the
// accumulator and w of the row above. The residual of the row above is
// recovered from that row's word, which is still in the writer buffer, so the
// state fits one block RAM.
module base_vertical
  import itm_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               column_valid,
  input  logic               column_first,
  input  logic [8:0]         column_index,
  input  logic signed [16:0] column_sum,
  input  logic [10:0]        column_line,

  output logic               side_read,
  output logic [10:0]        side_index,
  input  logic signed [8:0]  side_residual,

  output logic               buffer_write,
  output logic [9:0]         buffer_address,
  output logic [15:0]        buffer_wdata,
  input  logic [15:0]        buffer_rdata,

  output logic               row_begin,
  output logic               row_done,
  output logic [8:0]         row_index
);

  localparam logic signed [13:0] LIMIT = 14'(PHI_DX_SAT);

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       closing;
    logic       opening;
    logic       top;
    logic [8:0] row;
    logic [8:0] column;
  } column_tag_t;

  column_tag_t [5:0]  tag;
  logic signed [16:0] sum_delay;

  // Column state, accumulator over w of the row above
  (* no_rw_check *) logic [31:0] state [0:511];

  logic [31:0] state_read;
  logic [31:0] state_write_data;
  logic        state_write;
  logic [8:0]  state_write_address;

  always_ff @(posedge clk) state_read <= state[column_index];

  always_ff @(posedge clk)
    if (state_write) state[state_write_address] <= state_write_data;

  // Tags
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int k = 0; k < 6; k++) tag[k] <= '0;
    end else begin
      tag[0].valid   <= column_valid;
      tag[0].first   <= column_first;
      tag[0].closing <= column_line[1:0] == 2'd3;
      tag[0].opening <= column_line[1:0] == 2'd0;
      tag[0].top     <= column_line[10:2] == 9'd0;
      tag[0].row     <= column_line[10:2];
      tag[0].column  <= column_index;
      for (int k = 1; k < 6; k++) tag[k] <= tag[k-1];
    end

  always_ff @(posedge clk) sum_delay <= column_sum;

  // Block total
  logic signed [18:0] total [2:5];
  logh_t              above_w [2:5];

  always_ff @(posedge clk) begin
    total[2]   <= (tag[0].opening ? 19'sd0 : $signed(state_read[31:13])) + 19'(sum_delay);
    above_w[2] <= logh_t'(state_read[12:0]);
    for (int k = 3; k <= 5; k++) begin
      total[k]   <= total[k-1];
      above_w[k] <= above_w[k-1];
    end
  end

  // Block mean, loop sample and the row above
  // w = rnd(rnd(total, 3), 3) is (total + 36) >>> 6, so both come from the
  // total in one stage. The word above is q - 8 ev, and rounding it like w
  // gives w - ev exactly.
  log16_t q [3:5];
  logh_t  w [3:5];
  logh_t  above_rounded;

  always_ff @(posedge clk) begin
    q[3]          <= 16'((total[2] + 19'sd4) >>> 3);
    w[3]          <= logh_t'((total[2] + 19'sd36) >>> 6);
    above_rounded <= logh_t'((17'($signed(buffer_rdata)) + 17'sd4) >>> 3);
    for (int k = 4; k <= 5; k++) begin
      q[k] <= q[k-1];
      w[k] <= w[k-1];
    end
  end

  // Limit and residual of the row above
  logic signed [10:0] step;
  logic signed [8:0]  above_residual;

  always_ff @(posedge clk) begin
    logic signed [13:0] difference;
    difference = 14'(w[3]) - 14'(above_w[3]);
    if (tag[2].top)               step <= '0;
    else if (difference > LIMIT)  step <= 11'(LIMIT);
    else if (difference < -LIMIT) step <= 11'(-LIMIT);
    else                          step <= 11'(difference);
    above_residual <= tag[2].top ? 9'sd0 : 9'(above_w[3] - above_rounded);
  end

  // Table read
  assign side_read  = tag[3].valid & tag[3].closing;
  assign side_index = step + 11'(above_residual);

  // Stored word
  log16_t word;

  always_ff @(posedge clk) word <= q[5] - (16'(side_residual) <<< 3);

  // Writes
  // The row above is read while a column opens and the new row is written five
  // clocks later. Columns come every other clock, so within a line the read and
  // the write never share port A.
  assign state_write         = tag[4].valid;
  assign state_write_address = tag[4].column;
  assign state_write_data    = {total[5], tag[4].closing ? w[5] : above_w[5]};

  assign buffer_write   = tag[5].valid & tag[5].closing;
  assign buffer_address = buffer_write ? {tag[5].row[0], tag[5].column} : {~tag[0].row[0], tag[0].column};
  assign buffer_wdata   = word;

  // Row events
  assign row_begin = tag[0].valid & tag[0].first & tag[0].closing;
  assign row_done  = buffer_write & (tag[5].column == 9'd0);
  assign row_index = row_begin ? tag[0].row : tag[5].row;

endmodule
