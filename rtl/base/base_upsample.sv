// Bilinear upsampling of the previous frame's quarter-resolution layer.
//
// Each line reads two quarter rows from the reader buffer, one word a clock,
// alternating between the upper and the lower row, and blends each column
// vertically as soon as both words are in. Every pair then blends the two
// columns around it horizontally. The weights are odd eighths, built from
// shifts and adds, with one rounding at the end.
module base_upsample
  import itm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [8:0]   quarter_width,
  input  logic [8:0]   quarter_rows,
  input  logic [10:0]  v_active,

  input  logic         pair_frame,
  input  logic         pair_first,
  input  logic         pair_last,
  input  logic         pair_active,

  output logic [10:0]  read_address,
  input  logic [15:0]  read_data,
  input  logic [8:0]   rows_done,
  output logic [8:0]   allowed_row,
  output logic         restart,
  output logic         row_missing,

  output log16_t [1:0] base
);

  function automatic logic signed [22:0] odd_eighths(logic signed [19:0] value, logic [2:0] weight);
    logic signed [22:0] wide;
    wide = 23'(value);
    case (weight)
      3'd1:    odd_eighths = wide;
      3'd3:    odd_eighths = wide + (wide <<< 1);
      3'd5:    odd_eighths = wide + (wide <<< 2);
      default: odd_eighths = (wide <<< 3) - wide;
    endcase
  endfunction

  // Pair flags
  logic line_start, line_end, frame_start;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      line_start  <= 1'b0;
      line_end    <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      line_start  <= pair_active & (pair_first | pair_frame);
      line_end    <= pair_active & pair_last;
      frame_start <= pair_active & pair_frame;
    end

  // Line geometry
  // The next_ registers describe the line to come and are copied at its first
  // pair, so the reads of a line can run past its last pair.
  logic [2:0]        next_fy, line_fy;
  logic signed [9:0] next_i0, line_i0;
  logic [1:0]        next_top_slot, next_below_slot, line_top_slot, line_bottom_slot;
  logic [1:0]        next_bottom_slot;
  logic [8:0]        next_need;
  logic [10:0]       line_count;
  logic              frame_seen;
  logic [3:0]        restart_delay;

  logic [2:0]        start_fy;
  logic signed [9:0] start_i0;
  logic [1:0]        start_top_slot, start_below_slot;

  always_comb begin
    if (frame_start) begin
      start_fy         = 3'd5;
      start_i0         = -10'sd1;
      start_top_slot   = 2'd0;
      start_below_slot = 2'd0;
    end else begin
      start_fy         = next_fy;
      start_i0         = next_i0;
      start_top_slot   = next_top_slot;
      start_below_slot = next_below_slot;
    end
  end

  // The lower slot and the rows a line needs are formed from the next_
  // registers a clock after they change, long before the line starts. Line 0
  // needs row 0 only, in slot 0.
  logic [1:0] planned_bottom_slot;
  logic [8:0] planned_need;

  always_ff @(posedge clk) begin
    planned_bottom_slot <= (next_i0 + 10'sd1 <= $signed({1'b0, quarter_rows}) - 10'sd1)
                           ? next_below_slot : next_top_slot;
    planned_need        <= (next_i0 + 10'sd2 <= $signed({1'b0, quarter_rows}))
                           ? 9'(next_i0 + 10'sd2) : quarter_rows;
  end

  assign next_bottom_slot = frame_start ? 2'd0 : planned_bottom_slot;
  assign next_need        = frame_start ? 9'd1 : planned_need;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      next_fy          <= 3'd5;
      next_i0          <= -10'sd1;
      next_top_slot    <= 2'd0;
      next_below_slot  <= 2'd0;
      line_fy          <= 3'd5;
      line_i0          <= -10'sd1;
      line_top_slot    <= 2'd0;
      line_bottom_slot <= 2'd0;
      line_count       <= '0;
      frame_seen       <= 1'b0;
      restart_delay    <= '0;
      row_missing      <= 1'b0;
    end else begin
      row_missing   <= 1'b0;
      restart_delay <= {restart_delay[2:0], 1'b0};

      if (line_start) begin
        line_fy          <= start_fy;
        line_i0          <= start_i0;
        line_top_slot    <= start_top_slot;
        line_bottom_slot <= next_bottom_slot;
        row_missing      <= rows_done < next_need;

        next_fy <= start_fy + 3'd2;
        if (start_fy == 3'd7) begin
          next_i0         <= start_i0 + 10'sd1;
          next_top_slot   <= start_i0 < 0 ? 2'd0 : start_below_slot;
          next_below_slot <= start_below_slot == 2'd2 ? 2'd0 : start_below_slot + 2'd1;
          if (start_i0 < 0) next_below_slot <= 2'd1;
        end else begin
          next_i0         <= start_i0;
          next_top_slot   <= start_top_slot;
          next_below_slot <= start_below_slot;
        end
      end

      if (frame_start) begin
        frame_seen <= 1'b1;
        line_count <= line_end ? 11'd1 : 11'd0;
      end else if (line_end) begin
        line_count <= line_count + 11'd1;
      end

      // The fetch for the next frame starts a few clocks after the last pair,
      // once the final reads of the line are done.
      if (line_end && frame_seen && line_count == v_active - 11'd1) restart_delay[0] <= 1'b1;

      if (restart_delay[3]) begin
        next_fy         <= 3'd5;
        next_i0         <= -10'sd1;
        next_top_slot   <= 2'd0;
        next_below_slot <= 2'd0;
        line_i0         <= -10'sd1;
      end
    end

  assign restart     = restart_delay[3];
  assign allowed_row = line_i0 < 0 ? 9'd2 : 9'(line_i0) + 9'd2;

  // Reads, upper row on even steps and lower row on odd steps
  logic [9:0] read_step, step;
  logic [8:0] read_column;
  logic [1:0] step_odd;

  assign step         = line_start ? 10'd0 : read_step;
  assign read_column  = step[9:1] < quarter_width ? step[9:1] : quarter_width - 9'd1;
  // The first step of a line reads before the line registers have loaded.
  assign read_address = {step[0] ? line_bottom_slot : (line_start ? start_top_slot : line_top_slot), read_column};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_step <= '0;
      step_odd  <= '0;
    end else begin
      read_step <= step + 10'd1;
      step_odd  <= {step_odd[0], step[0]};
    end

  // Vertical blend
  // Step s is read in clock s + 1 and its word is on the port in clock s + 2.
  // A column blends in the clock after its lower word arrives, while the upper
  // word is still held.
  logic signed [15:0] upper, lower;
  logic signed [19:0] column_value, previous_value;
  logic [2:0]         first_delay;

  always_ff @(posedge clk)
    if (step_odd[0]) lower <= $signed(read_data);
    else             upper <= $signed(read_data);

  always_ff @(posedge clk or posedge rst)
    if (rst) first_delay <= '0;
    else     first_delay <= {first_delay[1:0], line_start};

  always_ff @(posedge clk)
    if (step_odd[1]) begin
      logic signed [19:0] blended;
      blended = 20'(odd_eighths(20'(lower) - 20'(upper), line_fy)) + (20'(upper) <<< 3);
      previous_value <= first_delay[2] ? blended : column_value;
      column_value   <= blended;
    end

  // Horizontal blend
  logic [4:0] pair_odd;

  always_ff @(posedge clk or posedge rst)
    if (rst) pair_odd <= '0;
    else     pair_odd <= {pair_odd[3:0], line_start ? 1'b0 : ~pair_odd[0]};

  always_ff @(posedge clk) begin
    logic signed [19:0] step_value;
    logic signed [23:0] sum0, sum1;
    step_value = column_value - previous_value;
    sum0 = (24'(previous_value) <<< 3) + 24'(odd_eighths(step_value, pair_odd[4] ? 3'd1 : 3'd5)) + 24'sd32;
    sum1 = (24'(previous_value) <<< 3) + 24'(odd_eighths(step_value, pair_odd[4] ? 3'd3 : 3'd7)) + 24'sd32;
    base[0] <= 16'(sum0 >>> 6);
    base[1] <= 16'(sum1 >>> 6);
  end

endmodule
