// Checks of output pairs against the source pattern of video_source.svh

// Consistency of one output pair with the source pattern, giving line and pair index
// modulo 896
function automatic bit pair_decode(input itm_pkg::yuv422_pair_t pair, output int v, output int k);
  k = int'(pair.cb) - 64;
  v = int'(pair.cr) - 64;
  return pair.y[0] == 10'(64 + (v * 64 + k) % 896) && pair.y[1] == 10'(65 + (v * 64 + k) % 896)
         && k >= 0 && k < 896 && v >= 0 && v < 896;
endfunction

// The same for a 4:4:4 pair after chroma conversion, pixel 1 taking the rounded mean
// of its own and the next pair's Cb
function automatic bit pixels_decode(input itm_pkg::yuv444_pair_t pixels, input bit last,
                                     output int v, output int k);
  int cb_next;
  k = int'(pixels.cb[0]) - 64;
  v = int'(pixels.cr[0]) - 64;
  cb_next = last ? int'(pixels.cb[0]) : 64 + (k + 1) % 896;
  return pixels.y[0] == 10'(64 + (v * 64 + k) % 896) && pixels.y[1] == 10'(65 + (v * 64 + k) % 896)
         && pixels.cb[1] == 10'((int'(pixels.cb[0]) + cb_next + 1) / 2)
         && pixels.cr[1] == pixels.cr[0] && k >= 0 && k < 896 && v >= 0 && v < 896;
endfunction
