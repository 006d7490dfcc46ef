// Latencies and shared helpers of the colour units
package color_pkg;

  // Unit latencies in processing clocks, input pair to output pair, and of const_mult
  localparam int LINEARIZE_LATENCY = 25;
  localparam int TONE_LATENCY      = 29;
  localparam int GAMUT_LATENCY     = 32;
  localparam int PRODUCT_LATENCY   = 4;

  // Raster limit that the statistics scan and the tone unit's frame setup rely on, in
  // processing clocks without an active pair between the last pair of a frame and the
  // first pair of the next
  localparam int VBLANK_CLOCKS = 130;

  // Clocks that the linear RGB waits at the end of linearize and ahead of tone's gain
  localparam int LINEARIZE_RGB_WAIT = LINEARIZE_LATENCY - 14;
  localparam int TONE_RGB_WAIT      = 27;

endpackage
