// Processing raster shared by the four channels.
// The frame strobe from the output clock marks the reference origin. The raster origin
// follows it by LAG processing clocks, which sets the nominal FIFO fill of a co-timed
// input. Columns count pairs from the EAV at 0, so the active pairs are the last
// H_ACTIVE / 2 of a line, and the geometry is latched at each raster origin.
module proc_raster
  import itm_pkg::*;
#(
  parameter int LAG = 512
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_strobe,
  // Line lengths are even in samples, so bit 0 is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] h_total,
  input  logic [11:0] h_active,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [10:0] v_total,
  input  logic [10:0] v_active,
  input  logic [10:0] v_start,
  output logic        proc_toggle,
  output raster_t     raster,
  output logic [10:0] column,
  output logic [10:0] column_last,
  output logic        raster_origin
);

  // Phase marker
  // The toggle runs without a reset, so the output clock keeps its phase marker while
  // this domain is in reset.
  logic toggle = 1'b0;

  always_ff @(posedge clk) toggle <= ~toggle;

  assign proc_toggle = toggle;

  // Origin delay
  // A strobe restarts the countdown even while it runs. A pulse that moves later
  // merges its strobe into the counter's own, and the last processing edge to see
  // the strobe is the one whose parity the output clock recorded. The frame must be
  // longer than LAG clocks.
  logic [$clog2(LAG+1)-1:0] countdown;
  logic                     counting, origin;

  assign origin = counting & (countdown == '0);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      countdown <= '0;
      counting  <= 1'b0;
    end else if (frame_strobe) begin
      countdown <= ($clog2(LAG+1))'(LAG - 1);
      counting  <= 1'b1;
    end else if (counting) begin
      countdown <= countdown - 1'b1;
      if (countdown == '0) counting <= 1'b0;
    end

  // Geometry
  logic [10:0] column_first, line_last, line_first, line_end;

  // Counters
  logic [10:0] column_count, line_count;
  logic        active_line;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      column_count <= '0;
      line_count   <= '0;
      column_last  <= 11'd1099;
      column_first <= 11'd140;
      line_last    <= 11'd1124;
      line_first   <= 11'd41;
      line_end     <= 11'd1121;
    end else if (origin) begin
      column_count <= 11'd0;
      line_count   <= 11'd0;
      column_last  <= h_total[11:1] - 11'd1;
      column_first <= h_total[11:1] - h_active[11:1];
      line_last    <= v_total - 11'd1;
      line_first   <= v_start;
      line_end     <= v_start + v_active;
    end else if (column_count == column_last) begin
      column_count <= '0;
      line_count   <= (line_count == line_last) ? 11'd0 : line_count + 11'd1;
    end else begin
      column_count <= column_count + 11'd1;
    end

  assign active_line = line_count >= line_first && line_count < line_end;

  // Flags
  logic active;

  assign active = active_line & (column_count >= column_first);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      raster        <= '0;
      column        <= '0;
      raster_origin <= 1'b0;
    end else begin
      raster_origin <= (line_count == 11'd0) & (column_count == 11'd0);
      raster.frame  <= active & (line_count == line_first) & (column_count == column_first);
      raster.line   <= active & (column_count == column_first);
      raster.last   <= active & (column_count == column_last);
      raster.active <= active;
      raster.vblank <= ~active_line;
      column        <= column_count;
    end

endmodule
