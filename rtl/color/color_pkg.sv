// Latencies and shared helpers of the colour units
package color_pkg;

  // Unit latencies in processing clocks, input pair to output pair
  localparam int LINEARIZE_LATENCY = 23;
  localparam int TONE_LATENCY      = 20;
  localparam int GAMUT_LATENCY     = 30;

  // Canonical signed digit of c at bit position i (-1, 0 or +1)
  function automatic int csd_digit(input longint c, input int i);
    longint rest;
    longint digit;
    rest = c;
    digit = 0;
    for (int k = 0; k <= i; k++) begin
      if (rest % 2 != 0) begin
        digit = ((rest % 4 + 4) % 4 == 1) ? 1 : -1;
        rest = rest - digit;
      end else begin
        digit = 0;
      end
      rest = rest / 2;
    end
    return int'(digit);
  endfunction

  // Digit masks of c for shift-and-add products
  function automatic logic [63:0] csd_mask(input longint c, input int sign);
    logic [63:0] mask;
    mask = '0;
    for (int i = 0; i < 64; i++) mask[i] = (csd_digit(c, i) == sign);
    return mask;
  endfunction

endpackage
