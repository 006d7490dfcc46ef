// Gamut expansion converts each pixel's BT.709 linear RGB to BT.2020 on mantissas aligned
// to its largest exponent, then pushes the components away from their luminance by the
// chroma gain. The gain is lowered per pixel so no component drops below zero or rises
// above the frame's ceiling from the tone unit, using two reciprocal-table quotients. Each
// component is then PQ or HLG encoded by an interpolated table and the pair leaves as
// BT.2020 4:2:2.
module gamut
  import itm_pkg::*;
  import color_pkg::*;
#(
  parameter TABLE_DIR = "rtl/tables",
  parameter BANK_DIR  = "rtl/color/tables"
) (
  input  logic                  clk,
  input  logic                  rst,
  input  raster_t               raster_in,
  input  logic [1:0][2:0][14:0] rgb_in,
  input  logic [11:0]           chroma_gain,
  input  logic                  hlg,
  input  logic [14:0]           ceiling,
  output raster_t               raster_out,
  output yuv422_pair_t          pixels_out
);

  // Off-diagonal BT.709 to BT.2020 coefficients and BT.2020 luminance weights, Q14
  localparam longint M_RG = 5395, M_RB = 710;
  localparam longint M_GR = 1132, M_GB = 186;
  localparam longint M_BR = 269,  M_BG = 1442;

  // The rows on G - R and B - G only, since B - R is their sum
  localparam longint RED_X  = M_RG + M_RB, RED_Y  = M_RB;
  localparam longint BLUE_X = -M_BR,       BLUE_Y = -(M_BR + M_BG);
  localparam longint L_R  = 4304, L_B  = 972;

  // Y'CbCr rows on Q1.16 signals, the chroma rows by their negative terms
  localparam longint Y_R  = 58912,  Y_G  = 152046,  Y_B  = 13298;
  localparam longint CB_R = -32028, CB_G = -82660;
  localparam longint CR_G = -105464, CR_B = -9224;

  // PQ peak in LF15, the ceiling until the first frame flag
  localparam logic [14:0] PQ_PEAK = 15'h7A28;

  localparam logic [15:0] PEAK_SATURATED = 16'h8000;

  // Output code limits
  function automatic logic [9:0] clamp_code(input logic signed [13:0] code);
    if (code < 14'sd4)         return 10'd4;
    else if (code > 14'sd1019) return 10'd1019;
    else                       return code[9:0];
  endfunction

  color_delay #(.WIDTH($bits(raster_t)), .DEPTH(GAMUT_LATENCY), .RESET(1)) u_raster (
    .clk, .rst, .d(raster_in), .q(raster_out)
  );

  // Frame registers
  logic [11:0] gain;
  logic        hlg_live;
  logic [14:0] ceiling_live;
  logic [4:0]  peak_exponent;
  logic [9:0]  peak_mantissa;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      gain <= 12'h400;
      hlg_live <= 1'b0;
      ceiling_live <= PQ_PEAK;
    end else if (raster_in.frame) begin
      gain <= chroma_gain;
      hlg_live <= hlg;
      ceiling_live <= ceiling;
    end
  end

  assign peak_exponent = ceiling_live[14:10];
  assign peak_mantissa = ceiling_live[9:0];

  // Ceiling aligned to a pixel exponent
  function automatic logic [15:0] aligned_ceiling(input logic [4:0] exponent, input logic [4:0] top,
                                                  input logic [9:0] mantissa);
    logic [17:0] wide;
    if (exponent >= top) return 16'({1'b1, mantissa, 2'd0} >> (exponent - top));
    wide = 18'({1'b1, mantissa, 2'd0}) << (top - exponent);
    return (top - exponent > 5'd3 || wide >= 18'(PEAK_SATURATED)) ? PEAK_SATURATED : wide[15:0];
  endfunction

  // Per-pixel arithmetic up to the encoded signal
  logic [1:0][2:0][16:0] signal;
  logic [1:0][2:0][10:0] transfer_address;
  logic [1:0][2:0][25:0] transfer_word;
  logic [1:0][1:0][9:0]  reciprocal_address;
  logic [1:0][1:0][11:0] reciprocal_data;

  for (genvar p = 0; p < 2; p++) begin : g_pixel

    // Largest exponent
    logic [2:0][14:0] rgb;
    logic [4:0]       exponent_max;

    always_ff @(posedge clk) begin
      logic [4:0] e_max;
      e_max = rgb_in[p][0][14:10];
      if (rgb_in[p][1][14:10] > e_max) e_max = rgb_in[p][1][14:10];
      if (rgb_in[p][2][14:10] > e_max) e_max = rgb_in[p][2][14:10];
      exponent_max <= e_max;
      rgb <= rgb_in[p];
    end

    // Align mantissas
    logic [2:0][12:0] aligned;
    logic [4:0]       exponent_aligned;

    always_ff @(posedge clk) begin
      logic [4:0]  distance;
      for (int c = 0; c < 3; c++) begin
        logic [14:0] component;
        component = rgb[c];
        distance = exponent_max - component[14:10];
        if (component[14:10] == 5'd0 || distance > 5'd12) aligned[c] <= '0;
        else aligned[c] <= {1'b1, component[9:0], 2'd0} >> distance;
      end
      exponent_aligned <= exponent_max;
    end

    // Primaries. Every row sums to 16384, so each is its own component plus rounded
    // products of two component differences, which needs six products instead of nine.
    // The component and the rounding join the products as leaves of one tree.
    logic signed [13:0] green_red, blue_green;
    logic [2:0][12:0]   aligned_rows;
    logic [4:0]         exponent_rows;

    always_ff @(posedge clk) begin
      green_red  <= 14'(aligned[1]) - 14'(aligned[0]);
      blue_green <= 14'(aligned[2]) - 14'(aligned[1]);
      aligned_rows <= aligned;
      exponent_rows <= exponent_aligned;
    end

    logic signed [28:0] row [3];

    const_mult #(.IN_BITS(14), .OUT_BITS(29), .COEF_A(16384), .COEF_B(RED_X), .COEF_C(RED_Y), .BIAS(8192),
                 .LEVELS(PRODUCT_LATENCY)) u_red (
      .clk, .a(signed'({1'b0, aligned_rows[0]})), .b(green_red), .c(blue_green), .p(row[0]));
    const_mult #(.IN_BITS(14), .OUT_BITS(29), .COEF_A(16384), .COEF_B(-M_GR), .COEF_C(M_GB), .BIAS(8192),
                 .LEVELS(PRODUCT_LATENCY)) u_green (
      .clk, .a(signed'({1'b0, aligned_rows[1]})), .b(green_red), .c(blue_green), .p(row[1]));
    const_mult #(.IN_BITS(14), .OUT_BITS(29), .COEF_A(16384), .COEF_B(BLUE_X), .COEF_C(BLUE_Y), .BIAS(8192),
                 .LEVELS(PRODUCT_LATENCY)) u_blue (
      .clk, .a(signed'({1'b0, aligned_rows[2]})), .b(green_red), .c(blue_green), .p(row[2]));

    logic [2:0][12:0] primary;
    logic [4:0]       exponent_primary;
    logic             zero_primary;

    color_delay #(.WIDTH(6), .DEPTH(PRODUCT_LATENCY)) u_rows_wait (
      .clk, .rst, .d({exponent_rows, exponent_rows == 5'd0}), .q({exponent_primary, zero_primary}));

    for (genvar c = 0; c < 3; c++) begin : g_primary
      assign primary[c] = 13'(row[c] >>> 14);
    end

    // BT.2020 luminance in the same form around green
    logic signed [13:0] red_luma, blue_luma;
    logic [2:0][12:0]   primary_extremes;
    logic [4:0]         exponent_extremes;
    logic               zero_extremes;

    always_ff @(posedge clk) begin
      red_luma  <= 14'(primary[0]) - 14'(primary[1]);
      blue_luma <= 14'(primary[2]) - 14'(primary[1]);
      primary_extremes <= primary;
      exponent_extremes <= exponent_primary;
      zero_extremes <= zero_primary;
    end

    logic signed [28:0] luma_sum;

    const_mult #(.IN_BITS(14), .OUT_BITS(29), .COEF_A(16384), .COEF_B(L_R), .COEF_C(L_B), .BIAS(8192),
                 .LEVELS(PRODUCT_LATENCY)) u_luma (
      .clk, .a(signed'({1'b0, primary_extremes[1]})), .b(red_luma), .c(blue_luma), .p(luma_sum));

    logic [2:0][12:0] primary_products;
    logic [4:0]       exponent_luma_products;
    logic             zero_products;

    color_delay #(.WIDTH(39 + 5 + 1), .DEPTH(PRODUCT_LATENCY - 1)) u_luma_wait (
      .clk, .rst,
      .d({primary_extremes, exponent_extremes, zero_extremes}),
      .q({primary_products, exponent_luma_products, zero_products}));

    // We align the ceiling here from the exponent instead of carrying it from the
    // alignment, to save 16 bits over ten stages. It then takes ceiling_live ten clocks
    // later, which only the blanking pairs just ahead of a frame flag can notice.
    logic [12:0]      luminance;
    logic [2:0][12:0] primary_limit;
    logic [12:0]      min_limit, max_limit;
    logic [15:0]      peak_limit;
    logic [4:0]       exponent_limit;
    logic             zero_limit;

    assign luminance = 13'(luma_sum >>> 14);

    // Component extremes
    always_ff @(posedge clk) begin
      logic [12:0] low, high;
      low = primary_products[0];
      high = primary_products[0];
      for (int c = 1; c < 3; c++) begin
        if (primary_products[c] < low) low = primary_products[c];
        if (primary_products[c] > high) high = primary_products[c];
      end
      min_limit <= low;
      max_limit <= high;
      primary_limit <= primary_products;
      peak_limit <= aligned_ceiling(exponent_luma_products, peak_exponent, peak_mantissa);
      exponent_limit <= exponent_luma_products;
      zero_limit <= zero_products;
    end

    // Quotient operands for the two limits. Every T and Yn is below 2**13, so both
    // divisors fit 13 bits.
    logic [14:0] negative_numerator, positive_numerator;
    logic [12:0] negative_divisor, positive_divisor;
    logic        negative_free, positive_free, positive_zero;

    always_ff @(posedge clk) begin
      negative_free <= !(min_limit < luminance);
      negative_numerator <= 15'(luminance);
      negative_divisor <= luminance - min_limit;
      positive_free <= peak_limit >= PEAK_SATURATED || max_limit <= luminance;
      positive_zero <= 16'(peak_limit) <= 16'(luminance);
      positive_numerator <= 15'(peak_limit - 16'(luminance));
      positive_divisor <= max_limit - luminance;
    end

    // Divisor normalized to bit 12, the reciprocal address is the ten bits below it
    logic [1:0][14:0] numerator_address;
    logic [1:0][3:0]  lead_address;
    logic [1:0][9:0]  address;

    always_ff @(posedge clk) begin
      logic [12:0] divisor [2];
      divisor[0] = negative_divisor;
      divisor[1] = positive_divisor;
      for (int l = 0; l < 2; l++) begin
        logic [12:0] value;
        logic [3:0]  zeros;
        value = divisor[l];
        zeros[3] = value[12:5] == '0;
        if (zeros[3]) value = value << 8;
        zeros[2] = value[12:9] == '0;
        if (zeros[2]) value = value << 4;
        zeros[1] = value[12:11] == '0;
        if (zeros[1]) value = value << 2;
        zeros[0] = !value[12];
        if (zeros[0]) value = value << 1;
        address[l] <= value[11:2];
        lead_address[l] <= zeros;
      end
      numerator_address[0] <= negative_numerator;
      numerator_address[1] <= positive_numerator;
    end

    assign reciprocal_address[0][p] = address[0];
    assign reciprocal_address[1][p] = address[1];

    // The numerator takes the same shift as its divisor, so the quotient is always the
    // product over 2**13. A numerator pushed past 15 bits is at least 2**(s+3), whose
    // quotient is above 4095 for any reciprocal.
    logic [1:0][14:0] numerator_read, numerator_table;
    logic [1:0]       over_read, over_table, over_product;

    always_ff @(posedge clk) begin
      for (int l = 0; l < 2; l++) begin
        logic [14:0] value;
        logic [3:0]  zeros;
        logic        over;
        value = numerator_address[l];
        zeros = lead_address[l];
        over = 1'b0;
        if (zeros[3]) begin over = over | (value[14:7] != '0); value = value << 8; end
        if (zeros[2]) begin over = over | (value[14:11] != '0); value = value << 4; end
        if (zeros[1]) begin over = over | (value[14:13] != '0); value = value << 2; end
        if (zeros[0]) begin over = over | value[14];            value = value << 1; end
        numerator_read[l] <= value;
        over_read[l] <= over;
      end
      numerator_table <= numerator_read;
      over_table <= over_read;
    end

    // Quotient products
    logic [1:0][11:0] reciprocal;
    logic [1:0][26:0] quotient_product;

    always_ff @(posedge clk) begin
      reciprocal[0] <= reciprocal_data[0][p];
      reciprocal[1] <= reciprocal_data[1][p];
    end

    always_ff @(posedge clk) begin
      quotient_product[0] <= 27'(numerator_table[0]) * 27'(reciprocal[0]);
      quotient_product[1] <= 27'(numerator_table[1]) * 27'(reciprocal[1]);
      over_product <= over_table;
    end

    // Quotients rounded up and held at 4095
    logic [1:0][11:0] quotient;

    always_ff @(posedge clk) begin
      for (int l = 0; l < 2; l++) begin
        logic [26:0] product;
        logic [11:0] whole;
        logic        sticky;
        product = quotient_product[l];
        whole = product[24:13];
        sticky = product[12:0] != '0;
        if (over_product[l] || product[26:25] != '0 || (sticky && whole == 12'd4095)) quotient[l] <= 12'd4095;
        else quotient[l] <= whole + 12'(sticky);
      end
    end

    // Flags and operands kept beside the quotients
    localparam int QUOTIENT_WAIT = 5;

    logic [2:0][12:0] primary_quotient;
    logic [12:0]      luminance_quotient;
    logic [15:0]      peak_quotient;
    logic [4:0]       exponent_quotient;
    logic             zero_quotient;
    logic             negative_free_quotient, positive_free_quotient, positive_zero_quotient;

    color_delay #(.WIDTH(39 + 13 + 16 + 5 + 1), .DEPTH(QUOTIENT_WAIT + 1), .RING_DEPTH(2)) u_beside (
      .clk, .rst,
      .d({primary_limit, luminance, peak_limit, exponent_limit, zero_limit}),
      .q({primary_quotient, luminance_quotient, peak_quotient, exponent_quotient, zero_quotient})
    );

    color_delay #(.WIDTH(3), .DEPTH(QUOTIENT_WAIT)) u_flags (
      .clk, .rst,
      .d({negative_free, positive_free, positive_zero}),
      .q({negative_free_quotient, positive_free_quotient, positive_zero_quotient})
    );

    // Limited gain
    logic [11:0]      chroma;
    logic [2:0][12:0] primary_gain;
    logic [12:0]      luminance_gain;
    logic [15:0]      peak_gain;
    logic [4:0]       exponent_gain;
    logic             zero_gain;

    always_ff @(posedge clk) begin
      logic [11:0] limited;
      limited = gain;
      if (!negative_free_quotient && quotient[0] < limited) limited = quotient[0];
      if (positive_zero_quotient && !positive_free_quotient) limited = '0;
      else if (!positive_free_quotient && quotient[1] < limited) limited = quotient[1];
      chroma <= limited;
      primary_gain <= primary_quotient;
      luminance_gain <= luminance_quotient;
      peak_gain <= peak_quotient;
      exponent_gain <= exponent_quotient;
      zero_gain <= zero_quotient;
    end

    // Expansion along the line through luminance
    logic signed [2:0][26:0] chroma_product;
    logic [12:0]             luminance_chroma;
    logic [14:0]             component_limit;
    logic [4:0]              exponent_chroma;
    logic                    zero_chroma;

    always_ff @(posedge clk) begin
      for (int c = 0; c < 3; c++) begin
        logic signed [14:0] spread;
        spread = 15'(primary_gain[c]) - 15'(luminance_gain);
        chroma_product[c] <= spread * signed'({1'b0, chroma});
      end
      luminance_chroma <= luminance_gain;
      component_limit <= peak_gain < 16'h7FFF ? peak_gain[14:0] : 15'h7FFF;
      exponent_chroma <= exponent_gain;
      zero_chroma <= zero_gain;
    end

    // The rounding constant sits below the luminance bits, so Yn and the rounding are one add
    logic signed [2:0][17:0] spread_gain;
    logic [14:0]             ceiling_spread;
    logic [4:0]              exponent_spread;
    logic                    zero_spread;

    always_ff @(posedge clk) begin
      for (int c = 0; c < 3; c++)
        spread_gain[c] <= 18'((signed'(chroma_product[c]) + signed'({4'd0, luminance_chroma, 10'd512})) >>> 10);
      ceiling_spread <= component_limit;
      exponent_spread <= exponent_chroma;
      zero_spread <= zero_chroma;
    end

    logic [2:0][14:0] expanded;
    logic [4:0]       exponent_expanded;
    logic             zero_expanded;

    always_ff @(posedge clk) begin
      for (int c = 0; c < 3; c++) begin
        logic signed [17:0] value;
        value = signed'(spread_gain[c]);
        if (value < 0)                       expanded[c] <= '0;
        else if (value > 18'(ceiling_spread)) expanded[c] <= ceiling_spread;
        else                                 expanded[c] <= value[14:0];
      end
      exponent_expanded <= exponent_spread;
      zero_expanded <= zero_spread;
    end

    // Normalize each component
    logic [2:0][13:0] normalized;
    logic [2:0][3:0]  zeros;
    logic [5:0]       exponent_normalized;
    logic             zero_normalized;

    always_ff @(posedge clk) begin
      for (int c = 0; c < 3; c++) begin
        logic [14:0] value;
        logic [3:0]  count;
        value = expanded[c];
        count[3] = value[14:7] == '0;
        if (count[3]) value = value << 8;
        count[2] = value[14:11] == '0;
        if (count[2]) value = value << 4;
        count[1] = value[14:13] == '0;
        if (count[1]) value = value << 2;
        count[0] = !value[14];
        if (count[0]) value = value << 1;
        normalized[c] <= value[14:1];
        zeros[c] <= count;
      end
      exponent_normalized <= 6'(exponent_expanded) + 6'd3;
      zero_normalized <= zero_expanded;
    end

    // Table index from the binade and the bits below the leading one
    logic [2:0][9:0] index;
    logic [2:0][7:0] fraction;
    logic [2:0]      black;

    always_ff @(posedge clk) begin
      for (int c = 0; c < 3; c++) begin
        logic [13:0]       value;
        logic signed [6:0] binade;
        value = normalized[c];
        binade = 7'(exponent_normalized) - 7'(zeros[c]);
        black[c] <= zero_normalized || !value[13] || binade < 0;
        index[c] <= (binade > 7'sd31) ? 10'd1023 : {binade[4:0], value[12:8]};
        fraction[c] <= value[7:0];
      end
    end

    // Each transfer word holds entry i and its rise to entry i + 1
    always_comb begin
      for (int c = 0; c < 3; c++) transfer_address[p][c] = {hlg_live, index[c]};
    end

    logic [2:0][7:0] fraction_read;
    logic [2:0]      black_read;

    always_ff @(posedge clk) begin
      fraction_read <= fraction;
      black_read <= black;
    end

    logic [2:0][16:0] entry;
    logic [2:0][8:0]  rise;
    logic [2:0][7:0]  fraction_entry;
    logic [2:0]       black_entry;

    always_ff @(posedge clk) begin
      for (int c = 0; c < 3; c++) {rise[c], entry[c]} <= transfer_word[p][c];
      fraction_entry <= fraction_read;
      black_entry <= black_read;
    end

    // Interpolation
    logic [2:0][16:0] step_product;
    logic [2:0][16:0] entry_step;
    logic [2:0]       black_step;

    always_ff @(posedge clk) begin
      for (int c = 0; c < 3; c++) step_product[c] <= 17'(rise[c]) * 17'(fraction_entry[c]);
      entry_step <= entry;
      black_step <= black_entry;
    end

    always_ff @(posedge clk) begin
      for (int c = 0; c < 3; c++)
        signal[p][c] <= black_step[c] ? 17'd0 : entry_step[c] + 17'((step_product[c] + 17'd128) >> 8);
    end
  end

  // Reciprocal tables, one per limit, both pixels on its two ports
  for (genvar l = 0; l < 2; l++) begin : g_reciprocal
    color_rom #(.ADDR_BITS(10), .DATA_BITS(12), .DIR(TABLE_DIR), .NAME("recip.hex")) u_rom (
      .clk,
      .addr_a(reciprocal_address[l][0]),
      .addr_b(reciprocal_address[l][1]),
      .data_a(reciprocal_data[l][0]),
      .data_b(reciprocal_data[l][1])
    );
  end

  // Transfer tables, one per component, both pixels on its two ports
  for (genvar c = 0; c < 3; c++) begin : g_transfer
    color_rom #(.ADDR_BITS(11), .DATA_BITS(26), .DIR(BANK_DIR), .NAME("transfer_steps.hex")) u_rom (
      .clk,
      .addr_a(transfer_address[0][c]),
      .addr_b(transfer_address[1][c]),
      .data_a(transfer_word[0][c]),
      .data_b(transfer_word[1][c])
    );
  end

  // Luma per pixel in multipliers. No signal exceeds 65536, so the code stays within 64
  // to 940 and needs no clamp. The offset of 64 codes joins the rounding after the shift.
  logic [1:0][9:0] code_y;

  for (genvar p = 0; p < 2; p++) begin : g_luma
    logic [34:0] product_r, product_g, product_b;

    always_ff @(posedge clk) begin
      product_r <= 35'(signal[p][0]) * 35'(Y_R);
      product_g <= 35'(signal[p][1]) * 35'(Y_G);
      product_b <= 35'(signal[p][2]) * 35'(Y_B);
    end

    logic [34:0] part, last;
    logic [11:0] sum;

    always_ff @(posedge clk) begin
      part <= product_r + product_g;
      last <= product_b;
    end

    always_ff @(posedge clk) sum <= 12'((part + last) >> 23);

    assign code_y[p] = 10'((sum + 12'd129) >> 1);
  end

  // Chroma is formed on the pair sums, since only their total is rounded, and its rows sum
  // to zero, so two differences and four products cover both. A difference takes 19 bits,
  // so the multipliers get it halved and its low bit picks a constant added with the
  // rounding and the offset of 512 codes.
  logic signed [18:0] blue_red, blue_green, red_green, red_blue;

  always_ff @(posedge clk) begin
    logic signed [18:0] red, green, blue;
    red   = 19'(signal[0][0]) + 19'(signal[1][0]);
    green = 19'(signal[0][1]) + 19'(signal[1][1]);
    blue  = 19'(signal[0][2]) + 19'(signal[1][2]);
    blue_red   <= blue - red;
    blue_green <= blue - green;
    red_green  <= red - green;
    red_blue   <= red - blue;
  end

  logic signed [35:0] product_br, product_bg, product_rg, product_rb;
  logic [1:0]         odd_b, odd_r;

  always_ff @(posedge clk) begin
    product_br <= 18'(blue_red >>> 1)   * 18'(-CB_R);
    product_bg <= 18'(blue_green >>> 1) * 18'(-CB_G);
    product_rg <= 18'(red_green >>> 1)  * 18'(-CR_G);
    product_rb <= 18'(red_blue >>> 1)   * 18'(-CR_B);
    odd_b <= {blue_green[0], blue_red[0]};
    odd_r <= {red_blue[0], red_green[0]};
  end

  localparam logic signed [37:0] C_ROUND = 38'sd16777216 + (38'sd512 <<< 25);

  function automatic logic signed [37:0] odd_terms(input logic [1:0] odd, input logic signed [37:0] first,
                                                   input logic signed [37:0] second);
    case (odd)
      2'b00:   return C_ROUND;
      2'b01:   return C_ROUND + first;
      2'b10:   return C_ROUND + second;
      default: return C_ROUND + first + second;
    endcase
  endfunction

  logic signed [37:0] half_b, half_r, sum_b, sum_r;

  assign half_b = 38'(product_br) + 38'(product_bg);
  assign half_r = 38'(product_rg) + 38'(product_rb);

  always_ff @(posedge clk) begin
    sum_b <= (half_b <<< 1) + odd_terms(odd_b, 38'(-CB_R), 38'(-CB_G));
    sum_r <= (half_r <<< 1) + odd_terms(odd_r, 38'(-CR_G), 38'(-CR_B));
  end

  // Codes
  always_ff @(posedge clk) begin
    pixels_out.y <= code_y;
    pixels_out.cb <= clamp_code(14'(sum_b >>> 25));
    pixels_out.cr <= clamp_code(14'(sum_r >>> 25));
  end

endmodule
