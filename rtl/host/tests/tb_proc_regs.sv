// Channel registers of the processing register file, driven straight on its target port
`timescale 1ns/1ps
module tb_proc_regs;
  import itm_pkg::*;

  logic clk = 0, rst = 1, link_reset = 0;

  always #6.734 clk = ~clk;

  // Device under test
  logic               rq_valid = 0, rq_write = 0;
  logic [16:0]        rq_addr = '0;
  logic [31:0]        rq_wdata = '0;
  logic               rs_valid;
  logic [31:0]        rs_rdata;
  logic [2:0]         rs_status;
  logic [3:0][4:0]    ch_control;
  logic [3:0][15:0]   output_peak;
  logic [3:0][2:0]    rolloff_width;
  logic [3:0][21:0]   rolloff_count;
  logic [3:0]         curve_select, range_select;
  curve_param_t [3:0] params;

  always_comb
    for (int c = 0; c < 4; c++) begin
      params[c].knee  = 16'hF800 + 16'(c);
      params[c].peak  = 16'h0400 + 16'(c);
      params[c].mean  = 16'hF000 + 16'(c);
      params[c].valid = 1'b1;
    end

  /* verilator lint_off PINCONNECTEMPTY */
  proc_regs dut (
    .clk, .rst, .link_reset,
    .rq_valid, .rq_write, .rq_addr, .rq_wdata, .rs_valid, .rs_rdata, .rs_status,
    .frame_start(1'b0),
    .h_total(), .h_active(), .v_total(), .v_active(), .v_start(),
    .ch_control, .contrast_gain(), .chroma_gain(), .knee_default(), .knee_min(), .knee_max(),
    .hl_fraction(), .target_peak(), .output_peak, .rolloff_width,
    .curve_wr(), .curve_addr(), .curve_data(), .curve_select,
    .range_wr(), .range_addr(), .range_data(), .range_select,
    .hist_addr(), .hist_data('0), .lock_state({4{LOCK_LOCKED}}), .search_entry('0),
    .fill_at_frame('0), .base_valid('1), .params, .curve_live(curve_select),
    .range_live(range_select), .rolloff_count,
    .lock_changed(), .upload_done());
  /* verilator lint_on PINCONNECTEMPTY */

  // Checks
  int checks = 0, failures = 0;

  task automatic check(input logic condition, input string message);
    checks++;
    if (condition !== 1'b1) begin
      failures++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // One access as the crossing makes it: a one-clock valid, with the address and data
  // held until the answer. We drive and sample on falling edges only, because a bench
  // process that waits on a rising edge can be resumed ahead of the register file's
  // flops and hide the valid from them. With at_once set, a caller that is already on a
  // falling edge has the valid taken at the next rising edge.
  task automatic access(input logic write, input logic [16:0] address, input logic [31:0] data,
                        input logic [2:0] outcome, output logic [31:0] read_data,
                        input logic at_once = 1'b0);
    int waited = 0;
    if (!at_once) @(negedge clk);
    rq_valid = 1'b1;
    rq_write = write;
    rq_addr  = address;
    rq_wdata = data;
    @(negedge clk);
    rq_valid = 1'b0;
    do begin
      @(negedge clk);
      waited++;
    end while (rs_valid !== 1'b1 && waited < 20);
    read_data = rs_rdata;
    check(rs_valid === 1'b1, $sformatf("no answer to %s %h", write ? "write" : "read", address));
    check(rs_status === outcome, $sformatf("%s %h answered %0d, expected %0d",
                                           write ? "write" : "read", address, rs_status, outcome));
  endtask

  task automatic write_register(input logic [16:0] address, input logic [31:0] data,
                                input logic [2:0] outcome = RB_OK);
    logic [31:0] unused;
    access(1'b1, address, data, outcome, unused);
  endtask

  task automatic read_register(input logic [16:0] address, input logic [31:0] expected,
                               input logic [2:0] outcome = RB_OK, input logic at_once = 1'b0);
    logic [31:0] data;
    access(1'b0, address, '0, outcome, data, at_once);
    if (outcome == RB_OK)
      check(data === expected, $sformatf("read %h gave %h, expected %h", address, data, expected));
  endtask

  function automatic logic [16:0] channel_address(input int channel, input logic [7:0] offset);
    return 17'h02000 + 17'(channel) * 17'h100 + 17'(offset);
  endfunction

  task automatic expect_reset_values(input string when);
    for (int c = 0; c < 4; c++) begin
      check(ch_control[c] === 5'h05, $sformatf("%s: ch_control[%0d] = %h", when, c, ch_control[c]));
      check(output_peak[c] === 16'h167D, $sformatf("%s: output_peak[%0d] = %h", when, c, output_peak[c]));
      check(rolloff_width[c] === 3'd3, $sformatf("%s: rolloff_width[%0d] = %0d", when, c, rolloff_width[c]));
      read_register(channel_address(c, 8'h00), 32'h05);
      read_register(channel_address(c, 8'h0E), 32'h167D);
      read_register(channel_address(c, 8'h0F), 32'd3);
    end
  endtask

  // Written word and stored value
  typedef struct {
    logic [31:0] written;
    logic [15:0] stored;
  } store_case_t;

  store_case_t peak_cases [] = '{
    '{32'h0000_0000, 16'h0000},
    '{32'h0000_0933, 16'h0933},
    '{32'hFFFF_F800, 16'hF800},  // -2048
    '{32'hFFFF_F7FF, 16'hF800},  // -2049
    '{32'h0000_F7FF, 16'hF800},  // -2049 without the upper bits
    '{32'h0000_8000, 16'hF800},  // -32768
    '{32'h0000_167D, 16'h167D},  // 5757
    '{32'h0000_167E, 16'h167D},  // 5758
    '{32'h0000_7FFF, 16'h167D},  // 32767
    '{32'h1234_167D, 16'h167D},
    '{32'h1234_167E, 16'h167D},
    '{32'hABCD_F900, 16'hF900},  // -1792
    '{32'h8000_0001, 16'h0001}
  };

  store_case_t width_cases [] = '{
    '{32'h0000_0000, 16'd0},
    '{32'h0000_0005, 16'd5},
    '{32'h0000_0006, 16'd5},
    '{32'h0000_0007, 16'd5},
    '{32'h0000_000F, 16'd5},
    '{32'h0000_000A, 16'd2},
    '{32'hFFFF_FFF8, 16'd0},
    '{32'h0000_0004, 16'd4}
  };

  // Range loads by register, entry by entry in order. A load of 7d from d = -100 to 0
  // falls by 700 at d = -100 and then rises by 7 an entry, which the rule accepts, and
  // rises on to 14 at d = 2. The rise at entry bad_index is made 8, which must break the
  // load there, and the next entry is then out of order.
  function automatic logic [11:0] slope_entry(input int i, input int bad_index);
    int d = i - 1024;
    if (i == bad_index) return 12'(i == 1024 + 2 ? 15 : 7 * d + 8);
    if (d >= -100 && d <= 2) return 12'(7 * d);
    if (d == 3) return 12'd8;
    return 12'd0;
  endfunction

  task automatic range_load(input int channel, input int bad_index);
    for (int i = 0; i < 2048; i++) begin
      logic [2:0] outcome;
      outcome = bad_index >= 0 && i >= bad_index ? RB_REJECTED : RB_OK;
      write_register(RA_PHI_BASE + 17'(channel) * 17'h2000 + 17'(i), 32'(slope_entry(i, bad_index)), outcome);
      if (bad_index >= 0 && i > bad_index) break;
    end
  endtask

  initial begin
    for (int c = 0; c < 4; c++) rolloff_count[c] = 22'h2A5A5A ^ 22'(c * 22'h011111);
    #100 rst = 0;
    repeat (4) @(posedge clk);

    $display("reset values");
    expect_reset_values("after reset");
    for (int c = 0; c < 4; c++)
      read_register(channel_address(c, 8'h10), 32'(rolloff_count[c]));

    $display("CH_CONTROL bit 4");
    write_register(channel_address(2, 8'h00), 32'h0000_001F);
    read_register(channel_address(2, 8'h00), 32'h1F);
    check(ch_control[2] === 5'h1F, "ch_control[2] after writing 0x1F");
    write_register(channel_address(2, 8'h00), 32'hFFFF_FFF5);
    read_register(channel_address(2, 8'h00), 32'h15);
    check(ch_control[2] === 5'h15 && ch_control[1] === 5'h05, "ch_control[2] keeps bits 4:0 only");

    $display("CH_OUTPUT_PEAK stored within -2048 to 5757");
    foreach (peak_cases[k]) begin
      automatic int c = k % 4;
      write_register(channel_address(c, 8'h0E), peak_cases[k].written);
      read_register(channel_address(c, 8'h0E), 32'(peak_cases[k].stored));
      check(output_peak[c] === peak_cases[k].stored,
            $sformatf("output_peak[%0d] = %h after writing %h", c, output_peak[c], peak_cases[k].written));
    end

    $display("CH_ROLLOFF_WIDTH stored as 0 to 5");
    foreach (width_cases[k]) begin
      automatic int c = 3 - k % 4;
      write_register(channel_address(c, 8'h0F), width_cases[k].written);
      read_register(channel_address(c, 8'h0F), 32'(width_cases[k].stored));
      check(rolloff_width[c] === 3'(width_cases[k].stored),
            $sformatf("rolloff_width[%0d] = %0d after writing %h", c, rolloff_width[c], width_cases[k].written));
    end

    $display("each channel keeps its own values");
    for (int c = 0; c < 4; c++) begin
      write_register(channel_address(c, 8'h0E), 32'h0100 * 32'(c + 1));
      write_register(channel_address(c, 8'h0F), 32'(c + 1));
    end
    for (int c = 0; c < 4; c++) begin
      read_register(channel_address(c, 8'h0E), 32'h0100 * 32'(c + 1));
      read_register(channel_address(c, 8'h0F), 32'(c + 1));
    end

    $display("CH_ROLLOFF_COUNT is read-only");
    for (int c = 0; c < 4; c++)
      read_register(channel_address(c, 8'h10), 32'(rolloff_count[c]));
    rolloff_count[1] = 22'h3FFFFF;
    read_register(channel_address(1, 8'h10), 32'h003F_FFFF);
    write_register(channel_address(1, 8'h10), 32'h0000_1234, RB_REJECTED);
    read_register(channel_address(1, 8'h10), 32'h003F_FFFF);
    read_register(channel_address(1, 8'h0E), 32'h0200);
    read_register(channel_address(1, 8'h0F), 32'd2);

    $display("decode around the new offsets");
    read_register(channel_address(0, 8'h11), 32'h0, RB_DECODE);
    read_register(channel_address(3, 8'h11), 32'h0, RB_DECODE);
    write_register(channel_address(2, 8'h11), 32'h0, RB_DECODE);
    write_register(channel_address(0, 8'h0D), 32'h0, RB_REJECTED);
    write_register(channel_address(0, 8'h0A), 32'h0, RB_REJECTED);
    write_register(channel_address(0, 8'h01), 32'h0, RB_REJECTED);
    read_register(channel_address(0, 8'h09), 32'h0, RB_REJECTED);
    read_register(channel_address(0, 8'h0D), 32'h0);
    read_register(channel_address(2, 8'h0A), 32'hF802);

    // The load count must reach 2048, not wrap to the 0 that a reset leaves
    $display("empty range commit");
    write_register(channel_address(2, 8'h09), 32'h2, RB_REJECTED);

    $display("range slope rule, rises of at most 7 from the entry before");
    range_load(1, 1024 + 2);
    write_register(channel_address(1, 8'h09), 32'h2, RB_REJECTED);
    range_load(1, 1024 - 50);
    write_register(channel_address(1, 8'h09), 32'h2, RB_REJECTED);
    range_load(1, -1);
    write_register(channel_address(1, 8'h09), 32'h2);
    check(dut.range_armed[1] === 1'b1, "range swap of channel 1 armed after a load within the slope rule");

    $display("host-link reset keeps the values");
    write_register(channel_address(3, 8'h00), 32'h11);
    @(negedge clk) link_reset = 1'b1;
    @(negedge clk) link_reset = 1'b0;
    read_register(channel_address(3, 8'h00), 32'h11);
    read_register(channel_address(3, 8'h0E), 32'h0400);
    read_register(channel_address(3, 8'h0F), 32'd4);

    $display("proc reset returns the reset values");
    for (int c = 0; c < 4; c++) begin
      write_register(channel_address(c, 8'h00), 32'h1E);
      write_register(channel_address(c, 8'h0E), 32'hF900);
      write_register(channel_address(c, 8'h0F), 32'd0);
    end
    @(negedge clk) rst = 1;
    repeat (3) @(posedge clk);
    @(negedge clk) rst = 0;

    // Taken on the first clock after the reset ends
    read_register(channel_address(1, 8'h0E), 32'h167D, RB_OK, 1'b1);
    expect_reset_values("after proc reset");
    for (int c = 0; c < 4; c++)
      read_register(channel_address(c, 8'h10), 32'(rolloff_count[c]));

    $display("tb_proc_regs: %0d checks, %0d failures", checks, failures);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $finish;
  end

endmodule
