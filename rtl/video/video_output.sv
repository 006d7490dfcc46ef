// Output unit of one channel.
// An output raster in the processing clock follows the processing raster by the
// channel latency, which is measured on the frame flag that arrives with the pixels. Each
// processing clock builds one pair of 20-bit words with EAV, line number, CRC, SAV,
// blanking and active video, and the output clock sends the two words in turn, one
// output clock later when delay_select is set.
module video_output
  import itm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         raster_origin,
  input  logic         raster_frame,
  input  logic         frame_in,
  input  yuv422_pair_t pixels_in,
  input  logic         black,
  // Line lengths are even in samples, so bit 0 is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  h_total,
  input  logic [11:0]  h_active,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [10:0]  v_total,
  input  logic [10:0]  v_active,
  input  logic [10:0]  v_start,

  input  logic         vout_clk,
  input  logic         vout_rst,
  input  logic         proc_phase,
  input  logic         delay_select,
  output logic [19:0]  word_out
);

  localparam logic [9:0] Y_BLACK = 10'h040;
  localparam logic [9:0] C_BLACK = 10'h200;

  // CRC-18 per channel
  // x^18 + x^5 + x^4 + 1, zero at the first active word, bits fed LSB first.
  function automatic logic [17:0] crc_word(input logic [17:0] crc, input logic [9:0] data);
    logic [17:0] next;
    logic        feedback;
    next = crc;
    for (int i = 0; i < 10; i++) begin
      feedback = data[i] ^ next[0];
      next = next >> 1;
      if (feedback) next = next ^ 18'h23000;
    end
    return next;
  endfunction

  function automatic logic [9:0] xyz(input logic v, input logic h);
    return {1'b1, 1'b0, v, h, v ^ h, h, v, v ^ h, 2'b00};
  endfunction

  // Channel latency
  // The frame flag comes late in the frame, after the codes of every blanking line.
  // We measure how long it takes through the channel and replay the processing
  // raster's origin that much later, so that a jump of the processing raster moves
  // the output raster at line 0.
  logic [11:0] latency_count, latency, origin_countdown;
  logic        latency_counting, latency_known, origin_counting, origin_out;

  assign origin_out = origin_counting & (origin_countdown == 12'd0);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      latency_count    <= '0;
      latency_counting <= 1'b0;
      latency          <= '0;
      latency_known    <= 1'b0;
      origin_countdown <= '0;
      origin_counting  <= 1'b0;
    end else begin
      if (raster_frame) begin
        latency_count    <= 12'd1;
        latency_counting <= 1'b1;
      end else if (latency_counting & frame_in) begin
        latency          <= latency_count;
        latency_known    <= 1'b1;
        latency_counting <= 1'b0;
      end else if (latency_counting) begin
        latency_count <= latency_count + 12'd1;
      end

      if (raster_origin & latency_known) begin
        origin_countdown <= latency - 12'd1;
        origin_counting  <= 1'b1;
      end else if (origin_counting) begin
        origin_countdown <= origin_countdown - 12'd1;
        if (origin_countdown == 12'd0) origin_counting <= 1'b0;
      end
    end

  // Output raster
  logic [10:0] column, line;
  logic [10:0] column_last, column_first, line_last, line_first, line_end;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      column       <= '0;
      line         <= '0;
      column_last  <= 11'd1099;
      column_first <= 11'd140;
      line_last    <= 11'd1124;
      line_first   <= 11'd41;
      line_end     <= 11'd1121;
    end else if (origin_out) begin
      column       <= 11'd1;
      line         <= 11'd0;
      column_last  <= h_total[11:1] - 11'd1;
      column_first <= h_total[11:1] - h_active[11:1];
      line_last    <= v_total - 11'd1;
      line_first   <= v_start;
      line_end     <= v_start + v_active;
    end else if (frame_in) begin
      column       <= h_total[11:1] - h_active[11:1] + 11'd1;
      line         <= v_start;
      column_last  <= h_total[11:1] - 11'd1;
      column_first <= h_total[11:1] - h_active[11:1];
      line_last    <= v_total - 11'd1;
      line_first   <= v_start;
      line_end     <= v_start + v_active;
    end else if (column == column_last) begin
      column <= '0;
      line   <= (line == line_last) ? 11'd0 : line + 11'd1;
    end else begin
      column <= column + 11'd1;
    end

  // Pair slots
  // The EAV, line number and SAV at the start of a line belong to that line, and the
  // CRC covers the previous line's active words up to the line number.
  logic        active_line, active_column, vertical;
  logic [10:0] line_number;

  assign active_line   = line >= line_first && line < line_end;
  assign active_column = column >= column_first;
  assign vertical      = ~active_line;
  assign line_number   = line + 11'd1;

  logic [1:0][9:0] y_words, c_words;
  logic [17:0]     y_crc, c_crc;

  always_comb begin
    y_words = {Y_BLACK, Y_BLACK};
    c_words = {C_BLACK, C_BLACK};
    if (frame_in | active_column) begin
      if (active_line & ~black) begin
        y_words = pixels_in.y;
        c_words = {pixels_in.cr, pixels_in.cb};
      end
    end else if (column == 11'd0) begin
      y_words = {10'h000, 10'h3FF};
      c_words = {10'h000, 10'h3FF};
    end else if (column == 11'd1) begin
      y_words = {xyz(vertical, 1'b1), 10'h000};
      c_words = {xyz(vertical, 1'b1), 10'h000};
    end else if (column == 11'd2) begin
      y_words = {{1'b1, 3'b000, line_number[10:7], 2'b00},
                  {~line_number[6], line_number[6:0], 2'b00}};
      c_words = y_words;
    end else if (column == 11'd3) begin
      y_words = {{~y_crc[17], y_crc[17:9]}, {~y_crc[8], y_crc[8:0]}};
      c_words = {{~c_crc[17], c_crc[17:9]}, {~c_crc[8], c_crc[8:0]}};
    end else if (column == column_first - 11'd2) begin
      y_words = {10'h000, 10'h3FF};
      c_words = {10'h000, 10'h3FF};
    end else if (column == column_first - 11'd1) begin
      y_words = {xyz(vertical, 1'b0), 10'h000};
      c_words = {xyz(vertical, 1'b0), 10'h000};
    end
  end

  // CRC
  logic crc_first, crc_take;

  assign crc_first = frame_in | (column == column_first);
  assign crc_take  = frame_in | active_column | (column <= 11'd2);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      y_crc <= '0;
      c_crc <= '0;
    end else if (crc_take) begin
      y_crc <= crc_word(crc_word(crc_first ? 18'd0 : y_crc, y_words[0]), y_words[1]);
      c_crc <= crc_word(crc_word(crc_first ? 18'd0 : c_crc, c_words[0]), c_words[1]);
    end

`ifndef SYNTHESIS
  // Raster agreement
  // A frame flag must find the free-running output raster at its own position. After
  // a reset and a jump of the processing raster that follows it, two frame flags in a
  // row can miss, but never three.
  logic [1:0] raster_misses;
  logic       raster_placed;

  assign raster_placed = line == v_start && column == h_total[11:1] - h_active[11:1];

  always_ff @(posedge clk or posedge rst)
    if (rst) raster_misses <= '0;
    else if (frame_in) begin
      raster_misses <= raster_placed ? 2'd0 : raster_misses + {1'b0, raster_misses != 2'd2};
      assert (raster_placed || raster_misses != 2'd2)
        else $error("output raster misplaced at three frame flags in a row");
    end
`endif

  // Pair register
  logic [1:0][19:0] pair_words;

  always_ff @(posedge clk or posedge rst)
    if (rst) pair_words <= {{Y_BLACK, C_BLACK}, {Y_BLACK, C_BLACK}};
    else     pair_words <= {{y_words[1], c_words[1]}, {y_words[0], c_words[0]}};

  // Serializer
  // The pair register is read in the output cycle after a processing edge, a
  // related-clock path of one output period.
  logic [19:0] second_word, word_now, word_late;

  always_ff @(posedge vout_clk or posedge vout_rst)
    if (vout_rst) begin
      second_word <= {Y_BLACK, C_BLACK};
      word_now    <= {Y_BLACK, C_BLACK};
      word_late   <= {Y_BLACK, C_BLACK};
    end else begin
      if (~proc_phase) begin
        word_now    <= pair_words[0];
        second_word <= pair_words[1];
      end else begin
        word_now <= second_word;
      end
      word_late <= word_now;
    end

`ifndef SYNTHESIS
  // Serializer load phase
  // The flow's hold check credits second_word and word_now with one vout period on
  // their data from pair_words. That holds only while they never take a new pair_words
  // on a vout edge that is also a proc edge, so we check it at the falling edge after
  // each load, once both clocks have settled. A toggle of our own marks the proc edges.
  logic            proc_edge_toggle, toggle_before_edge, pair_loaded;
  logic [1:0][19:0] pair_before_edge;

  always @(posedge clk) proc_edge_toggle <= ~proc_edge_toggle;

  always @(posedge vout_clk) begin
    toggle_before_edge <= proc_edge_toggle;
    pair_before_edge   <= pair_words;
  end

  always @(posedge vout_clk or posedge vout_rst)
    if (vout_rst) pair_loaded <= 1'b0;
    else          pair_loaded <= ~proc_phase;

  always @(negedge vout_clk)
    serializer_load_phase: assert (!(pair_loaded && proc_edge_toggle != toggle_before_edge
                                     && pair_words != pair_before_edge))
      else $error("serializer_load_phase: second_word loaded from pair_words on a proc edge");
`endif

  assign word_out = delay_select ? word_late : word_now;

endmodule
