// Input FIFO of one channel, from the input clock into the processing clock.
// The 1024 pairs cross as a dual-clock RAM with gray-coded pointers. While the
// processing side holds align, both pointers stay at zero and the writer re-arms.
// After release it starts writing at the input's next frame start, and the reader
// starts wherever the lock state machine first asks for a pair.
module vin_fifo
  import itm_pkg::*;
#(
  parameter int DEPTH_LOG2 = 10
) (
  input  logic                wclk,
  input  logic                wrst,
  input  logic                pair_valid,
  input  yuv422_pair_t        pair,
  input  logic                pair_frame,
  input  logic                codes_locked,

  input  logic                rclk,
  input  logic                rrst,
  input  logic                align,
  input  logic                read,
  output yuv422_pair_t        read_pair,
  output logic [DEPTH_LOG2:0] fill,
  output logic                aligned,
  output logic                overflow
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] value;
    value[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // Storage
  yuv422_pair_t              memory [DEPTH];
  logic                      write_enable;
  logic [DEPTH_LOG2:0]       write_pointer, read_pointer;

  always_ff @(posedge wclk)
    if (write_enable) memory[write_pointer[DEPTH_LOG2-1:0]] <= pair;

  yuv422_pair_t read_word;

  always_ff @(posedge rclk) begin
    if (read) read_word <= memory[read_pointer[DEPTH_LOG2-1:0]];
    read_pair <= read_word;
  end

  // Align request
  logic align_hold, align_write;

  always_ff @(posedge rclk or posedge rrst)
    if (rrst) align_hold <= 1'b1;
    else      align_hold <= align;

  cdc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) align_sync (
    .clk(wclk), .rst(wrst), .d(align_hold), .q(align_write)
  );

  // Write side
  logic [DEPTH_LOG2:0] write_gray, write_gray_next, read_gray_write, full_gray;
  logic                writing, full, write_aligned, write_overflow;

  logic [DEPTH_LOG2:0] read_gray;

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) read_pointer_sync (
    .clk(wclk), .rst(wrst), .d(read_gray), .q(read_gray_write)
  );

  assign full_gray    = {~read_gray_write[DEPTH_LOG2:DEPTH_LOG2-1],
                         read_gray_write[DEPTH_LOG2-2:0]};
  assign write_enable = pair_valid & ~full & ~align_write
                        & (writing | (pair_frame & codes_locked));

  // Full flag
  // full is registered from the pointer this write leaves behind, compared with the
  // read pointer of this clock. It can stay set one clock after a read frees a place,
  // which only adds a clock to the stale view, and keeps the compare off the enable.
  always_ff @(posedge wclk or posedge wrst)
    if (wrst) full <= 1'b0;
    else      full <= write_enable ? write_gray_next == full_gray : write_gray == full_gray;

  always_ff @(posedge wclk or posedge wrst)
    if (wrst) begin
      write_pointer   <= '0;
      write_gray      <= '0;
      write_gray_next <= to_gray((DEPTH_LOG2 + 1)'(1));
      writing         <= 1'b0;
      write_aligned   <= 1'b0;
      write_overflow  <= 1'b0;
    end else if (align_write) begin
      write_pointer   <= '0;
      write_gray      <= '0;
      write_gray_next <= to_gray((DEPTH_LOG2 + 1)'(1));
      writing         <= 1'b0;
      write_aligned   <= 1'b1;
      write_overflow  <= 1'b0;
    end else begin
      write_aligned <= 1'b0;
      if (write_enable) begin
        write_pointer   <= write_pointer + 1'b1;
        write_gray      <= write_gray_next;
        write_gray_next <= to_gray(write_pointer + (DEPTH_LOG2 + 1)'(2));
        writing         <= 1'b1;
      end
      if (pair_valid & full & writing)
        write_overflow <= 1'b1;
    end

  // Read side
  // Both pointers cross from their gray registers, so a synchronizer sees at most one
  // changing bit per clock of the other side.
  logic [DEPTH_LOG2:0] write_gray_read;

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) write_pointer_sync (
    .clk(rclk), .rst(rrst), .d(write_gray), .q(write_gray_read)
  );

  cdc_sync #(.WIDTH(2)) status_sync (
    .clk(rclk), .rst(rrst), .d({write_aligned, write_overflow}), .q({aligned, overflow})
  );

  logic [DEPTH_LOG2:0] read_next;

  assign read_next = align_hold ? '0 : read_pointer + {{DEPTH_LOG2{1'b0}}, read};

  always_ff @(posedge rclk or posedge rrst)
    if (rrst) begin
      read_pointer <= '0;
      read_gray    <= '0;
      fill         <= '0;
    end else begin
      read_pointer <= read_next;
      read_gray    <= to_gray(read_next);
      fill         <= from_gray(write_gray_read) - read_next;
    end

endmodule
