// Row reader: three-row buffer between SDRAM port 2c+1 and the upsampler.
//
// After the last active line of a frame the reader restarts and fetches quarter
// rows 0 to 2 of the layer just written. From then on it keeps one row ahead of
// the two the upsampler is reading, so row k goes into slot k mod 3 as soon as
// row k-3 is no longer needed.
module base_reader (
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic        read_buffer,
  input  logic [8:0]  quarter_width,
  input  logic [8:0]  quarter_rows,
  input  logic [8:0]  allowed_row,
  input  logic        frame_start,
  input  logic [8:0]  rows_written,

  input  logic [10:0] read_address,
  output logic [15:0] read_data,
  output logic [8:0]  rows_done,
  output logic        fault,
  output logic        partner_reset,

  input  logic        sdram_clk,
  input  logic        sdram_rst,
  output logic        port_req,
  output logic [9:0]  port_row,
  output logic [8:0]  port_words,
  input  logic        port_done,
  input  logic [8:0]  xfer_col,
  input  logic        xfer_wr,
  input  logic [15:0] xfer_wdata
);

  // Row buffer
  (* no_rw_check *) logic [15:0] row_store [0:2047];

  logic [1:0] port_slot;

  always_ff @(posedge sdram_clk)
    if (xfer_wr) row_store[{port_slot, xfer_col}] <= xfer_wdata;

  always_ff @(posedge clk) read_data <= row_store[read_address];

  // Row bookkeeping
  logic [8:0] next_row;
  logic [1:0] next_slot;
  logic       armed, failed_seen, stale, buffer_latched, same_frame;
  logic       start, ready, pending, done, failed;

  // Until the frame flag the layer is still being written, so a row is fetched
  // only once the writer has moved it to SDRAM. This matters on short rasters,
  // where rows 0 to 2 include the last rows of the frame.
  assign start = armed & ready & !stale & !restart & (next_row <= allowed_row) & (next_row < quarter_rows)
               & (!same_frame | (next_row < rows_written));
  assign fault = !armed | failed_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      next_row    <= '0;
      next_slot   <= '0;
      rows_done   <= '0;
      armed       <= 1'b0;
      failed_seen <= 1'b0;
      stale       <= 1'b0;
      buffer_latched <= 1'b0;
      same_frame     <= 1'b0;
    end else if (restart) begin
      buffer_latched <= read_buffer;
      same_frame     <= 1'b1;
      next_row    <= '0;
      next_slot   <= '0;
      rows_done   <= '0;
      armed       <= 1'b1;
      failed_seen <= 1'b0;
      stale       <= pending;
    end else begin
      if (frame_start) same_frame <= 1'b0;
      if (start) begin
        next_row  <= next_row + 9'd1;
        next_slot <= next_slot == 2'd2 ? 2'd0 : next_slot + 2'd1;
      end

      if (done || failed) stale <= 1'b0;
      if (done && !stale) rows_done <= rows_done + 9'd1;
      if (failed || partner_reset) failed_seen <= 1'b1;
    end

  // Crossing
  logic [20:0] port_payload;

  base_request_crossing #(.PAYLOAD(21)) u_crossing (
    .clk           (clk),
    .rst           (rst),
    .start         (start),
    .payload       ({buffer_latched, next_row, next_slot, quarter_width}),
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

  assign port_row   = port_payload[20:11];
  assign port_slot  = port_payload[10:9];
  assign port_words = port_payload[8:0];

endmodule
