// VIN and REF register targets behind their crossings, with target resets in mid-traffic
`timescale 1ns/1ps
module tb_video_regs;
  import itm_pkg::*;

  // Clocks
  logic clk = 0, vin_clk = 0, vout_clk = 0;

  always #5 clk = ~clk;
  always #3.367 vin_clk = ~vin_clk;
  always #3.367 vout_clk = ~vout_clk;

  // Resets
  logic host_reset_in = 1, vin_reset_in = 1, vout_reset_in = 1;
  logic rst, vin_rst, vout_rst;

  reset_sync u_host_reset (.clk(clk), .rst_in(host_reset_in), .rst(rst));
  reset_sync u_vin_reset  (.clk(vin_clk), .rst_in(vin_reset_in), .rst(vin_rst));
  reset_sync u_vout_reset (.clk(vout_clk), .rst_in(vout_reset_in), .rst(vout_rst));

  // Host side of both crossings
  logic        rq_valid_vin = 0, rq_valid_vout = 0, rq_write = 0;
  logic [16:0] rq_addr = '0;
  logic [31:0] rq_wdata = '0;
  logic        rs_valid_vin, rs_valid_vout, ready_vin, ready_vout;
  logic [31:0] rs_rdata_vin, rs_rdata_vout;
  logic [2:0]  rs_status_vin, rs_status_vout;

  // Target ports
  logic        vin_rq_valid, vin_rq_write, vin_rs_valid;
  logic [16:0] vin_rq_addr;
  logic [31:0] vin_rq_wdata, vin_rs_rdata;
  logic [2:0]  vin_rs_status;
  logic        vout_rq_valid, vout_rq_write, vout_rs_valid;
  logic [16:0] vout_rq_addr;
  logic [31:0] vout_rq_wdata, vout_rs_rdata;
  logic [2:0]  vout_rs_status;

  /* verilator lint_off PINCONNECTEMPTY */
  reg_cdc vin_crossing (
    .clk, .rst, .rq_valid(rq_valid_vin), .rq_write, .rq_addr, .rq_wdata,
    .rs_valid(rs_valid_vin), .rs_rdata(rs_rdata_vin), .rs_status(rs_status_vin),
    .ready(ready_vin), .target_clk(vin_clk), .target_rst(vin_rst), .target_link_reset(),
    .target_rq_valid(vin_rq_valid), .target_rq_write(vin_rq_write),
    .target_rq_addr(vin_rq_addr), .target_rq_wdata(vin_rq_wdata),
    .target_rs_valid(vin_rs_valid), .target_rs_rdata(vin_rs_rdata),
    .target_rs_status(vin_rs_status));

  reg_cdc vout_crossing (
    .clk, .rst, .rq_valid(rq_valid_vout), .rq_write, .rq_addr, .rq_wdata,
    .rs_valid(rs_valid_vout), .rs_rdata(rs_rdata_vout), .rs_status(rs_status_vout),
    .ready(ready_vout), .target_clk(vout_clk), .target_rst(vout_rst), .target_link_reset(),
    .target_rq_valid(vout_rq_valid), .target_rq_write(vout_rq_write),
    .target_rq_addr(vout_rq_addr), .target_rq_wdata(vout_rq_wdata),
    .target_rs_valid(vout_rs_valid), .target_rs_rdata(vout_rs_rdata),
    .target_rs_status(vout_rs_status));

  // Register files
  logic        codes_locked = 1, flywheel_running = 0;
  logic [11:0] line_length = 12'd1100;
  logic        code_corrected = 0, code_uncorrectable = 0;
  logic        correct_enable;
  logic [3:0]  flywheel_lines;

  vin_regs registers (
    .clk(vin_clk), .rst(vin_rst),
    .rq_valid(vin_rq_valid), .rq_write(vin_rq_write), .rq_addr(vin_rq_addr),
    .rq_wdata(vin_rq_wdata), .rs_valid(vin_rs_valid), .rs_rdata(vin_rs_rdata),
    .rs_status(vin_rs_status),
    .codes_locked, .flywheel_running, .line_length, .code_corrected, .code_uncorrectable,
    .correct_enable, .flywheel_lines);

  ref_timing reference (
    .clk(vout_clk), .rst(vout_rst), .ref_frame_sample(1'b0), .proc_toggle(1'b0),
    .h_total(12'd40), .v_total(11'd10),
    .proc_phase(), .frame_strobe(), .delay_select(), .realign_event(),
    .rq_valid(vout_rq_valid), .rq_write(vout_rq_write), .rq_addr(vout_rq_addr),
    .rq_wdata(vout_rq_wdata), .rs_valid(vout_rs_valid), .rs_rdata(vout_rs_rdata),
    .rs_status(vout_rs_status));
  /* verilator lint_on PINCONNECTEMPTY */

  int failures = 0, checks = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) $display("FAIL at %0t: %s", $time, message);
  endtask

  // Target port rules
  int vin_port_errors, vout_port_errors;

  port_watch vin_watch (
    .clk(vin_clk), .rst(vin_rst), .valid(vin_rq_valid), .write(vin_rq_write),
    .addr(vin_rq_addr), .wdata(vin_rq_wdata), .answer(vin_rs_valid), .errors(vin_port_errors));

  port_watch vout_watch (
    .clk(vout_clk), .rst(vout_rst), .valid(vout_rq_valid), .write(vout_rq_write),
    .addr(vout_rq_addr), .wdata(vout_rq_wdata), .answer(vout_rs_valid),
    .errors(vout_port_errors));

  // One access through either crossing
  task automatic access(input logic to_vout, input logic write, input logic [16:0] address,
                        input logic [31:0] data, output logic [2:0] status,
                        output logic [31:0] rdata);
    int waited = 0;
    @(posedge clk);
    rq_valid_vin <= !to_vout; rq_valid_vout <= to_vout;
    rq_write <= write; rq_addr <= address; rq_wdata <= data;
    @(posedge clk);
    rq_valid_vin <= 0; rq_valid_vout <= 0;
    while (!(to_vout ? rs_valid_vout : rs_valid_vin) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    status = 3'd7;
    rdata  = 'x;
    if (to_vout ? rs_valid_vout : rs_valid_vin) begin
      status = to_vout ? rs_status_vout : rs_status_vin;
      rdata  = to_vout ? rs_rdata_vout : rs_rdata_vin;
    end else begin
      fail($sformatf("access to %h not answered", address));
    end
  endtask

  task automatic expect_access(input logic to_vout, input logic write, input logic [16:0] address,
                               input logic [31:0] data, input logic [2:0] status,
                               input logic [31:0] rdata, input logic check_data);
    logic [2:0]  got_status;
    logic [31:0] got_rdata;
    access(to_vout, write, address, data, got_status, got_rdata);
    checks++;
    if (got_status !== status || check_data && got_rdata !== rdata)
      fail($sformatf("%s %h answered %0d, %h, expected %0d, %h", write ? "write" : "read",
                     address, got_status, got_rdata, status, rdata));
  endtask

  // Pulses into a code counter
  task automatic count_codes(input int corrected, input int uncorrectable);
    for (int i = 0; i < corrected || i < uncorrectable; i++) begin
      @(posedge vin_clk);
      code_corrected     <= i < corrected;
      code_uncorrectable <= i < uncorrectable;
    end
    @(posedge vin_clk);
    code_corrected     <= 0;
    code_uncorrectable <= 0;
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!(ready_vin && ready_vout) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (!(ready_vin && ready_vout)) fail("crossings never ready");
  endtask

  // Reads until one is not refused, which is the first access after a reset ends
  task automatic first_read(input logic to_vout, input logic [16:0] address,
                            input logic [2:0] status, input logic [31:0] rdata,
                            input logic check_data);
    logic [2:0]  got_status = RB_NOT_READY;
    logic [31:0] got_rdata;
    for (int tries = 0; tries < 100 && got_status == RB_NOT_READY; tries++)
      access(to_vout, 0, address, 0, got_status, got_rdata);
    checks++;
    if (got_status !== status || check_data && got_rdata !== rdata)
      fail($sformatf("first read of %h after a reset answered %0d, %h, expected %0d, %h",
                     address, got_status, got_rdata, status, rdata));
  endtask

  localparam logic [16:0] VIN       = RA_VIN_BASE + 17'h200;
  localparam logic [16:0] VOUT      = RA_VOUT_BASE;
  localparam logic [31:0] CONTROL_0 = {24'd0, 4'd4, 3'd0, 1'b1};

  initial begin
    logic [2:0]  status;
    logic [31:0] rdata;

    #100;
    host_reset_in = 0; vin_reset_in = 0; vout_reset_in = 0;
    wait_ready();

    // Normal operation
    expect_access(0, 0, VIN + 17'h00, 0, RB_OK, {16'd0, 12'd1100, 4'b0001}, 1);
    expect_access(0, 1, VIN + 17'h00, 32'hFFFF, RB_REJECTED, 0, 0);
    expect_access(0, 0, VIN + 17'h03, 0, RB_OK, CONTROL_0, 1);
    expect_access(0, 1, VIN + 17'h03, 32'hFFFF_FF70, RB_OK, 32'h70, 1);
    if (correct_enable !== 0 || flywheel_lines !== 4'd7)
      fail($sformatf("VIN_CONTROL write gave %b, %0d", correct_enable, flywheel_lines));
    expect_access(0, 0, VIN + 17'h03, 0, RB_OK, 32'h70, 1);
    count_codes(5, 3);
    expect_access(0, 0, VIN + 17'h01, 0, RB_OK, 5, 1);
    expect_access(0, 0, VIN + 17'h02, 0, RB_OK, 3, 1);
    expect_access(0, 1, VIN + 17'h01, 0, RB_REJECTED, 0, 0);
    expect_access(0, 0, VIN + 17'h04, 0, RB_DECODE, 0, 0);
    expect_access(0, 1, VIN + 17'hFF, 0, RB_DECODE, 0, 0);
    line_length = 12'd2200; flywheel_running = 1; codes_locked = 0;
    expect_access(0, 0, VIN + 17'h00, 0, RB_OK, {16'd0, 12'd2200, 4'b0010}, 1);

    expect_access(1, 0, VOUT + 17'h01, 0, RB_OK, 0, 1);
    expect_access(1, 1, VOUT + 17'h00, 0, RB_REJECTED, 0, 0);
    expect_access(1, 1, VOUT + 17'h01, 0, RB_REJECTED, 0, 0);
    expect_access(1, 0, VOUT + 17'h02, 0, RB_DECODE, 0, 0);
    expect_access(1, 1, VOUT + 17'h02, 0, RB_DECODE, 0, 0);

    // A vin reset at every phase of a VIN_CONTROL write. The write either acted before
    // the reset, which sets the reset value again, or never acts, so the first read
    // after the reset returns the reset value.
    for (int phase = 0; phase < 40; phase++) begin
      fork
        access(0, 1, VIN + 17'h03, 32'h50 | (phase & 1), status, rdata);
        begin
          #(2.0 * phase + 1.0);
          vin_reset_in = 1;
          #7;
          vin_reset_in = 0;
        end
      join
      if (!(status inside {RB_OK, RB_UNKNOWN, RB_NOT_READY}))
        fail($sformatf("write cut at phase %0d answered %0d", phase, status));
      first_read(0, VIN + 17'h03, RB_OK, CONTROL_0, 1);
    end

    // Reset released at several phases of the host clock
    for (int phase = 0; phase < 8; phase++) begin
      vin_reset_in = 1;
      #(20.0 + phase);
      vin_reset_in = 0;
      first_read(0, VIN + 17'h00, RB_OK, {16'd0, 12'd2200, 4'b0010}, 1);
    end

    // A vout reset in mid-traffic
    for (int phase = 0; phase < 20; phase++) begin
      fork
        access(1, 0, VOUT + 17'h01, 0, status, rdata);
        begin
          #(2.0 * phase + 1.0);
          vout_reset_in = 1;
          #7;
          vout_reset_in = 0;
        end
      join
      if (!(status inside {RB_OK, RB_UNKNOWN, RB_NOT_READY}))
        fail($sformatf("read cut at phase %0d answered %0d", phase, status));
      first_read(1, VOUT + 17'h02, RB_DECODE, 0, 0);
    end

    failures += vin_port_errors + vout_port_errors;
    $display("%0d checks", checks);
    if (failures == 0) $display("PASS");
    else               $display("FAILED %0d", failures);
    $finish;
  end

  initial begin
    #2ms;
    fail("time-out");
    $display("FAILED %0d", failures);
    $finish;
  end

endmodule

// Rules of the register target port seen from the target clock
module port_watch (
  input  logic        clk,
  input  logic        rst,
  input  logic        valid,
  input  logic        write,
  input  logic [16:0] addr,
  input  logic [31:0] wdata,
  input  logic        answer,
  output int          errors
);

  int          age = -1;
  logic [49:0] held;

  initial errors = 0;

  always @(posedge clk) begin
    int next;
    next = age >= 0 ? age + 1 : age;
    if (rst) begin
      next = -1;
    end else begin
      if (answer) begin
        if (next != 2) begin
          errors++;
          $display("FAIL at %0t: %m rs_valid %0d clocks after rq_valid", $time, next);
        end
        next = -1;
      end
      if (next >= 0 && {write, addr, wdata} !== held) begin
        errors++;
        $display("FAIL at %0t: %m request changed before its answer", $time);
      end
      if (valid) begin
        if (next >= 0) begin
          errors++;
          $display("FAIL at %0t: %m rq_valid with a request open", $time);
        end
        next = 0;
        held <= {write, addr, wdata};
      end
    end
    age <= next;
  end

endmodule
