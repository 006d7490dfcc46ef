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

  input  logic               causal_half,
  output logic               copy_free,
  input  logic               write_request,
  input  logic [13:0]        write_offset,
  input  logic               write_near,
  input  logic signed [8:0]  write_fine,
  input  logic signed [8:0]  write_steps
);

  // Half-resolution sample
  // Both passes run on the fine mean z in LOG16, and the pair sum travels beside
  // it into the line store.
  logic               sample_valid, sample_first, sample_last, sample_frame;
  log16_t             sample;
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
    sample       <= 16'((pair_total + 17'sd1) >>> 1);
  end

  // Free clocks of the causal pass
  // A copy write may be loaded only when no sample enters the offset register and
  // none entered it the clock before. No sample may enter the sample register
  // either, because the write lands in the next clock, and the read register's
  // clear for a first sample would block it.
  logic copy_slot;

  always_ff @(posedge clk or posedge rst)
    if (rst) copy_slot <= 1'b0;
    else     copy_slot <= !pair_active && !sample_valid;

  assign copy_free = copy_slot && !pair_active;

  // Residual tables of both passes
  logic [13:0]       causal_address, anti_address;
  logic              causal_clear, anti_clear;
  logic signed [8:0] causal_fine, anti_fine;
  logic [9:0]        causal_coarse, anti_coarse;

  base_horizontal_tables #(.HORIZONTAL_DIR(HORIZONTAL_DIR)) u_tables (
    .clk            (clk),
    .rst            (rst),
    .live           (live),
    .causal_half    (causal_half),
    .causal_address (causal_address),
    .causal_clear   (causal_clear),
    .causal_fine    (causal_fine),
    .causal_coarse  (causal_coarse),
    .anti_address   (anti_address),
    .anti_clear     (anti_clear),
    .anti_fine      (anti_fine),
    .anti_coarse    (anti_coarse),
    .write_request  (write_request),
    .write_near     (write_near),
    .write_fine     (write_fine),
    .write_steps    (write_steps)
  );

  // Causal pass
  logic               causal_valid;
  logic signed [11:0] causal_residual;
  logic [2:0]         first_delay, last_delay, frame_delay;
  logic signed [16:0] total_delay [3];

  base_recursion u_causal (
    .clk            (clk),
    .sample_valid   (sample_valid),
    .sample_first   (sample_first),
    .sample         (sample),
    .residual_valid (causal_valid),
    .residual       (causal_residual),
    .loop_address   (causal_address),
    .table_clear    (causal_clear),
    .table_fine     (causal_fine),
    .table_coarse   (causal_coarse),
    .write_request  (write_request),
    .write_offset   (write_offset)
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
  (* no_rw_check *) logic [28:0] line_store [0:1023];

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

  logic [28:0]        stored;
  log16_t             loaded_fine;
  logic signed [11:0] loaded_residual;

  always_ff @(posedge clk) stored <= line_store[read_address];

  // Fine mean of the stored pair
  always_ff @(posedge clk) begin
    logic signed [16:0] total;
    total           = $signed(stored[28:12]);
    loaded_fine     <= 16'((total + 17'sd1) >>> 1);
    loaded_residual <= $signed(stored[11:0]);
  end

  // Anti-causal pass
  logic               anti_valid;
  logic signed [11:0] anti_residual;
  logic signed [11:0] causal_delay [3];
  logic signed [15:0] fine_delay [3];
  logic [2:0]         anti_first_delay;

  base_recursion u_anticausal (
    .clk            (clk),
    .sample_valid   (loaded_valid),
    .sample_first   (loaded_first),
    .sample         (loaded_fine),
    .residual_valid (anti_valid),
    .residual       (anti_residual),
    .loop_address   (anti_address),
    .table_clear    (anti_clear),
    .table_fine     (anti_fine),
    .table_coarse   (anti_coarse),
    .write_request  (1'b0),
    .write_offset   (14'd0)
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
  // (yc + ya + 1) >>> 1 with yc = z - ec and ya = z - ea is exactly
  // z - ((ec + ea) >>> 1).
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
    logic signed [12:0] residual_sum;
    residual_sum = 13'(causal_delay[2]) + 13'(anti_residual);
    mean <= fine_delay[2] - 16'(residual_sum >>> 1);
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
