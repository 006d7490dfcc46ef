// Scenarios of the top-level testbench, included in tb_top

// Register map
localparam int DOMAIN_RESET      = 'h00003;
localparam int DOMAIN_READY      = 'h00004;
localparam int IRQ_STATUS        = 'h00010;
localparam int IRQ_MASK          = 'h00011;
localparam int RX_TIMEOUT        = 'h00020;
localparam int PKT_DROPPED       = 'h00021;
localparam int PKT_LAST_ERROR    = 'h00022;
localparam int SDRAM_STATUS      = 'h00100;
localparam int SDRAM_MAX_WAIT    = 'h00101;
localparam int SDRAM_MISSES      = 'h00102;
localparam int REF_STATUS        = 'h00200;
localparam int REF_REALIGNS      = 'h00201;
localparam int H_TOTAL           = 'h00300;
localparam int VIN_STATUS        = 'h01000;
localparam int VIN_CORRECTED     = 'h01001;
localparam int VIN_UNCORRECTABLE = 'h01002;
localparam int VIN_CONTROL       = 'h01003;
localparam int CH_CONTROL        = 'h02000;
localparam int CH_STATUS         = 'h02001;
localparam int CH_TABLE_COMMIT   = 'h02009;

localparam int ALL_DOMAINS = 'h7F;
localparam int PROC_DOMAIN = 0, VOUT_DOMAIN = 1, SDRAM_DOMAIN = 2, VIN_DOMAIN = 3;

// Outcomes and spoils
localparam int DONE = 0, UNKNOWN = 2, IN_RESET = 3, REJECTED = 4, PACKET_ERROR = 5;
localparam int SPOIL_NONE = 0, SPOIL_SYNC = 1, SPOIL_HEADER = 2, SPOIL_OVER_LENGTH = 3, SPOIL_WRONG_LENGTH = 4,
               SPOIL_PAYLOAD = 5, SPOIL_TYPE = 6, SPOIL_QUEUE = 7, SPOIL_DESCRIPTOR = 8;

// Channel picture settings: HLG on channel 1, stronger contrast and chroma on 2, no local contrast on 3
int channel_control [4] = '{'h5, 'h7, 'h5, 'h1};
int channel_contrast [4] = '{'h100, 'h100, 'h180, 'h100};
int channel_chroma [4] = '{'h500, 'h500, 'h600, 'h500};

string test_name = "co_timed";
int    failures = 0;

function automatic void check(bit condition, string text);
  if (!condition) begin
    failures++;
    $display("  check failed: %s", text);
  end
endfunction

// Host requests
task automatic wait_answer(input int tag, output int outcome, output int data, input real timeout = 300.0 * US);
  real limit;
  limit = $realtime + timeout;
  while (tb_host_answered(tag) == 0 && $realtime < limit) @(posedge usb_clk);
  if (tb_host_answered(tag) == 0) begin
    outcome = -1;
    data = 0;
    tb_error($sformatf("no answer to tag %0d within %0.0f us", tag, timeout / US));
  end else begin
    outcome = tb_host_outcome(tag);
    data = tb_host_data(tag);
  end
endtask

task automatic reg_write(input int address, input int value, output int outcome);
  int data;
  wait_answer(tb_host_write(address, value, $realtime, SPOIL_NONE), outcome, data);
endtask

task automatic reg_read(input int address, output int value, output int outcome);
  wait_answer(tb_host_read(address, $realtime, SPOIL_NONE), outcome, value);
endtask

// Retries while the target is in reset, then expects outcome 0
task automatic write_ok(input int address, input int value);
  int outcome;
  for (int tries = 0; tries < 200; tries++) begin
    reg_write(address, value, outcome);
    if (outcome != IN_RESET && outcome != UNKNOWN) break;
    repeat (50) @(posedge usb_clk);
  end
  check(outcome == DONE, $sformatf("write of 0x%05x answered %0d", address, outcome));
endtask

task automatic read_ok(input int address, output int value);
  int outcome;
  for (int tries = 0; tries < 200; tries++) begin
    reg_read(address, value, outcome);
    if (outcome != IN_RESET && outcome != UNKNOWN) break;
    repeat (50) @(posedge usb_clk);
  end
  check(outcome == DONE, $sformatf("read of 0x%05x answered %0d", address, outcome));
endtask

task automatic frames(input int count);
  repeat (count) @(reference_event);
endtask

// Bring-up
task automatic program_geometry();
  write_ok(H_TOTAL + 0, h_total);
  write_ok(H_TOTAL + 1, h_active);
  write_ok(H_TOTAL + 2, v_total);
  write_ok(H_TOTAL + 3, v_active);
  write_ok(H_TOTAL + 4, v_start);
endtask

task automatic program_channels();
  for (int c = 0; c < 4; c++) begin
    write_ok(CH_CONTROL + 'h100 * c, channel_control[c]);
    write_ok(CH_CONTROL + 'h100 * c + 2, channel_contrast[c]);
    write_ok(CH_CONTROL + 'h100 * c + 3, channel_chroma[c]);
    tb_checker_register(c, 0, channel_control[c]);
    tb_checker_register(c, 2, channel_contrast[c]);
    tb_checker_register(c, 3, channel_chroma[c]);
  end
endtask

task automatic wait_domains_ready();
  int value;
  value = 0;
  for (int tries = 0; tries < 400 && value != ALL_DOMAINS; tries++) begin
    read_ok(DOMAIN_READY, value);
    if (value != ALL_DOMAINS) repeat (20) @(posedge usb_clk);
  end
  check(value == ALL_DOMAINS, $sformatf("DOMAIN_READY 0x%02x", value));
endtask

// Waits until every channel in the mask reports locked
task automatic wait_locked(input int mask, input int frame_limit = 10);
  int status, pending;
  real limit;
  limit = $realtime + frame_limit * frame_time;
  pending = mask;
  while (pending != 0 && $realtime < limit) begin
    for (int c = 0; c < 4; c++)
      if (pending[c]) begin
        read_ok(CH_STATUS + 'h100 * c, status);
        if (status[1:0] == 2'd2) pending[c] = 0;
      end
    if (pending != 0) repeat (200) @(posedge usb_clk);
  end
  check(pending == 0, $sformatf("channels 0x%0x not locked after %0d frames", pending, frame_limit));
endtask

// Starts source c at the next reference pulse, moved by offset samples
task automatic start_source(input int c, input int offset);
  real origin;
  @(reference_event);
  origin = last_pulse + frame_time + offset * 2.0 * vin_half[c];
  tb_source_start(c, origin, 2.0 * vin_half[c]);
endtask

task automatic bring_up();
  reset_n = 1'b0;
  #(2.0 * US);
  reset_n = 1'b1;
  wait_domains_ready();
  program_geometry();
  program_channels();
  frames(1);
  fork
    start_source(0, 0);
    start_source(1, 0);
    start_source(2, 0);
    start_source(3, 0);
  join
  wait_locked('hF);
  frames(2);
  tb_checker_relax(-1, 0);
endtask

// Steady run with every output compared
task automatic steady(input int count);
  int first [4];
  for (int c = 0; c < 4; c++) first[c] = tb_checker_count(c, 0);
  frames(count);
  for (int c = 0; c < 4; c++)
    check(tb_checker_count(c, 0) - first[c] >= count - 1,
          $sformatf("output %0d compared %0d frames of %0d", c, tb_checker_count(c, 0) - first[c], count));
endtask

// Every output has one SAV position and, being co-timed, one latency common to all
task automatic check_timing(input int mask);
  longint offset, latency;
  offset = tb_checker_sav_offset(0);
  latency = tb_checker_latency(0);
  for (int c = 0; c < 4; c++) begin
    if (!mask[c]) continue;
    check(tb_checker_sav_offset(c) >= 0 && tb_checker_sav_offset(c) == offset,
          $sformatf("output %0d SAV offset %0d against %0d on output 0", c, tb_checker_sav_offset(c), offset));
    check(tb_checker_latency(c) >= 0 && tb_checker_latency(c) == latency,
          $sformatf("output %0d latency %0d against %0d on output 0", c, tb_checker_latency(c), latency));
  end
  check(latency >= 0 && latency <= 8 * 2200, $sformatf("latency %0d samples", latency));
  $display("timing: sav_offset=%0d latency=%0d", offset, latency);
endtask

// Scenarios
task automatic test_co_timed();
  bring_up();
  steady(6);
  check_timing('hF);
endtask

task automatic test_checker_must_fail();
  tb_checker_wrong();
  bring_up();
  steady(3);
endtask

// Run
initial begin
  real limit_us;
  void'($value$plusargs("test=%s", test_name));
  void'($value$plusargs("h_total=%d", h_total));
  void'($value$plusargs("h_active=%d", h_active));
  void'($value$plusargs("v_total=%d", v_total));
  void'($value$plusargs("v_active=%d", v_active));
  void'($value$plusargs("v_start=%d", v_start));
  frame_time = 2.0 * REF_HALF * h_total * v_total;
  tb_setup(h_total, h_active, v_total, v_active, v_start);
  tb_output_period(2.0 * REF_HALF);
  tb_checker_relax(-1, 1);
  if ($test$plusargs("base_absent")) tb_checker_base_absent();
  environment_ready = 1;

  case (test_name)
    "co_timed": test_co_timed();
    "checker_must_fail": test_checker_must_fail();
    default: begin
      $display("unknown test %s", test_name);
      failures++;
    end
  endcase

  tb_host_final();
  for (int c = 0; c < 4; c++) tb_checker_print(c);
  sdram.summary();
  tb_print_errors();
  if (failures == 0 && tb_errors() == 0) $display("PASS %s", test_name);
  else $display("FAIL %s: %0d failed checks, %0d errors", test_name, failures, tb_errors());
  $finish;
end

// Watchdog
initial begin
  real limit_us;
  limit_us = 20000.0;
  void'($value$plusargs("limit_us=%f", limit_us));
  #(limit_us * US);
  tb_print_errors();
  $display("FAIL %s: time limit of %0.0f us", test_name, limit_us);
  $finish;
end
