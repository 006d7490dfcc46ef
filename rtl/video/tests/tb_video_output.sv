// Output timing test: latency from the reference pulse to the first SAV and Cb-first
// order, with both processing clock phases, a phase flip and a one-cycle pulse move
module tb_video_output;
  import itm_pkg::*;

  localparam int H_TOTAL  = 200;
  localparam int H_ACTIVE = 128;
  localparam int V_TOTAL  = 24;
  localparam int V_START  = 4;
  localparam int V_ACTIVE = 16;
  localparam int FRAME    = H_TOTAL * V_TOTAL;
  localparam int CHANNEL_LATENCY = 37;

  // Clocks
  // proc_clk is the output clock halved. skip_edge holds it for one output cycle,
  // which flips its phase as a new PLL lock would.
  logic vout_clk = 1'b0, proc_clk = 1'b0, skip_edge = 1'b0;
  int   cycle = 0;

  always #5 vout_clk = ~vout_clk;

  initial proc_clk = $test$plusargs("phase1");
  always @(posedge vout_clk) begin
    cycle <= cycle + 1;
    if (skip_edge) skip_edge = 1'b0;
    else proc_clk = ~proc_clk;
  end

  // Reference pulse, one output cycle wide, every frame at ref_shift
  int   ref_shift = 0;
  logic ref_frame_sample = 1'b0;
  int   last_pulse = 0;

  always @(posedge vout_clk) begin
    ref_frame_sample <= (cycle - ref_shift) % FRAME == 0 && cycle > 100;
    if ((cycle - ref_shift) % FRAME == 0 && cycle > 100) last_pulse <= cycle;
  end

  // Device under test
  logic        rst = 1'b1, vout_rst = 1'b1;
  logic        proc_toggle, proc_phase, frame_strobe, delay_select, realign_event;
  logic        rs_valid;
  logic [31:0] rs_rdata;
  logic [2:0]  rs_status;
  raster_t     raster;
  logic [10:0] column;
  logic [19:0] word_out;
  logic        raster_origin;

  ref_timing reference (
    .clk(vout_clk), .rst(vout_rst), .ref_frame_sample(ref_frame_sample),
    .proc_toggle(proc_toggle), .h_total(12'(H_TOTAL)), .v_total(11'(V_TOTAL)),
    .proc_phase(proc_phase), .frame_strobe(frame_strobe), .delay_select(delay_select),
    .realign_event(realign_event),
    .rq_valid(1'b0), .rq_write(1'b0), .rq_addr('0), .rq_wdata('0),
    .rs_valid(rs_valid), .rs_rdata(rs_rdata), .rs_status(rs_status)
  );

  proc_raster #(.LAG(64)) raster_gen (
    .clk(proc_clk), .rst(rst), .frame_strobe(frame_strobe),
    .h_total(12'(H_TOTAL)), .h_active(12'(H_ACTIVE)), .v_total(11'(V_TOTAL)),
    .v_active(11'(V_ACTIVE)), .v_start(11'(V_START)),
    .proc_toggle(proc_toggle), .raster(raster), .column(column), .column_last(),
    .raster_origin(raster_origin)
  );

  // Channel stand-in: a fixed delay, with the pair's column in Y and fixed chroma
  raster_t      [CHANNEL_LATENCY-1:0] raster_delay;
  yuv422_pair_t [CHANNEL_LATENCY-1:0] pixel_delay;
  yuv422_pair_t pixels;

  assign pixels = '{y: '{10'(100 + column), 10'(100 + column)}, cb: 10'h111, cr: 10'h222};

  always @(posedge proc_clk) begin
    raster_delay <= {raster_delay[CHANNEL_LATENCY-2:0], raster};
    pixel_delay  <= {pixel_delay[CHANNEL_LATENCY-2:0], pixels};
  end

  video_output dut (
    .clk(proc_clk), .rst(rst), .raster_origin(raster_origin), .raster_frame(raster.frame),
    .frame_in(raster_delay[CHANNEL_LATENCY-1].frame),
    .pixels_in(pixel_delay[CHANNEL_LATENCY-1]), .black(1'b0),
    .h_total(12'(H_TOTAL)), .h_active(12'(H_ACTIVE)), .v_total(11'(V_TOTAL)),
    .v_active(11'(V_ACTIVE)), .v_start(11'(V_START)),
    .vout_clk(vout_clk), .vout_rst(vout_rst), .proc_phase(proc_phase),
    .delay_select(delay_select), .word_out(word_out)
  );

  // Parity compensation switched off, for the fault run
  initial if ($test$plusargs("no_compensation")) force reference.delay_select = 1'b0;

  // Output watch
  // The first SAV with V clear after one with V set opens a frame. Its latency from
  // the last reference pulse and the first active word after it are recorded.
  logic [3:0][19:0] history;
  logic             vertical_last = 1'b1;
  int               latency = -1, first_word_pending = 0;
  int               latencies[$];
  int               errors = 0;

  always @(posedge vout_clk) begin
    history <= {history[2:0], word_out};
    if (history[2] == {10'h3FF, 10'h3FF} && history[1] == 20'h0 && history[0] == 20'h0
        && word_out[19:18] == 2'b10 && word_out[16] == 1'b0) begin
      if (vertical_last && !word_out[17]) begin
        latency = cycle - last_pulse;
        latencies.push_back(latency);
        first_word_pending = 1;
      end
      vertical_last <= word_out[17];
    end else if (first_word_pending == 1) begin
      first_word_pending = 0;
      if (word_out[9:0] != 10'h111) begin
        errors++;
        $display("cycle %0d: first active word %h, Cb expected first", cycle, word_out);
      end
    end
  end

  // CRC and line numbers
  // The CRC is recomputed here in the plain MSB-first form on bit-reversed words and
  // reflected at the end, which must equal the RTL's LSB-first register. Words count
  // from the first after each SAV up to LN1, and line numbers must step by one.
  logic [17:0] crc_y, crc_c;
  int          word_index = -1, crc_checked = 0, line_number_last = -1;
  logic        crc_armed = 1'b0, checking = 1'b0;

  function automatic logic [17:0] crc_normal(input logic [17:0] crc, input logic [9:0] data);
    logic feedback;
    for (int i = 0; i < 10; i++) begin
      feedback = data[i] ^ crc[17];
      crc = {crc[16:0], 1'b0};
      if (feedback) crc = crc ^ 18'h00031;
    end
    return crc;
  endfunction

  function automatic logic [19:0] crc_words(input logic [17:0] crc);
    logic [17:0] reflected;
    for (int i = 0; i < 18; i++) reflected[i] = crc[17 - i];
    return {~reflected[17], reflected[17:9], ~reflected[8], reflected[8:0]};
  endfunction

  always @(posedge vout_clk) begin
    int line_number;
    logic [19:0] y_expected, c_expected;
    if (history[2] == {10'h3FF, 10'h3FF} && history[1] == 20'h0 && history[0] == 20'h0
        && word_out[19:18] == 2'b10 && word_out[16] == 1'b0) begin
      word_index = 0;
      crc_y = '0;
      crc_c = '0;
      crc_armed = 1'b1;
    end else if (crc_armed && word_index >= 0) begin
      if (word_index < H_ACTIVE + 6) begin
        crc_y = crc_normal(crc_y, word_out[19:10]);
        crc_c = crc_normal(crc_c, word_out[9:0]);
      end
      if (word_index == H_ACTIVE + 5) begin
        line_number = {word_out[15:12], history[0][18:12]};
        if (checking && line_number_last > 0 && line_number != line_number_last % V_TOTAL + 1) begin
          errors++;
          $display("cycle %0d: line number %0d after %0d", cycle, line_number, line_number_last);
        end
        line_number_last = line_number;
      end
      if (word_index == H_ACTIVE + 6 || word_index == H_ACTIVE + 7) begin
        y_expected = crc_words(crc_y);
        c_expected = crc_words(crc_c);
        if (!checking) begin
          // settling after a reset or a move
        end else if (word_index == H_ACTIVE + 6 && (word_out[19:10] != y_expected[9:0]
                                           || word_out[9:0] != c_expected[9:0]) ||
            word_index == H_ACTIVE + 7 && (word_out[19:10] != y_expected[19:10]
                                           || word_out[9:0] != c_expected[19:10])) begin
          errors++;
          if (errors < 5) $display("cycle %0d: CRC word %h", cycle, word_out);
        end else if (word_index == H_ACTIVE + 7) crc_checked++;
      end
      word_index++;
    end
  end

  // Sequence
  initial begin
    int settled;
    repeat (20) @(posedge vout_clk);
    rst = 1'b0;
    vout_rst = 1'b0;

    repeat (3 * FRAME) @(posedge vout_clk);
    checking = 1'b1;
    repeat (3 * FRAME) @(posedge vout_clk);
    settled = latencies[$];

    // New PLL phase
    // A phase change or a moved pulse makes the raster jump at line 0 of the next
    // frame and breaks that line, so the word checks pause for two frames.
    // The PLL never moves its phase while locked, so a live flip breaks the premise
    // of serializer_load_phase for a few edges; the assertion is off across it.
    checking = 1'b0;
    $assertoff;
    skip_edge = 1'b1;
    repeat (8) @(posedge vout_clk);
    $asserton;
    repeat (2 * FRAME - 8) @(posedge vout_clk);
    checking = 1'b1;
    repeat (2 * FRAME) @(posedge vout_clk);
    if (latencies[$] != settled) begin
      errors++;
      $display("after phase flip: latency %0d, was %0d", latencies[$], settled);
    end

    // Reference one and then two output cycles later
    // The first frame after each move must already follow it.
    for (int shift = 1; shift <= 3; shift += 2) begin
      int seen;
      seen = latencies.size();
      checking = 1'b0;
      ref_shift = shift;
      repeat (2 * FRAME) @(posedge vout_clk);
      checking = 1'b1;
      repeat (2 * FRAME) @(posedge vout_clk);
      for (int i = seen; i < latencies.size(); i++) begin
        if ($test$plusargs("verbose")) $display("shift %0d frame %0d latency %0d", shift, i - seen, latencies[i]);
        if (latencies[i] != settled) begin
          errors++;
          $display("after pulse move to %0d: latency %0d in frame %0d, was %0d", shift,
                   latencies[i], i - seen, settled);
        end
      end
    end

    // Output reset alone, then processing reset alone
    checking = 1'b0;
    vout_rst = 1'b1;
    repeat (10) @(posedge vout_clk);
    vout_rst = 1'b0;
    repeat (4 * FRAME) @(posedge vout_clk);
    if (latencies[$] != settled) begin
      errors++;
      $display("after vout reset: latency %0d, was %0d", latencies[$], settled);
    end
    rst = 1'b1;
    repeat (10) @(posedge vout_clk);
    rst = 1'b0;
    repeat (4 * FRAME) @(posedge vout_clk);
    if (latencies[$] != settled) begin
      errors++;
      $display("after proc reset: latency %0d, was %0d", latencies[$], settled);
    end

    $display("latency from reference pulse to first SAV: %0d output cycles, %0d frames seen",
             settled, latencies.size());
    $display("%0d line CRCs checked", crc_checked);
    if (errors == 0 && latencies.size() > 15 && crc_checked > 100) $display("PASS tb_video_output");
    else $display("FAIL tb_video_output: %0d errors", errors);
    $finish;
  end

endmodule
