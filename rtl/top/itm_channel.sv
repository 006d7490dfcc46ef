// One channel from its input pins' clock to its output word.
// The video input unit reads its FIFO on the shared processing raster and hands 4:4:4
// pairs to linearize, the base layer, tone and gamut expansion in turn, each of fixed
// latency with the raster flags alongside. Statistics watch the log luminance at the
// linearize output. The output unit realigns its own raster to the frame flag that
// comes out of gamut expansion and blacks the picture unless the channel is locked.
module itm_channel
  import itm_pkg::*;
  import color_pkg::*;
#(
  parameter TABLE_DIR = "rtl/tables"
) (
  // Input clock
  input  logic              vin_clk,
  input  logic              vin_rst,
  input  logic [19:0]       vin_word,
  input  logic              vin_rq_valid,
  input  logic              vin_rq_write,
  input  logic [16:0]       vin_rq_addr,
  input  logic [31:0]       vin_rq_wdata,
  output logic              vin_rs_valid,
  output logic [31:0]       vin_rs_rdata,
  output logic [2:0]        vin_rs_status,

  // Processing clock
  input  logic              clk,
  input  logic              rst,
  input  raster_t           raster,
  input  logic [10:0]       raster_column,
  input  logic [10:0]       raster_column_last,
  input  logic              raster_origin,
  input  logic [11:0]       h_total,
  input  logic [11:0]       h_active,
  input  logic [10:0]       v_total,
  input  logic [10:0]       v_active,
  input  logic [10:0]       v_start,
  input  logic [4:0]        control,
  input  logic [9:0]        contrast_gain,
  input  logic [11:0]       chroma_gain,
  input  logic [15:0]       knee_default,
  input  logic [15:0]       knee_min,
  input  logic [15:0]       knee_max,
  input  logic [15:0]       hl_fraction,
  input  logic [15:0]       target_peak,
  input  logic [15:0]       output_peak,
  input  logic [2:0]        rolloff_width,
  output logic [21:0]       rolloff_count,
  input  logic              curve_wr,
  input  logic [9:0]        curve_addr,
  input  logic [15:0]       curve_data,
  input  logic              curve_select,
  output logic              curve_live,
  input  logic              range_wr,
  input  logic [10:0]       range_addr,
  input  logic [11:0]       range_data,
  input  logic              range_select,
  output logic              range_live,
  input  logic [5:0]        hist_addr,
  output logic [31:0]       hist_data,
  output curve_param_t      params,
  output lock_state_t       lock_state,
  output logic              search_entry,
  output logic [10:0]       fill_at_frame,
  output logic              base_valid,
  output logic              clock_active,

  // SDRAM clock, writer and reader ports
  input  logic              sdram_clk,
  input  logic              sdram_rst,
  output logic              writer_req,
  output logic [9:0]        writer_row,
  output logic [8:0]        writer_words,
  input  logic              writer_done,
  input  logic              writer_xfer_rd,
  output logic [15:0]       writer_xfer_rdata,
  output logic              reader_req,
  output logic [9:0]        reader_row,
  output logic [8:0]        reader_words,
  input  logic              reader_done,
  input  logic              reader_xfer_wr,
  input  logic [15:0]       xfer_wdata,
  input  logic [8:0]        xfer_col,
  input  logic              port_error,

  // Output clock
  input  logic              vout_clk,
  input  logic              vout_rst,
  input  logic              proc_phase,
  input  logic              delay_select,
  output logic [19:0]       vout_word
);

  logic enable, hlg, local_contrast, force_black, rolloff_enable, channel_ok;

  // Reset copies
  // rst comes straight from the processing synchronizer, and every unit takes a
  // one-stage copy of its own, so all of them still leave reset on the clock of the
  // shared copy. One copy for the whole channel reached over 90 rows of the die.
  logic input_proc_rst, linear_rst, statistics_rst, base_rst, tone_rst, gamut_rst, output_proc_rst;

  reset_sync #(.STAGES(1)) input_reset      (.clk(clk), .rst_in(rst), .rst(input_proc_rst));
  reset_sync #(.STAGES(1)) linear_reset     (.clk(clk), .rst_in(rst), .rst(linear_rst));
  reset_sync #(.STAGES(1)) statistics_reset (.clk(clk), .rst_in(rst), .rst(statistics_rst));
  reset_sync #(.STAGES(1)) base_reset       (.clk(clk), .rst_in(rst), .rst(base_rst));
  reset_sync #(.STAGES(1)) tone_reset       (.clk(clk), .rst_in(rst), .rst(tone_rst));
  reset_sync #(.STAGES(1)) gamut_reset      (.clk(clk), .rst_in(rst), .rst(gamut_rst));
  reset_sync #(.STAGES(1)) output_reset     (.clk(clk), .rst_in(rst), .rst(output_proc_rst));

  assign enable         = control[0];
  assign hlg            = control[1];
  assign local_contrast = control[2];
  assign force_black    = control[3];
  assign rolloff_enable = control[4];
  assign channel_ok     = lock_state == LOCK_LOCKED;

  // Video input
  raster_t      input_raster;
  yuv444_pair_t input_pixels;

  video_input video_in (
    .vin_clk(vin_clk), .vin_rst(vin_rst), .vin_word(vin_word),
    .vin_rq_valid(vin_rq_valid), .vin_rq_write(vin_rq_write), .vin_rq_addr(vin_rq_addr),
    .vin_rq_wdata(vin_rq_wdata), .vin_rs_valid(vin_rs_valid), .vin_rs_rdata(vin_rs_rdata),
    .vin_rs_status(vin_rs_status),
    .clk(clk), .rst(input_proc_rst), .enable(enable), .raster(raster), .raster_column(raster_column),
    .column_last(raster_column_last), .clock_active(clock_active),
    .lock_state(lock_state), .search_entry(search_entry),
    .fill_at_frame(fill_at_frame), .raster_out(input_raster), .pixels_out(input_pixels)
  );

  // Linearize and statistics
  chan_bus_t linear_bus;

  linearize #(.TABLE_DIR(TABLE_DIR), .RGB_ON_BUS(1'b0)) linear (
    .clk(clk), .rst(linear_rst), .raster_in(input_raster), .pixels_in(input_pixels),
    .bus_out(linear_bus)
  );

  // Statistics read the linearize output through registers of their own. Without them
  // yosys shares the pair compares with the base layer's input sums, and the merged
  // cone ran 30 levels across two units in the device.
  raster_t          stats_raster;
  logic [1:0][15:0] stats_logy;
  logic             stats_ok;

  always_ff @(posedge clk or posedge statistics_rst)
    if (statistics_rst) stats_raster <= '0;
    else                stats_raster <= linear_bus.r;

  always_ff @(posedge clk) begin
    stats_logy <= linear_bus.logy;
    stats_ok   <= channel_ok;
  end

  stats statistics (
    .clk(clk), .rst(statistics_rst), .raster_in(stats_raster), .logy_in(stats_logy),
    .channel_ok(stats_ok), .knee_min(knee_min), .knee_max(knee_max),
    .hl_fraction(hl_fraction), .params(params), .hist_addr(hist_addr),
    .hist_data(hist_data)
  );

  // Base layer
  chan_bus_t base_bus;

  base_layer #(.TABLE_DIR(TABLE_DIR), .RGB_ON_BUS(1'b0)) base_filter (
    .clk(clk), .rst(base_rst), .h_active(h_active), .v_active(v_active),
    .bus_in(linear_bus), .bus_out(base_bus), .channel_ok(channel_ok),
    .base_valid(base_valid),
    .range_wr(range_wr), .range_addr(range_addr), .range_data(range_data),
    .range_live(range_select), .range_used(range_live),
    .sdram_clk(sdram_clk), .sdram_rst(sdram_rst),
    .writer_req(writer_req), .writer_row(writer_row), .writer_words(writer_words),
    .writer_done(writer_done), .writer_xfer_rd(writer_xfer_rd),
    .writer_xfer_rdata(writer_xfer_rdata),
    .reader_req(reader_req), .reader_row(reader_row), .reader_words(reader_words),
    .reader_done(reader_done), .reader_xfer_wr(reader_xfer_wr), .xfer_wdata(xfer_wdata),
    .xfer_col(xfer_col), .port_error(port_error)
  );


  // Linear RGB beside the base layer
  // The RGB words leave linearize at once and wait here in one block RAM line until
  // tone's gain meets them, instead of in LUT RAM rings in linearize, the base layer
  // and tone.
  chan_bus_t             tone_bus;
  logic [1:0][2:0][14:0] rgb_wait;

  color_delay #(.WIDTH(90), .DEPTH(LINEARIZE_RGB_WAIT + base_pkg::BASE_LATENCY + TONE_RGB_WAIT),
                .BLOCK_RAM(1)) u_rgb_wait (
    .clk(clk), .rst(base_rst), .d(linear_bus.rgb), .q(rgb_wait)
  );

  always_comb begin
    tone_bus = base_bus;
    tone_bus.rgb = rgb_wait;
  end

  // Tone and gamut expansion. The gamut unit takes the roll-off, the transfer and the
  // ceiling from the copy that tone latched at its own frame flag, never from the
  // register, so both units work on one frame's settings.
  raster_t                tone_raster;
  logic [1:0][2:0][14:0]  tone_rgb;
  logic                   frame_hlg;
  logic [14:0]            frame_ceiling;

  // The ceiling already says whether the roll-off is on, so the gamut unit has no use
  // for the bit itself.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                   frame_rolloff;
  /* verilator lint_on UNUSEDSIGNAL */

  tone #(.TABLE_DIR(TABLE_DIR), .RGB_ON_BUS(1'b0)) tone_expansion (
    .clk(clk), .rst(tone_rst), .bus_in(tone_bus), .params(params),
    .contrast_gain(contrast_gain), .local_contrast(local_contrast),
    .knee_default(knee_default), .target_peak(target_peak),
    .rolloff_enable(rolloff_enable), .hlg(hlg), .output_peak(output_peak),
    .rolloff_width(rolloff_width),
    .curve_select(curve_select), .curve_live(curve_live),
    .curve_wr(curve_wr), .curve_addr(curve_addr), .curve_data(curve_data),
    .raster_out(tone_raster), .rgb_out(tone_rgb),
    .frame_rolloff(frame_rolloff), .frame_hlg(frame_hlg), .frame_ceiling(frame_ceiling),
    .rolloff_count(rolloff_count)
  );

  // Only the frame flag reaches the output unit, which makes the other flags from its
  // own raster.
  /* verilator lint_off UNUSEDSIGNAL */
  raster_t      gamut_raster;
  /* verilator lint_on UNUSEDSIGNAL */
  yuv422_pair_t gamut_pixels;

  gamut gamut_expansion (
    .clk(clk), .rst(gamut_rst), .raster_in(tone_raster), .rgb_in(tone_rgb),
    .chroma_gain(chroma_gain), .hlg(frame_hlg), .ceiling(frame_ceiling),
    .raster_out(gamut_raster), .pixels_out(gamut_pixels)
  );

  // Picture registers of the output unit, taken at its own frame flag and acting on
  // the flagged pair itself. They come up black after a reset, when the channel is
  // searching anyway. The black decision is made a clock ahead, from a copy of gamut's
  // frame flag, and registered, because the lock state and these registers reached the
  // output words in one clock across most of the die in the release 1.0 routes.
  logic frame_ahead, force_black_frame, enable_frame, force_black_now, enable_now, black;

  color_delay #(.WIDTH(1), .DEPTH(GAMUT_LATENCY - 1), .RESET(1)) u_frame_ahead (
    .clk(clk), .rst(output_proc_rst), .d(tone_raster.frame), .q(frame_ahead)
  );

  always_ff @(posedge clk or posedge output_proc_rst) begin
    if (output_proc_rst) begin
      force_black_frame <= 1'b1;
      enable_frame <= 1'b0;
    end else if (frame_ahead) begin
      force_black_frame <= force_black;
      enable_frame <= enable;
    end
  end

  assign force_black_now = frame_ahead ? force_black : force_black_frame;
  assign enable_now      = frame_ahead ? enable : enable_frame;

  always_ff @(posedge clk or posedge output_proc_rst)
    if (output_proc_rst) black <= 1'b1;
    else            black <= ~channel_ok | force_black_now | ~enable_now;

  // Output
  video_output video_out (
    .clk(clk), .rst(output_proc_rst), .raster_origin(raster_origin), .raster_frame(raster.frame),
    .frame_in(gamut_raster.frame), .pixels_in(gamut_pixels),
    .black(black),
    .h_total(h_total), .h_active(h_active), .v_total(v_total), .v_active(v_active),
    .v_start(v_start),
    .vout_clk(vout_clk), .vout_rst(vout_rst), .proc_phase(proc_phase),
    .delay_select(delay_select), .word_out(vout_word)
  );

endmodule
