// Recursive bilateral base layer of one channel.
//
// The current frame's log luminance is filtered at half resolution by a causal
// and an anti-causal recursion along each line, reduced to quarter resolution
// and filtered once more down each column, and the quarter rows are written to
// SDRAM buffer N mod 2. The previous frame's layer is read back from the other
// buffer and upsampled to every pixel, so bus_out is bus_in delayed by exactly
// BASE_LATENCY clocks with base and base_ok filled in.
module base_layer
  import itm_pkg::*;
#(
  parameter TABLE_DIR      = "rtl/tables",
  parameter HORIZONTAL_DIR = "rtl/base/tables",
  // Clear when the channel carries the linear RGB beside this unit, and bus_out.rgb
  // is then zero
  parameter bit RGB_ON_BUS = 1
) (
  input  logic        clk,
  input  logic        rst,
  // Geometry is a multiple of 8 and below 2048, and base and base_ok arrive
  // empty, so those input bits are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] h_active,
  input  logic [10:0] v_active,
  input  chan_bus_t   bus_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output chan_bus_t   bus_out,
  input  logic        channel_ok,
  output logic        base_valid,

  input  logic        range_wr,
  input  logic [10:0] range_addr,
  input  logic [11:0] range_data,
  input  logic        range_live,
  output logic        range_used,

  input  logic        sdram_clk,
  input  logic        sdram_rst,
  output logic        writer_req,
  output logic [9:0]  writer_row,
  output logic [8:0]  writer_words,
  input  logic        writer_done,
  input  logic        writer_xfer_rd,
  output logic [15:0] writer_xfer_rdata,
  output logic        reader_req,
  output logic [9:0]  reader_row,
  output logic [8:0]  reader_words,
  input  logic        reader_done,
  input  logic        reader_xfer_wr,
  input  logic [15:0] xfer_wdata,
  input  logic [8:0]  xfer_col,
  input  logic        port_error
);

  localparam int LATENCY = base_pkg::BASE_LATENCY;

  // Geometry
  logic [9:0]  half_width;
  logic [8:0]  quarter_width, quarter_rows;

  assign half_width    = h_active[10:1];
  assign quarter_width = h_active[10:2];
  assign quarter_rows  = v_active[10:2];

  // Frame control
  logic frame_start, pair_ok, write_buffer, live;
  logic frame_locked, frame_error, read_ok, rows_missing;
  logic error_seen, writer_partner_reset, reader_partner_reset;
  logic frame_written, reader_fault, row_missing;
  logic [8:0] rows_written;

  // The lock flag is registered with the frame flag, so the first pair of a
  // frame counts toward that frame and not the one before.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_start <= 1'b0;
      pair_ok     <= 1'b0;
    end else begin
      frame_start <= bus_in.r.active & bus_in.r.frame;
      pair_ok     <= channel_ok;
    end

  cdc_sync #(.WIDTH(1)) u_error_sync (
    .clk (clk),
    .rst (rst),
    .d   (port_error),
    .q   (error_seen)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_buffer <= 1'b0;
      frame_locked <= 1'b0;
      frame_error  <= 1'b0;
      read_ok      <= 1'b0;
      rows_missing <= 1'b0;
    end else begin
      if (frame_start) begin
        write_buffer <= ~write_buffer;
        read_ok      <= frame_written & frame_locked & !frame_error;
        frame_locked <= pair_ok;
        frame_error  <= 1'b0;
        rows_missing <= 1'b0;
      end

      // An SDRAM error or reset spoils both the layer being written and the
      // one being read.
      if (error_seen || writer_partner_reset || reader_partner_reset) frame_error <= 1'b1;
      if (!pair_ok) frame_locked <= 1'b0;
      if (row_missing) rows_missing <= 1'b1;
    end

  assign base_valid = read_ok & frame_locked & !frame_error & !reader_fault & !rows_missing;

  // Live range half and the copy into the horizontal tables
  logic               causal_half, copy_free, write_request, write_near;
  logic [13:0]        write_offset;
  logic signed [8:0]  write_fine, write_steps;
  logic [11:0]        copy_address, copy_entry;

  base_table_copy u_copy (
    .clk           (clk),
    .rst           (rst),
    .frame_start   (frame_start),
    .range_live    (range_live),
    .range_wr      (range_wr),
    .live          (live),
    .causal_half   (causal_half),
    .read_address  (copy_address),
    .read_entry    (copy_entry),
    .free          (copy_free),
    .write_request (write_request),
    .write_offset  (write_offset),
    .write_near    (write_near),
    .write_fine    (write_fine),
    .write_steps   (write_steps)
  );

  assign range_used = live;

  // Horizontal passes
  logic               column_valid, column_first;
  logic [8:0]         column_index;
  logic signed [16:0] column_sum;
  logic [10:0]        column_line;

  base_horizontal #(.HORIZONTAL_DIR(HORIZONTAL_DIR)) u_horizontal (
    .clk           (clk),
    .rst           (rst),
    .half_width    (half_width),
    .live          (live),
    .pair_frame    (bus_in.r.frame),
    .pair_first    (bus_in.r.line),
    .pair_last     (bus_in.r.last),
    .pair_active   (bus_in.r.active),
    .pair_logy     (bus_in.logy),
    .column_valid  (column_valid),
    .column_first  (column_first),
    .column_index  (column_index),
    .column_sum    (column_sum),
    .column_line   (column_line),
    .causal_half   (causal_half),
    .copy_free     (copy_free),
    .write_request (write_request),
    .write_offset  (write_offset),
    .write_near    (write_near),
    .write_fine    (write_fine),
    .write_steps   (write_steps)
  );

  // Vertical pass
  logic        buffer_write;
  logic [9:0]  buffer_address;
  logic [15:0] buffer_wdata, buffer_rdata;
  logic        row_begin, row_done;
  logic [8:0]  row_index;

  base_vertical #(.TABLE_DIR(TABLE_DIR)) u_vertical (
    .clk            (clk),
    .rst            (rst),
    .live           (live),
    .column_valid   (column_valid),
    .column_first   (column_first),
    .column_index   (column_index),
    .column_sum     (column_sum),
    .column_line    (column_line),
    .range_wr       (range_wr),
    .range_addr     (range_addr),
    .range_data     (range_data),
    .range_live     (range_live),
    .copy_address   (copy_address),
    .copy_entry     (copy_entry),
    .buffer_write   (buffer_write),
    .buffer_address (buffer_address),
    .buffer_wdata   (buffer_wdata),
    .buffer_rdata   (buffer_rdata),
    .row_begin      (row_begin),
    .row_done       (row_done),
    .row_index      (row_index)
  );

  // Row writer
  base_writer u_writer (
    .clk            (clk),
    .rst            (rst),
    .frame_start    (frame_start),
    .write_buffer   (write_buffer),
    .quarter_width  (quarter_width),
    .quarter_rows   (quarter_rows),
    .buffer_write   (buffer_write),
    .buffer_address (buffer_address),
    .buffer_wdata   (buffer_wdata),
    .buffer_rdata   (buffer_rdata),
    .row_begin      (row_begin),
    .row_done       (row_done),
    .row_index      (row_index),
    .frame_written  (frame_written),
    .rows_done      (rows_written),
    .partner_reset  (writer_partner_reset),
    .sdram_clk      (sdram_clk),
    .sdram_rst      (sdram_rst),
    .port_req       (writer_req),
    .port_row       (writer_row),
    .port_words     (writer_words),
    .port_done      (writer_done),
    .xfer_col       (xfer_col),
    .xfer_rd        (writer_xfer_rd),
    .xfer_rdata     (writer_xfer_rdata)
  );

  // Row reader and upsampling
  logic [10:0] read_address;
  logic [15:0] read_data;
  logic [8:0]  rows_done, allowed_row;
  logic        restart;
  log16_t [1:0] base;

  // The fetch for frame N+1 starts before its frame flag, while write_buffer
  // still names the buffer that frame N is writing.
  base_reader u_reader (
    .clk           (clk),
    .rst           (rst),
    .restart       (restart),
    .read_buffer   (write_buffer),
    .quarter_width (quarter_width),
    .quarter_rows  (quarter_rows),
    .allowed_row   (allowed_row),
    .frame_start   (frame_start),
    .rows_written  (rows_written),
    .read_address  (read_address),
    .read_data     (read_data),
    .rows_done     (rows_done),
    .fault         (reader_fault),
    .partner_reset (reader_partner_reset),
    .sdram_clk     (sdram_clk),
    .sdram_rst     (sdram_rst),
    .port_req      (reader_req),
    .port_row      (reader_row),
    .port_words    (reader_words),
    .port_done     (reader_done),
    .xfer_col      (xfer_col),
    .xfer_wr       (reader_xfer_wr),
    .xfer_wdata    (xfer_wdata)
  );

  base_upsample u_upsample (
    .clk           (clk),
    .rst           (rst),
    .quarter_width (quarter_width),
    .quarter_rows  (quarter_rows),
    .v_active      (v_active),
    .pair_frame    (bus_in.r.frame),
    .pair_first    (bus_in.r.line),
    .pair_last     (bus_in.r.last),
    .pair_active   (bus_in.r.active),
    .read_address  (read_address),
    .read_data     (read_data),
    .rows_done     (rows_done),
    .allowed_row   (allowed_row),
    .restart       (restart),
    .row_missing   (row_missing),
    .base          (base)
  );

  // Bus delay
  // The pixel words ride a 16-entry LUT RAM ring read LATENCY - 1 entries behind its
  // write, then one register. A register chain here cost about 850 flip-flops a channel.
  // Without RGB_ON_BUS the ring holds the log luminance alone.
  raster_t raster_delay [LATENCY];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int k = 0; k < LATENCY; k++) raster_delay[k] <= '0;
    end else begin
      raster_delay[0] <= bus_in.r;
      for (int k = 1; k < LATENCY; k++) raster_delay[k] <= raster_delay[k-1];
    end

  localparam int RGB_BITS  = RGB_ON_BUS ? $bits(bus_in.rgb) : 0;
  localparam int WORD_BITS = RGB_BITS + $bits(bus_in.logy);

  logic [WORD_BITS-1:0] ring [16];
  logic [3:0]           ring_write, ring_read;
  logic [WORD_BITS-1:0] ring_in, ring_out;

  if (RGB_ON_BUS) begin : g_rgb_ring
    assign ring_in = {bus_in.rgb, bus_in.logy};
    assign {bus_out.rgb, bus_out.logy} = ring_out;
  end else begin : g_logy_ring
    assign ring_in = bus_in.logy;
    assign bus_out.logy = ring_out;
    assign bus_out.rgb  = '0;
  end

  assign ring_read = ring_write - 4'(LATENCY - 1);

  always_ff @(posedge clk or posedge rst)
    if (rst) ring_write <= '0;
    else     ring_write <= ring_write + 1'b1;

  always_ff @(posedge clk) begin
    ring[ring_write] <= ring_in;
    ring_out <= ring[ring_read];
  end

  assign bus_out.r       = raster_delay[LATENCY-1];
  assign bus_out.base    = base_valid ? base : '0;
  assign bus_out.base_ok = base_valid;

endmodule
