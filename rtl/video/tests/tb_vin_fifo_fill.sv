// Input FIFO test: a reader that follows the fill, on read clocks faster than the input
module tb_vin_fifo_fill;
  import itm_pkg::*;

  localparam int DEPTH = 1024;
  localparam int RING  = 4096;

  logic         wclk = 1'b0, rclk = 1'b0;
  logic         wrst = 1'b1, rrst = 1'b1;
  logic         pair_valid = 1'b0, pair_frame = 1'b0, codes_locked = 1'b1;
  logic         align = 1'b1, read;
  yuv422_pair_t pair, read_pair;
  logic [10:0]  fill;
  logic         aligned, overflow;

  vin_fifo dut (.*);

  // Clocks
  // The read clock changes between phases while both sides are idle.
  realtime rclk_half = 2.5ns;

  always #3.367ns wclk = ~wclk;
  always #(rclk_half) rclk = ~rclk;

  // Numbered pairs
  function automatic yuv422_pair_t pattern(input int unsigned number);
    return {number[19:0], ~number[19:0]};
  endfunction

  int unsigned written = 0;

  assign pair = pattern(written);

  always @(posedge wclk)
    if (dut.write_enable) written <= written + 1;

  // Arrival in the RAM
  // A pair counted at one vin edge reaches the RAM at the next, and that edge's time is
  // kept with its number. Checks compare strictly, because a RAM read or a fill that
  // lands on the same instant as the write is a hazard in the device.
  int unsigned stored_number [RING];
  realtime     stored_at [RING];
  logic        counted = 1'b0;
  int unsigned counted_number;

  initial foreach (stored_number[i]) stored_number[i] = '1;

  always @(posedge wclk) begin
    if (counted) begin
      stored_number[counted_number % RING] = counted_number;
      stored_at[counted_number % RING]     = $realtime;
    end
    counted        <= dut.write_enable;
    counted_number <= written;
  end

  function automatic bit stored_before(input int unsigned number, input realtime moment);
    return stored_number[number % RING] == number && stored_at[number % RING] < moment;
  endfunction

  // Reader
  // A read is asked for in the same clock in which the registered fill first shows a
  // pair, which is the earliest the processing side can act on it.
  logic reader_stopped = 1'b1, pausing = 1'b0, paused = 1'b0;

  assign read = !reader_stopped && !paused && fill != 0;

  always @(posedge rclk) paused <= pausing && $urandom_range(3) == 0;

  // Checks
  int unsigned reads = 0, checked = 0;
  logic [1:0]  read_delay = '0;
  realtime     fill_loaded_at = 0;
  logic        checking = 1'b0;
  int          fill_early = 0, read_early = 0, data_wrong = 0, over_depth = 0, overflowed = 0;
  int          count_wrong = 0;
  int          fill_peak = 0;

  function automatic int error_count();
    return fill_early + read_early + data_wrong + over_depth + overflowed + count_wrong;
  endfunction

  always @(posedge rclk) begin
    fill_loaded_at = $realtime;

    if (read) begin
      if (!stored_before(reads, $realtime)) begin
        read_early++;
        if (read_early <= 3)
          $display("%t read of pair %0d before it reached the RAM", $realtime, reads);
      end
      reads <= reads + 1;
    end

    read_delay <= {read_delay[0], read};
    if (read_delay[1]) begin
      if (read_pair != pattern(checked)) begin
        data_wrong++;
        if (data_wrong <= 3)
          $display("%t read %h, expected pair %0d (%h)", $realtime, read_pair, checked,
                   pattern(checked));
      end
      checked <= checked + 1;
    end

    if (checking && overflow) begin
      overflowed++;
      if (overflowed == 1) $display("%t overflow set", $realtime);
    end
  end

  // Fill checked half a read clock after it was loaded
  always @(negedge rclk)
    if (checking) begin
      if (fill > fill_peak) fill_peak = fill;
      if (fill > DEPTH) begin
        over_depth++;
        if (over_depth <= 3) $display("%t fill %0d above the depth", $realtime, fill);
      end
      if (fill != 0 && !stored_before(reads + fill - 1, fill_loaded_at)) begin
        fill_early++;
        if (fill_early <= 3)
          $display("%t fill %0d counts pair %0d, not yet in the RAM", $realtime, fill,
                   reads + fill - 1);
      end
    end

  // Writer
  // A spacing of 1 writes a burst, 2 a pair at every other clock as the decoder does,
  // and 0 a pair at random clocks.
  int unsigned offered = 0;

  task automatic write_line(input int pairs, input int spacing, input int blanking);
    for (int i = 0; i < pairs; i++) begin
      if (spacing == 0)
        while ($urandom_range(1) == 0) @(posedge wclk) pair_valid <= 1'b0;
      @(posedge wclk) begin
        pair_valid <= 1'b1;
        pair_frame <= offered == 0;
      end
      offered++;
      repeat (spacing - 1) @(posedge wclk) begin
        pair_valid <= 1'b0;
        pair_frame <= 1'b0;
      end
    end
    @(posedge wclk) begin
      pair_valid <= 1'b0;
      pair_frame <= 1'b0;
    end
    repeat (blanking) @(posedge wclk);
  endtask

  // One read clock
  task automatic run_phase(input realtime half);
    int unsigned start = offered;
    int          errors_before = error_count();

    rclk_half = half;
    fill_peak = 0;
    repeat (8) @(posedge rclk);
    reader_stopped = 1'b0;

    repeat (2) write_line(960, 1, 1240);
    repeat (4) write_line(960, 2, 280);
    write_line(960, 0, 280);

    // Reader stopped while a burst comes in, then the fill must show all of it
    reader_stopped = 1'b1;
    write_line(1000, 1, 40);
    repeat (8) @(posedge rclk);
    if (fill != 1000) begin
      count_wrong++;
      $display("%t fill %0d with 1000 pairs unread", $realtime, fill);
    end
    reader_stopped = 1'b0;
    repeat (2) write_line(960, 2, 280);

    // Reader pausing at random
    pausing = 1'b1;
    repeat (2) write_line(960, 2, 280);
    pausing = 1'b0;

    wait (checked == written);
    repeat (8) @(posedge rclk);
    reader_stopped = 1'b1;
    $display("read clock %.1f MHz: %0d pairs, fill peak %0d, %0d errors", 1.0e6 / (2 * half),
             offered - start, fill_peak,
             error_count() - errors_before);
  endtask

  initial begin
    #2ms;
    $display("FAIL tb_vin_fifo_fill: time-out with %0d of %0d pairs read", checked, offered);
    $finish;
  end

  initial begin
    repeat (4) @(posedge rclk);
    wrst = 1'b0;
    rrst = 1'b0;

    // Align, then arm on the first pair
    wait (aligned);
    @(posedge rclk) align <= 1'b0;
    repeat (8) @(posedge rclk);
    checking = 1'b1;

    // 200 MHz, then about 3 and 4 times the input clock
    run_phase(2.5ns);
    run_phase(1.1ns);
    run_phase(0.83ns);

    if (written != offered) begin
      count_wrong++;
      $display("FIFO took %0d of %0d pairs offered", written, offered);
    end

    if (error_count() == 0 &&
        checked == offered && offered >= 25000)
      $display("PASS tb_vin_fifo_fill: %0d pairs read", checked);
    else
      $display("FAIL tb_vin_fifo_fill: %0d pairs read of %0d, %0d fills ahead of the RAM, %0d reads ahead of the RAM, %0d wrong, %0d above the depth, %0d with overflow, %0d counts wrong",
               checked, offered, fill_early, read_early, data_wrong, over_depth, overflowed,
               count_wrong);
    $finish;
  end

endmodule
