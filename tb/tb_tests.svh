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
  bring_up_without(0);
endtask

// Brings the device up with the channels in mask left relaxed and not waited for
task automatic bring_up_without(input int mask);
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
  wait_locked('hF & ~mask);
  frames(2);
  for (int c = 0; c < 4; c++) if (!mask[c]) tb_checker_relax(c, 0);
endtask

// Steady run with every output compared
task automatic steady(input int count, input int mask = 'hF);
  int first [4];
  for (int c = 0; c < 4; c++) first[c] = tb_checker_count(c, 0);
  frames(count);
  for (int c = 0; c < 4; c++)
    if (mask[c]) check(tb_checker_count(c, 0) - first[c] >= count - 1,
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
  int count;
  count = 6;
  void'($value$plusargs("frames=%d", count));
  bring_up();
  steady(count);
  check_timing('hF);
  check_sdram_clean();
endtask

task automatic test_checker_must_fail();
  tb_checker_wrong();
  bring_up();
  steady(3);
endtask

task automatic test_bridge_pins();
  bring_up();
  frames(1);
  check(bridge_pin_faults == 0, $sformatf("usb_siwu_n or usb_reset_n low for %0d clocks", bridge_pin_faults));
endtask

// A pulse moved by one vout cycle flips the recorded parity and leaves the SAV where it was
task automatic test_output_parity();
  int status_before, status_after, realigns_before, realigns_after;
  longint offset;
  bring_up();
  steady(3);
  offset = tb_checker_sav_offset(0);
  read_ok(REF_STATUS, status_before);
  read_ok(REF_STATUS + 1, realigns_before);
  tb_checker_relax(-1, 1);
  @(posedge ref_clk);
  reference_phase = (reference_phase + h_total * v_total - 1) % (h_total * v_total);
  frames(6);
  tb_checker_relax(-1, 0);
  steady(3);
  read_ok(REF_STATUS, status_after);
  read_ok(REF_STATUS + 1, realigns_after);
  for (int c = 0; c < 4; c++)
    check(tb_checker_sav_offset(c) == offset,
          $sformatf("output %0d SAV offset moved from %0d", c, offset));
  check(status_before[2] != status_after[2], $sformatf("REF_STATUS parity %0d before and %0d after", status_before[2],
                                                       status_after[2]));
  check(realigns_after == realigns_before + 1, $sformatf("REF_REALIGNS went from %0d to %0d", realigns_before,
                                                          realigns_after));
  $display("timing: sav_offset=%0d", offset);
endtask

task automatic test_offset_clocks();
  real ppm [4] = '{100.0, -100.0, 60.0, -35.0};
  for (int c = 0; c < 4; c++) vin_half[c] = real'(longint'(REF_HALF * (1.0 + ppm[c] * 1.0e-6) * 1000.0)) / 1000.0;
  bring_up();
  steady(8);
  for (int c = 0; c < 4; c++)
    check(tb_checker_sav_offset(c) == tb_checker_sav_offset(0), $sformatf("output %0d SAV offset", c));
endtask

// SDRAM health and base-layer contents
task automatic check_sdram_clean();
  int status, misses, wait_clocks;
  read_ok(SDRAM_STATUS, status);
  read_ok(SDRAM_MISSES, misses);
  read_ok(SDRAM_MAX_WAIT, wait_clocks);
  check(status[0] && !status[8] && status[7:4] < 2, $sformatf("SDRAM_STATUS 0x%03x", status));
  check(misses == 0, $sformatf("SDRAM_MISSES %0d", misses));
  check(wait_clocks <= 3445, $sformatf("SDRAM_MAX_WAIT %0d clocks", wait_clocks));
endtask

// Row requests seen by the controller, for the arbitration order. From each clock in
// which all eight ports start to request together, the ports are listed in the order of
// their bursts at the SDRAM pins (port 2c writes bank c, port 2c+1 reads it) and checked
// against the round robin from the port of the last burst before that clock.
localparam int SLOT_PORT [8] = '{0, 2, 4, 6, 1, 3, 5, 7};
int  all_eight_events = 0, order_faults = 0, writer_last = 0;
int  grant_order [$];
int  last_served = -1, served_before = -1;
bit  watching_grants = 0, was_all_eight = 0;

always @(posedge dut.sdram_clk_int) begin
  if (dut.port_req == 8'hFF && !was_all_eight && !watching_grants) begin
    all_eight_events++;
    watching_grants = 1;
    served_before = last_served;
    grant_order.delete();
  end
  was_all_eight = dut.port_req == 8'hFF;
end

always @(posedge sdram_clk)
  if (!sdram_cs_n && sdram_ras_n && !sdram_cas_n) begin
    int p, start;
    p = 2 * int'(sdram_ba) + int'(sdram_we_n);
    last_served = p;
    if (watching_grants && !(p inside {grant_order})) grant_order.push_back(p);
    if (watching_grants && grant_order.size() == 8) begin
      watching_grants = 0;
      start = 0;
      for (int k = 0; k < 8; k++) if (SLOT_PORT[k] == served_before) start = k + 1;
      for (int k = 0; k < 8; k++)
        if (grant_order[k] != SLOT_PORT[(start + k) % 8]) begin
          if (order_faults == 0) $display("grant order %p after port %0d was served", grant_order, served_before);
          order_faults++;
          break;
        end
      if (grant_order[7] % 2 == 0) writer_last++;
      if ($test$plusargs("trace_grants")) $display("round after port %0d: %p", served_before, grant_order);
    end
  end

task automatic test_refresh_contention();
  bring_up();

  // Rounds count from steady operation, since the first ones after SDRAM initialization
  // can reach the arbiter a clock apart
  all_eight_events = 0;
  order_faults = 0;
  writer_last = 0;
  steady(5);
  check_sdram_clean();
  check(all_eight_events > 0, "all eight ports never requested together");
  check(order_faults == 0, $sformatf("%0d of %0d all-eight rounds out of order", order_faults, all_eight_events));
  check(writer_last > 0, "no all-eight round served a writer last");
  $display("%0d rounds with all eight ports requested together, %0d with a writer served last", all_eight_events,
           writer_last);
  for (int c = 0; c < 4; c++) begin
    int buffer;
    buffer = tb_sdram_check_base(c);
    check(buffer >= 0, $sformatf("channel %0d: no SDRAM buffer holds the model's last base layer", c));
  end
endtask

// Input loss on one channel while the others stay compared
task automatic expect_recovery(input int c, input real returned);
  real first;
  frames(4);
  first = tb_checker_first_picture_after(c, returned);
  check(first > 0 && first - returned <= 2.0 * frame_time,
        $sformatf("output %0d picture back %0.2f frames after the input", c, first < 0 ? -1.0 :
                  (first - returned) / frame_time));
  if (first > 0) $display("output %0d recovered %0.2f frames after the input returned", c,
                          (first - returned) / frame_time);
  tb_checker_relax(c, 0);
  steady(3);
endtask

task automatic test_pulled_input_clock_stop();
  real returned;
  bring_up();
  steady(2);
  tb_checker_relax(1, 1);
  #(0.4 * frame_time);
  vin_running[1] = 0;
  #(1.5 * frame_time);
  vin_running[1] = 1;
  returned = $realtime;
  expect_recovery(1, returned);
endtask

task automatic test_pulled_input_clock_running();
  real returned;
  bring_up();
  steady(2);
  tb_checker_relax(2, 1);
  #(0.3 * frame_time);
  returned = $realtime + 1.5 * frame_time;
  tb_source_blank(2, $realtime, returned);
  #(1.5 * frame_time);
  expect_recovery(2, returned);
endtask

task automatic test_corrupted_timing_codes();
  localparam int C = 2;
  longint frame;
  int corrected_before, uncorrectable_before, corrected, uncorrectable, status;
  real returned;
  bring_up();
  steady(1);
  read_ok(VIN_CORRECTED + 'h100 * C, corrected_before);
  read_ok(VIN_UNCORRECTABLE + 'h100 * C, uncorrectable_before);
  frame = tb_source_frame(C, $realtime);

  // Single-bit errors, two-bit errors, and codes missing for two lines
  tb_source_fault(C, frame + 2, 5, 1, 1);
  tb_source_fault(C, frame + 2, 9, 1, 1);
  tb_source_fault(C, frame + 2, 7, 0, 1);
  tb_source_fault(C, frame + 2, 21, 1, 1);
  tb_source_fault(C, frame + 3, 6, 1, 2);
  tb_source_fault(C, frame + 3, 12, 0, 2);
  for (int line = 8; line < 10; line++) begin
    tb_source_fault(C, frame + 4, line, 0, 3);
    tb_source_fault(C, frame + 4, line, 1, 3);
  end
  frames(6);
  read_ok(VIN_CORRECTED + 'h100 * C, corrected);
  read_ok(VIN_UNCORRECTABLE + 'h100 * C, uncorrectable);
  check(corrected - corrected_before == tb_source_faults(C, 1),
        $sformatf("VIN_CORRECTED rose by %0d for %0d single-bit codes", corrected - corrected_before,
                  tb_source_faults(C, 1)));
  check(uncorrectable - uncorrectable_before == tb_source_faults(C, 2),
        $sformatf("VIN_UNCORRECTABLE rose by %0d for %0d two-bit codes", uncorrectable - uncorrectable_before,
                  tb_source_faults(C, 2)));

  // Codes missing for longer than the flywheel's four lines
  tb_checker_relax(C, 1);
  frame = tb_source_frame(C, $realtime);
  for (int line = 4; line < 14; line++) begin
    tb_source_fault(C, frame + 2, line, 0, 3);
    tb_source_fault(C, frame + 2, line, 1, 3);
  end
  while (tb_source_frame(C, $realtime) < frame + 2) @(posedge ref_clk);
  #(14.0 * h_total * 2.0 * REF_HALF);
  returned = $realtime;
  read_ok(CH_STATUS + 'h100 * C, status);
  check(status[1:0] != 2'd2, $sformatf("channel %0d still locked after ten lines without codes", C));
  expect_recovery(C, returned);
endtask

// Host link faults; each spoiled write to SCRATCH must leave it as it was
task automatic test_malformed_descriptors();
  localparam int SCRATCH = 'h00002;
  int spoils [8] = '{SPOIL_SYNC, SPOIL_HEADER, SPOIL_OVER_LENGTH, SPOIL_WRONG_LENGTH, SPOIL_PAYLOAD, SPOIL_TYPE,
                     SPOIL_QUEUE, SPOIL_NONE};
  int answered [8] = '{0, 0, 1, 1, 1, 0, 0, 1};
  int counted [8] = '{0, 1, 1, 1, 1, 1, 1, 0};
  int cause [8] = '{-1, -1, 2, 2, 1, 4, 4, -1};
  int dropped_before, dropped, last_error, value, outcome, data, tag;
  bring_up();
  write_ok(SCRATCH, 'h1234);
  for (int k = 0; k < 8; k++) begin
    read_ok(PKT_DROPPED, dropped_before);
    tag = tb_host_write(SCRATCH, 'hBAD0 + k, $realtime, spoils[k]);
    read_ok(SCRATCH, value);
    if (answered[k]) begin
      wait_answer(tag, outcome, data);
      check(outcome == (spoils[k] == SPOIL_NONE ? DONE : PACKET_ERROR),
            $sformatf("spoil %0d answered %0d", spoils[k], outcome));
    end else begin
      check(tb_host_answered(tag) == 0, $sformatf("spoil %0d answered", spoils[k]));
    end
    check(value == (spoils[k] == SPOIL_NONE ? 'hBAD0 + k : 'h1234),
          $sformatf("spoil %0d left SCRATCH at 0x%0x", spoils[k], value));
    read_ok(PKT_DROPPED, dropped);
    read_ok(PKT_LAST_ERROR, last_error);
    check(dropped - dropped_before == counted[k], $sformatf("spoil %0d: PKT_DROPPED rose by %0d", spoils[k],
                                                            dropped - dropped_before));
    if (cause[k] >= 0)
      check(last_error == cause[k], $sformatf("spoil %0d: PKT_LAST_ERROR %0d", spoils[k], last_error));
  end

  // A descriptor that breaks the descriptor rules
  tag = tb_host_upload(3, 0, 1, 1, $realtime, -1, SPOIL_DESCRIPTOR);
  wait_answer(tag, outcome, data);
  check(outcome == 5, $sformatf("bad descriptor answered result %0d", outcome));
  frames(2);
endtask

// An upload cut short, then register reads that the receiver must still answer
task automatic truncated_upload(input int reads);
  int tags [$];
  int status_before, status_after, outcome, data, tag, last_error;
  real started;
  bring_up();
  write_ok(RX_TIMEOUT, 3000);
  read_ok(CH_STATUS, status_before);
  tag = tb_host_upload(0, 0, 1, 1, $realtime, 200, SPOIL_NONE);
  for (int k = 0; k < reads; k++) tags.push_back(tb_host_read(0, $realtime, SPOIL_NONE));
  started = $realtime;
  foreach (tags[k]) begin
    wait_answer(tags[k], outcome, data);
    check(outcome == DONE && data == 'h49544D31, $sformatf("read %0d after the cut upload: outcome %0d data 0x%0x", k,
                                                           outcome, data));
  end
  wait_answer(tag, outcome, data);
  check(outcome == 1, $sformatf("cut upload answered result %0d", outcome));
  read_ok(PKT_LAST_ERROR, last_error);
  check(last_error == 3, $sformatf("PKT_LAST_ERROR %0d after the timeout", last_error));
  frames(2);
  read_ok(CH_STATUS, status_after);
  check(status_after[4] == status_before[4] && !status_after[6],
        $sformatf("CH_STATUS 0x%0x before and 0x%0x after the cut upload", status_before, status_after));
  steady(2);
endtask

task automatic test_range_table_bounds();
  int status_before, status_after, outcome, data;
  bring_up();
  read_ok(CH_STATUS + 'h100, status_before);
  for (int t = 3; t <= 4; t++) begin
    wait_answer(tb_host_upload(1, 1, 1, t, $realtime, -1, SPOIL_NONE), outcome, data, 2000.0 * US);
    check(outcome == 2, $sformatf("range table %0d answered result %0d", t, outcome));
  end
  read_ok(CH_STATUS + 'h100, status_after);
  check(status_after[5] == status_before[5] && !status_after[7],
        $sformatf("CH_STATUS 0x%0x before and 0x%0x after", status_before, status_after));
  steady(2);
endtask

// Domain resets
// The release and an access to the same domain go out together, so the access reaches
// the target in the first cycles after its reset ends.
task automatic reset_domain(input int domain, input int probe, input real hold);
  int release_tag, probe_tag, outcome, data;
  write_ok(DOMAIN_RESET, 1 << domain);
  #(hold);
  release_tag = tb_host_write(DOMAIN_RESET, 0, $realtime, SPOIL_NONE);
  probe_tag = tb_host_read(probe, $realtime, SPOIL_NONE);
  wait_answer(release_tag, outcome, data);
  check(outcome == DONE, $sformatf("release of domain %0d answered %0d", domain, outcome));
  wait_answer(probe_tag, outcome, data);
  check(outcome == DONE || outcome == IN_RESET,
        $sformatf("access right after the reset of domain %0d answered %0d", domain, outcome));
  $display("access right after the reset of domain %0d answered %0d", domain, outcome);
endtask

task automatic test_reset_vin(input int c);
  real returned;
  int value;
  bring_up();
  steady(2);
  tb_checker_relax(c, 1);
  #(0.5 * frame_time);
  reset_domain(VIN_DOMAIN + c, VIN_STATUS + 'h100 * c, 2.0 * US);
  returned = $realtime;
  read_ok(VIN_CONTROL + 'h100 * c, value);
  check(value == 'h41, $sformatf("VIN_CONTROL 0x%0x after the reset", value));
  read_ok(VIN_CORRECTED + 'h100 * c, value);
  check(value == 0, $sformatf("VIN_CORRECTED %0d after the reset", value));
  expect_recovery(c, returned);
endtask

task automatic test_reset_proc();
  real returned, first;
  longint offset;
  bring_up();
  steady(2);
  offset = tb_checker_sav_offset(0);
  tb_checker_relax(-1, 1);
  #(0.5 * frame_time);
  reset_domain(PROC_DOMAIN, CH_STATUS, 2.0 * US);
  returned = $realtime;
  tb_checker_processing_reset();
  program_geometry();
  program_channels();
  frames(4);
  for (int c = 0; c < 4; c++) begin
    first = tb_checker_first_picture_after(c, returned);
    check(first > 0 && first - returned <= 2.0 * frame_time,
          $sformatf("output %0d picture back %0.2f frames after the reset", c, (first - returned) / frame_time));
  end
  tb_checker_relax(-1, 0);
  steady(3);
  check_timing('hF);
  check(tb_checker_sav_offset(0) == offset, "SAV offset moved");
endtask

int led_drops = 0;
bit watch_leds = 0;

always @(posedge ref_clk) if (watch_leds && led != 4'hF) led_drops++;

task automatic test_reset_vout();
  longint offset;
  bring_up();
  steady(2);
  offset = tb_checker_sav_offset(0);
  tb_checker_relax(-1, 1);
  watch_leds = 1;
  #(0.5 * frame_time);
  reset_domain(VOUT_DOMAIN, REF_STATUS, 2.0 * US);
  frames(3);
  watch_leds = 0;
  check(led_drops == 0, $sformatf("a lock light went out for %0d clocks during the vout reset", led_drops));
  tb_checker_relax(-1, 0);
  steady(3);
  check_timing('hF);
  check(tb_checker_sav_offset(0) == offset, "SAV offset moved");
endtask

task automatic test_reset_sdram();
  int first [4];
  bring_up();
  steady(2);
  for (int c = 0; c < 4; c++) first[c] = tb_checker_history_length(c);
  tb_checker_relax(-1, 1);
  #(0.5 * frame_time);
  reset_domain(SDRAM_DOMAIN, SDRAM_STATUS, 2.0 * US);
  frames(4);
  for (int c = 0; c < 4; c++)
    check(tb_checker_history_count(c, first[c], "B") == 0 && tb_checker_history_count(c, first[c], "?") <= 1,
          $sformatf("output %0d was interrupted by the sdram reset", c));
  tb_checker_relax(-1, 0);
  steady(3);
  check_sdram_clean();
endtask

// The host domain has no reset of its own at the pins, so its synchronizer output is forced
task automatic test_reset_host();
  int value, tag;
  bring_up();
  steady(2);
  tb_checker_relax(2, 1);
  write_ok(DOMAIN_RESET, 1 << (VIN_DOMAIN + 2));
  tag = tb_host_upload(3, 0, 1, 1, $realtime, -1, SPOIL_NONE);
  #(15.0 * US);
  force dut.host_rst = 1'b1;
  #(1.0 * US);
  tb_host_link_reset();
  release dut.host_rst;
  #(1.0 * US);
  read_ok(DOMAIN_RESET, value);
  check(value == 0, $sformatf("DOMAIN_RESET 0x%0x after the host reset", value));
  read_ok(CH_STATUS + 'h300, value);
  check(!value[6] && !value[4], $sformatf("CH_STATUS of channel 3 0x%0x after the host reset", value));
  expect_recovery(2, $realtime);
endtask

// A processing reset at three points of a curve copy on channel 0
task automatic test_proc_reset_during_copy(input int point);
  int status, outcome, data, tag, live_before;
  bring_up();
  steady(1);
  read_ok(CH_STATUS, status);
  live_before = status[4];
  if (point > 0) tb_checker_expect_commit(0, 0, 1);
  tag = tb_host_upload(0, 0, 1, 1, $realtime, -1, SPOIL_NONE);
  tb_checker_relax(-1, 1);
  case (point)
    0: #(40.0 * US);
    1: begin
      status = 0;
      while (!status[6] && tb_host_answered(tag) == 0) read_ok(CH_STATUS, status);
    end
    default: begin
      while (tb_host_answered(tag) == 0) @(posedge usb_clk);
    end
  endcase
  reset_domain(PROC_DOMAIN, CH_STATUS, 1.0 * US);
  tb_checker_processing_reset();
  program_geometry();
  program_channels();
  wait_answer(tag, outcome, data, 2000.0 * US);
  read_ok(CH_STATUS, status);
  $display("upload answered result %0d, live half %0d, CH_STATUS live half %0d", outcome, data, status[4]);
  check(data == status[4], $sformatf("D3 %0d against live half %0d", data, status[4]));
  case (point)
    0: check(outcome == 4 && status[4] == live_before, "reset during the entry writes");
    1: check((outcome == 4 && status[4] == live_before) || (outcome == 0 && status[4] != live_before),
             "reset between commit and frame start");
    default: check(outcome == 0 && status[4] != live_before, "reset after the frame start");
  endcase
  frames(4);
  if (point > 0) check(tb_checker_settle(0, status[4] != live_before) == 1, "picture does not follow the live table");
  tb_checker_relax(-1, 0);
  steady(3);
endtask

// A feed whose line phase drifts nine processing clocks in eight lines never locks
task automatic test_input_59_94();
  localparam int C = 3;
  int status, locks;
  real drift;
  drift = 18.0 / (8.0 * h_total);
  vin_half[C] = real'(longint'(REF_HALF * (1.0 + drift) * 1000.0)) / 1000.0;
  tb_checker_relax(C, 1);
  bring_up_without(1 << C);
  locks = 0;
  for (int k = 0; k < 8; k++) begin
    frames(1);
    read_ok(CH_STATUS + 'h100 * C, status);
    if (status[1:0] == 2'd2) locks++;
  end
  check(locks == 0, $sformatf("channel %0d locked at %0d of 8 frame checks", C, locks));
  check(tb_checker_history_count(C, 0, "P") == 0 && tb_checker_history_count(C, 0, "?") == 0,
        $sformatf("output %0d showed a picture", C));
  steady(2, 'h7);
endtask

// One input slows until its fill leaves the keep bounds, then comes back co-timed
task automatic test_drifting_input();
  localparam int C = 0;
  int status, fill, lost;
  int first [4];
  real returned;
  bring_up();
  steady(2);
  for (int c = 0; c < 4; c++) first[c] = tb_checker_history_length(c);
  tb_checker_relax(C, 1);
  vin_half[C] = real'(longint'(REF_HALF * 1.015 * 1000.0)) / 1000.0;
  tb_source_period(C, $realtime, 2.0 * vin_half[C]);
  lost = 0;
  for (int k = 0; k < 40 && !lost; k++) begin
    frames(1);
    read_ok(CH_STATUS + 'h100 * C, status);
    fill = status[19:8];
    if (status[1:0] != 2'd2) lost = 1;
  end
  check(lost == 1, "the drifting channel never left locked");
  $display("channel %0d left locked with a frame-start fill of %0d pairs", C, fill);
  for (int c = 0; c < 4; c++)
    if (c != C) check(tb_checker_history_count(c, first[c], "B") == 0, $sformatf("output %0d went black", c));
  vin_half[C] = REF_HALF;
  start_source(C, 0);
  @(reference_event);
  returned = last_pulse;
  expect_recovery(C, returned);
endtask

// Interrupts: one packet per arming, cleared by a write of ones to IRQ_STATUS
task automatic test_interrupts();
  int status, count, bitmap;
  reset_n = 1'b0;
  #(2.0 * US);
  reset_n = 1'b1;
  wait_domains_ready();
  write_ok(IRQ_MASK, 'h7FF);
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
  count = tb_host_interrupts();
  check(count == 1, $sformatf("%0d interrupt packets before the first clear", count));
  read_ok(IRQ_STATUS, status);
  check(status[3:0] == 4'hF, $sformatf("IRQ_STATUS 0x%03x after lock", status));
  write_ok(IRQ_STATUS, status);
  frames(2);
  read_ok(IRQ_STATUS, status);
  check(tb_host_interrupts() == count, $sformatf("%0d interrupt packets after a clear with no cause",
                                                 tb_host_interrupts() - count));

  // A lock change re-raises one packet
  tb_checker_relax(1, 1);
  vin_running[1] = 0;
  frames(2);
  check(tb_host_interrupts() == count + 1, $sformatf("%0d packets for a pulled input", tb_host_interrupts() - count));
  if (tb_host_interrupts() > count) begin
    bitmap = tb_host_interrupt(count);
    check(bitmap[1] == 1, $sformatf("interrupt bitmap 0x%03x for a pulled input 1", bitmap));
  end
  vin_running[1] = 1;
  read_ok(IRQ_STATUS, status);
  write_ok(IRQ_STATUS, status);
  expect_recovery(1, $realtime);
endtask

// I2C master with no device on the bus: the address byte is not acknowledged
task automatic test_i2c_no_acknowledge();
  localparam int I2C_CMD = 'h00400, I2C_STATUS = 'h00401, I2C_DIVIDER = 'h00402;
  int status;
  bring_up();
  write_ok(I2C_DIVIDER, 5);
  write_ok(I2C_CMD, 32'h8012_5034);
  status = 1;
  for (int tries = 0; tries < 200 && status[0]; tries++) read_ok(I2C_STATUS, status);
  check(!status[0] && status[1], $sformatf("I2C_STATUS 0x%0x after a write to an absent device", status));
  write_ok(I2C_CMD, 32'h8092_5000);
  status = 1;
  for (int tries = 0; tries < 200 && status[0]; tries++) read_ok(I2C_STATUS, status);
  check(!status[0] && status[1], $sformatf("I2C_STATUS 0x%0x after a read of an absent device", status));
  steady(1);
endtask

// After one commit on channel 0, sdram, proc and host resets each leave that table live
task automatic test_table_parity_resets();
  int status, outcome, data;
  bring_up();
  steady(1);
  tb_checker_expect_commit(0, 0, 1);
  tb_checker_relax(0, 1);
  wait_answer(tb_host_upload(0, 0, 1, 1, $realtime, -1, SPOIL_NONE), outcome, data, 2000.0 * US);
  check(outcome == DONE && data == 1, $sformatf("upload answered result %0d, live half %0d", outcome, data));
  frames(2);
  check(tb_checker_settle(0, 1) == 1, "picture does not follow the uploaded curve");
  tb_checker_relax(0, 0);
  steady(2);

  // SDRAM reset
  tb_checker_relax(-1, 1);
  reset_domain(SDRAM_DOMAIN, SDRAM_STATUS, 2.0 * US);
  frames(4);
  tb_checker_relax(-1, 0);
  steady(2);
  read_ok(CH_STATUS, status);
  check(status[4] == 1, "curve live half lost across the sdram reset");

  // Processing reset
  tb_checker_relax(-1, 1);
  reset_domain(PROC_DOMAIN, CH_STATUS, 2.0 * US);
  tb_checker_processing_reset();
  program_geometry();
  program_channels();
  frames(4);
  tb_checker_relax(-1, 0);
  steady(2);
  read_ok(CH_STATUS, status);
  check(status[4] == 1, "curve live half lost across the proc reset");

  // Host reset, with every output still compared
  force dut.host_rst = 1'b1;
  #(1.0 * US);
  tb_host_link_reset();
  release dut.host_rst;
  steady(2);
  read_ok(CH_STATUS, status);
  check(status[4] == 1, "curve live half lost across the host reset");
endtask

// A VIN_CONTROL write reaches vin0's register port, and the input clock stops before the
// port can answer. The clock monitor then holds vin0 in reset, which cuts the request.
task automatic test_vin0_reset_write_in_flight();
  int tag, outcome, data, value, cut_outcome;
  real returned;
  bring_up();
  steady(1);
  tb_checker_relax(0, 1);
  tag = tb_host_write(VIN_CONTROL, 'h51, $realtime, SPOIL_NONE);
  @(posedge vin_clk[0] iff dut.rq_valid[VIN_DOMAIN]);
  vin_running[0] = 0;
  wait_answer(tag, outcome, data);
  cut_outcome = outcome;
  check(outcome == UNKNOWN, $sformatf("write cut off by the vin0 reset answered %0d", outcome));
  reg_read(VIN_STATUS, value, outcome);
  check(outcome == IN_RESET, $sformatf("read of vin0 while its clock is stopped answered %0d", outcome));
  frames(3);
  vin_running[0] = 1;
  returned = $realtime;
  value = 0;
  for (int tries = 0; tries < 100 && !value[VIN_DOMAIN]; tries++) read_ok(DOMAIN_READY, value);
  reg_read(VIN_STATUS, value, outcome);
  check(outcome == DONE, $sformatf("first read of vin0 after its clock returned answered %0d", outcome));
  $display("write in flight answered %0d, first read after the return answered %0d", cut_outcome, outcome);
  expect_recovery(0, returned);
endtask

// Run
initial begin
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
  begin
    int fault;
    if ($value$plusargs("checker_fault=%d", fault)) tb_checker_fault(fault);
  end
  environment_ready = 1;

  case (test_name)
    "co_timed": test_co_timed();
    "checker_must_fail": test_checker_must_fail();
    "bridge_pins": test_bridge_pins();
    "output_parity": test_output_parity();
    "offset_clocks": test_offset_clocks();
    "refresh_contention": test_refresh_contention();
    "pulled_input_clock_stop": test_pulled_input_clock_stop();
    "pulled_input_clock_running": test_pulled_input_clock_running();
    "corrupted_timing_codes": test_corrupted_timing_codes();
    "malformed_descriptors": test_malformed_descriptors();
    "truncated_upload_single_read": truncated_upload(1);
    "truncated_upload_traffic": truncated_upload(90);
    "range_table_bounds": test_range_table_bounds();
    "reset_vin0": test_reset_vin(0);
    "reset_vin1": test_reset_vin(1);
    "reset_vin2": test_reset_vin(2);
    "reset_vin3": test_reset_vin(3);
    "reset_proc": test_reset_proc();
    "reset_vout": test_reset_vout();
    "reset_sdram": test_reset_sdram();
    "reset_host": test_reset_host();
    "input_59_94": test_input_59_94();
    "drifting_input": test_drifting_input();
    "interrupts": test_interrupts();
    "vin0_reset_write_in_flight": test_vin0_reset_write_in_flight();
    "table_parity_resets": test_table_parity_resets();
    "i2c_no_acknowledge": test_i2c_no_acknowledge();
    "proc_reset_during_copy_entries": test_proc_reset_during_copy(0);
    "proc_reset_during_copy_commit": test_proc_reset_during_copy(1);
    "proc_reset_during_copy_after": test_proc_reset_during_copy(2);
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

