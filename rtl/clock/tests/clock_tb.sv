// Self-checking testbench of the clock, reset and I/O helpers
`timescale 1ns / 1ps

module clock_tb;

  // A wrong expectation, set from the command line, shows that the checks can fail
  parameter int EXPECTED_TIMEOUT = 64;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %s at %0t", message, $time);
    end
  endtask

  // Clocks
  logic ref_clk = 0, other_clk = 0;
  logic monitored_enable = 1;
  always #3.367 ref_clk = ~ref_clk;
  always #5.0 other_clk = ~other_clk;

  // Video PLL model, both phases
  logic vout_clk, proc_clk_low, proc_clk_high, locked_low, locked_high, proc_clk_spare;

  pll_video #(.SIM_PROC_PHASE(1'b0)) pll_low (
    .ref_clk, .vout_clk, .proc_clk(proc_clk_low), .locked(locked_low)
  );
  pll_video #(.SIM_PROC_PHASE(1'b1)) pll_high (
    .ref_clk, .vout_clk(), .proc_clk(proc_clk_high), .locked(locked_high)
  );

  // A vout counter seen from proc must show its value from before the shared edge
  int vout_count = 0, seen_in_proc = -1, count_at_edge = 0;
  always_ff @(posedge vout_clk) vout_count <= vout_count + 1;
  always_ff @(posedge proc_clk_low) seen_in_proc <= vout_count;

  // Reset synchronizer
  logic rst_in = 0, rst_out;
  reset_sync #(.STAGES(3)) reset (.clk(other_clk), .rst_in, .rst(rst_out));

  // One-stage copy of that reset, as the top places beside each unit
  logic rst_copy;
  reset_sync #(.STAGES(1)) reset_copy (.clk(other_clk), .rst_in(rst_out), .rst(rst_copy));

  // Level synchronizer
  logic [3:0] sync_in = 4'h0, sync_out;
  cdc_sync #(.WIDTH(4), .STAGES(2)) level (.clk(other_clk), .rst(rst_out), .d(sync_in), .q(sync_out));

  // Clock monitor, watching a gated ref_clk from other_clk
  logic gated_clk, active;
  assign gated_clk = ref_clk & monitored_enable;
  clock_monitor #(.TIMEOUT(64)) monitor (.monitored_clk(gated_clk), .clk(other_clk), .rst(rst_out), .active);

  // Bidirectional pin
  wire  pad;
  logic drive = 0, out_bit = 0, in_bit;
  io_bidir_reg #(.WIDTH(1)) bidir (.clk(other_clk), .rst(rst_out), .d(out_bit), .drive, .q(in_bit), .pad);
  assign (weak0, weak1) pad = 1'b1;

  initial begin
    int cycles;

    // Reset from configuration, then release after three clocks
    #0.1;
    check(rst_out === 1'b1, "reset_sync starts in reset");
    repeat (2) @(posedge other_clk);
    #0.1;
    check(rst_out === 1'b1, "reset_sync still in reset after two clocks");
    @(posedge other_clk);
    #0.1;
    check(rst_out === 1'b0, "reset_sync released after three clocks");
    check(rst_copy === 1'b1, "one-stage copy still in reset as its source releases");
    @(posedge other_clk);
    #0.1;
    check(rst_copy === 1'b0, "one-stage copy released one clock after its source");

    // Asynchronous assertion between clock edges
    @(negedge other_clk);
    rst_in = 1;
    #0.1;
    check(rst_out === 1'b1, "reset_sync asserts without a clock edge");
    check(rst_copy === 1'b1, "one-stage copy asserts with its source without a clock edge");
    rst_in = 0;
    repeat (3) @(posedge other_clk);
    #0.1;
    check(rst_out === 1'b0, "reset_sync releases three clocks after rst_in falls");
    check(rst_copy === 1'b1, "one-stage copy holds for a clock more");
    @(posedge other_clk);
    #0.1;
    check(rst_copy === 1'b0, "one-stage copy releases four clocks after rst_in falls");

    // Lock and proc phase
    wait (locked_low && locked_high);
    @(posedge vout_clk);
    #0.1;
    check(proc_clk_low != proc_clk_high, "the two SIM_PROC_PHASE values give opposite proc phases");
    @(posedge proc_clk_low);
    #0.1;
    count_at_edge = vout_count;
    check(seen_in_proc == count_at_edge - 1, "proc samples the vout value from before the shared edge");

    // Synchronizer latency of two clocks
    @(negedge other_clk);
    sync_in = 4'hA;
    @(posedge other_clk);
    #0.1;
    check(sync_out == 4'h0, "cdc_sync holds its output for the first clock");
    @(posedge other_clk);
    #0.1;
    check(sync_out == 4'hA, "cdc_sync shows the input after two clocks");

    // Monitor: active while the clock runs, inactive after the timeout once it stops
    repeat (80) @(posedge other_clk);
    check(active === 1'b1, "clock_monitor active with the clock running");
    monitored_enable = 0;
    cycles = 0;
    while (active && cycles < 200) begin
      @(posedge other_clk);
      cycles++;
    end
    check(cycles >= EXPECTED_TIMEOUT && cycles <= EXPECTED_TIMEOUT + 8,
          $sformatf("clock_monitor falls %0d clocks after the last beat, expected about %0d", cycles, EXPECTED_TIMEOUT));
    monitored_enable = 1;
    repeat (16) @(posedge other_clk);
    check(active === 1'b1, "clock_monitor active again after the clock returns");

    // Bidirectional pin: released in reset and when not driving, driven one clock after drive
    check(pad === 1'b1, "pad released, pulled up");
    @(negedge other_clk);
    drive = 1;
    out_bit = 0;
    @(posedge other_clk);
    #0.1;
    check(pad === 1'b0, "pad driven low one clock after drive");
    @(posedge other_clk);
    #0.1;
    check(in_bit === 1'b0, "input register sees the driven value");
    rst_in = 1;
    #0.1;
    check(pad === 1'b1, "pad released at once by reset");
    rst_in = 0;

    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
