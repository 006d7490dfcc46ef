// Tone expansion looks up a boost for each pixel's base level in the live half of a
// double-buffered curve, scales it by a per-frame slope, adds the detail back with the
// local contrast gain, bends the result over below the output peak, and applies the
// difference to the log luminance as one gain on linear RGB. The aimed level, the slope
// and the gamut unit's ceiling are formed in the clocks after the frame flag, while the
// first pairs are still in the front of the pipeline, so every register is taken exactly
// at that flag.
module tone
  import itm_pkg::*;
  import color_pkg::*;
#(
  parameter TABLE_DIR = "rtl/tables",
  // Clear when bus_in.rgb arrives TONE_RGB_WAIT clocks after the rest of the bus, from
  // a block RAM line of the channel, and is used as it comes
  parameter bit RGB_ON_BUS = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  chan_bus_t             bus_in,
  /* verilator lint_off UNUSEDSIGNAL */
  input  curve_param_t          params,          // mean unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]            contrast_gain,
  input  logic                  local_contrast,
  input  logic [15:0]           knee_default,
  input  logic [15:0]           target_peak,
  input  logic                  rolloff_enable,
  input  logic                  hlg,
  input  logic [15:0]           output_peak,
  input  logic [2:0]            rolloff_width,
  input  logic                  curve_select,
  /* verilator lint_off PROCASSINIT */
  output logic                  curve_live = 1'b0,   // configuration value, kept through reset
  /* verilator lint_on PROCASSINIT */
  input  logic                  curve_wr,
  input  logic [9:0]            curve_addr,
  input  logic [15:0]           curve_data,
  output raster_t               raster_out,
  output logic [1:0][2:0][14:0] rgb_out,
  output logic                  frame_rolloff,
  output logic                  frame_hlg,
  output logic [14:0]           frame_ceiling,
  output logic [21:0]           rolloff_count
);

  // Stage at which the pairs wait for the slope, one clock later than the division needs
  localparam int WAIT_STAGE = 17;

  localparam logic [11:0] SLOPE_LIMIT = 12'd3072;

  // Transfer peaks in LOG16
  localparam logic signed [15:0] PQ_PEAK_LOG  = 16'sd5757;
  localparam logic signed [15:0] HLG_PEAK_LOG = 16'sd2356;

  // Clocks after the frame flag at which the frame setup borrows pixel 0's roll-off
  // stages and table ports, or runs the divider
  localparam logic [4:0] CEILING_READ  = 5'd2;
  localparam logic [4:0] CEILING_TAKE  = 5'd3;
  localparam logic [4:0] AIM_ENTER     = 5'd4;
  localparam logic [4:0] AIM_READ      = 5'd5;
  localparam logic [4:0] AIM_ROUND     = 5'd8;
  localparam logic [4:0] AIM_TAKE      = 5'd9;
  localparam logic [4:0] DIVIDE_FIRST  = 5'd10;
  localparam logic [4:0] DIVIDE_LAST   = 5'd15;

  color_delay #(.WIDTH($bits(raster_t)), .DEPTH(TONE_LATENCY), .RESET(1)) u_raster (
    .clk, .rst, .d(bus_in.r), .q(raster_out)
  );

  // Frame registers
  logic signed [15:0] knee, peak, target, ceiling;
  logic signed [16:0] knee_offset;
  logic [9:0]         gain;
  logic [2:0]         width;
  logic               rolloff, transfer_hlg;

  // Live half, kept through a processing reset as the channel registers keep theirs
  always_ff @(posedge clk) if (bus_in.r.frame) curve_live <= curve_select;

  always_ff @(posedge clk) begin
    if (bus_in.r.frame) begin
      logic signed [15:0] transfer_peak;
      transfer_peak = hlg ? HLG_PEAK_LOG : PQ_PEAK_LOG;
      knee   <= params.valid ? signed'(params.knee) : signed'(knee_default);
      knee_offset <= 17'sd8192 - 17'(params.valid ? signed'(params.knee) : signed'(knee_default));
      peak   <= params.valid ? signed'(params.peak) : 16'sd0;
      target <= signed'(target_peak);
      gain   <= local_contrast ? contrast_gain : 10'd256;
      width  <= rolloff_width;
      ceiling <= (signed'(output_peak) < transfer_peak) ? signed'(output_peak) : transfer_peak;
    end
  end

  // A reset clears the enable, so pairs ahead of the next flag pass unchanged
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rolloff <= 1'b0;
      transfer_hlg <= 1'b0;
    end else if (bus_in.r.frame) begin
      rolloff <= rolloff_enable;
      transfer_hlg <= hlg;
    end
  end

  // Setup clock, counting from the flag
  logic [4:0] setup_clock;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                              setup_clock <= '0;
    else if (bus_in.r.frame)              setup_clock <= 5'd1;
    else if (setup_clock == DIVIDE_LAST)  setup_clock <= '0;
    else if (setup_clock != '0)           setup_clock <= setup_clock + 1'b1;
  end

`ifndef SYNTHESIS
  // The setup borrows table ports that active pairs use, so the pairs in the later
  // stages must be blanking. The raster limit on vertical blanking is checked at each
  // frame flag, and a reset counts as a long blank.
  logic [7:0] blank_clocks;

  always @(posedge clk or posedge rst)
    if (rst)                                   blank_clocks <= 8'(VBLANK_CLOCKS);
    else if (bus_in.r.active)                  blank_clocks <= '0;
    else if (blank_clocks < 8'(VBLANK_CLOCKS)) blank_clocks <= blank_clocks + 1'b1;

  always @(posedge clk)
    if (bus_in.r.frame && blank_clocks < 8'(VBLANK_CLOCKS))
      $error("tone: vertical blanking of %0d clocks, below the limit of %0d", blank_clocks, VBLANK_CLOCKS);
`endif

  // Start of the roll-off and the ceiling passed on
  logic signed [15:0] start, gamut_level;
  logic signed [16:0] target_less_peak;
  logic [16:0]        denominator;

  always_ff @(posedge clk) begin
    logic signed [17:0] spread;
    start <= ceiling - (16'sd128 <<< width);
    target_less_peak <= 17'(target) - 17'(peak);
    gamut_level <= rolloff ? ceiling : (transfer_hlg ? HLG_PEAK_LOG : PQ_PEAK_LOG);
    spread = 18'(peak) - 18'(knee);
    denominator <= (spread < 18'sd1024) ? 17'd1024 : 17'(spread);
  end

  logic signed [16:0] target_less_start, start_less_peak;
  logic signed [23:0] start_word;

  // The start and the detail's rounding constant in one word, so that a pixel removes
  // the start with the rounding add
  always_ff @(posedge clk) begin
    start_word <= {-16'(start), 8'd128};
    target_less_start <= 17'(target) - 17'(start);
    start_less_peak <= 17'(start) - 17'(peak);
  end

  // The aimed level goes through pixel 0's roll-off stages as an excess of 4 (T - S),
  // which gives the entry j = y >> 7 and the position t = s / 4, so that the interpolated
  // level is x / 4. The target is held W/16 below the ceiling, at the entry 480.
  logic              aiming;
  logic [13:0]       aim_excess;
  logic [1:0][9:0]   rolloff_address;
  logic [1:0][17:0]  rolloff_read;
  logic [1:0][14:0]  rolled_level;

  always_ff @(posedge clk) begin
    aiming <= rolloff && target_less_start > 0;
    if (target_less_start > (17'sd120 <<< width)) aim_excess <= 14'd480 << width;
    else                                          aim_excess <= 14'(target_less_start[11:0]) << 2;
  end

  // Numerator of the slope, held at zero
  logic [15:0] numerator;

  always_ff @(posedge clk) if (setup_clock == AIM_TAKE) begin
    logic signed [17:0] difference;
    difference = aiming ? 18'(start_less_peak) + 18'(rolled_level[0][14:1]) : 18'(target_less_peak);
    numerator <= (difference < 0) ? 16'd0 : difference[15:0];
  end

  // Slope by radix-4 restoring division over six clocks, each digit from a trial of two
  // denominators and then one. A numerator of three denominators or more would give a
  // quotient at or above the limit, and the first step already sees it.
  logic [17:0] remainder;
  logic [9:0]  quotient;
  logic        slope_held;
  logic [11:0] slope;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slope <= 12'd1024;
      slope_held <= 1'b0;
    end else if (setup_clock >= DIVIDE_FIRST && setup_clock <= DIVIDE_LAST) begin
      logic [17:0]        partial, high;
      logic signed [18:0] twice, once;
      logic [1:0]         digit;
      partial = (setup_clock == DIVIDE_FIRST) ? 18'(numerator) : remainder;
      twice = 19'(partial) - (19'(denominator) << 1);
      digit[1] = !twice[18];
      high = digit[1] ? twice[17:0] : partial;
      once = 19'(high) - 19'(denominator);
      digit[0] = !once[18];
      remainder <= (digit[0] ? once[17:0] : high) << 2;
      quotient <= {quotient[7:0], digit};
      if (setup_clock == DIVIDE_FIRST) begin
        slope_held <= digit == 2'd3;
        if (digit == 2'd3) slope <= SLOPE_LIMIT;
      end else if (setup_clock == DIVIDE_LAST && !slope_held) begin
        slope <= {quotient, digit};
      end
    end
  end

  // Ceiling for the gamut unit in LF15, read through the exp2 table's first port
  logic [1:0][9:0] exp2_address, exp2_read;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_rolloff <= 1'b0;
      frame_hlg <= 1'b0;
      frame_ceiling <= 15'h7A28;
    end else if (setup_clock == CEILING_TAKE) begin
      frame_rolloff <= rolloff;
      frame_hlg <= transfer_hlg;
      frame_ceiling <= {5'(gamut_level[15:10] + 6'sd25), exp2_read[0]};
    end
  end

  // Per-pixel path up to the gain in log2
  logic [1:0][15:0] gain_log;
  logic [1:0]       changed;

  for (genvar p = 0; p < 2; p++) begin : g_pixel

    // Base level and detail
    logic signed [15:0] luma, level;

    always_ff @(posedge clk) begin
      luma  <= signed'(bus_in.logy[p]);
      level <= bus_in.base_ok ? signed'(bus_in.base[p]) : signed'(bus_in.logy[p]);
    end

    logic [9:0]         index;
    logic [3:0]         fraction;
    logic signed [16:0] detail;

    always_ff @(posedge clk) begin
      logic signed [17:0] u;
      u = 18'(level) + 18'(knee_offset);
      if (u < 0) u = '0;
      if (u > 18'sd16368) u = 18'sd16368;
      index <= u[13:4];
      fraction <= u[3:0];
      detail <= 17'(luma) - 17'(level);
    end

    // Curve halves, both holding the default at configuration, each read at idx and idx + 1
    logic [1:0][1:0][15:0] curve_read;

    for (genvar h = 0; h < 2; h++) begin : g_half
      (* no_rw_check *) logic [15:0] memory [CURVE_ENTRIES];
      logic       write_here;
      logic [9:0] address_a, address_b;

      initial $readmemh({TABLE_DIR, "/curve_default.hex"}, memory);

      assign write_here = curve_wr && (curve_live != 1'(h));
      assign address_a = write_here ? curve_addr : index;
      assign address_b = (index == 10'd1023) ? 10'd1023 : index + 10'd1;

      always_ff @(posedge clk) begin
        if (write_here) memory[address_a] <= curve_data;
        else curve_read[h][0] <= memory[address_a];
      end

      always_ff @(posedge clk) curve_read[h][1] <= memory[address_b];
    end

    // Live entries and the interpolation
    logic               live_read;
    logic signed [15:0] entry, entry_next;
    logic [3:0]         fraction_read, fraction_entry;

    always_ff @(posedge clk) begin
      live_read <= curve_live;
      fraction_read <= fraction;
      fraction_entry <= fraction_read;
      entry <= signed'(live_read ? curve_read[1][0] : curve_read[0][0]);
      entry_next <= signed'(live_read ? curve_read[1][1] : curve_read[0][1]);
    end

    // Fraction product, shift-and-add over its four bits
    logic signed [16:0] rise;
    logic signed [15:0] entry_rise;
    logic [3:0]         fraction_rise;

    always_ff @(posedge clk) begin
      rise <= 17'(entry_next) - 17'(entry);
      entry_rise <= entry;
      fraction_rise <= fraction_entry;
    end

    logic signed [20:0] step_low, step_high;
    logic signed [15:0] entry_step;

    always_ff @(posedge clk) begin
      step_low  <= (fraction_rise[0] ? 21'(rise) : 21'sd0) + (fraction_rise[1] ? 21'(rise) <<< 1 : 21'sd0);
      step_high <= (fraction_rise[2] ? 21'(rise) <<< 2 : 21'sd0) + (fraction_rise[3] ? 21'(rise) <<< 3 : 21'sd0);
      entry_step <= entry_rise;
    end

    logic signed [20:0] step;
    logic signed [15:0] entry_sum;

    always_ff @(posedge clk) begin
      step <= step_low + step_high;
      entry_sum <= entry_step;
    end

    logic signed [17:0] curve_value;

    always_ff @(posedge clk) curve_value <= 18'(entry_sum) + 18'((step + 21'sd8) >>> 4);

    // Wait for the slope
    logic signed [17:0] curve_wait;
    logic signed [16:0] detail_wait;
    logic signed [15:0] level_wait, luma_wait;

    color_delay #(.WIDTH(18), .DEPTH(WAIT_STAGE - 8)) u_curve_wait (
      .clk, .rst, .d(curve_value), .q(curve_wait));
    color_delay #(.WIDTH(17), .DEPTH(WAIT_STAGE - 2)) u_detail_wait (
      .clk, .rst, .d(detail), .q(detail_wait));
    color_delay #(.WIDTH(32), .DEPTH(WAIT_STAGE - 1)) u_level_wait (
      .clk, .rst, .d({level, luma}), .q({level_wait, luma_wait}));

    // The slope is copied beside the multipliers. The divider sits with the frame
    // setup, and in the device the route from it to a multiplier took half the period.
    // The copy uses the clock of margin that the pairs wait for the slope.
    logic [11:0] slope_copy;

    always_ff @(posedge clk) slope_copy <= slope;

    // Boost and detail gain
    logic signed [29:0] boost_product;
    logic signed [27:0] detail_product;
    logic signed [15:0] level_product, luma_product;

    always_ff @(posedge clk) begin
      boost_product  <= curve_wait * signed'({1'b0, slope_copy});
      detail_product <= detail_wait * signed'({1'b0, gain});
      level_product  <= level_wait;
      luma_product   <= luma_wait;
    end

    // Each rounding constant sits below the bits of a level, so the boost takes the
    // level and the detail takes the start in its rounding add
    logic signed [20:0] boosted, detail_rounded;
    logic signed [16:0] start_less_luma;

    always_ff @(posedge clk) begin
      logic signed [25:0] level_word;
      level_word = {level_product, 10'd512};
      boosted <= 21'((31'(boost_product) + 31'(level_word)) >>> 10);
      detail_rounded <= 21'((29'(detail_product) + 29'(start_word)) >>> 8);
      start_less_luma <= 17'(start) - 17'(luma_product);
    end

    // Output level less the roll-off start, carried in 21 bits so that no level wraps
    logic signed [20:0] excess;
    logic signed [16:0] start_excess;

    always_ff @(posedge clk) begin
      if (p == 0 && setup_clock == AIM_ENTER) excess <= 21'(aim_excess);
      else                                    excess <= boosted + detail_rounded;
      start_excess <= start_less_luma;
    end

    // Table entry and position in 1/32 of it, or the end of the table
    logic        saturated, aim_read;
    logic [10:0] above;
    logic [8:0]  entry_index;
    logic [5:0]  position;

    assign above = excess[19:9] >> width;
    assign saturated = !excess[20] && above != '0;
    assign entry_index = saturated ? 9'd511 : 9'(excess >> width);
    assign position = saturated ? 6'd32 : 6'(5'(excess[4:0] << (3'd5 - width)));

    // The aimed level reads the upper half
    assign aim_read = p == 0 && setup_clock == AIM_READ;
    assign rolloff_address[p] = {aim_read, entry_index};

    logic               pass_read;
    logic [5:0]         position_read;
    logic signed [20:0] excess_read;
    logic signed [16:0] start_read;

    always_ff @(posedge clk) begin
      pass_read <= !rolloff || excess <= 0;
      position_read <= position;
      excess_read <= excess;
      start_read <= start_excess;
    end

    // Table output registered ahead of the interpolation
    logic [11:0]        level_entry;
    logic [5:0]         level_rise;
    logic               pass_entry;
    logic [5:0]         position_entry;
    logic signed [20:0] excess_entry;
    logic signed [16:0] start_entry;

    always_ff @(posedge clk) begin
      {level_rise, level_entry} <= rolloff_read[p];
      pass_entry <= pass_read;
      position_entry <= position_read;
      excess_entry <= excess_read;
      start_entry <= start_read;
    end

    // Interpolation. The position is at most 32, so its product is two radix-4 digits
    // and a top digit of 0, 1 or 2.
    logic [16:0]        bent;
    logic               pass_bent;
    logic signed [20:0] excess_bent;
    logic signed [16:0] start_bent;

    always_ff @(posedge clk) begin
      logic [7:0] rise_triple, rise_low, rise_middle;
      logic [6:0] rise_high;
      rise_triple = 8'(level_rise) + (8'(level_rise) << 1);
      case (position_entry[1:0])
        2'd0:    rise_low = 8'd0;
        2'd1:    rise_low = 8'(level_rise);
        2'd2:    rise_low = 8'(level_rise) << 1;
        default: rise_low = rise_triple;
      endcase
      case (position_entry[3:2])
        2'd0:    rise_middle = 8'd0;
        2'd1:    rise_middle = 8'(level_rise);
        2'd2:    rise_middle = 8'(level_rise) << 1;
        default: rise_middle = rise_triple;
      endcase
      rise_high = position_entry[5] ? 7'(level_rise) << 1 : (position_entry[4] ? 7'(level_rise) : 7'd0);
      bent <= {level_entry, 5'd0} + 17'(rise_low) + (17'(rise_middle) << 2) + (17'(rise_high) << 4);
      pass_bent <= pass_entry;
      excess_bent <= excess_entry;
      start_bent <= start_entry;
    end

    // Scaled by the width in 1/256, then rounded to 1/1024 for a pixel and to 1/512 for
    // the aimed level
    logic               pass_rolled;
    logic signed [20:0] excess_rolled;
    logic signed [16:0] start_rolled;
    logic [12:0]        rolled;

    always_ff @(posedge clk) begin
      logic [14:0] round;
      round = (p == 0 && setup_clock == AIM_ROUND) ? 15'd1 : 15'd2;
      rolled_level[p] <= 15'((22'(bent) << width) >> 8) + round;
      pass_rolled <= pass_bent;
      excess_rolled <= excess_bent;
      start_rolled <= start_bent;
    end

    assign rolled = rolled_level[p][14:2];

    always_ff @(posedge clk) begin
      logic signed [20:0] difference;
      difference = (pass_rolled ? excess_rolled : 21'(rolled)) + 21'(start_rolled);
      if (difference < -21'sd32768)     gain_log[p] <= 16'h8000;
      else if (difference > 21'sd32767) gain_log[p] <= 16'h7FFF;
      else                              gain_log[p] <= difference[15:0];
      changed[p] <= !pass_rolled && excess_rolled != 21'(rolled);
    end
  end

  // Roll-off table, one port a pixel. The frame setup takes the first port in the
  // clocks after the flag, when only blanking pairs are at the pixel read.
  color_rom #(.ADDR_BITS(10), .DATA_BITS(18), .DIR(TABLE_DIR), .NAME("rolloff.hex")) u_rolloff (
    .clk,
    .addr_a(rolloff_address[0]),
    .addr_b(rolloff_address[1]),
    .data_a(rolloff_read[0]),
    .data_b(rolloff_read[1])
  );

  // Pixels whose level the roll-off changed, counted with the output flags
  logic [1:0]  changed_out;
  logic [21:0] count;

  color_delay #(.WIDTH(2), .DEPTH(TONE_LATENCY - WAIT_STAGE - 8)) u_changed (
    .clk, .rst, .d(changed), .q(changed_out));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count <= '0;
      rolloff_count <= '0;
    end else begin
      logic [1:0] added;
      added = raster_out.active ? 2'(changed_out[0]) + 2'(changed_out[1]) : 2'd0;
      if (raster_out.frame) begin
        rolloff_count <= count;
        count <= 22'(added);
      end else begin
        count <= count + 22'(added);
      end
    end
  end

  // exp2 of the gain fraction, the first port lent to the ceiling in the setup
  assign exp2_address[0] = (setup_clock == CEILING_READ) ? gamut_level[9:0] : gain_log[0][9:0];
  assign exp2_address[1] = gain_log[1][9:0];

  logic [1:0][9:0] exp2_fraction;
  logic [1:0][5:0] gain_integer, gain_integer_read;

  color_rom #(.ADDR_BITS(10), .DATA_BITS(10), .DIR(TABLE_DIR), .NAME("exp2_frac.hex")) u_exp2 (
    .clk,
    .addr_a(exp2_address[0]),
    .addr_b(exp2_address[1]),
    .data_a(exp2_read[0]),
    .data_b(exp2_read[1])
  );

  always_ff @(posedge clk) begin
    gain_integer_read[0] <= gain_log[0][15:10];
    gain_integer_read[1] <= gain_log[1][15:10];
  end

  // Table output registered ahead of the multipliers
  always_ff @(posedge clk) begin
    exp2_fraction <= exp2_read;
    gain_integer <= gain_integer_read;
  end

  // Linear RGB brought level with the gain, in two rings because one ring holds 17 clocks
  logic [1:0][2:0][14:0] rgb_wait;

  if (TONE_RGB_WAIT != WAIT_STAGE + 10) begin : g_wait_mismatch
    $error("tone: TONE_RGB_WAIT must be WAIT_STAGE + 10");
  end

  if (RGB_ON_BUS) begin : g_rgb_rings
    logic [1:0][2:0][14:0] rgb_middle;

    color_delay #(.WIDTH(90), .DEPTH(TONE_RGB_WAIT / 2)) u_rgb_front (
      .clk, .rst, .d(bus_in.rgb), .q(rgb_middle));
    color_delay #(.WIDTH(90), .DEPTH(TONE_RGB_WAIT - TONE_RGB_WAIT / 2)) u_rgb_back (
      .clk, .rst, .d(rgb_middle), .q(rgb_wait));
  end else begin : g_rgb_given
    assign rgb_wait = bus_in.rgb;
  end

  // Mantissa products, then normalize, round and saturate
  for (genvar p = 0; p < 2; p++) begin : g_gain
    for (genvar c = 0; c < 3; c++) begin : g_component
      /* verilator lint_off UNUSEDSIGNAL */
      logic [21:0] mantissa_product;   // low bits fall below the rounding
      /* verilator lint_on UNUSEDSIGNAL */
      logic signed [7:0] exponent_sum;
      logic              zero_in;

      always_ff @(posedge clk) begin
        mantissa_product <= 22'({1'b1, rgb_wait[p][c][9:0]}) * 22'({1'b1, exp2_fraction[p]});
        exponent_sum <= 8'(rgb_wait[p][c][14:10]) + 8'(signed'(gain_integer[p]));
        zero_in <= rgb_wait[p][c][14:10] == 5'd0;
      end

      // A mantissa that rounds up to 2048 keeps its low ten bits at zero, which are
      // those of 1024, so only the exponent sees the carry.
      always_ff @(posedge clk) begin
        logic [11:0]       top;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [11:0]       mantissa;   // bit 10 is the hidden one
        /* verilator lint_on UNUSEDSIGNAL */
        logic signed [7:0] exponent;
        top = mantissa_product[21] ? mantissa_product[21:10] : mantissa_product[20:9];
        mantissa = 12'(top[11:1]) + 12'(top[0]);
        exponent = exponent_sum + 8'(mantissa_product[21]) + 8'(mantissa[11]);
        if (zero_in || exponent <= 0)  rgb_out[p][c] <= '0;
        else if (exponent >= 8'sd32)   rgb_out[p][c] <= 15'h7FFF;
        else                           rgb_out[p][c] <= {exponent[4:0], mantissa[9:0]};
      end
    end
  end

endmodule
