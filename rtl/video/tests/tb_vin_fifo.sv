// Input FIFO test: fill to the depth with the reader stopped, then drain
module tb_vin_fifo;
  import itm_pkg::*;

  localparam int DEPTH = 1024;

  logic         wclk = 1'b0, rclk = 1'b0;
  logic         wrst = 1'b1, rrst = 1'b1;
  logic         pair_valid = 1'b0, pair_frame = 1'b0, codes_locked = 1'b1;
  logic         align = 1'b1, read = 1'b0;
  yuv422_pair_t pair, read_pair;
  logic [10:0]  fill;
  logic         aligned, overflow;

  vin_fifo dut (.*);

  // Input clock a little over twice the reader, so the pointers slip
  always #3.367 wclk = ~wclk;
  always #7.013 rclk = ~rclk;

  // Source numbers the pairs the FIFO takes
  int unsigned written = 0;

  assign pair = {written[19:0], written[19:0]};

  always @(posedge wclk)
    if (dut.write_enable) written <= written + 1;

  // Occupancy from the binary pointers, checked on every write edge
  int errors = 0;

  always @(posedge wclk)
    if (!wrst && !rrst && ((dut.write_pointer - dut.read_pointer) & 11'h7FF) > DEPTH) begin
      errors++;
      if (errors < 5)
        $display("%t occupancy %0d above the depth", $time,
                 (dut.write_pointer - dut.read_pointer) & 11'h7FF);
    end

  // Reader
  int unsigned expected = 0;
  logic [1:0]  read_delay = '0;

  always @(posedge rclk) begin
    read_delay <= {read_delay[0], read};
    if (read_delay[1]) begin
      if (read_pair != {expected[19:0], expected[19:0]}) begin
        errors++;
        if (errors < 5) $display("%t read %h, expected pair %0d", $time, read_pair, expected);
      end
      expected <= expected + 1;
    end
  end

  task automatic read_pairs(input int count);
    repeat (count) begin
      @(posedge rclk) read <= 1'b1;
    end
    @(posedge rclk) read <= 1'b0;
  endtask

  initial begin
    repeat (4) @(posedge rclk);
    wrst = 1'b0;
    rrst = 1'b0;

    // Align, then arm on a frame start
    wait (aligned);
    @(posedge rclk) align <= 1'b0;
    repeat (8) @(posedge rclk);
    @(posedge wclk) begin
      pair_valid <= 1'b1;
      pair_frame <= 1'b1;
    end
    @(posedge wclk) pair_frame <= 1'b0;

    // Stopped reader, the writer offers a pair every clock
    repeat (DEPTH + 200) @(posedge wclk);
    if (written != DEPTH) begin
      errors++;
      $display("took %0d pairs with the reader stopped, expected %0d", written, DEPTH);
    end
    repeat (4) @(posedge rclk);
    if (!overflow) begin
      errors++;
      $display("no overflow flag at a full FIFO");
    end

    // Every pair read frees one place
    read_pairs(100);
    repeat (40) @(posedge wclk);
    if (written != DEPTH + 100) begin
      errors++;
      $display("took %0d pairs after 100 reads, expected %0d", written, DEPTH + 100);
    end

    // Drain with the writer still offering
    read_pairs(2000);
    repeat (10) @(posedge rclk);
    if (expected != 2100) begin
      errors++;
      $display("read %0d pairs, expected 2100", expected);
    end

    if (errors == 0) $display("PASS tb_vin_fifo");
    else $display("FAIL tb_vin_fifo: %0d errors", errors);
    $finish;
  end

endmodule
