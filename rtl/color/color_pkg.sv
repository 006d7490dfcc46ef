// Latencies and shared helpers of the colour units
package color_pkg;

  // Unit latencies in processing clocks, input pair to output pair, and of const_mult
  localparam int LINEARIZE_LATENCY = 30;
  localparam int TONE_LATENCY      = 22;
  localparam int GAMUT_LATENCY     = 33;
  localparam int PRODUCT_LATENCY   = 3;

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

  // Terms of a product by c, the positive digits first: shift of term k, or -1 past the last
  function automatic int term_shift(input longint c, input int k);
    int found;
    found = 0;
    for (int sign = 1; sign >= -1; sign -= 2)
      for (int i = 63; i >= 0; i--)
        if (csd_digit(c, i) == sign) begin
          if (found == k) return i;
          found++;
        end
    return -1;
  endfunction

  function automatic bit term_negative(input longint c, input int k);
    int shift;
    shift = term_shift(c, k);
    return shift >= 0 && csd_digit(c, shift) < 0;
  endfunction

  // A group of terms first to first + count - 1, present and negative as a whole
  function automatic bit group_present(input longint c, input int first, input int count);
    bit present;
    present = 1'b0;
    for (int k = first; k < first + count; k++) present |= term_shift(c, k) >= 0;
    return present;
  endfunction

  function automatic bit group_negative(input longint c, input int first, input int count);
    bit negative;
    negative = group_present(c, first, count);
    for (int k = first; k < first + count; k++)
      if (term_shift(c, k) >= 0 && !term_negative(c, k)) negative = 1'b0;
    return negative;
  endfunction

endpackage
