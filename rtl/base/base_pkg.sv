// Base-layer constants used by the channel top
package base_pkg;

  // Processing clocks from chan_bus_t in to chan_bus_t out
  localparam int BASE_LATENCY = 7;

endpackage
