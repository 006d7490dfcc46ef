// Register crossing under resets of either side at every phase, with a stopped target clock
`timescale 1ns/1ps
module tb_reg_cdc;
  import itm_pkg::*;

  // Clocks
  logic clk = 0, target_clk = 0;
  real  target_half = 3.367;
  logic target_clock_on = 1;

  always #5 clk = ~clk;
  always begin
    #(target_half);
    if (target_clock_on) target_clk = ~target_clk;
  end

  // Resets, asserted at any time and released in their own clocks
  logic host_reset_in = 1, target_reset_in = 1;
  logic rst, target_rst;

  reset_sync u_host_reset   (.clk(clk), .rst_in(host_reset_in), .rst(rst));
  reset_sync u_target_reset (.clk(target_clk), .rst_in(target_reset_in), .rst(target_rst));

  // Crossing and target
  logic        rq_valid = 0, rq_write = 0;
  logic [16:0] rq_addr = '0;
  logic [31:0] rq_wdata = '0;
  logic        rs_valid, ready;
  logic [31:0] rs_rdata;
  logic [2:0]  rs_status;
  logic        t_rq_valid, t_rq_write, t_rs_valid, link_reset;
  logic [16:0] t_rq_addr;
  logic [31:0] t_rq_wdata, t_rs_rdata;
  logic [2:0]  t_rs_status;

  reg_cdc dut (
    .clk, .rst, .rq_valid, .rq_write, .rq_addr, .rq_wdata, .rs_valid, .rs_rdata, .rs_status,
    .ready, .target_clk, .target_rst, .target_link_reset(link_reset),
    .target_rq_valid(t_rq_valid), .target_rq_write(t_rq_write), .target_rq_addr(t_rq_addr),
    .target_rq_wdata(t_rq_wdata), .target_rs_valid(t_rs_valid), .target_rs_rdata(t_rs_rdata),
    .target_rs_status(t_rs_status));

  target_model #(.DELAY(2)) u_target (
    .clk(target_clk), .rst(target_rst), .rq_valid(t_rq_valid), .rq_write(t_rq_write),
    .rq_addr(t_rq_addr), .rq_wdata(t_rq_wdata), .rs_valid(t_rs_valid), .rs_rdata(t_rs_rdata),
    .rs_status(t_rs_status));

  // Bookkeeping
  int failures = 0, requests = 0, done_count = 0, unknown_count = 0, not_ready_count = 0;
  int next_id = 1;
  int not_ready_ids [$];
  int stored_known = 0;
  logic [31:0] stored_value;
  logic target_reset_seen = 0;
  logic clock_stopped = 0;

  always @(posedge target_rst) target_reset_seen = 1;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) $display("FAIL at %0t: %s", $time, message);
  endtask

  // One request; gives up only when the host side is reset
  task automatic access(input logic write, input int id, output logic [2:0] status);
    int waited = 0;
    @(posedge clk);
    rq_valid <= 1; rq_write <= write; rq_addr <= 17'h00100; rq_wdata <= id;
    @(posedge clk);
    rq_valid <= 0;
    status = 3'd7;
    while (!rs_valid && !rst && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (rs_valid) status = rs_status;
    else if (!rst) fail($sformatf("request %0d not answered", id));
    requests++;
  endtask

  task automatic write_and_check(input int id);
    logic [2:0] status;
    target_reset_seen = 0;
    access(1, id, status);
    case (status)
      RB_OK: begin
        done_count++;
        stored_known = !target_reset_seen;
        stored_value = id;
        if (u_target.writes[id] != 1)
          fail($sformatf("write %0d answered done but acted %0d times", id, u_target.writes[id]));
      end
      RB_UNKNOWN:   begin unknown_count++; stored_known = 0; end
      RB_NOT_READY: begin not_ready_count++; not_ready_ids.push_back(id); end
      3'd7:         stored_known = 0;
      default:      fail($sformatf("write %0d answered %0d", id, status));
    endcase
  endtask

  task automatic read_and_check();
    logic [2:0] status;
    target_reset_seen = 0;
    access(0, 0, status);
    if (status == RB_OK && stored_known && !target_reset_seen
        && rs_rdata != (stored_value ^ 32'h00100))
      fail($sformatf("read returned %h, expected %h", rs_rdata, stored_value ^ 32'h00100));
  endtask

  // Control outputs are never unknown outside reset, which the four-state run checks.
  // An unknown bit makes the reduction unknown, and Icarus 13 gets $isunknown of a
  // concatenation wrong.
  always @(posedge clk)
    if (!rst && (^{rs_valid, ready, link_reset}) === 1'bx)
      fail("unknown host-side control output");

  always @(posedge target_clk)
    if (!target_rst && (^{t_rq_valid, link_reset}) === 1'bx)
      fail("unknown target-side control output");

  always @(posedge clk)
    if (rs_valid && (^rs_status) === 1'bx) fail("unknown outcome");

  // Stimulus
  initial begin
    #100 host_reset_in = 0; target_reset_in = 0;
    #200;

    // Plain traffic, then an access in the first host clock after each reset ends
    for (int i = 0; i < 20; i++) begin write_and_check(next_id++); read_and_check(); end

    host_reset_in = 1; #30 host_reset_in = 0;
    @(negedge rst); write_and_check(next_id++);

    target_reset_in = 1; #30 target_reset_in = 0;
    @(negedge target_rst); @(posedge clk); write_and_check(next_id++);
    repeat (20) @(posedge clk); write_and_check(next_id++);

    // Target reset pulses of 1 ns to 40 ns at every phase of a write (cases C2, C3)
    for (int phase = 0; phase < 200; phase++) begin
      fork
        write_and_check(next_id++);
        begin
          #(phase * 0.7);
          target_reset_in = 1;
          #(1 + (phase % 40));
          target_reset_in = 0;
        end
      join
      repeat (8) @(posedge clk);
      write_and_check(next_id++);
      read_and_check();
    end

    // Host-link reset pulses at every phase of a write (case C1)
    for (int phase = 0; phase < 120; phase++) begin
      fork
        write_and_check(next_id++);
        begin
          #(phase * 0.9);
          host_reset_in = 1;
          #(1 + (phase % 25));
          host_reset_in = 0;
        end
      join
      wait (!rst);
      @(posedge clk);
      write_and_check(next_id++);
    end

    // Stopped target clock with its reset held, as for a pulled input (case C4)
    while (!clock_stopped) begin
      fork
        write_and_check(next_id++);
        begin
          for (int t = 0; t < 2000 && dut.phase != dut.REQUEST; t++) #1;
          if (dut.phase == dut.REQUEST) begin
            clock_stopped = 1;
            target_clock_on = 0;
            #5 target_reset_in = 1;
          end
        end
      join
    end
    repeat (3) write_and_check(next_id++);
    #5000;
    target_clock_on = 1;
    #50 target_reset_in = 0;
    wait (!target_rst);
    repeat (4) @(posedge clk);
    write_and_check(next_id++);

    // Slow target
    target_half = 6.734;
    for (int i = 0; i < 20; i++) begin write_and_check(next_id++); read_and_check(); end

    // Nothing answered "target in reset" may ever act
    foreach (not_ready_ids[k])
      if (u_target.writes[not_ready_ids[k]] != 0)
        fail($sformatf("write %0d answered target in reset but acted", not_ready_ids[k]));
    for (int id = 0; id < 4096; id++)
      if (u_target.writes[id] > 1) fail($sformatf("write %0d acted %0d times", id, u_target.writes[id]));

    if (done_count < 100 || unknown_count == 0 || not_ready_count == 0)
      fail($sformatf("too few outcomes of a kind: done %0d unknown %0d not ready %0d",
                     done_count, unknown_count, not_ready_count));

    $display("reg_cdc: %0d requests, %0d done, %0d unknown, %0d not ready",
             requests, done_count, unknown_count, not_ready_count);
    $display("%0d passed, %0d failed", requests + 3 > failures ? requests + 3 - failures : 0, failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", requests > failures ? requests - failures : 0, failures + 1);
    $finish;
  end

endmodule
