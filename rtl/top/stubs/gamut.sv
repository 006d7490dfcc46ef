// Stand-in for gamut expansion until the unit lands, with its planned ports
module gamut
  import itm_pkg::*;
  import color_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  raster_t               raster_in,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][2:0][14:0] rgb_in,
  input  logic [11:0]           chroma_gain,
  input  logic                  hlg,
  /* verilator lint_on UNUSEDSIGNAL */
  output raster_t               raster_out,
  output yuv422_pair_t          pixels_out
);

  // Green mantissas stand in for luma, so the path ahead stays in the netlist.
  raster_t      [GAMUT_LATENCY-1:0] raster_delay;
  yuv422_pair_t [GAMUT_LATENCY-1:0] pixel_delay;
  yuv422_pair_t                     pixels;

  always_comb begin
    pixels.y[0] = rgb_in[0][1][9:0];
    pixels.y[1] = rgb_in[1][1][9:0];
    pixels.cb   = 10'd512;
    pixels.cr   = 10'd512;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) raster_delay <= '0;
    else     raster_delay <= {raster_delay[GAMUT_LATENCY-2:0], raster_in};

  always_ff @(posedge clk) pixel_delay <= {pixel_delay[GAMUT_LATENCY-2:0], pixels};

  assign raster_out = raster_delay[GAMUT_LATENCY-1];
  assign pixels_out = pixel_delay[GAMUT_LATENCY-1];

endmodule
