// Linearize converts each BT.709 Y'CbCr pixel to linear RGB and log2 luminance.
// The matrix is a fixed shift-and-add network that yields a 10-bit R'G'B' index, and
// three tables give the BT.1886 inverse as LF15. Luminance is summed on mantissas
// aligned to the pixel's largest exponent, then a fourth table gives its log2.
module linearize
  import itm_pkg::*;
  import color_pkg::*;
#(
  parameter string TABLE_DIR = "rtl/tables"
) (
  input  logic         clk,
  input  logic         rst,
  input  raster_t      raster_in,
  input  yuv444_pair_t pixels_in,
  output chan_bus_t    bus_out
);

  // Matrix coefficients, 4096 x (876/896) x the BT.709 values
  localparam longint K_RV = 6306;
  localparam longint K_GU = 750;
  localparam longint K_GV = 1875;
  localparam longint K_BU = 7431;

  // Luminance weights, summing to 16384
  localparam longint W_R = 3483;
  localparam longint W_G = 11718;
  localparam longint W_B = 1183;

  raster_t raster_out;

  color_delay #(.WIDTH($bits(raster_t)), .DEPTH(LINEARIZE_LATENCY), .RESET(1)) u_raster (
    .clk, .rst, .d(raster_in), .q(raster_out)
  );

  logic [1:0][2:0][14:0] rgb_linear;
  logic [1:0][15:0]      logy;

  for (genvar p = 0; p < 2; p++) begin : g_pixel

    // Offsets
    logic signed [10:0] luma, blue, red;

    always_ff @(posedge clk) begin
      luma <= 11'(signed'({1'b0, pixels_in.y[p]})  - 11'sd64);
      blue <= 11'(signed'({1'b0, pixels_in.cb[p]}) - 11'sd512);
      red  <= 11'(signed'({1'b0, pixels_in.cr[p]}) - 11'sd512);
    end

    // Coefficient products
    logic signed [24:0] product_rv, product_gu, product_gv, product_bu;
    logic signed [24:0] term_y, term_rv, term_gu, term_gv, term_bu;

    const_mult #(.IN_BITS(11), .OUT_BITS(25), .COEF(K_RV)) u_krv (.x(red),  .p(product_rv));
    const_mult #(.IN_BITS(11), .OUT_BITS(25), .COEF(K_GU)) u_kgu (.x(blue), .p(product_gu));
    const_mult #(.IN_BITS(11), .OUT_BITS(25), .COEF(K_GV)) u_kgv (.x(red),  .p(product_gv));
    const_mult #(.IN_BITS(11), .OUT_BITS(25), .COEF(K_BU)) u_kbu (.x(blue), .p(product_bu));

    always_ff @(posedge clk) begin
      term_y  <= (25'(luma) <<< 12) + 25'sd2048;
      term_rv <= product_rv;
      term_gu <= product_gu;
      term_gv <= product_gv;
      term_bu <= product_bu;
    end

    // Matrix sums, rounding included in term_y
    logic signed [24:0] sum_r, sum_g, sum_b;

    always_ff @(posedge clk) begin
      sum_r <= term_y + term_rv;
      sum_g <= term_y - term_gu - term_gv;
      sum_b <= term_y + term_bu;
    end

    // Clamp to the table index
    logic [2:0][9:0] index;

    function automatic logic [9:0] clamp_index(input logic signed [24:0] sum);
      logic signed [12:0] code;
      code = 13'(sum >>> 12);
      if (code < 0)            return 10'd0;
      else if (code > 13'sd1023) return 10'd1023;
      else                     return code[9:0];
    endfunction

    always_ff @(posedge clk) begin
      index[0] <= clamp_index(sum_r);
      index[1] <= clamp_index(sum_g);
      index[2] <= clamp_index(sum_b);
    end
  end

  // BT.1886 inverse, one table per component serving both pixels
  logic [1:0][2:0][14:0] table_linear;

  for (genvar c = 0; c < 3; c++) begin : g_inverse
    color_rom #(.ADDR_BITS(10), .DATA_BITS(15), .FILE({TABLE_DIR, "/bt1886_lf15.hex"})) u_rom (
      .clk,
      .addr_a(g_pixel[0].index[c]),
      .addr_b(g_pixel[1].index[c]),
      .data_a(table_linear[0][c]),
      .data_b(table_linear[1][c])
    );
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 3; c++) rgb_linear[p][c] <= table_linear[p][c];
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
    logic [2:0][15:0] aligned;
    logic [4:0]       exponent_aligned;

    always_ff @(posedge clk) begin
      for (int c = 0; c < 3; c++) begin
        logic [4:0] distance;
        distance = exponent_max - rgb[c][14:10];
        if (rgb[c][14:10] == 5'd0 || distance > 5'd15) aligned[c] <= '0;
        else aligned[c] <= {1'b1, rgb[c][9:0], 5'd0} >> distance;
      end
      exponent_aligned <= exponent_max;
    end

    // Weighted sum
    logic signed [30:0] weighted_r, weighted_g;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [30:0] weighted_b;   // positive below 2**30
    /* verilator lint_on UNUSEDSIGNAL */
    logic [29:0]        part_rg, part_b, weighted;
    logic [4:0]         exponent_weighted, exponent_sum;

    const_mult #(.IN_BITS(17), .OUT_BITS(31), .COEF(W_R)) u_wr (
      .x(signed'({1'b0, aligned[0]})), .p(weighted_r));
    const_mult #(.IN_BITS(17), .OUT_BITS(31), .COEF(W_G)) u_wg (
      .x(signed'({1'b0, aligned[1]})), .p(weighted_g));
    const_mult #(.IN_BITS(17), .OUT_BITS(31), .COEF(W_B)) u_wb (
      .x(signed'({1'b0, aligned[2]})), .p(weighted_b));

    always_ff @(posedge clk) begin
      part_rg <= 30'(weighted_r + weighted_g);
      part_b  <= weighted_b[29:0];
      exponent_weighted <= exponent_aligned;
    end

    always_ff @(posedge clk) begin
      weighted <= part_rg + part_b;
      exponent_sum <= exponent_weighted;
    end

    // Leading one
    logic [29:0] weighted_lead;
    logic [4:0]  lead, exponent_lead;

    always_ff @(posedge clk) begin
      lead <= '0;
      for (int i = 0; i < 30; i++) if (weighted[i]) lead <= 5'(i);
      weighted_lead <= weighted;
      exponent_lead <= exponent_sum;
    end

    // Round to an 11-bit mantissa and form LF15
    logic [14:0] normalized;

    always_ff @(posedge clk) begin
      logic [11:0] shifted;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [11:0] rounded;   // bit 10 is the hidden one
      /* verilator lint_on UNUSEDSIGNAL */
      logic signed [7:0] exponent;
      shifted = 12'((weighted_lead << (5'd29 - lead)) >> 18);
      rounded = 12'(shifted[11:1]) + 12'(shifted[0]);
      exponent = 8'(exponent_lead) + 8'(lead) - 8'sd29;
      if (rounded[11]) begin
        rounded = 12'd1024;
        exponent = exponent + 8'sd1;
      end
      if (weighted_lead == '0 || exponent <= 0) normalized <= '0;
      else normalized <= {exponent[4:0], rounded[9:0]};
    end

    assign luminance[p] = normalized;
  end

  // log2 of the mantissa by table, exponent added after
  logic [1:0][9:0]  table_log;
  logic [1:0][4:0]  exponent_log;

  color_rom #(.ADDR_BITS(10), .DATA_BITS(10), .FILE({TABLE_DIR, "/log2_frac.hex"})) u_log (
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
    for (int p = 0; p < 2; p++)
      logy[p] <= 16'((signed'({11'd0, exponent_log[p]}) - 16'sd25) <<< 10) + 16'(table_log[p][9:0]);
  end

  // Bus out, with the linear RGB delayed to match the luminance path
  logic [1:0][2:0][14:0] rgb_aligned;

  color_delay #(.WIDTH(90), .DEPTH(8)) u_rgb_delay (
    .clk, .rst, .d(rgb_linear), .q(rgb_aligned)
  );

  always_comb begin
    bus_out = '0;
    bus_out.r = raster_out;
    bus_out.rgb = rgb_aligned;
    bus_out.logy = logy;
  end

endmodule
