// Four-line block mean and the causal vertical recursion on quarter columns.
//
// Lines 0 to 2 of a block add their pair sums into a per-column accumulator.
// Line 3 completes the block mean q and runs the recursion down the column on
// the fine range table, with the residual v in 1/8 LOG16 interpolated between
// entries k and k + 1, which port B reads on the two clocks of a column. The
// state memory keeps the accumulator and v of the row above, and q of the row
// above is recovered as that row's word plus rnd(v, 3) from the writer buffer,
// so the state fits one block RAM.
module base_vertical
  import itm_pkg::*;
#(
  parameter TABLE_DIR = "rtl/tables"
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               live,

  input  logic               column_valid,
  input  logic               column_first,
  input  logic [8:0]         column_index,
  input  logic signed [16:0] column_sum,
  input  logic [10:0]        column_line,

  input  logic               range_wr,
  input  logic [10:0]        range_addr,
  input  logic [11:0]        range_data,
  input  logic               range_live,
  input  logic [11:0]        copy_address,
  output logic [11:0]        copy_entry,

  output logic               buffer_write,
  output logic [9:0]         buffer_address,
  output logic [15:0]        buffer_wdata,
  input  logic [15:0]        buffer_rdata,

  output logic               row_begin,
  output logic               row_done,
  output logic [8:0]         row_index
);

  localparam int STAGES = 12;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       closing;
    logic       opening;
    logic       top;
    logic [8:0] row;
    logic [8:0] column;
  } column_tag_t;

  column_tag_t [STAGES-1:0] tag;
  logic signed [16:0]       sum_delay;

  // Tags
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int k = 0; k < STAGES; k++) tag[k] <= '0;
    end else begin
      tag[0].valid   <= column_valid;
      tag[0].first   <= column_first;
      tag[0].closing <= column_line[1:0] == 2'd3;
      tag[0].opening <= column_line[1:0] == 2'd0;
      tag[0].top     <= column_line[10:2] == 9'd0;
      tag[0].row     <= column_line[10:2];
      tag[0].column  <= column_index;
      for (int k = 1; k < STAGES; k++) tag[k] <= tag[k-1];
    end

  always_ff @(posedge clk) sum_delay <= column_sum;

  // Column state, biased accumulator over v of the row above
  // The accumulator carries the +4 of the block mean's rounding from the opening
  // line on, so q is the total shifted and needs no adder of its own.
  (* no_rw_check *) logic [33:0] state [0:511];

  logic [33:0] state_read;
  logic        state_write;
  logic [8:0]  state_write_address;
  logic [33:0] state_write_data;

  always_ff @(posedge clk) state_read <= state[column_index];

  always_ff @(posedge clk)
    if (state_write) state[state_write_address] <= state_write_data;

  // Fine range table, both halves in one memory
  // Port A takes every write in the clock after it arrives and otherwise reads for
  // the horizontal copy, which never runs while a write can come. Port B reads for
  // the column in stage 3 and then for the one in stage 4.
  (* no_rw_check *) logic [11:0] vertical_table [0:2*PHI_ENTRIES-1];

  logic        table_write;
  logic [11:0] table_write_address, port_address;
  logic [11:0] table_data;
  logic [10:0] read_index;
  logic [11:0] table_read;

  initial begin
    $readmemh({TABLE_DIR, "/phi_default.hex"}, vertical_table, 0, PHI_ENTRIES - 1);
    $readmemh({TABLE_DIR, "/phi_default.hex"}, vertical_table, PHI_ENTRIES, 2 * PHI_ENTRIES - 1);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) table_write <= 1'b0;
    else     table_write <= range_wr;

  always_ff @(posedge clk)
    if (range_wr) begin
      table_write_address <= {~range_live, range_addr};
      table_data          <= range_data;
    end

  assign port_address = table_write ? table_write_address : copy_address;

  always_ff @(posedge clk) begin
    if (table_write) vertical_table[port_address] <= table_data;
    copy_entry <= vertical_table[port_address];
    table_read <= vertical_table[{live, read_index}];
  end

  // Stage 0: block total
  logic signed [18:0] total [1:10];
  logic signed [14:0] above_v [1:3];

  always_ff @(posedge clk) begin
    total[1]   <= (tag[0].opening ? 19'sd4 : $signed(state_read[33:15])) + 19'(sum_delay);
    above_v[1] <= $signed(state_read[14:0]);
    for (int k = 2; k <= 10; k++) total[k] <= total[k-1];
  end

  // Stage 1: q of the row above, word + rnd(v, 3) with the rounding bit as carry in
  log16_t above_q;

  always_ff @(posedge clk) begin
    above_q    <= $signed(buffer_rdata) + 16'(above_v[1] >>> 3) + 16'(above_v[1][2]);
    above_v[2] <= above_v[1];
  end

  // Stage 2: difference and limit
  // Limits from 6152 to 6655 above and -6152 to -6656 below give the same v for an
  // accepted table, because every entry beyond abs(k) = 576 is zero. We limit at
  // -6656 and 6655, which the top bits of the difference decide without two carry
  // chains.
  logic signed [16:0] difference;
  logic               above_limit, below_limit;
  logic signed [13:0] step;

  assign difference  = 17'(total[2] >>> 3) - 17'(above_q);
  assign above_limit = !difference[16] && (|difference[15:13] || &difference[12:11] && |difference[10:9]);
  assign below_limit = difference[16] && !(&difference[15:13] && (|difference[12:11] || &difference[10:9]));

  always_ff @(posedge clk) begin
    if (tag[2].top)       step <= '0;
    else if (above_limit) step <= 14'sd6655;
    else if (below_limit) step <= -14'sd6656;
    else                  step <= difference[13:0];
    above_v[3] <= tag[2].top ? 15'sd0 : above_v[2];
  end

  // Stage 3: table position in 1/8 LOG16, 64 units a loop step
  // Entry k + 1024 is read as the position forms and k + 1025 a clock later,
  // and the offset of 1024 is the inverted sign bit of k.
  logic signed [16:0] position_sum, position;

  assign position_sum = (17'(step) <<< 3) + 17'(above_v[3]);
  assign read_index   = tag[3].valid ? {~position_sum[16], position_sum[15:6]}
                                     : {~position[16], position[15:6]} + 11'd1;

  always_ff @(posedge clk) position <= position_sum;

  // Stages 4 and 5: entries k and k + 1, and the rise between them
  logic [5:0]         fraction [5:6];
  logic [11:0]        lower_entry;
  logic signed [12:0] rise;
  logic signed [11:0] base_entry [6:7];

  always_ff @(posedge clk) begin
    lower_entry   <= table_read;
    fraction[5]   <= position[5:0];
    fraction[6]   <= fraction[5];
    rise          <= 13'($signed(table_read)) - 13'($signed(lower_entry));
    base_entry[6] <= $signed(lower_entry);
    base_entry[7] <= base_entry[6];
  end

  // Stages 6 to 8: t = 64 PHI[k] + f (PHI[k + 1] - PHI[k]) from shifts and adds
  // Every accepted table keeps abs(t) <= 64 x 1536, so the sums are taken modulo
  // 2^18 and a partial sum may wrap without changing t.
  logic signed [14:0] weight_product [3];
  logic signed [14:0] pair_sum [3];
  logic signed [17:0] lower_sum, upper_sum, interpolated;

  for (genvar k = 0; k < 3; k++) begin : gen_product
    base_weight_product u_product (
      .weight  (fraction[6][2*k+1:2*k]),
      .rise    (rise),
      .product (weight_product[k])
    );
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) pair_sum[k] <= weight_product[k];
    lower_sum    <= 18'(pair_sum[0]) + (18'(pair_sum[1]) <<< 2);
    upper_sum    <= (18'(pair_sum[2]) <<< 4) + (18'(base_entry[7]) <<< 6);
    interpolated <= lower_sum + upper_sum;
  end

  // Stages 9 and 10: v = tz(t, 3) and word = q - rnd(v, 3)
  logic signed [14:0] residual;
  logic signed [11:0] rounded;
  log16_t             word;

  always_ff @(posedge clk) begin
    logic signed [14:0] truncated;
    truncated = 15'((interpolated + (interpolated[17] ? 18'sd7 : 18'sd0)) >>> 3);
    residual <= truncated;
    rounded  <= 12'((16'(truncated) + 16'sd4) >>> 3);
    word     <= 16'(total[10] >>> 3) - 16'(rounded);
  end

  // Writes
  // Both state and buffer writes stay on the other parity from their reads,
  // because columns come every other clock. The closing line stores v, and the
  // other lines store the total with v of the row above passed through.
  logic signed [14:0] kept_v [4:10];

  always_ff @(posedge clk) begin
    kept_v[4] <= above_v[3];
    for (int k = 5; k <= 10; k++) kept_v[k] <= kept_v[k-1];
  end

  assign state_write         = tag[10].valid;
  assign state_write_address = tag[10].column;
  assign state_write_data    = {total[10], tag[10].closing ? residual : kept_v[10]};

  assign buffer_write   = tag[11].valid & tag[11].closing;
  assign buffer_address = buffer_write ? {tag[11].row[0], tag[11].column} : {~tag[0].row[0], tag[0].column};
  assign buffer_wdata   = word;

  // Row events
  assign row_begin = tag[0].valid & tag[0].first & tag[0].closing;
  assign row_done  = buffer_write & (tag[11].column == 9'd0);
  assign row_index = row_begin ? tag[0].row : tag[11].row;

endmodule
