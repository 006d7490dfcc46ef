// Half-resolution sample, causal and anti-causal passes, and the 2:1 decimation.
//
// The causal pass runs on each line as it arrives and stores the sample and its
// residual. At the end of the line the anti-causal pass reads the line back in
// reverse, averages the two passes and emits one pair sum per quarter column.
// One line buffer serves both passes because every other line is stored in
// reverse address order, so the backward read of a line always stays ahead
// of the forward write of the next one.
module base_horizontal
  import itm_pkg::*;
#(
  parameter HORIZONTAL_DIR = "rtl/base/tables"
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [9:0]         half_width,
  input  logic               live,

  input  logic               pair_frame,
  input  logic               pair_first,
  input  logic               pair_last,
  input  logic               pair_active,
  input  log16_t [1:0]       pair_logy,

  output logic               column_valid,
  output logic               column_first,
  output logic [8:0]         column_index,
  output logic signed [16:0] column_sum,
  output logic [10:0]        column_line,

  input  logic               range_wr,
  input  logic [10:0]        range_addr,
  input  logic [11:0]        range_data,
  input  logic               range_live
);

  // Half-resolution sample
  // The loop runs on x in Q5.7, but the pair sum travels beside it so the
  // output can be formed from the finer mean z in Q5.10.
  logic               sample_valid, sample_first, sample_last, sample_frame;
  logh_t              sample;
  logic signed [16:0] sample_total;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last  <= 1'b0;
      sample_frame <= 1'b0;
    end else begin
      sample_valid <= pair_active;
      sample_first <= pair_active & (pair_first | pair_frame);
      sample_last  <= pair_active & pair_last;
      sample_frame <= pair_active & pair_frame;
    end

  always_ff @(posedge clk) begin
    logic signed [16:0] pair_total;
    pair_total   = 17'(pair_logy[0]) + 17'(pair_logy[1]);
    sample_total <= pair_total;
    sample       <= logh_t'((pair_total + 17'sd8) >>> 4);
  end

  // Range table writes in loop steps
  // PHIH = sign(phi) x min((abs(phi) + 3) >> 3, abs(d) - 1), rounded half toward zero
  // and held one step inside abs(d). Two stages, and a write may come every clock.
  logic              round_write, round_half, round_negative;
  logic [10:0]       round_address;
  logic [8:0]        round_magnitude, round_limit;
  logic              table_write, table_half;
  logic [10:0]       table_address;
  logic signed [8:0] table_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      round_write <= 1'b0;
      table_write <= 1'b0;
    end else begin
      round_write <= range_wr;
      table_write <= round_write;
    end

  always_ff @(posedge clk) begin
    logic [11:0] magnitude, distance;
    magnitude = range_data[11] ? 12'(-$signed(range_data)) : range_data;
    distance  = range_addr[10] ? 12'(range_addr[9:0]) : 12'(11'd1024 - range_addr);
    if (range_wr) begin
      round_half      <= ~range_live;
      round_address   <= range_addr;
      round_negative  <= range_data[11];
      round_magnitude <= 9'((magnitude + 12'd3) >> 3);
      round_limit     <= distance == 12'd0 ? 9'd0 : distance > 12'd256 ? 9'd256 : 9'(distance - 12'd1);
    end
  end

  always_ff @(posedge clk)
    if (round_write) begin
      logic [8:0] held;
      held = round_magnitude > round_limit ? round_limit : round_magnitude;
      table_half    <= round_half;
      table_address <= round_address;
      table_data    <= round_negative ? -$signed(held) : $signed(held);
    end

  // Causal pass
  logic              causal_valid;
  logic signed [8:0] causal_residual;
  logic [2:0]         first_delay, last_delay, frame_delay;
  logic signed [16:0] total_delay [3];

  base_recursion #(.HORIZONTAL_DIR(HORIZONTAL_DIR)) u_causal (
    .clk             (clk),
    .live            (live),
    .sample_valid    (sample_valid),
    .sample_first    (sample_first),
    .sample          (sample),
    .residual_valid  (causal_valid),
    .residual        (causal_residual),
    .table_write     (table_write),
    .table_half      (table_half),
    .table_address   (table_address),
    .table_data      (table_data)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      first_delay <= '0;
      last_delay  <= '0;
      frame_delay <= '0;
    end else begin
      first_delay <= {first_delay[1:0], sample_first};
      last_delay  <= {last_delay[1:0], sample_last};
      frame_delay <= {frame_delay[1:0], sample_frame};
    end

  always_ff @(posedge clk) begin
    total_delay[0] <= sample_total;
    total_delay[1] <= total_delay[0];
    total_delay[2] <= total_delay[1];
  end

  // Line store, pair sum over causal residual
  (* no_rw_check *) logic [25:0] line_store [0:1023];

  logic        write_reverse;
  logic [9:0]  write_count, write_position, write_address;
  logic [10:0] write_line;

  assign write_position = first_delay[2] ? 10'd0 : write_count;
  assign write_address  = write_reverse ? half_width - 10'd1 - write_position : write_position;

  always_ff @(posedge clk)
    if (causal_valid) line_store[write_address] <= {total_delay[2], causal_residual};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_count   <= '0;
      write_reverse <= 1'b0;
      write_line    <= '0;
    end else if (causal_valid) begin
      write_count <= write_position + 10'd1;
      if (last_delay[2]) write_reverse <= ~write_reverse;
      if (frame_delay[2])     write_line <= {10'd0, last_delay[2]};
      else if (last_delay[2]) write_line <= write_line + 11'd1;
    end

  // Backward read
  logic        read_active, read_reverse;
  logic [9:0]  read_count;
  logic [10:0] read_line;
  logic [9:0]  read_address;
  logic        stored_valid, stored_first, loaded_valid, loaded_first;

  assign read_address = read_reverse ? read_count : half_width - 10'd1 - read_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_active  <= 1'b0;
      read_reverse <= 1'b0;
      read_count   <= '0;
      read_line    <= '0;
      stored_valid <= 1'b0;
      stored_first <= 1'b0;
      loaded_valid <= 1'b0;
      loaded_first <= 1'b0;
    end else begin
      stored_valid <= read_active;
      stored_first <= read_active & (read_count == '0);
      loaded_valid <= stored_valid;
      loaded_first <= stored_first;

      if (causal_valid && last_delay[2]) begin
        read_active  <= 1'b1;
        read_reverse <= write_reverse;
        read_count   <= '0;
        read_line    <= frame_delay[2] ? 11'd0 : write_line;
      end else if (read_active) begin
        read_count <= read_count + 10'd1;
        if (read_count == half_width - 10'd1) read_active <= 1'b0;
      end
    end

  logic [25:0]        stored;
  logh_t              loaded_sample;
  logic signed [15:0] loaded_fine;
  logic signed [8:0]  loaded_residual;

  always_ff @(posedge clk) stored <= line_store[read_address];

  // Loop sample and fine mean of the stored pair
  always_ff @(posedge clk) begin
    logic signed [16:0] total;
    total           = $signed(stored[25:9]);
    loaded_sample   <= logh_t'((total + 17'sd8) >>> 4);
    loaded_fine     <= 16'((total + 17'sd1) >>> 1);
    loaded_residual <= $signed(stored[8:0]);
  end

  // Anti-causal pass
  logic               anti_valid;
  logic signed [8:0]  anti_residual;
  logic signed [8:0]  causal_delay [3];
  logic signed [15:0] fine_delay [3];
  logic [2:0]         anti_first_delay;

  base_recursion #(.HORIZONTAL_DIR(HORIZONTAL_DIR)) u_anticausal (
    .clk             (clk),
    .live            (live),
    .sample_valid    (loaded_valid),
    .sample_first    (loaded_first),
    .sample          (loaded_sample),
    .residual_valid  (anti_valid),
    .residual        (anti_residual),
    .table_write     (table_write),
    .table_half      (table_half),
    .table_address   (table_address),
    .table_data      (table_data)
  );

  always_ff @(posedge clk) begin
    causal_delay[0] <= loaded_residual;
    causal_delay[1] <= causal_delay[0];
    causal_delay[2] <= causal_delay[1];
    fine_delay[0]   <= loaded_fine;
    fine_delay[1]   <= fine_delay[0];
    fine_delay[2]   <= fine_delay[1];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) anti_first_delay <= '0;
    else     anti_first_delay <= {anti_first_delay[1:0], loaded_first};

  // Mean of the passes
  // (yc + ya + 1) >>> 1 with yc = z - 8 ec and ya = z - 8 ea is exactly
  // z - 4 (ec + ea), because the rounding bit never reaches the result.
  logic               mean_valid, mean_first;
  logic signed [15:0] mean;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mean_valid <= 1'b0;
      mean_first <= 1'b0;
    end else begin
      mean_valid <= anti_valid;
      mean_first <= anti_valid & anti_first_delay[2];
    end

  always_ff @(posedge clk) begin
    logic signed [9:0] residual_sum;
    residual_sum = 10'(causal_delay[2]) + 10'(anti_residual);
    mean <= fine_delay[2] - (16'(residual_sum) <<< 2);
  end

  // Pair sums
  // The backward read starts at the odd sample P - 1, so odd samples open a
  // quarter column and even samples close it.
  logic               odd_phase, first_pending;
  logic signed [15:0] odd_mean;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      odd_phase     <= 1'b1;
      first_pending <= 1'b0;
      column_valid  <= 1'b0;
      column_first  <= 1'b0;
      column_index  <= '0;
      column_line   <= '0;
    end else begin
      column_valid <= 1'b0;
      column_first <= 1'b0;
      if (mean_valid) begin
        odd_phase <= mean_first ? 1'b0 : ~odd_phase;
        if (mean_first) begin
          first_pending <= 1'b1;
          column_index  <= half_width[9:1];
          column_line   <= read_line;
        end
        if (!mean_first && !odd_phase) begin
          column_valid  <= 1'b1;
          column_first  <= first_pending;
          first_pending <= 1'b0;
          column_index  <= column_index - 9'd1;
        end
      end
    end

  always_ff @(posedge clk) begin
    if (mean_valid && (mean_first || odd_phase)) odd_mean <= mean;
    if (mean_valid && !mean_first && !odd_phase) column_sum <= 17'(mean) + 17'(odd_mean);
  end

endmodule
