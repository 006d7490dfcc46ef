// Decoder test: acquisition, single-bit correction, flywheel and loss of codes
module tb_vin_decode;
  import itm_pkg::*;

  `include "video_source.svh"
  `include "video_check.svh"

  localparam int H_TOTAL  = 100;
  localparam int H_ACTIVE = 64;
  localparam int V_TOTAL  = 20;
  localparam int V_START  = 4;
  localparam int V_ACTIVE = 12;
  localparam int PAIRS    = H_ACTIVE / 2;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [19:0]  word = '0;
  logic         correct_enable = 1'b1;
  logic [3:0]   flywheel_lines = 4'd4;
  logic         pair_valid, pair_frame, line_toggle, locked, flywheel_running;
  logic         code_corrected, code_uncorrectable;
  logic [11:0]  line_length;
  yuv422_pair_t pair;

  vin_decode dut (.*);

  always #5 clk = ~clk;

  // Corruption plan per frame and line: XOR on the Y word of the SAV XYZ, of the
  // EAV XYZ, or on the first preamble word of the SAV
  int frame_now;
  function automatic logic [9:0] sav_flip(input int f, input int v);
    if (f == 2 && v == 6) return 10'h004;
    if (f == 3 && v >= 5 && v <= 8) return 10'h030;
    if (f == 4 && v == V_START) return 10'h300;
    if (f == 7 && v == 9) return 10'h040;
    return '0;
  endfunction
  function automatic logic [9:0] eav_flip(input int f, input int v);
    if (f == 2 && v == 8) return 10'h100;
    return '0;
  endfunction
  function automatic logic [9:0] preamble_flip(input int f, input int v);
    if (f == 5 && v >= 8 && v <= 12) return 10'h001;
    return '0;
  endfunction

  // Source
  initial begin
    logic [19:0] w;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    for (frame_now = 0; frame_now < 9; frame_now++) begin
      // +no_correction runs the whole test without correction, which must fail.
      correct_enable <= frame_now != 7 && !$test$plusargs("no_correction");
      for (int v = 0; v < V_TOTAL; v++)
        for (int s = 0; s < H_TOTAL; s++) begin
          w = source_word(v, s, H_TOTAL, H_ACTIVE, V_START, V_ACTIVE);
          if (s == H_TOTAL - H_ACTIVE - 1) w[19:10] ^= sav_flip(frame_now, v);
          if (s == 3)                     w[19:10] ^= eav_flip(frame_now, v);
          if (s == H_TOTAL - H_ACTIVE - 4) w[19:10] ^= preamble_flip(frame_now, v);
          word <= w;
          @(posedge clk);
        end
    end
    finish_test();
  end

  // Checks
  int errors = 0, pairs = 0, frames = 0, corrected = 0, uncorrectable = 0;
  int unlocks = 0, flywheel_cycles = 0, last_v = -1, last_k = -1;
  logic locked_last = 1'b0;

  always @(posedge clk) begin
    int v, k;
    locked_last <= locked;
    if (locked_last & ~locked) unlocks++;
    if (flywheel_running) flywheel_cycles++;
    if (code_corrected) corrected++;
    if (code_uncorrectable) uncorrectable++;
    if (pair_valid) begin
      pairs++;
      if (!pair_decode(pair, v, k)) begin
        errors++;
        $display("bad pair y %h %h cb %h cr %h", pair.y[0], pair.y[1], pair.cb, pair.cr);
      end else begin
        if (pair_frame != (v == V_START && k == 0)) begin
          errors++;
          $display("frame flag %0d at line %0d pair %0d", pair_frame, v, k);
        end
        if (k != 0 && !(v == last_v && k == last_k + 1)) begin
          errors++;
          $display("pair order: line %0d pair %0d after %0d %0d", v, k, last_v, last_k);
        end
        last_v = v;
        last_k = k;
      end
      if (pair_frame) frames++;
    end
  end

  task automatic finish_test();
    // Expected: frame 2 corrects one SAV and one EAV. Frame 3 loses four SAVs and
    // frame 4 one, all bridged. Frame 5 loses five preambles in a row and unlocks.
    // Frame 7 rejects one damaged SAV unchanged because correction is off.
    if (line_length != 12'(H_TOTAL)) begin
      errors++;
      $display("line length %0d", line_length);
    end
    if (corrected != 2) begin errors++; $display("corrected %0d, expected 2", corrected); end
    if (uncorrectable != 5) begin
      errors++;
      $display("uncorrectable %0d, expected 5", uncorrectable);
    end
    if (unlocks != 1) begin errors++; $display("unlocks %0d, expected 1", unlocks); end
    if (flywheel_cycles == 0) begin errors++; $display("flywheel never ran"); end
    // The unlock in frame 5 comes after its frame flag and loses lines 12 to 14.
    if (frames != 9) begin errors++; $display("frames %0d, expected 9", frames); end
    if (pairs != 9 * V_ACTIVE * PAIRS - 3 * PAIRS) begin
      errors++;
      $display("pairs %0d, expected %0d", pairs, 9 * V_ACTIVE * PAIRS - 3 * PAIRS);
    end
    $display("pairs %0d frames %0d corrected %0d uncorrectable %0d unlocks %0d",
             pairs, frames, corrected, uncorrectable, unlocks);
    if (errors == 0) $display("PASS tb_vin_decode");
    else $display("FAIL tb_vin_decode: %0d errors", errors);
    $finish;
  endtask

endmodule
