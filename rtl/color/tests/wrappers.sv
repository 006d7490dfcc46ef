// Flat-port wrappers of the colour units for the Verilator unit testbenches
module linearize_wrap
  import itm_pkg::*;
  import color_pkg::*;
#(
  parameter TABLE_DIR = "rtl/tables",
  parameter BANK_DIR  = "rtl/color/tables"
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [4:0]  raster_in,
  input  logic [59:0] pixels_in,
  output logic [4:0]  raster_out,
  output logic [44:0] rgb0,
  output logic [44:0] rgb1,
  output logic [31:0] logy,
  output logic [32:0] base,
  output logic [7:0]  latency
);

  assign latency = 8'(LINEARIZE_LATENCY);

  chan_bus_t bus;

  linearize #(.TABLE_DIR(TABLE_DIR), .BANK_DIR(BANK_DIR)) u_dut (
    .clk, .rst, .raster_in(raster_t'(raster_in)), .pixels_in(yuv444_pair_t'(pixels_in)), .bus_out(bus)
  );

  assign raster_out = bus.r;
  assign rgb0 = bus.rgb[0];
  assign rgb1 = bus.rgb[1];
  assign logy = bus.logy;
  assign base = {bus.base, bus.base_ok};

endmodule

module stats_wrap
  import itm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [4:0]  raster_in,
  input  logic [31:0] logy_in,
  input  logic        channel_ok,
  input  logic [15:0] knee_min,
  input  logic [15:0] knee_max,
  input  logic [15:0] hl_fraction,
  output logic [48:0] params,
  input  logic [5:0]  hist_addr,
  output logic [31:0] hist_data
);

  curve_param_t parameters;

  stats u_dut (
    .clk, .rst, .raster_in(raster_t'(raster_in)), .logy_in, .channel_ok, .knee_min, .knee_max,
    .hl_fraction, .params(parameters), .hist_addr, .hist_data
  );

  assign params = parameters;

endmodule

module tone_wrap
  import itm_pkg::*;
  import color_pkg::*;
#(
  parameter TABLE_DIR = "rtl/tables"
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [4:0]  raster_in,
  input  logic [44:0] rgb0_in,
  input  logic [44:0] rgb1_in,
  input  logic [31:0] logy_in,
  input  logic [31:0] base_in,
  input  logic        base_ok,
  input  logic [48:0] params,
  input  logic [9:0]  contrast_gain,
  input  logic        local_contrast,
  input  logic [15:0] knee_default,
  input  logic [15:0] target_peak,
  input  logic        rolloff_enable,
  input  logic        transfer_hlg,
  input  logic [15:0] output_peak,
  input  logic [2:0]  rolloff_width,
  input  logic        curve_select,
  output logic        curve_live,
  input  logic        curve_wr,
  input  logic [9:0]  curve_addr,
  input  logic [15:0] curve_data,
  output logic [4:0]  raster_out,
  output logic [44:0] rgb0,
  output logic [44:0] rgb1,
  output logic        frame_rolloff,
  output logic        frame_hlg,
  output logic [14:0] frame_ceiling,
  output logic [21:0] rolloff_count,
  output logic [7:0]  latency
);

  assign latency = 8'(TONE_LATENCY);

  chan_bus_t             bus;
  logic [1:0][2:0][14:0] rgb;
  raster_t               raster;

  always_comb begin
    bus.r = raster_t'(raster_in);
    bus.rgb = {rgb1_in, rgb0_in};
    bus.logy = logy_in;
    bus.base = base_in;
    bus.base_ok = base_ok;
  end

  tone #(.TABLE_DIR(TABLE_DIR)) u_dut (
    .clk, .rst, .bus_in(bus), .params(curve_param_t'(params)), .contrast_gain, .local_contrast,
    .knee_default, .target_peak, .rolloff_enable, .hlg(transfer_hlg), .output_peak, .rolloff_width,
    .curve_select, .curve_live, .curve_wr, .curve_addr, .curve_data, .raster_out(raster), .rgb_out(rgb),
    .frame_rolloff, .frame_hlg, .frame_ceiling, .rolloff_count
  );

  assign raster_out = raster;
  assign rgb0 = rgb[0];
  assign rgb1 = rgb[1];

endmodule

module gamut_wrap
  import itm_pkg::*;
  import color_pkg::*;
#(
  parameter TABLE_DIR = "rtl/tables",
  parameter BANK_DIR  = "rtl/color/tables"
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [4:0]  raster_in,
  input  logic [44:0] rgb0_in,
  input  logic [44:0] rgb1_in,
  input  logic [11:0] chroma_gain,
  input  logic        transfer_hlg,
  input  logic [14:0] ceiling,
  output logic [4:0]  raster_out,
  output logic [39:0] pixels_out,
  output logic [50:0] encoded0,
  output logic [50:0] encoded1,
  output logic [7:0]  latency
);

  assign latency = 8'(GAMUT_LATENCY);

  raster_t      raster;
  yuv422_pair_t pixels;

  gamut #(.TABLE_DIR(TABLE_DIR), .BANK_DIR(BANK_DIR)) u_dut (
    .clk, .rst, .raster_in(raster_t'(raster_in)), .rgb_in({rgb1_in, rgb0_in}), .chroma_gain,
    .hlg(transfer_hlg), .ceiling, .raster_out(raster), .pixels_out(pixels)
  );

  assign raster_out = raster;
  assign pixels_out = pixels;

  // Encoded R'G'B' of each pixel, brought level with its Y'CbCr codes
  logic [3:0][1:0][2:0][16:0] encoded;

  always_ff @(posedge clk) encoded <= {encoded[2:0], u_dut.signal};

  assign encoded0 = encoded[3][0];
  assign encoded1 = encoded[3][1];

endmodule

module const_mult_wrap
  import color_pkg::*;
#(
  parameter int COEF = 1
) (
  input  logic        clk,
  input  logic [16:0] x,
  output logic [36:0] p,
  output logic [31:0] coefficient,
  output logic [7:0]  latency
);

  const_mult #(.IN_BITS(17), .OUT_BITS(37), .COEF_A(longint'(COEF)), .LEVELS(PRODUCT_LATENCY)) u_dut (
    .clk, .a(signed'(x)), .b('0), .c('0), .p
  );

  assign coefficient = COEF;
  assign latency = 8'(PRODUCT_LATENCY);

endmodule
