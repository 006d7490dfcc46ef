// Highlight statistics count each frame's log luminance into 64 quarter-stop bins and
// track its peak and mean. Each pixel of a pair counts into its own block RAM, so the
// read-modify-write needs a bypass only for the bins still in flight. When the active
// lines end we scan the bins from the top, merge and clear them, store the frame's
// histogram for readback, and derive the curve parameters used by the next frame.
module stats
  import itm_pkg::*;
  import color_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  raster_t          raster_in,     // line and last unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][15:0] logy_in,
  input  logic             channel_ok,
  input  logic [15:0]      knee_min,
  input  logic [15:0]      knee_max,
  input  logic [15:0]      hl_fraction,
  output curve_param_t     params,
  input  logic [5:0]       hist_addr,
  output logic [31:0]      hist_data
);

  localparam int BINS = 64;
  localparam logic signed [15:0] BIN_FLOOR = -16'sd14336;

  // Scan timing in clocks from the frame end, a clock after the first vblank pair. The
  // parameters are in place after 128 clocks of vertical blanking, within the
  // specification's minimum of 130.
  localparam int SCAN_START  = 16;
  localparam int SCAN_MERGED = SCAN_START + BINS + 4;
  localparam int SCAN_DONE   = SCAN_MERGED + 41;

  // Both lane histograms are cleared after a reset, because one that lands in the scan
  // would leave the bins of the frame before it behind.
  logic       clearing;
  logic [5:0] clear_bin;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_bin <= '0;
    end else if (clearing) begin
      clear_bin <= clear_bin + 1'b1;
      if (clear_bin == 6'(BINS - 1)) clearing <= 1'b0;
    end
  end

  // Bin of each pixel
  logic [1:0][5:0] bin;
  logic            counting;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) counting <= 1'b0;
    else     counting <= raster_in.active && !clearing;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic signed [16:0] offset;
      offset = 17'(signed'(logy_in[p])) - 17'(BIN_FLOOR);
      if (offset < 0)                bin[p] <= 6'd0;
      else if (offset >= 17'sd16384) bin[p] <= 6'd63;
      else                           bin[p] <= offset[13:8];
    end
  end

  // Raster flags of the pair stage
  logic pair_frame, pair_active, pair_ok, pair_vblank;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pair_frame <= 1'b0;
      pair_active <= 1'b0;
      pair_ok <= 1'b0;
      pair_vblank <= 1'b1;
    end else begin
      pair_frame <= raster_in.frame;
      pair_active <= raster_in.active;
      pair_ok <= channel_ok && !clearing;
      pair_vblank <= raster_in.vblank;
    end
  end

  // The frame totals run a clock behind the input, so the frame ends at the first vblank
  // flag of the pair stage. Every total then holds the last pair, however short the
  // horizontal blanking.
  logic vblank_seen, frame_end;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) vblank_seen <= 1'b1;
    else     vblank_seen <= pair_vblank;
  end

  assign frame_end = pair_vblank && !vblank_seen;

  // Scan sequence
  logic       scanning, scan_read, scan_merge;
  logic [7:0] scan_step;
  logic [5:0] scan_bin, merge_bin;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scanning <= 1'b0;
      scan_step <= '0;
      scan_merge <= 1'b0;
    end else begin
      if (frame_end) begin
        scanning <= 1'b1;
        scan_step <= '0;
      end else if (scanning) begin
        scan_step <= scan_step + 1'b1;
        if (scan_step == 8'(SCAN_DONE)) scanning <= 1'b0;
      end
      scan_merge <= scan_read;
    end
  end

  assign scan_read = scanning && scan_step >= 8'(SCAN_START) && scan_step < 8'(SCAN_START + BINS);
  assign scan_bin  = 6'(BINS - 1 - (int'(scan_step) - SCAN_START));

  always_ff @(posedge clk) merge_bin <= scan_bin;

`ifndef SYNTHESIS
  // A raster whose vertical blanking is shorter than the scan mixes two frames
  always @(posedge clk)
    if (scanning && raster_in.active) $error("stats: active pair during the bin scan");

  // Vertical blanking against the raster limit, judged at each frame flag. A reset
  // counts as a long blank, so the first frame after it is not judged.
  logic [7:0] blank_clocks;

  always @(posedge clk or posedge rst)
    if (rst)                                   blank_clocks <= 8'(VBLANK_CLOCKS);
    else if (raster_in.active)                 blank_clocks <= '0;
    else if (blank_clocks < 8'(VBLANK_CLOCKS)) blank_clocks <= blank_clocks + 1'b1;

  always @(posedge clk)
    if (raster_in.frame && blank_clocks < 8'(VBLANK_CLOCKS))
      $error("stats: vertical blanking of %0d clocks, below the limit of %0d", blank_clocks, VBLANK_CLOCKS);
`endif

  // Lane histograms
  logic [1:0][31:0] lane_count;

  for (genvar p = 0; p < 2; p++) begin : g_lane
    (* ram_style = "block", no_rw_check *) logic [31:0] memory [BINS];

    initial for (int i = 0; i < BINS; i++) memory[i] = '0;

    logic [5:0]  read_bin, pending_bin, write_bin, written_bin;
    logic        pending, write_enable, written;
    logic [31:0] read_data, write_data, written_data;

    assign read_bin = scan_read ? scan_bin : bin[p];

    always_ff @(posedge clk) begin
      if (write_enable) memory[write_bin] <= write_data;
      read_data <= memory[read_bin];
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        pending <= 1'b0;
        write_enable <= 1'b0;
        written <= 1'b0;
      end else begin
        pending <= counting;
        write_enable <= pending || scan_merge || clearing;
        written <= write_enable;
      end
    end

    // The read of a bin can miss the two writes still in flight, so those are bypassed
    always_ff @(posedge clk) begin
      logic [31:0] count;
      pending_bin <= bin[p];
      written_bin <= write_bin;
      written_data <= write_data;
      write_bin <= clearing ? clear_bin : (scan_merge ? merge_bin : pending_bin);
      if (write_enable && write_bin == pending_bin) count = write_data;
      else if (written && written_bin == pending_bin) count = written_data;
      else count = read_data;
      write_data <= (scan_merge || clearing) ? '0 : count + 1'b1;
    end

    assign lane_count[p] = read_data;
  end

  // Limits latched at the frame flag
  logic signed [15:0] frame_knee_min, frame_knee_max;
  logic [15:0]        frame_fraction;

  always_ff @(posedge clk) begin
    if (raster_in.frame) begin
      frame_knee_min <= signed'(knee_min);
      frame_knee_max <= signed'(knee_max);
      frame_fraction <= hl_fraction;
    end
  end

  // Larger pixel and sum of each pair
  logic signed [15:0] pair_peak;
  logic signed [16:0] pair_sum;

  always_ff @(posedge clk) begin
    pair_peak <= (signed'(logy_in[0]) > signed'(logy_in[1])) ? signed'(logy_in[0])
                                                             : signed'(logy_in[1]);
    pair_sum <= 17'(signed'(logy_in[0])) + 17'(signed'(logy_in[1]));
  end

  // Frame peak, sum and pixel count
  logic signed [15:0] peak;
  logic signed [39:0] sum;
  logic [22:0]        pixels;
  logic               frame_ok;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      peak <= LOG16_FLOOR;
      sum <= '0;
      pixels <= '0;
      frame_ok <= 1'b0;
    end else if (pair_frame) begin
      peak <= pair_peak;
      sum <= 40'(pair_sum);
      pixels <= 23'd2;
      frame_ok <= pair_ok;
    end else begin
      if (pair_active) begin
        if (pair_peak > peak) peak <= pair_peak;
        sum <= sum + 40'(pair_sum);
        pixels <= pixels + 23'd2;
      end
      frame_ok <= frame_ok && pair_ok;
    end
  end

  // Frame totals captured at the frame end
  logic signed [15:0] frame_peak;
  logic signed [39:0] frame_sum;
  logic [22:0]        frame_pixels;
  logic               frame_valid;

  always_ff @(posedge clk) begin
    if (frame_end) begin
      frame_peak <= peak;
      frame_sum <= sum;
      frame_pixels <= pixels;
      frame_valid <= frame_ok;
    end
  end

  // Threshold by shift and add, one fraction bit a clock from the top, ahead of the bin scan
  logic [38:0] product;
  logic [31:0] threshold;
  logic [15:0] fraction_bits;

  always_ff @(posedge clk) begin
    if (frame_end) begin
      product <= '0;
      fraction_bits <= frame_fraction;
    end else if (scanning && scan_step < 8'd16) begin
      product <= (product << 1) + (fraction_bits[15] ? 39'(frame_pixels) : 39'd0);
      fraction_bits <= fraction_bits << 1;
    end
  end

  assign threshold = 32'(product >> 16);

  // Merged count of each bin, then its running total from the top
  logic [31:0] merged, above;
  logic [5:0]  merged_bin, above_bin;
  logic        merged_valid, above_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      merged_valid <= 1'b0;
      above_valid <= 1'b0;
    end else begin
      merged_valid <= scan_merge;
      above_valid <= merged_valid;
    end
  end

  always_ff @(posedge clk) begin
    merged <= lane_count[0] + lane_count[1];
    merged_bin <= merge_bin;
    above_bin <= merged_bin;
    if (frame_end) above <= '0;
    else if (merged_valid) above <= above + merged;
  end

  // Knee is the highest bin at which the count from the top reaches the threshold
  logic       knee_found;
  logic [5:0] knee_bin;

  always_ff @(posedge clk) begin
    if (frame_end) begin
      knee_found <= 1'b0;
      knee_bin <= 6'd63;
    end else if (above_valid && !knee_found && above >= threshold) begin
      knee_found <= 1'b1;
      knee_bin <= above_bin;
    end
  end

  // Stored histogram for readback
  (* ram_style = "block", no_rw_check *) logic [31:0] result [2 * BINS];
  logic result_half;

  initial for (int i = 0; i < 2 * BINS; i++) result[i] = '0;

  always_ff @(posedge clk) begin
    if (merged_valid) result[{~result_half, merged_bin}] <= merged;
    hist_data <= result[{result_half, hist_addr}];
  end

  // Mean by restoring division
  logic [39:0] quotient, remainder;
  logic        negative;

  always_ff @(posedge clk) begin
    if (scanning && scan_step == 8'(SCAN_MERGED)) begin
      negative <= frame_sum < 0;
      quotient <= frame_sum < 0 ? 40'(-frame_sum) : 40'(frame_sum);
      remainder <= '0;
    end else if (scanning && scan_step > 8'(SCAN_MERGED)) begin
      logic [40:0] trial;
      trial = {remainder, quotient[39]} - 41'(frame_pixels);
      if (!trial[40]) begin
        remainder <= trial[39:0];
        quotient <= {quotient[38:0], 1'b1};
      end else begin
        remainder <= {remainder[38:0], quotient[39]};
        quotient <= {quotient[38:0], 1'b0};
      end
    end
  end

  // Knee level and its lower limit, a stage each so that the two compares are not chained
  logic signed [15:0] knee_level, knee_raised;

  always_ff @(posedge clk) begin
    knee_level <= BIN_FLOOR + 16'(signed'({1'b0, knee_bin, 8'd0}));
    knee_raised <= (knee_level < frame_knee_min) ? frame_knee_min : knee_level;
  end

  // Parameters for the next frame
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      params <= '0;
      result_half <= 1'b0;
    end else if (scanning && scan_step == 8'(SCAN_DONE)) begin
      params.knee <= (knee_raised > frame_knee_max) ? frame_knee_max : knee_raised;
      params.peak <= frame_peak;
      // The floor of a negative mean is -(q + c), formed as ~q + !c in one add
      params.mean <= negative ? ~quotient[15:0] + 16'(remainder == '0) : quotient[15:0];
      params.valid <= frame_valid && channel_ok;
      result_half <= ~result_half;
    end else if (!channel_ok) begin
      params.valid <= 1'b0;
    end
  end

endmodule
