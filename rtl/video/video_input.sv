// Video input unit of one channel.
// The input side decodes the timing codes, keeps the VIN registers and writes active
// pairs into the FIFO. The processing side runs the lock state machine, reads the FIFO
// at the positions of the processing raster and converts each pair to 4:4:4. Pairs that
// are not read from a locked FIFO enter the channel as black.
module video_input
  import itm_pkg::*;
(
  input  logic         vin_clk,
  input  logic         vin_rst,
  input  logic [19:0]  vin_word,

  input  logic         vin_rq_valid,
  input  logic         vin_rq_write,
  input  logic [16:0]  vin_rq_addr,
  input  logic [31:0]  vin_rq_wdata,
  output logic         vin_rs_valid,
  output logic [31:0]  vin_rs_rdata,
  output logic [2:0]   vin_rs_status,

  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  raster_t      raster,
  input  logic [10:0]  raster_column,
  input  logic [10:0]  column_last,
  output logic         clock_active,
  output lock_state_t  lock_state,
  output logic         search_entry,
  output logic [10:0]  fill_at_frame,
  output raster_t      raster_out,
  output yuv444_pair_t pixels_out
);

  // Input side
  logic         correct_enable, codes_locked, flywheel_running;
  logic         code_corrected, code_uncorrectable, line_toggle;
  logic [3:0]   flywheel_lines;
  logic [11:0]  line_length;
  logic         pair_valid, pair_frame;
  yuv422_pair_t pair;

  vin_decode decode (
    .clk(vin_clk), .rst(vin_rst), .word(vin_word),
    .correct_enable(correct_enable), .flywheel_lines(flywheel_lines),
    .pair_valid(pair_valid), .pair(pair), .pair_frame(pair_frame),
    .line_toggle(line_toggle), .locked(codes_locked),
    .flywheel_running(flywheel_running), .line_length(line_length),
    .code_corrected(code_corrected), .code_uncorrectable(code_uncorrectable)
  );

  vin_regs registers (
    .clk(vin_clk), .rst(vin_rst),
    .rq_valid(vin_rq_valid), .rq_write(vin_rq_write), .rq_addr(vin_rq_addr),
    .rq_wdata(vin_rq_wdata), .rs_valid(vin_rs_valid), .rs_rdata(vin_rs_rdata),
    .rs_status(vin_rs_status),
    .codes_locked(codes_locked), .flywheel_running(flywheel_running),
    .line_length(line_length), .code_corrected(code_corrected),
    .code_uncorrectable(code_uncorrectable),
    .correct_enable(correct_enable), .flywheel_lines(flywheel_lines)
  );

  // The ready flag crosses instead of the reset itself, which would be flopped both
  // as a reset and as data.
  logic vin_ready;

  always_ff @(posedge vin_clk or posedge vin_rst)
    if (vin_rst) vin_ready <= 1'b0;
    else         vin_ready <= 1'b1;

  // Crossing
  logic         align, read, fifo_aligned, fifo_overflow;
  logic [10:0]  fill;
  yuv422_pair_t read_pair;

  vin_fifo fifo (
    .wclk(vin_clk), .wrst(vin_rst), .pair_valid(pair_valid), .pair(pair),
    .pair_frame(pair_frame), .codes_locked(codes_locked),
    .rclk(clk), .rrst(rst), .align(align), .read(read), .read_pair(read_pair),
    .fill(fill), .aligned(fifo_aligned), .overflow(fifo_overflow)
  );

  clock_monitor #(.DIVIDE_LOG2(4), .TIMEOUT(64)) monitor (
    .monitored_clk(vin_clk), .clk(clk), .rst(rst), .active(clock_active)
  );

  vin_lock lock (
    .clk(clk), .rst(rst), .enable(enable), .clock_active(clock_active),
    .input_ready(vin_ready), .codes_locked_input(codes_locked),
    .line_toggle_input(line_toggle), .raster_frame(raster.frame),
    .raster_active(raster.active), .raster_column(raster_column),
    .column_last(column_last),
    .fill(fill), .fifo_aligned(fifo_aligned), .fifo_overflow(fifo_overflow),
    .state(lock_state), .align(align), .read(read), .search_entry(search_entry),
    .fill_at_frame(fill_at_frame)
  );

  // Read alignment
  raster_t [2:0] raster_delay;
  logic    [1:0] read_delay;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      raster_delay <= '0;
      read_delay   <= '0;
    end else begin
      raster_delay <= {raster_delay[1:0], raster};
      read_delay   <= {read_delay[0], read};
    end

  // 4:2:2 to 4:4:4
  // Pixel 1 takes the rounded mean of its own and the next pair's chroma, so the
  // pair waits one clock for its neighbour. The last pair of a line repeats its own.
  localparam yuv422_pair_t BLACK = {10'd64, 10'd64, 10'd512, 10'd512};

  yuv422_pair_t current, next;

  assign next = read_delay[1] ? read_pair : BLACK;

  always_ff @(posedge clk) current <= next;

  always_ff @(posedge clk or posedge rst)
    if (rst) raster_out <= '0;
    else     raster_out <= raster_delay[2];

  always_ff @(posedge clk) begin
    pixels_out.y     <= current.y;
    pixels_out.cb[0] <= current.cb;
    pixels_out.cr[0] <= current.cr;
    if (raster_delay[2].last) begin
      pixels_out.cb[1] <= current.cb;
      pixels_out.cr[1] <= current.cr;
    end else begin
      pixels_out.cb[1] <= 10'((11'(current.cb) + 11'(next.cb) + 11'd1) >> 1);
      pixels_out.cr[1] <= 10'((11'(current.cr) + 11'(next.cr) + 11'd1) >> 1);
    end
  end

endmodule
