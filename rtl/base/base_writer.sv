// Row writer: two-row buffer between the vertical pass and SDRAM port 2c.
//
// The vertical pass writes quarter row i into slot i mod 2 and reads row i-1
// back from the other slot. Each finished row is requested in order through
// the handshake crossing, and the frame counts as written once every row of
// it has been transferred without a missed deadline or an SDRAM reset. Row i
// must be transferred before row i+2 starts to overwrite its slot.
module base_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_start,
  input  logic        write_buffer,
  input  logic [8:0]  quarter_width,
  input  logic [8:0]  quarter_rows,

  input  logic        buffer_write,
  input  logic [9:0]  buffer_address,
  input  logic [15:0] buffer_wdata,
  output logic [15:0] buffer_rdata,
  input  logic        row_begin,
  input  logic        row_done,
  input  logic [8:0]  row_index,

  output logic        frame_written,
  output logic [8:0]  rows_done,
  output logic        partner_reset,

  input  logic        sdram_clk,
  input  logic        sdram_rst,
  output logic        port_req,
  output logic [9:0]  port_row,
  output logic [8:0]  port_words,
  input  logic        port_done,
  input  logic [8:0]  xfer_col,
  input  logic        xfer_rd,
  output logic [15:0] xfer_rdata
);

  // Row buffer
  (* no_rw_check *) logic [15:0] row_store [0:1023];

  always_ff @(posedge clk) begin
    if (buffer_write) row_store[buffer_address] <= buffer_wdata;
    buffer_rdata <= row_store[buffer_address];
  end

  // Row bookkeeping
  logic [8:0] rows_written, rows_requested;
  logic       frame_open, fault, stale;
  logic       start, ready, pending, done, failed;

  assign frame_written = frame_open & !fault & (rows_done == quarter_rows);

  assign start = ready & !stale & !frame_start & (rows_requested != rows_written);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rows_written   <= '0;
      rows_requested <= '0;
      rows_done      <= '0;
      frame_open     <= 1'b0;
      fault          <= 1'b0;
      stale          <= 1'b0;
    end else if (frame_start) begin
      frame_open     <= 1'b1;
      fault          <= 1'b0;
      rows_written   <= '0;
      rows_requested <= '0;
      rows_done      <= '0;
      // A transfer still open at the frame flag belongs to the old frame.
      stale          <= pending;
    end else begin
      if (row_done) rows_written <= rows_written + 9'd1;
      if (start) rows_requested <= rows_requested + 9'd1;

      if (done || failed) stale <= 1'b0;
      if (done && !stale) rows_done <= rows_done + 9'd1;
      if (failed) fault <= 1'b1;

      if (row_begin && row_index >= 9'd2 && rows_done < row_index - 9'd1) fault <= 1'b1;
      if (partner_reset) fault <= 1'b1;
    end

  // Crossing
  logic [18:0] port_payload;

  base_request_crossing #(.PAYLOAD(19)) u_crossing (
    .clk           (clk),
    .rst           (rst),
    .start         (start),
    .payload       ({write_buffer, rows_requested, quarter_width}),
    .ready         (ready),
    .pending       (pending),
    .done          (done),
    .failed        (failed),
    .partner_reset (partner_reset),
    .sdram_clk     (sdram_clk),
    .sdram_rst     (sdram_rst),
    .port_req      (port_req),
    .port_payload  (port_payload),
    .port_done     (port_done)
  );

  assign port_row   = port_payload[18:9];
  assign port_words = port_payload[8:0];

  // SDRAM side read, two clocks from xfer_rd to data
  logic [15:0] store_data;

  always_ff @(posedge sdram_clk) begin
    if (xfer_rd) store_data <= row_store[{port_row[0], xfer_col}];
    xfer_rdata <= store_data;
  end

endmodule
