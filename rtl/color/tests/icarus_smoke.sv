// Four-state smoke run of the colour chain in Icarus: known grey levels and no unknown flags
module icarus_smoke;
  import itm_pkg::*;
  import color_pkg::*;

  parameter TABLE_DIR = "rtl/tables";
  parameter BANK_DIR  = "rtl/color/tables";

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  raster_t      raster;
  yuv444_pair_t pixels;
  chan_bus_t    bus;
  raster_t      tone_raster, gamut_raster;
  logic [1:0][2:0][14:0] tone_rgb;
  yuv422_pair_t out_pixels;
  curve_param_t params;
  logic         curve_live;
  logic         frame_rolloff, frame_hlg;
  logic [14:0]  frame_ceiling;
  logic [21:0]  rolloff_count;
  int           failures = 0;

  always #5 clk = ~clk;

  linearize #(.TABLE_DIR(TABLE_DIR), .BANK_DIR(BANK_DIR)) u_linearize (
    .clk, .rst, .raster_in(raster), .pixels_in(pixels), .bus_out(bus));

  stats u_stats (
    .clk, .rst, .raster_in(bus.r), .logy_in(bus.logy), .channel_ok(1'b1), .knee_min(16'hF400),
    .knee_max(16'h0000), .hl_fraction(16'd1311), .params(params), .hist_addr(6'd0), .hist_data());

  tone #(.TABLE_DIR(TABLE_DIR)) u_tone (
    .clk, .rst, .bus_in(bus), .params(params), .contrast_gain(10'h100), .local_contrast(1'b1),
    .knee_default(16'hFC00), .target_peak(16'h0933), .rolloff_enable(1'b1), .hlg(1'b0),
    .output_peak(16'h167D), .rolloff_width(3'd3), .curve_select(1'b0), .curve_live,
    .curve_wr(1'b0), .curve_addr(10'd0), .curve_data(16'd0), .raster_out(tone_raster),
    .rgb_out(tone_rgb), .frame_rolloff, .frame_hlg, .frame_ceiling, .rolloff_count);

  gamut #(.TABLE_DIR(TABLE_DIR), .BANK_DIR(BANK_DIR)) u_gamut (
    .clk, .rst, .raster_in(tone_raster), .rgb_in(tone_rgb), .chroma_gain(12'h500), .hlg(frame_hlg),
    .ceiling(frame_ceiling), .raster_out(gamut_raster), .pixels_out(out_pixels));

  // Flags are known from the first clock after reset
  always @(posedge clk) begin
    if (!rst && ($isunknown(bus.r) || $isunknown(tone_raster) || $isunknown(gamut_raster) ||
                 $isunknown(params.valid) || $isunknown(curve_live) || $isunknown(frame_rolloff) ||
                 $isunknown(frame_hlg) || $isunknown(frame_ceiling) || $isunknown(rolloff_count))) begin
      $display("unknown control output at %0t", $time);
      failures++;
    end
  end

  task automatic check_grey(input logic [9:0] luma, input logic [14:0] linear, input logic [15:0] log_luma);
    raster = '0;
    raster.active = 1'b1;
    pixels.y = {luma, luma};
    pixels.cb = {10'd512, 10'd512};
    pixels.cr = {10'd512, 10'd512};
    @(posedge clk);
    #1;
    raster = '0;
    repeat (LINEARIZE_LATENCY - 1) @(posedge clk);
    #1;
    if (bus.rgb[0][1] !== linear || bus.logy[0] !== log_luma) begin
      $display("grey %0d: rgb %h logy %h, expected %h %h", luma, bus.rgb[0][1], bus.logy[0], linear, log_luma);
      failures++;
    end
  endtask

  initial begin
    raster = '0;
    pixels = '0;
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;
    check_grey(10'd940, 15'h6400, 16'h0000);
    check_grey(10'd64, 15'h0000, 16'h9C00);
    check_grey(10'd1019, 15'h6400, 16'h0000);

    // One frame flag runs the tone setup, which passes the PQ peak with the roll-off on
    raster = '0;
    raster.frame = 1'b1;
    raster.line = 1'b1;
    raster.active = 1'b1;
    @(posedge clk);
    #1;
    raster = '0;
    repeat (LINEARIZE_LATENCY + TONE_LATENCY) @(posedge clk);
    #1;
    if (frame_ceiling !== 15'h7A28 || frame_rolloff !== 1'b1 || frame_hlg !== 1'b0) begin
      $display("frame settings: ceiling %h roll-off %b transfer %b", frame_ceiling, frame_rolloff, frame_hlg);
      failures++;
    end
    repeat (GAMUT_LATENCY + TONE_LATENCY) @(posedge clk);
    if (failures == 0) $display("icarus smoke: pass");
    else $display("icarus smoke: %0d failures", failures);
    $finish(failures != 0);
  end

endmodule
