// Timing-reference decoder and flywheel for one video input.
// We look for 3FF 000 000 XYZ on the Y words, check the protection bits of XYZ and
// correct a single-bit error when that is enabled. Line and active lengths are learned
// from the codes, and once two lines agree the position counter runs free, so a code
// is only accepted at its predicted place and a missing or damaged one is bridged for
// flywheel_lines lines. Active words leave as Y0 Cb Y1 Cr pairs.
module vin_decode
  import itm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [19:0]  word,
  input  logic         correct_enable,
  input  logic [3:0]   flywheel_lines,
  output logic         pair_valid,
  output yuv422_pair_t pair,
  output logic         pair_frame,
  output logic         line_toggle,
  output logic         locked,
  output logic         flywheel_running,
  output logic [11:0]  line_length,
  output logic         code_corrected,
  output logic         code_uncorrectable
);

  // XYZ check
  // The four protection bits give a syndrome against the received F, V and H. The
  // legal codes are four bits apart, so a single flipped bit, including bit 9, has
  // a syndrome of its own and two flipped bits never look like one.
  typedef struct packed {
    logic       exact;
    logic       close;
    logic [2:0] fvh;
  } xyz_result_t;

  function automatic xyz_result_t xyz_check(input logic [7:0] bits);
    xyz_result_t result;
    logic       f, v, h;
    logic [3:0] syndrome;
    f = bits[6];
    v = bits[5];
    h = bits[4];
    syndrome = bits[3:0] ^ {v ^ h, f ^ h, f ^ v, f ^ v ^ h};
    result.exact = bits[7] & (syndrome == 4'b0000);
    result.fvh   = {f ^ (syndrome == 4'b0111), v ^ (syndrome == 4'b1011),
                    h ^ (syndrome == 4'b1101)};
    case (syndrome)
      4'b0000:                   result.close = ~bits[7];
      4'b0001, 4'b0010, 4'b0100,
      4'b1000, 4'b0111, 4'b1011,
      4'b1101:                   result.close = bits[7];
      default:                   result.close = 1'b0;
    endcase
    return result;
  endfunction

  // Word pipeline
  logic [19:0] word_1;
  logic [3:0]  y_ones;
  logic [2:0]  y_zeros;

  always_ff @(posedge clk) begin
    word_1  <= word;
    y_ones  <= {y_ones[2:0], word[19:10] == 10'h3FF};
    y_zeros <= {y_zeros[1:0], word[19:10] == 10'h000};
  end

  // Code detection
  // Every word is checked as XYZ on its way into word_1, so the preamble only gates a
  // registered verdict. The verdict is registered again with the code, because acquire
  // and the vertical flywheel build on it in the next clock.
  logic        code_seen, sav_seen, eav_seen, preamble, code_good;
  xyz_result_t xyz, xyz_early;

  always_ff @(posedge clk) xyz_early <= xyz_check(word[19:12]);

  assign preamble  = y_ones[3] & y_zeros[2] & y_zeros[1];
  assign code_good = xyz_early.exact | (xyz_early.close & correct_enable);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      code_seen <= 1'b0;
      sav_seen  <= 1'b0;
      eav_seen  <= 1'b0;
      xyz       <= '0;
    end else begin
      code_seen <= preamble;
      sav_seen  <= preamble & code_good & ~xyz_early.fvh[0];
      eav_seen  <= preamble & code_good & xyz_early.fvh[0];
      xyz       <= xyz_early;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      code_corrected     <= 1'b0;
      code_uncorrectable <= 1'b0;
    end else begin
      code_corrected     <= code_seen & ~xyz.exact & xyz.close & correct_enable;
      code_uncorrectable <= code_seen & ~xyz.exact & ~xyz.close;
    end

  // Horizontal flywheel
  // position counts word_1 from the first word after SAV. The compares behind
  // line_start and acquire are made a clock ahead, because both fan out to most of
  // the decoder. A good code away from its predicted place means that the input
  // timing has moved, so it unlocks at once instead of being bridged.
  logic [11:0] position, candidate_last, active_length, line_penultimate;
  logic [11:0] eav_last;
  logic        sav_before, candidate_valid, eav_in_line;
  logic        line_start, line_end, eav_place, exhausted, acquire, moved;
  logic        at_candidate, armed;
  logic [3:0]  misses;

  assign acquire = ~locked & sav_seen & armed & at_candidate;
  assign moved   = (sav_seen & ~line_start) | (eav_seen & ~eav_place);

  // armed is the rest of acquire for the next clock. It needs no SAV now, so
  // candidate_valid keeps its value into that clock, and eav_in_line takes an EAV of
  // this clock. A lock that ends now clears candidate_valid, which ~locked stands in for.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      line_start   <= 1'b0;
      line_end     <= 1'b0;
      eav_place    <= 1'b0;
      at_candidate <= 1'b0;
      armed        <= 1'b0;
    end else begin
      line_start   <= locked & line_end;
      line_end     <= locked & (position == line_penultimate);
      eav_place    <= locked & (position == eav_last);
      at_candidate <= position == candidate_last;
      armed        <= ~locked & ~sav_seen & candidate_valid & (eav_in_line | eav_seen);
    end

  // misses moves only at a line start or an unlock, so its compare can lag a clock
  always_ff @(posedge clk or posedge rst)
    if (rst) exhausted <= 1'b0;
    else     exhausted <= misses >= flywheel_lines;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      locked           <= 1'b0;
      position         <= '0;
      candidate_last   <= '0;
      sav_before       <= 1'b0;
      candidate_valid  <= 1'b0;
      eav_in_line      <= 1'b0;
      active_length    <= '0;
      line_length      <= '0;
      line_penultimate <= '0;
      eav_last         <= '0;
      misses           <= '0;
    end else if (locked) begin
      position <= line_end ? 12'd0 : position + 12'd1;

      if (moved) begin
        locked          <= 1'b0;
        sav_before      <= 1'b0;
        candidate_valid <= 1'b0;
        misses          <= '0;
      end else if (line_start) begin
        if (sav_seen) begin
          misses <= '0;
        end else if (exhausted) begin
          locked          <= 1'b0;
          sav_before      <= 1'b0;
          candidate_valid <= 1'b0;
          misses          <= '0;
        end else begin
          misses <= misses + 4'd1;
        end
      end
    end else begin
      position <= sav_seen ? 12'd1 : position + 12'd1;

      if (eav_seen) begin
        active_length <= position - 12'd4;
        eav_last      <= position - 12'd1;
        eav_in_line   <= 1'b1;
      end

      // Two equal SAV-to-SAV intervals, each with an EAV inside, acquire the timing.
      if (sav_seen) begin
        sav_before      <= 1'b1;
        eav_in_line     <= 1'b0;
        candidate_last  <= position - 12'd1;
        candidate_valid <= sav_before & eav_in_line;
        if (acquire) begin
          locked           <= 1'b1;
          line_length      <= position;
          line_penultimate <= position - 12'd2;
        end
      end
    end

  assign flywheel_running = locked & (misses != 4'd0);

  // Vertical flywheel
  // Lines count from the first active line. A missing SAV takes its V bit from the
  // line counts of the last frame, so the frame start survives a bridged line too.
  logic [10:0] line_index, active_last, frame_last;
  logic        vertical_blank, first_line, last_active, last_line;
  logic        line_begins, code_line, v_next, frame_start;
  logic        new_line, new_line_v, new_line_frame, frame_last_load, active_last_load;

  // While unlocked the V bit still follows the codes, so that acquiring on the first
  // active line is recognised as a frame start and acquiring later is not.
  assign line_begins = line_start | acquire;
  assign code_line = sav_seen & (line_start | (~locked & armed & at_candidate));

  always_comb begin
    if (sav_seen)
      v_next = xyz.fvh[1];
    else if (~vertical_blank & last_active)
      v_next = 1'b1;
    else if (vertical_blank & last_line)
      v_next = 1'b0;
    else
      v_next = vertical_blank;
  end

  assign frame_start = vertical_blank & ~v_next;

  // A line's counts and flags are loaded a clock after its start, from registers, so
  // that acquire, which is deep in the code detection, drives no clock enable of its
  // own. vertical_blank and first_line are first read by the pair at position 1, two
  // clocks after the start, so no pair, frame flag or lock moves; line_toggle leaves a
  // clock later.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      new_line         <= 1'b0;
      new_line_v       <= 1'b1;
      new_line_frame   <= 1'b0;
      frame_last_load  <= 1'b0;
      active_last_load <= 1'b0;
    end else begin
      new_line         <= line_begins;
      new_line_v       <= v_next;
      new_line_frame   <= frame_start;
      // With a code present, v_next is its V bit, which keeps these shallow.
      frame_last_load  <= code_line & vertical_blank & ~xyz.fvh[1];
      active_last_load <= code_line & ~vertical_blank & xyz.fvh[1];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      line_index     <= '0;
      active_last    <= 11'h7FF;
      frame_last     <= 11'h7FF;
      vertical_blank <= 1'b1;
      first_line     <= 1'b0;
      last_active    <= 1'b0;
      last_line      <= 1'b0;
      line_toggle    <= 1'b0;
    end else begin
      last_active <= line_index == active_last;
      last_line   <= line_index == frame_last;

      if (new_line) begin
        line_toggle    <= ~line_toggle;
        vertical_blank <= new_line_v;
        first_line     <= new_line_frame;
        line_index     <= new_line_frame ? 11'd0 : line_index + 11'd1;
      end else if (~locked & sav_seen) begin
        vertical_blank <= xyz.fvh[1];
        first_line     <= 1'b0;
      end

      if (frame_last_load)
        frame_last <= line_index;
      if (active_last_load)
        active_last <= line_index;
    end

  // Pair assembly
  // Every SAV met while unlocked restarts the output position, not only the acquiring
  // one, and counts as locked for a clock. That clock holds the even word at position 0,
  // which makes no pair, so the pairs are those of acquire alone without its depth.
  logic [19:0] out_word, even_word;
  logic [11:0] out_position;
  logic        out_locked, out_active;

  always_ff @(posedge clk) begin
    out_word     <= word_1;
    out_position <= (sav_seen & ~locked) ? 12'd0 : position;
    out_active   <= position < active_length;
    if (~out_position[0])
      even_word <= out_word;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) out_locked <= 1'b0;
    else     out_locked <= locked | sav_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pair_valid <= 1'b0;
      pair_frame <= 1'b0;
    end else begin
      pair_valid <= out_locked & ~vertical_blank & out_position[0] & out_active;
      pair_frame <= first_line & (out_position == 12'd1);
    end

  always_ff @(posedge clk) begin
    pair.y  <= {out_word[19:10], even_word[19:10]};
    pair.cb <= even_word[9:0];
    pair.cr <= out_word[9:0];
  end

endmodule
