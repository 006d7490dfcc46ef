// Linearize converts each BT.709 Y'CbCr pixel to linear RGB and log2 luminance.
// A fixed shift-and-add matrix gives each R'G'B' component as a table position with a
// 3-bit fraction, and the BT.1886 inverse is interpolated between the two neighbouring
// LF15 entries. Luminance is summed on mantissas aligned to the pixel's largest
// exponent, then a table gives its log2.
module linearize
  import itm_pkg::*;
  import color_pkg::*;
#(
  parameter TABLE_DIR = "rtl/tables",
  parameter BANK_DIR  = "rtl/color/tables",
  // Clear to send the linear RGB out LINEARIZE_RGB_WAIT clocks ahead of the rest of
  // the bus, for a channel that delays it in a block RAM of its own
  parameter bit RGB_ON_BUS = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  raster_t      raster_in,
  input  yuv444_pair_t pixels_in,
  output chan_bus_t    bus_out
);

  // Red and blue luminance weights, green taking the rest of 16384
  localparam longint W_R = 3483;
  localparam longint W_B = 1183;

  raster_t raster_out;

  color_delay #(.WIDTH($bits(raster_t)), .DEPTH(LINEARIZE_LATENCY), .RESET(1)) u_raster (
    .clk, .rst, .d(raster_in), .q(raster_out)
  );

  logic [1:0][2:0][14:0] rgb_linear;
  logic [1:0][15:0]      logy;

  // Two clocks of wait that keep LINEARIZE_LATENCY, placed where the pairs are narrowest
  yuv444_pair_t pixels;

  color_delay #(.WIDTH($bits(yuv444_pair_t)), .DEPTH(2)) u_pixels_wait (
    .clk, .rst, .d(pixels_in), .q(pixels));

  // Chroma products by table, Cr and Cb of both pixels on the two ports
  logic [1:0][34:0] red_word;
  logic [1:0][33:0] blue_word;

  color_rom #(.ADDR_BITS(10), .DATA_BITS(35), .DIR(BANK_DIR), .NAME("chroma_red.hex")) u_red_products (
    .clk,
    .addr_a(pixels.cr[0]),
    .addr_b(pixels.cr[1]),
    .data_a(red_word[0]),
    .data_b(red_word[1])
  );

  color_rom #(.ADDR_BITS(10), .DATA_BITS(34), .DIR(BANK_DIR), .NAME("chroma_blue.hex")) u_blue_products (
    .clk,
    .addr_a(pixels.cb[0]),
    .addr_b(pixels.cb[1]),
    .data_a(blue_word[0]),
    .data_b(blue_word[1])
  );

  // BT.1886 inverse, one table per component, both pixels on its two ports
  logic [1:0][2:0][9:0]  inverse_index;
  logic [1:0][2:0][34:0] inverse_word;

  for (genvar c = 0; c < 3; c++) begin : g_inverse
    color_rom #(.ADDR_BITS(10), .DATA_BITS(35), .DIR(BANK_DIR), .NAME("bt1886_steps.hex")) u_rom (
      .clk,
      .addr_a(inverse_index[0][c]),
      .addr_b(inverse_index[1][c]),
      .data_a(inverse_word[0][c]),
      .data_b(inverse_word[1][c])
    );
  end

  for (genvar p = 0; p < 2; p++) begin : g_pixel

    // Luma offset and the table words
    logic signed [10:0] luma;
    logic signed [13:0] red_term, blue_term;
    logic signed [20:0] green_red;
    logic signed [19:0] green_blue;

    always_ff @(posedge clk) begin
      luma <= 11'(signed'({1'b0, pixels.y[p]}) - 11'sd64);
    end

    always_ff @(posedge clk) begin
      {green_red, red_term} <= red_word[p];
      {green_blue, blue_term} <= blue_word[p];
    end

    logic signed [10:0] luma_table;

    always_ff @(posedge clk) luma_table <= luma;

    // Matrix sums in table positions, the green rounding being in its Cr term
    logic signed [15:0] sum_r, sum_b, red_wait, blue_wait;
    logic signed [21:0] green_chroma;
    logic signed [10:0] luma_chroma;
    logic signed [15:0] sum_g;

    always_ff @(posedge clk) begin
      red_wait <= 16'(luma_table) * 16'sd8 + 16'(red_term);
      blue_wait <= 16'(luma_table) * 16'sd8 + 16'(blue_term);
      green_chroma <= 22'(green_red) + 22'(green_blue);
      luma_chroma <= luma_table;
    end

    always_ff @(posedge clk) begin
      logic signed [23:0] green;
      green = 24'(green_chroma) + (24'(luma_chroma) <<< 12);
      sum_g <= 16'(green >>> 9);
      sum_r <= red_wait;
      sum_b <= blue_wait;
    end

    // Table position, index in the upper ten bits and a 3-bit fraction
    logic [2:0][2:0] fraction;

    always_ff @(posedge clk) begin
      logic signed [15:0] sums [3];
      sums[0] = sum_r;
      sums[1] = sum_g;
      sums[2] = sum_b;
      for (int c = 0; c < 3; c++) begin
        logic signed [15:0] position;
        position = sums[c];
        if (position < 0)         position = '0;
        if (position > 16'sd8184) position = 16'sd8184;
        inverse_index[p][c] <= position[12:3];
        fraction[c] <= position[2:0];
      end
    end

    // Table words, the lower neighbour already aligned to the upper one
    logic [2:0][14:0] low_table, step_table;
    logic [2:0][4:0]  exponent_table;
    logic [2:0][2:0]  fraction_read, fraction_table;

    always_ff @(posedge clk) begin
      fraction_read <= fraction;
      fraction_table <= fraction_read;
      for (int c = 0; c < 3; c++) {exponent_table[c], low_table[c], step_table[c]} <= inverse_word[p][c];
    end

    // Mix the neighbours as low * 8 + step * f, by shift and add over f
    logic [2:0][17:0] part_low, part_high;
    logic [2:0][17:0] low_part;
    logic [2:0][4:0]  exponent_part;

    always_ff @(posedge clk) begin
      for (int c = 0; c < 3; c++) begin
        logic [2:0]  weight;
        logic [17:0] step;
        weight = fraction_table[c];
        step = 18'(step_table[c]);
        part_low[c] <= (weight[0] ? step : 18'd0) + (weight[1] ? step << 1 : 18'd0);
        part_high[c] <= weight[2] ? step << 2 : 18'd0;
        low_part[c] <= {low_table[c], 3'd0};
      end
      exponent_part <= exponent_table;
    end

    logic [2:0][17:0] steps;
    logic [2:0][17:0] low_steps;
    logic [2:0][4:0]  exponent_steps;

    always_ff @(posedge clk) begin
      for (int c = 0; c < 3; c++) steps[c] <= part_low[c] + part_high[c];
      low_steps <= low_part;
      exponent_steps <= exponent_part;
    end

    logic [2:0][17:0] mixed;
    logic [2:0][4:0]  exponent_mixed;

    always_ff @(posedge clk) begin
      for (int c = 0; c < 3; c++) mixed[c] <= 18'(low_steps[c]) + steps[c];
      exponent_mixed <= exponent_steps;
    end

    // Leading one and the top twelve bits from it down. A nonzero mix lies in
    // [2**14, 2**18) with those neighbours, so only bits 17 to 14 are searched.
    logic [2:0][11:0]       shifted;
    logic signed [2:0][7:0] exponent_shifted;
    logic [2:0]             empty;

    always_ff @(posedge clk) begin
      for (int c = 0; c < 3; c++) begin
        logic [17:0] value;
        logic [1:0]  lead;
        value = mixed[c];
        lead = '0;
        for (int i = 0; i < 4; i++) if (value[14 + i]) lead = 2'(i);
        shifted[c] <= 12'(value >> (5'd3 + 5'(lead)));
        exponent_shifted[c] <= 8'(exponent_mixed[c]) + 8'(lead) - 8'sd3;
        empty[c] <= exponent_mixed[c] == 5'd0 || value == '0;
      end
    end

    // Round to LF15
    always_ff @(posedge clk) begin
      for (int c = 0; c < 3; c++) begin
        logic [11:0] top;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [11:0] rounded;   // bit 10 is the hidden one
        /* verilator lint_on UNUSEDSIGNAL */
        logic signed [7:0] exponent;
        top = shifted[c];
        rounded = 12'(top[11:1]) + 12'(top[0]);
        exponent = signed'(exponent_shifted[c]);
        if (rounded[11]) begin
          rounded = 12'd1024;
          exponent = exponent + 8'sd1;
        end
        if (empty[c] || exponent <= 0) rgb_linear[p][c] <= '0;
        else rgb_linear[p][c] <= {exponent[4:0], rounded[9:0]};
      end
    end
  end

  // Luminance and its log2
  logic [1:0][14:0] luminance;

  for (genvar p = 0; p < 2; p++) begin : g_luminance

    // Largest exponent
    logic [2:0][14:0] rgb;
    logic [4:0]       exponent_max;

    always_ff @(posedge clk) begin
      logic [4:0] e_max;
      e_max = rgb_linear[p][0][14:10];
      if (rgb_linear[p][1][14:10] > e_max) e_max = rgb_linear[p][1][14:10];
      if (rgb_linear[p][2][14:10] > e_max) e_max = rgb_linear[p][2][14:10];
      exponent_max <= e_max;
      rgb <= rgb_linear[p];
    end

    // Align mantissas
    logic [2:0][12:0] aligned;
    logic [4:0]       exponent_aligned;

    always_ff @(posedge clk) begin
      for (int c = 0; c < 3; c++) begin
        logic [14:0] component;
        logic [4:0]  distance;
        component = rgb[c];
        distance = exponent_max - component[14:10];
        if (component[14:10] == 5'd0 || distance > 5'd12) aligned[c] <= '0;
        else aligned[c] <= {1'b1, component[9:0], 2'd0} >> distance;
      end
      exponent_aligned <= exponent_max;
    end

    // Weighted sum. The weights sum to 16384, so green enters as a shift and the other
    // two as products of their difference to green.
    logic signed [13:0] red_green, blue_green, green;
    logic [4:0]         exponent_difference;

    always_ff @(posedge clk) begin
      red_green  <= 14'(aligned[0]) - 14'(aligned[1]);
      blue_green <= 14'(aligned[2]) - 14'(aligned[1]);
      green <= signed'({1'b0, aligned[1]});
      exponent_difference <= exponent_aligned;
    end

    logic signed [26:0] weighted_sum;
    logic [26:0]        weighted;
    logic [4:0]         exponent_sum;

    const_mult #(.IN_BITS(14), .OUT_BITS(27), .COEF_A(16384), .COEF_B(W_R), .COEF_C(W_B),
                 .LEVELS(PRODUCT_LATENCY)) u_weights (
      .clk, .a(green), .b(red_green), .c(blue_green), .p(weighted_sum));

    color_delay #(.WIDTH(5), .DEPTH(PRODUCT_LATENCY)) u_exponent_wait (
      .clk, .rst, .d(exponent_difference), .q(exponent_sum));

    assign weighted = weighted_sum;

    // Leading one and the top twelve bits from it down, then round to LF15. The largest
    // component is at least 2**12 after alignment and the smallest weight exceeds 2**10,
    // so a nonzero sum lies in [2**22, 2**27).
    logic [11:0]       shifted;
    logic signed [7:0] exponent_shifted;
    logic              empty;

    always_ff @(posedge clk) begin
      logic [2:0] lead;
      lead = '0;
      for (int i = 0; i < 5; i++) if (weighted[22 + i]) lead = 3'(i);
      shifted <= 12'(weighted >> (5'd11 + 5'(lead)));
      exponent_shifted <= 8'(exponent_sum) + 8'(lead) - 8'sd4;
      empty <= weighted == '0;
    end

    logic [14:0] normalized;

    always_ff @(posedge clk) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [11:0] rounded;   // bit 10 is the hidden one
      /* verilator lint_on UNUSEDSIGNAL */
      logic signed [7:0] exponent;
      rounded = 12'(shifted[11:1]) + 12'(shifted[0]);
      exponent = exponent_shifted;
      if (rounded[11]) begin
        rounded = 12'd1024;
        exponent = exponent + 8'sd1;
      end
      if (empty || exponent <= 0) normalized <= '0;
      else normalized <= {exponent[4:0], rounded[9:0]};
    end

    assign luminance[p] = normalized;
  end

  // log2 of the mantissa by table, exponent added after
  logic [1:0][9:0]  table_log;
  logic [1:0][4:0]  exponent_log;

  color_rom #(.ADDR_BITS(10), .DATA_BITS(10), .DIR(TABLE_DIR), .NAME("log2_frac.hex")) u_log (
    .clk,
    .addr_a(luminance[0][9:0]),
    .addr_b(luminance[1][9:0]),
    .data_a(table_log[0]),
    .data_b(table_log[1])
  );

  always_ff @(posedge clk) begin
    exponent_log[0] <= luminance[0][14:10];
    exponent_log[1] <= luminance[1][14:10];
  end

  always_ff @(posedge clk) begin
    logy[0] <= 16'((signed'({11'd0, exponent_log[0]}) - 16'sd25) <<< 10) + 16'(table_log[0]);
    logy[1] <= 16'((signed'({11'd0, exponent_log[1]}) - 16'sd25) <<< 10) + 16'(table_log[1]);
  end

  // Bus out, with the linear RGB delayed to match the luminance path
  logic [1:0][2:0][14:0] rgb_aligned;

  if (RGB_ON_BUS) begin : g_rgb_ring
    color_delay #(.WIDTH(90), .DEPTH(LINEARIZE_RGB_WAIT)) u_rgb_delay (
      .clk, .rst, .d(rgb_linear), .q(rgb_aligned)
    );
  end else begin : g_rgb_early
    assign rgb_aligned = rgb_linear;
  end

  always_comb begin
    bus_out = '0;
    bus_out.r = raster_out;
    bus_out.rgb = rgb_aligned;
    bus_out.logy = logy;
  end

endmodule
