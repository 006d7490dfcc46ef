// Four-state run of the base layer: no unknown control output after reset
`timescale 1ps/1ps
module tb_base_x;
  import itm_pkg::*;

  logic clk = 1'b0, sdram_clk = 1'b0;
  logic rst = 1'b1, sdram_rst = 1'b1;

  always #6734 clk = ~clk;
  always #3741 sdram_clk = ~sdram_clk;

  chan_bus_t bus_in, bus_out;
  logic      base_valid;
  logic      writer_req, reader_req, writer_done, reader_done;
  logic [9:0] writer_row, reader_row;
  logic [8:0] writer_words, reader_words, xfer_col;
  logic [15:0] writer_xfer_rdata;
  logic        writer_xfer_rd, reader_xfer_wr;

  base_layer u_base (
    .clk (clk), .rst (rst), .h_active (12'd64), .v_active (11'd16),
    .bus_in (bus_in), .bus_out (bus_out), .channel_ok (1'b1), .base_valid (base_valid),
    .range_wr (1'b0), .range_addr (11'd0), .range_data (12'd0), .range_live (1'b0),
    .sdram_clk (sdram_clk), .sdram_rst (sdram_rst),
    .writer_req (writer_req), .writer_row (writer_row), .writer_words (writer_words),
    .writer_done (writer_done), .writer_xfer_rd (writer_xfer_rd), .writer_xfer_rdata (writer_xfer_rdata),
    .reader_req (reader_req), .reader_row (reader_row), .reader_words (reader_words),
    .reader_done (reader_done), .reader_xfer_wr (reader_xfer_wr), .xfer_wdata (16'(-2048) + 16'(xfer_col)),
    .xfer_col (xfer_col), .port_error (1'b0)
  );

  // Raster of 64 x 16 active in 48 x 22 pairs
  int pair = 0, line = 0;

  always_ff @(posedge clk) begin
    pair <= pair == 47 ? 0 : pair + 1;
    if (pair == 47) line <= line == 21 ? 0 : line + 1;
  end

  always_comb begin
    bus_in          = '0;
    bus_in.r.active = line >= 6 && pair < 32;
    bus_in.r.line   = bus_in.r.active && pair == 0;
    bus_in.r.last   = bus_in.r.active && pair == 31;
    bus_in.r.frame  = bus_in.r.active && pair == 0 && line == 6;
    bus_in.r.vblank = line < 6;
    bus_in.logy[0]  = 16'(-4096 + pair * 64);
    bus_in.logy[1]  = 16'(-4096 + line * 64);
  end

  // Ports answer one at a time, a beat a clock
  logic       serving, serving_reader;
  logic [9:0] beat;

  always_ff @(posedge sdram_clk) begin
    writer_done    <= 1'b0;
    reader_done    <= 1'b0;
    writer_xfer_rd <= 1'b0;
    reader_xfer_wr <= 1'b0;
    if (sdram_rst) begin
      serving <= 1'b0;
    end else if (!serving) begin
      if ((reader_req && !reader_done) || (writer_req && !writer_done)) begin
        serving        <= 1'b1;
        serving_reader <= reader_req && !reader_done;
        beat           <= '0;
      end
    end else if (beat < 10'((serving_reader ? reader_words : writer_words))) begin
      xfer_col       <= beat[8:0];
      reader_xfer_wr <= serving_reader;
      writer_xfer_rd <= !serving_reader;
      beat           <= beat + 10'd1;
    end else if (beat == 10'((serving_reader ? reader_words : writer_words)) + 10'd3) begin
      serving     <= 1'b0;
      reader_done <= serving_reader;
      writer_done <= !serving_reader;
    end else begin
      beat <= beat + 10'd1;
    end
  end

  // Checks from the first clock after both resets are released
  int unknown = 0, checked = 0, valid = 0;

  always @(negedge clk)
    if (!rst) begin
      checked += 1;
      if (base_valid === 1'b1) valid += 1;
      // Each signal is tested alone, because Icarus misreads $isunknown of a
      // concatenation of these ports.
      if ($isunknown(writer_req) || $isunknown(writer_row) || $isunknown(writer_words)
          || $isunknown(reader_req) || $isunknown(reader_row) || $isunknown(reader_words)
          || $isunknown(base_valid) || $isunknown(bus_out.r) || $isunknown(bus_out.base_ok)
          || $isunknown(bus_out.base)) begin
        unknown += 1;
        if (unknown <= 5) $display("unknown control output at %0t", $time);
      end
    end

  initial begin
    repeat (5) @(posedge clk);
    sdram_rst = 1'b0;
    rst = 1'b0;
    repeat (48 * 22 * 3) @(posedge clk);
    $display("four-state run: %0d clocks checked, %0d with base_ok, %0d with an unknown control output",
             checked, valid, unknown);
    if (checked == 0 || valid == 0 || unknown != 0) $fatal(1, "four-state run failed");
    $finish;
  end

endmodule
