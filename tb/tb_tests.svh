// Scenarios of the top-level testbench, included in tb_top

// Register map
localparam int VERSION           = 'h00001;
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
localparam int CH_TARGET_PEAK    = 'h02008;
localparam int CH_TABLE_COMMIT   = 'h02009;
localparam int CH_OUTPUT_PEAK    = 'h0200E;
localparam int CH_ROLLOFF_WIDTH  = 'h0200F;
localparam int CH_ROLLOFF_COUNT  = 'h02010;
localparam int CH_CURVE          = 'h08000;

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

// Roll-off settings, written with the picture settings only by the tests that set rolloff_setup
bit rolloff_setup = 0;
int channel_output_peak [4] = '{'h167D, 'h167D, 'h167D, 'h167D};
int channel_width [4] = '{3, 3, 3, 3};
int channel_target [4] = '{'h933, 'h933, 'h933, 'h933};
int channel_knee_max [4] = '{0, 0, 0, 0};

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
  if (rolloff_setup) program_rolloff();
endtask

task automatic program_rolloff();
  for (int c = 0; c < 4; c++) begin
    write_ok(CH_OUTPUT_PEAK + 'h100 * c, channel_output_peak[c]);
    write_ok(CH_ROLLOFF_WIDTH + 'h100 * c, channel_width[c]);
    write_ok(CH_TARGET_PEAK + 'h100 * c, channel_target[c]);
    write_ok(CH_CONTROL + 'h100 * c + 6, channel_knee_max[c]);
    tb_checker_register(c, 'hE, channel_output_peak[c]);
    tb_checker_register(c, 'hF, channel_width[c]);
    tb_checker_register(c, 8, channel_target[c]);
    tb_checker_register(c, 6, channel_knee_max[c]);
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
real source_origin [4] = '{-1.0, -1.0, -1.0, -1.0};

task automatic start_source(input int c, input int offset);
  @(reference_event);
  source_origin[c] = last_pulse + frame_time + offset * 2.0 * vin_half[c];
  tb_source_start(c, source_origin[c], 2.0 * vin_half[c]);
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

// Counts the vout clocks of each output over `frames` whole frames of that output, from the
// end of one compared frame to the end of another. The clock is taken at an output pin, so
// that the netlist harness can run this too.
// The SDRAM beats are counted over `frames` whole frames of each port, from the frame under
// way on that port when output 0's window opens, because an output frame can end in the
// middle of a burst and the SDRAM clock slides against the video clocks. Every frame of a
// port must move the whole quarter-resolution layer, one beat a sample.
task automatic measure_rates(input int frames, output longint clocks [4], output longint beats);
  int     start [4], count;
  bit     started [4], done [4];
  longint now, first [4], first_frame [8], layer_beats, moved;
  now = 0;
  for (int c = 0; c < 4; c++) begin
    start[c] = tb_checker_count(c, 0);
    started[c] = 0;
    done[c] = 0;
  end
  while (!(done[0] && done[1] && done[2] && done[3])) begin
    @(posedge vout_clk[0]);
    now++;
    for (int c = 0; c < 4; c++) begin
      count = tb_checker_count(c, 0);
      if (!started[c] && count != start[c]) begin
        started[c] = 1;
        start[c] = count;
        first[c] = now;
        if (c == 0) for (int p = 0; p < 8; p++) first_frame[p] = sdram.port_frame(p);
      end else if (started[c] && !done[c] && count - start[c] >= frames) begin
        done[c] = 1;
        clocks[c] = now - first[c];
      end
    end
  end

  // Port frames
  for (int p = 0; p < 8; p++)
    while (sdram.port_frame(p) < first_frame[p] + frames) @(posedge vout_clk[0]);
  layer_beats = longint'(h_active / 4) * (v_active / 4);
  beats = 0;
  for (int p = 0; p < 8; p++)
    for (int f = 0; f < frames; f++) begin
      moved = sdram.port_frame_beats(p, first_frame[p] + f);
      check(first_frame[p] >= 0 && moved == layer_beats,
            $sformatf("SDRAM port %0d moved %0d beats in its frame %0d, %0d expected", p, moved,
                      first_frame[p] + f, layer_beats));
      beats += moved;
    end
endtask

task automatic test_co_timed();
  int     count, measured;
  longint clocks [4], beats;
  count = 6;
  void'($value$plusargs("frames=%d", count));
  measured = count > 2 ? count - 2 : 1;

  // With +rolloff, the roll-off is on for channels 0 (PQ, 1,000 cd/m2, 1 stop) and 1
  // (HLG, 600 cd/m2, 4 stops) and off for 2 and 3
  if ($test$plusargs("rolloff")) begin
    channel_control[0] |= 'h10;
    channel_control[1] |= 'h10;
    channel_output_peak[0] = 2356;
    channel_output_peak[1] = 1601;
    channel_width[1] = 5;
    rolloff_setup = 1;
  end
  bring_up();
  fork
    steady(count);
    measure_rates(measured, clocks, beats);
  join
  check_timing('hF);
  check_sdram_clean();

  // A processing clock is two vout clocks, a compared frame carries h_active / 2 * v_active
  // pairs, and a beat moves two bytes
  for (int c = 0; c < 4; c++)
    $display("rate: output %0d pairs_per_proc_clock=%0.4f", c,
             real'(measured) * (h_active / 2) * v_active / (real'(clocks[c]) / 2.0));
  $display("sdram: bytes_per_frame=%0d", beats * 2 / measured);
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
  $display("sdram: SDRAM_MAX_WAIT=%0d SDRAM_MISSES=%0d", wait_clocks, misses);
  check(status[0] && !status[8] && status[7:4] < 2, $sformatf("SDRAM_STATUS 0x%03x", status));
  check(misses == 0, $sformatf("SDRAM_MISSES %0d", misses));
  check(wait_clocks <= 3445, $sformatf("SDRAM_MAX_WAIT %0d clocks", wait_clocks));
endtask

// Row requests seen by the controller, for the arbitration order. From each clock in
// which all eight ports are requesting, the ports are listed in the order of their
// bursts at the SDRAM pins (port 2c writes bank c, port 2c+1 reads it). The engine
// takes a grant during the running burst, so the first port of a round may have been
// chosen before the last request rose. It must be the round-robin successor of the
// port of the last burst among the requests of some clock since that burst, and the
// other seven must follow it in slot order.
localparam int SLOT_PORT [8] = '{0, 2, 4, 6, 1, 3, 5, 7};
int  all_eight_events = 0, order_faults = 0, writer_last = 0, writer_last_refreshed = 0, round_refreshes = 0;
int  grant_order [$];
int  last_served = -1, served_before = -1;
bit  watching_grants = 0, was_all_eight = 0;
bit  [7:0] first_candidates = '0, round_candidates = '0;

function automatic int port_slot(input int port);
  foreach (SLOT_PORT[k]) if (SLOT_PORT[k] == port) return k;
  return -1;
endfunction

function automatic int round_robin_next(input int served, input bit [7:0] requests);
  int start;
  start = served < 0 ? 0 : port_slot(served) + 1;
  for (int k = 0; k < 8; k++)
    if (requests[SLOT_PORT[(start + k) % 8]]) return SLOT_PORT[(start + k) % 8];
  return -1;
endfunction

always @(posedge dut.sdram_clk_int) begin
  int next_port;
  next_port = round_robin_next(last_served, dut.port_req);
  if (next_port >= 0) first_candidates[next_port] = 1'b1;
  if (dut.port_req == 8'hFF && !was_all_eight && !watching_grants) begin
    all_eight_events++;
    watching_grants = 1;
    served_before = last_served;
    round_candidates = first_candidates;
    round_refreshes = 0;
    grant_order.delete();
  end
  was_all_eight = dut.port_req == 8'hFF;
end

always @(posedge sdram_clk) begin
  if (watching_grants && !sdram_cs_n && !sdram_ras_n && !sdram_cas_n && sdram_we_n) round_refreshes++;
  if (!sdram_cs_n && sdram_ras_n && !sdram_cas_n) begin
    int p, start;
    p = 2 * int'(sdram_ba) + int'(sdram_we_n);
    if (watching_grants && grant_order.size() == 0) round_candidates |= first_candidates;
    last_served = p;
    first_candidates = '0;
    if (watching_grants && !(p inside {grant_order})) grant_order.push_back(p);
    if (watching_grants && grant_order.size() == 8) begin
      watching_grants = 0;
      start = port_slot(grant_order[0]);
      if (!round_candidates[grant_order[0]]) begin
        if (order_faults == 0) $display("round after port %0d began with port %0d, successors seen %08b",
                                        served_before, grant_order[0], round_candidates);
        order_faults++;
      end else begin
        for (int k = 1; k < 8; k++)
          if (grant_order[k] != SLOT_PORT[(start + k) % 8]) begin
            if (order_faults == 0) $display("grant order %p after port %0d was served", grant_order, served_before);
            order_faults++;
            break;
          end
      end
      if (grant_order[7] % 2 == 0) writer_last++;
      if (grant_order[7] % 2 == 0 && round_refreshes > 0) writer_last_refreshed++;
      if ($test$plusargs("trace_grants"))
        $display("round after port %0d: %p, %0d refreshes", served_before, grant_order, round_refreshes);
    end
  end
end

// Request trace in SDRAM clocks
longint sdram_clocks = 0;
bit [7:0] traced_requests = '0;

always @(posedge dut.sdram_clk_int) begin
  sdram_clocks++;
  if ($test$plusargs("trace_requests")) begin
    for (int p = 0; p < 8; p++)
      if (dut.port_req[p] && !traced_requests[p]) $display("clock %0d: port %0d requests", sdram_clocks, p);
    if (!sdram_cs_n && sdram_ras_n && !sdram_cas_n)
      $display("clock %0d: port %0d burst", sdram_clocks, 2 * int'(sdram_ba) + int'(sdram_we_n));
    if (!sdram_cs_n && !sdram_ras_n && !sdram_cas_n && sdram_we_n) $display("clock %0d: refresh", sdram_clocks);
  end
  traced_requests = dut.port_req;
end

// Grants held at each reader restart
// The last transfers before the restart are the writers' third rows, so the last port
// served is a writer. The grants are withheld from the restart until all eight ports
// request, and the round then starts at the slot after that writer and ends on it,
// whatever the pipeline delays between the readers' and the writers' requests.
bit hold_at_restart = 0;
int hold_limit = 1000, hold_timeouts = 0;

always @(posedge dut.proc_clk)
  if (hold_at_restart && dut.channel[0].path.base_filter.restart) begin
    int waited;
    force dut.sdram.engine.grant_take = 1'b0;
    waited = 0;
    while (dut.port_req != 8'hFF && waited < hold_limit) begin
      @(posedge dut.sdram_clk_int);
      waited++;
    end
    if (dut.port_req != 8'hFF) hold_timeouts++;

    // The edge register, the arbiter's requests and its registered choice take three clocks
    repeat (4) @(posedge dut.sdram_clk_int);
    release dut.sdram.engine.grant_take;
  end

task automatic test_refresh_contention();
  localparam int ROUND_FRAMES = 10;
  bring_up();

  // Rounds count from steady operation, since the first ones after SDRAM initialization
  // can reach the arbiter a clock apart
  all_eight_events = 0;
  order_faults = 0;
  writer_last = 0;
  writer_last_refreshed = 0;
  hold_timeouts = 0;
  void'($value$plusargs("hold_limit=%d", hold_limit));
  hold_at_restart = !$test$plusargs("no_hold");
  steady(ROUND_FRAMES);
  hold_at_restart = 0;
  check_sdram_clean();
  check(hold_timeouts == 0, $sformatf("all eight ports not requesting %0d clocks after %0d reader restarts",
                                      hold_limit, hold_timeouts));
  check(all_eight_events > 0, "all eight ports never requested together");
  check(order_faults == 0, $sformatf("%0d of %0d all-eight rounds out of order", order_faults, all_eight_events));
  check(writer_last > 0, "no all-eight round served a writer last");
  check(writer_last_refreshed > expected(0, all_eight_events),
        $sformatf("%0d all-eight rounds served a writer last with a refresh inside", writer_last_refreshed));
  $display("%0d rounds with all eight ports requested together, %0d with a writer served last, %0d of them with a refresh",
           all_eight_events, writer_last, writer_last_refreshed);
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

// Accesses at the register target ports, for the tests that count how often a request acts
bit  recording = 0;
int  access_domain [$], access_address [$], access_data [$];
bit  access_write [$];
real access_time [$];

function automatic void record_access(input int domain, input bit write, input int address, input int data);
  access_domain.push_back(domain);
  access_write.push_back(write);
  access_address.push_back(address);
  access_data.push_back(data);
  access_time.push_back($realtime);
endfunction

always @(posedge dut.proc_clk)
  if (recording && dut.rq_valid[PROC_DOMAIN])
    record_access(PROC_DOMAIN, dut.rq_write[PROC_DOMAIN], int'(dut.rq_addr[PROC_DOMAIN]),
                  int'(dut.rq_wdata[PROC_DOMAIN]));

always @(posedge vin_clk[0])
  if (recording && dut.rq_valid[VIN_DOMAIN])
    record_access(VIN_DOMAIN, dut.rq_write[VIN_DOMAIN], int'(dut.rq_addr[VIN_DOMAIN]),
                  int'(dut.rq_wdata[VIN_DOMAIN]));

function automatic int accesses(input int domain, input bit write, input int address, input int data = -1,
                                input real after = 0.0);
  int count = 0;
  foreach (access_time[i])
    if (access_domain[i] == domain && access_write[i] == write && access_address[i] == address &&
        (data == -1 || access_data[i] == data) && access_time[i] >= after) count++;
  return count;
endfunction

function automatic real access_at(input int domain, input bit write, input int address, input int data);
  foreach (access_time[i])
    if (access_domain[i] == domain && access_write[i] == write && access_address[i] == address &&
        access_data[i] == data) return access_time[i];
  return -1.0;
endfunction

// Channel 0's tone-curve entries written at the processing port, in order
function automatic int curve_writes(output int last_entry, input real limit = 1.0e30);
  int count = 0;
  last_entry = -1;
  foreach (access_time[i])
    if (access_domain[i] == PROC_DOMAIN && access_write[i] && access_address[i] >= CH_CURVE &&
        access_address[i] < CH_CURVE + 1024 && access_time[i] < limit) begin
      count++;
      last_entry = access_address[i] - CH_CURVE;
    end
  return count;
endfunction

// Host side of the processing crossing: when the host link raises a request
real proc_issue_time = -1.0;
bit  proc_request_last = 0;

always @(posedge dut.host_clk) begin
  if (dut.host.crossing[PROC_DOMAIN].u_cdc.request && !proc_request_last && proc_issue_time < 0)
    proc_issue_time = $realtime;
  proc_request_last = dut.host.crossing[PROC_DOMAIN].u_cdc.request;
end

real vin0_issue_time = -1.0, vin0_cut_time = -1.0, vin0_release_time = -1.0;
bit  vin0_request_last = 0, vin0_reset_last = 0;

always @(posedge dut.host_clk) begin
  if (dut.host.crossing[VIN_DOMAIN].u_cdc.request && !vin0_request_last && vin0_issue_time < 0)
    vin0_issue_time = $realtime;
  vin0_request_last = dut.host.crossing[VIN_DOMAIN].u_cdc.request;
end

always @(dut.vin_rst[0]) begin
  if (dut.vin_rst[0] && !vin0_reset_last) vin0_cut_time = $realtime;
  if (!dut.vin_rst[0] && vin0_reset_last) vin0_release_time = $realtime;
  vin0_reset_last = dut.vin_rst[0];
end

// A processing reset at the input of its synchronizer, as DOMAIN_RESET gives one but
// shorter than a register write can make it. The domain stays in reset three proc
// clocks longer than the pulse. The synchronizer input is forced rather than
// DOMAIN_RESET itself, because a released variable would keep the forced value.
task automatic pulse_proc_reset(input int clocks);
  force dut.proc_reset.rst_in = 1'b1;
  repeat (clocks) @(posedge dut.proc_clk);
  #1;
  release dut.proc_reset.rst_in;
endtask

// Under +expect_wrong the tests that use this expect one outcome they must not get
bit expect_wrong = 0;

function automatic int expected(input int value, input int wrong_value);
  return expect_wrong ? wrong_value : value;
endfunction

// Restores the raster and picture settings after processing resets and waits for
// every output to come back within two frames of that, then compares strictly again.
// Recovery counts from the rewrite, since the raster runs at 1080p60 until then.
task automatic recover_after_proc_reset(input bit reprogram = 1);
  real first, returned;
  if (reprogram) begin
    tb_checker_processing_reset();
    program_geometry();
    program_channels();
  end
  returned = $realtime;
  frames(4);
  for (int c = 0; c < 4; c++) begin
    first = tb_checker_first_picture_after(c, returned);
    check(first > 0 && first - returned <= 2.0 * frame_time,
          $sformatf("output %0d picture back %0.2f frames after the registers were written", c,
                    first < 0 ? -1.0 : (first - returned) / frame_time));
  end
  tb_checker_relax(-1, 0);
  steady(3);
endtask

bit watch_window = 0;
int window_light_faults = 0, first_window_frame = 0;

always @(posedge ref_clk) if (watch_window && (!led[1] || led[2])) window_light_faults++;

// Accept window: one input a pair inside one of the window's edges and one a pair outside.
// The fill at the frame start falls by one pair for every two samples of delay while
// active pairs arrive and stays level through blanking, where it is a whole number of
// lines. From each input's co-timed fill we go up to the end of that level, then down
// whole lines to the level of 96, whose last sample is the latest input that still locks.
function automatic int window_edge_offset(input int fill_co_timed);
  int pairs, top;
  pairs = h_active / 2;
  top = (fill_co_timed + pairs - 1) / pairs * pairs;
  return (top - 96) / pairs * h_total - 2 * (top - fill_co_timed);
endfunction

// Samples early for a given fill above the co-timed one. A co-timed input whose fill is
// a whole number of lines has just sent the last pair of a line, so every level from
// there up is left only after a whole horizontal blanking.
function automatic int window_early_offset(input int fill_co_timed, input int fill);
  int blankings;
  blankings = 0;
  for (int level = fill_co_timed; level < fill; level++) if (level % (h_active / 2) == 0) blankings++;
  return 2 * (fill - fill_co_timed) + blankings * (h_total - h_active);
endfunction

task automatic test_accept_window_edges(input bit upper);
  bring_up();
  steady(1);
  window_edge_pair(upper);
endtask

task automatic window_edge_pair(input bit upper);
  localparam int INSIDE = 1, OUTSIDE = 2, ACCEPT_LOW = 96, ACCEPT_HIGH = 880;
  int status, inside_offset, outside_offset, events_before, events_after, locked_inside, searching_outside;
  int inside_fill, outside_fill;
  int inside_fills [$], outside_fills [$];
  inside_fill = upper ? ACCEPT_HIGH : ACCEPT_LOW;
  outside_fill = upper ? ACCEPT_HIGH + 1 : ACCEPT_LOW - 1;
  check(h_active / 2 * v_active > ACCEPT_HIGH + 1 || !upper,
        $sformatf("a frame of %0d pairs cannot reach a fill of %0d", h_active / 2 * v_active, ACCEPT_HIGH + 1));

  read_ok(CH_STATUS + 'h100 * INSIDE, status);
  inside_offset = upper ? -window_early_offset(status[18:8], inside_fill) : window_edge_offset(status[18:8]);
  $display("input %0d co-timed with fill %0d, moved %0d samples %s", INSIDE, status[18:8],
           upper ? -inside_offset : inside_offset, upper ? "early" : "late");
  read_ok(CH_STATUS + 'h100 * OUTSIDE, status);
  outside_offset = upper ? -window_early_offset(status[18:8], outside_fill) : window_edge_offset(status[18:8]) + 2;
  $display("input %0d co-timed with fill %0d, moved %0d samples %s", OUTSIDE, status[18:8],
           upper ? -outside_offset : outside_offset, upper ? "early" : "late");
  tb_checker_relax(INSIDE, 1);
  tb_checker_relax(OUTSIDE, 1);
  fork
    start_source(INSIDE, inside_offset);
    start_source(OUTSIDE, outside_offset);
  join
  frames(1);
  wait_locked(1 << INSIDE);
  frames(2);
  tb_checker_relax(INSIDE, 0);

  // Both judged at every frame start, the lights watched in between
  read_ok(CH_CONTROL + 'h100 * INSIDE + 'hD, events_before);
  locked_inside = 0;
  searching_outside = 0;
  first_window_frame = tb_checker_history_length(OUTSIDE);
  watch_window = 1;
  for (int k = 0; k < 8; k++) begin
    frames(1);
    read_ok(CH_STATUS + 'h100 * INSIDE, status);
    inside_fills.push_back(status[18:8]);
    locked_inside += status[1:0] == 2'd2;
    read_ok(CH_STATUS + 'h100 * OUTSIDE, status);
    outside_fills.push_back(status[18:8]);
    searching_outside += status[1:0] == 2'd1;
  end
  watch_window = 0;
  read_ok(CH_CONTROL + 'h100 * INSIDE + 'hD, events_after);
  $display("fills inside %p, outside %p", inside_fills, outside_fills);

  foreach (inside_fills[k]) begin
    check(inside_fills[k] == inside_fill, $sformatf("inside input has fill %0d", inside_fills[k]));
    check(outside_fills[k] == outside_fill, $sformatf("outside input has fill %0d", outside_fills[k]));
  end
  check(locked_inside == expected(8, 0), $sformatf("inside input locked at %0d of 8 frame starts", locked_inside));
  check(searching_outside == 8, $sformatf("outside input searching at %0d of 8 frame starts", searching_outside));
  check(events_after == events_before, $sformatf("inside input entered searching %0d times",
                                                 events_after - events_before));
  check(window_light_faults == 0, $sformatf("lights wrong for %0d clocks", window_light_faults));
  check(tb_checker_history_count(OUTSIDE, first_window_frame, "P") == 0 &&
        tb_checker_history_count(OUTSIDE, first_window_frame, "?") == 0,
        $sformatf("output %0d showed a picture", OUTSIDE));
  for (int c = 0; c < 4; c++)
    if (c != OUTSIDE)
      check(tb_checker_sav_offset(c) >= 0 && tb_checker_sav_offset(c) == tb_checker_sav_offset(0),
            $sformatf("output %0d SAV offset %0d", c, tb_checker_sav_offset(c)));
  steady(2, 'hF & ~(1 << OUTSIDE));
endtask

// Decoder lock on restarted inputs
// The FIFO's writer is armed only after the lock state machine has seen the codes locked,
// so the frame in which the decoder locks never reaches the pins. Its frame flag and
// pairs are read where the FIFO takes them.
bit  decoder_watch = 0;
bit  decoder_unlocked [4];
int  decoder_flags [4];
int  decoder_pairs [4][2];
real decoder_lock_time [4];
real decoder_flag_time [4][2];

for (genvar c = 1; c <= 2; c++) begin : decoder_probe
  always @(posedge vin_clk[c])
    if (decoder_watch) begin
      if (!dut.channel[c].path.video_in.codes_locked) decoder_unlocked[c] = 1;
      else if (decoder_unlocked[c] && decoder_lock_time[c] < 0.0) decoder_lock_time[c] = $realtime;

      if (decoder_lock_time[c] >= 0.0 && decoder_flags[c] < 2 && dut.channel[c].path.video_in.pair_valid) begin
        if (dut.channel[c].path.video_in.pair_frame) begin
          decoder_flag_time[c][decoder_flags[c]] = $realtime;
          decoder_flags[c]++;
        end
        if (decoder_flags[c] < 2) decoder_pairs[c][decoder_flags[c]]++;
      end
    end
end

// Source sample at a vin edge, and the edge of a sample
function automatic longint source_sample(input int c, input real when);
  return longint'($floor((when - source_origin[c]) / (2.0 * vin_half[c]) + 0.5));
endfunction

function automatic real sample_time(input int c, input longint sample);
  return source_origin[c] + sample * 2.0 * vin_half[c];
endfunction

function automatic string frame_and_line(input int c, input real when);
  longint sample;
  if (when < 0.0) return "never";
  sample = source_sample(c, when);
  return $sformatf("frame %0d line %0d", sample / (h_total * v_total), sample % (h_total * v_total) / h_total);
endfunction

task automatic test_decoder_lock_edges();
  localparam int LATENCY = 1230;
  int     status, fill_before [4], events_before [4], events_after [4];
  longint frame, frame_samples, offset, acquire_line, flag_frame, first_pairs, shown;
  real    period, resume [4], first;

  frame_samples = h_total * v_total;
  period = 2.0 * REF_HALF;
  bring_up();
  steady(3);
  check_timing('hF);
  offset = tb_checker_sav_offset(0);
  check(tb_checker_latency(0) == expected(LATENCY, LATENCY + 1),
        $sformatf("latency %0d samples, the specification's D is %0d", tb_checker_latency(0), LATENCY));

  for (int c = 1; c <= 2; c++) begin
    read_ok(CH_STATUS + 'h100 * c, status);
    fill_before[c] = status[18:8];
    read_ok(CH_CONTROL + 'h100 * c + 'hD, events_before[c]);
  end

  // Words back after the EAV of line V_START - 2 on input 1 and of V_START - 1 on input 2,
  // so that the third SAV falls on the first active line and on the line after it
  frame = tb_source_frame(1, $realtime) + 2;
  for (int c = 1; c <= 2; c++) begin
    resume[c] = sample_time(c, frame * frame_samples + (v_start - 3 + c) * h_total + 8) - vin_half[c];
    tb_checker_relax(c, 1);
    tb_source_blank(c, resume[c] - frame_time, resume[c]);
    decoder_unlocked[c] = 0;
    decoder_flags[c] = 0;
    decoder_lock_time[c] = -1.0;
    for (int k = 0; k < 2; k++) begin
      decoder_pairs[c][k] = 0;
      decoder_flag_time[c][k] = -1.0;
    end
  end
  decoder_watch = 1;
  while ((decoder_flags[1] < 2 || decoder_flags[2] < 2) && $realtime < resume[2] + 3.0 * frame_time)
    @(posedge ref_clk);
  decoder_watch = 0;

  // Decoder
  // Only a third SAV on the first active line makes its own frame a frame start. Under
  // +expect_wrong each input is judged by the other's rule.
  for (int c = 1; c <= 2; c++) begin
    acquire_line = v_start + (expect_wrong ? 2 - c : c - 1);
    flag_frame = acquire_line == v_start ? frame : frame + 1;
    first_pairs = acquire_line == v_start ? 0 : (v_start + v_active - acquire_line) * (h_active / 2);
    $display("input %0d: words back at %s, locked at %s, frame flags at %s and %s, %0d pairs before the first and %0d from it to the next",
             c, frame_and_line(c, resume[c] + vin_half[c]), frame_and_line(c, decoder_lock_time[c]),
             frame_and_line(c, decoder_flag_time[c][0]), frame_and_line(c, decoder_flag_time[c][1]),
             decoder_pairs[c][0], decoder_pairs[c][1]);
    check(decoder_unlocked[c] && frame_and_line(c, decoder_lock_time[c]) ==
          frame_and_line(c, sample_time(c, frame * frame_samples + acquire_line * h_total)),
          $sformatf("input %0d: decoder locked at %s, codes lost before %0d", c,
                    frame_and_line(c, decoder_lock_time[c]), decoder_unlocked[c]));
    check(decoder_flags[c] == 2 && frame_and_line(c, decoder_flag_time[c][0]) ==
          frame_and_line(c, sample_time(c, flag_frame * frame_samples + v_start * h_total)) &&
          decoder_pairs[c][0] == first_pairs && decoder_pairs[c][1] == h_active / 2 * v_active,
          $sformatf("input %0d: first frame flag at %s after %0d pairs, %0d pairs to the next", c,
                    frame_and_line(c, decoder_flag_time[c][0]), decoder_pairs[c][0], decoder_pairs[c][1]));
  end

  // Channels
  // The writer starts at the frame after the acquiring one on both inputs, so the first
  // picture is that frame's, and the strict frames after it keep the co-timed latency.
  wait_locked('h6);
  frames(3);
  for (int c = 1; c <= 2; c++) begin
    first = tb_checker_first_picture_after(c, resume[c]);
    shown = first < 0.0 ? -1 : tb_source_frame(c, first - LATENCY * period);
    $display("input %0d: first picture of input frame %0d, %0.2f frames after the words came back", c, shown,
             (first - resume[c]) / frame_time);
    check(shown == frame + expected(1, 0), $sformatf("input %0d: first picture after the restart shows input frame %0d",
                                                     c, shown));
    tb_checker_relax(c, 0);
  end
  steady(3);

  for (int c = 1; c <= 2; c++) begin
    read_ok(CH_CONTROL + 'h100 * c + 'hD, events_after[c]);
    check(events_after[c] - events_before[c] == expected(1, 2),
          $sformatf("input %0d: CH_LOCK_EVENTS rose by %0d", c, events_after[c] - events_before[c]));
    read_ok(CH_STATUS + 'h100 * c, status);
    check(status[1:0] == 2'd2 && status[18:8] == fill_before[c] + expected(0, 1),
          $sformatf("input %0d: CH_STATUS 0x%0x, fill %0d before the restart", c, status, fill_before[c]));
    read_ok(VIN_STATUS + 'h100 * c, status);
    check(status[0] && status[15:4] == h_total + expected(0, 1), $sformatf("input %0d: VIN_STATUS 0x%0x", c, status));
  end
  check_timing('hF);
  for (int c = 0; c < 4; c++)
    check(tb_checker_sav_offset(c) == offset + expected(0, 1),
          $sformatf("output %0d SAV offset %0d, %0d before the restarts", c, tb_checker_sav_offset(c), offset));

  // Accept window
  window_edge_pair(0);
endtask

// A VIN_CONTROL write in flight while vin0's clock is stopped, with the clock back at
// times around the moment the clock monitor resets vin0 and so cuts the request off
task automatic test_vin_register_near_timeout();
  localparam int C = 0, STEPS = 13;
  localparam real STEP = 40.0e3;
  real stopped, cut_delay, back;
  int tag, outcome, data, value, acts, expect_value, cut_seen, kept;
  int outcomes [$];
  bring_up();
  steady(1);
  tb_checker_relax(C, 1);
  recording = 1;

  for (int k = -1; k < STEPS; k++) begin
    value = 0;
    for (int tries = 0; tries < 100 && !value[VIN_DOMAIN + C]; tries++) read_ok(DOMAIN_READY, value);
    check(value[VIN_DOMAIN + C], "vin0 not ready before the next try");
    vin0_issue_time = -1.0;
    vin0_cut_time = -1.0;
    @(posedge vin_clk[C]);
    vin_running[C] = 0;
    stopped = $realtime;
    tag = tb_host_write(VIN_CONTROL, 32'h51 | ((k + 2) << 16), $realtime, SPOIL_NONE);

    // The first try measures how long the monitor takes to cut the request
    back = k < 0 ? stopped + 3.0 * US : stopped + cut_delay + (k - STEPS / 2) * STEP;
    while ($realtime < back) @(posedge usb_clk);
    vin_running[C] = 1;
    if (k < 0) begin
      check(vin0_cut_time > 0, "vin0 never reset while its clock was stopped");
      cut_delay = vin0_cut_time - stopped;
      $display("clock monitor cut the request %0.3f us after the clock stopped", cut_delay / US);
    end
    wait_answer(tag, outcome, data);
    check(vin0_issue_time > 0 && vin0_issue_time > stopped && (vin0_cut_time < 0 || vin0_issue_time < vin0_cut_time),
          "write not issued while the clock was stopped and before the cut");

    // Answered once, acted at most once, and the register shows whether it acted since the last reset
    value = 0;
    for (int tries = 0; tries < 100 && !value[VIN_DOMAIN + C]; tries++) read_ok(DOMAIN_READY, value);
    read_ok(VIN_CONTROL, value);
    acts = accesses(VIN_DOMAIN, 1, VIN_CONTROL, 32'h51 | ((k + 2) << 16));
    kept = acts == 1 && access_at(VIN_DOMAIN, 1, VIN_CONTROL, 32'h51 | ((k + 2) << 16)) > vin0_release_time;
    expect_value = kept ? 'h51 : 'h41;
    cut_seen = vin0_cut_time > 0;
    $display("clock back %7.3f us after the stop: answer %0d, %0d acts, VIN_CONTROL 0x%02x, %s", (back - stopped) / US,
             outcome, acts, value[7:0], cut_seen ? "cut" : "not cut");
    check(cut_seen ? outcome inside {DONE, UNKNOWN} : outcome == expected(DONE, IN_RESET),
          $sformatf("write answered %0d with the cut %s", outcome, cut_seen ? "seen" : "not seen"));
    check(acts <= 1, $sformatf("write acted %0d times", acts));
    check(outcome != DONE || acts == 1, "write answered 0 without acting");
    check(value[7:0] == expect_value, $sformatf("VIN_CONTROL 0x%02x where 0x%02x was due", value[7:0], expect_value));
    if (k >= 0) outcomes.push_back(outcome);
    if (value[7:0] != 'h41) write_ok(VIN_CONTROL, 'h41);
  end
  check(DONE inside {outcomes} && UNKNOWN inside {outcomes}, "the returns did not straddle the cut");
  recording = 0;
  expect_recovery(C, $realtime);
endtask

// SDRAM deadline miss. An SDR SDRAM cannot hold a transfer back, so the controller's grants
// are withheld for longer than the deadline, and every transfer whose done comes 7920 or
// more SDRAM clocks after its request must be counted.
localparam int DEADLINE = 7920, ERROR_HOLD = 2227500;
longint sdram_clock = 0, request_clock [8], done_clock [8];
bit     port_busy [8];
int     late_transfers = 0, near_deadline = 0;
longint first_miss_clock = -1, last_miss_clock = -1, error_rise = -1, error_fall = -1;
int     error_rises = 0;
bit     error_last = 1, watch_transfers = 0;

always @(posedge dut.sdram_clk_int) begin
  sdram_clock++;
  for (int p = 0; p < 8; p++) begin
    if (dut.port_done[p] && port_busy[p]) begin
      port_busy[p] = 0;
      done_clock[p] = sdram_clock;
      if (watch_transfers) begin
        longint age;
        age = sdram_clock - request_clock[p];
        if (age >= DEADLINE) begin
          late_transfers++;
          if (request_clock[p] + DEADLINE > last_miss_clock) last_miss_clock = request_clock[p] + DEADLINE;
          if (first_miss_clock < 0 || request_clock[p] + DEADLINE < first_miss_clock)
            first_miss_clock = request_clock[p] + DEADLINE;
        end
        if (age >= DEADLINE - 2 && age <= DEADLINE + 2) near_deadline++;
      end
    end else if (dut.port_req[p] && !port_busy[p] && sdram_clock > done_clock[p] + 1) begin
      port_busy[p] = 1;
      request_clock[p] = sdram_clock;
    end
  end
  if (dut.port_error && !error_last) begin
    error_rise = sdram_clock;
    error_rises++;
  end
  if (!dut.port_error && error_last) error_fall = sdram_clock;
  error_last = dut.port_error;
end

// Grants withheld from the next request for 600 clocks past the deadline
task automatic withhold_past_deadline();
  @(posedge dut.sdram_clk_int iff dut.port_req != 0);
  force dut.sdram.engine.grant_take = 1'b0;
  repeat (DEADLINE + 600) @(posedge dut.sdram_clk_int);
  release dut.sdram.engine.grant_take;
endtask

task automatic test_sdram_deadline_miss(input bit whole_hold);
  int misses, status, irq;
  bring_up();
  steady(2);
  tb_checker_relax(-1, 1);
  watch_transfers = 1;

  withhold_past_deadline();
  frames(2);
  for (int c = 0; c < 4; c++) tb_checker_sdram_error(c, 1);
  tb_checker_relax(-1, 0);

  // Counted once each, flagged, and the bases dropped while the error is held
  read_ok(SDRAM_MISSES, misses);
  read_ok(SDRAM_STATUS, status);
  read_ok(IRQ_STATUS, irq);
  $display("%0d transfers done %0d or more clocks after their request, %0d within two clocks of it, SDRAM_MISSES %0d",
           late_transfers, DEADLINE, near_deadline, misses);
  check(late_transfers > 0, "no transfer missed its deadline");
  check(misses == expected(late_transfers, late_transfers + 1) || (near_deadline > 0 &&
        misses >= late_transfers - near_deadline && misses <= late_transfers + near_deadline),
        $sformatf("SDRAM_MISSES %0d for %0d late transfers", misses, late_transfers));
  check(status[8], $sformatf("SDRAM_STATUS 0x%03x after a miss", status));
  check(irq[8], $sformatf("IRQ_STATUS 0x%03x after a miss", irq));
  check(error_rise >= first_miss_clock - 2 && error_rise <= first_miss_clock + 4,
        $sformatf("port_error rose at clock %0d, the first deadline passed at %0d", error_rise, first_miss_clock));
  steady(4);
  for (int c = 0; c < 4; c++) begin
    read_ok(CH_STATUS + 'h100 * c, status);
    check(!status[2], $sformatf("channel %0d base valid while port_error is held", c));
  end
  check(dut.port_error, "port_error fell before a full-size frame");

  // The whole hold, then the bases come back
  if (whole_hold) begin
    wait (error_fall > error_rise);
    $display("port_error held %0d clocks after the last miss", error_fall - last_miss_clock);
    check(error_fall - last_miss_clock >= ERROR_HOLD - 2 && error_fall - last_miss_clock <= ERROR_HOLD + 4,
          $sformatf("port_error held %0d clocks after the last miss", error_fall - last_miss_clock));
    tb_checker_relax(-1, 1);
    for (int c = 0; c < 4; c++) tb_checker_sdram_error(c, 0);
    frames(3);
    tb_checker_relax(-1, 0);
    steady(3);
    for (int c = 0; c < 4; c++) begin
      read_ok(CH_STATUS + 'h100 * c, status);
      check(status[2], $sformatf("channel %0d base not valid after the hold", c));
    end
  end
endtask

// SDRAM deadline interrupt. IRQ_STATUS bit 8 must read clear after power-up, a reset_n
// pulse and an sdram reset, where port_error rises with no miss. A miss sets it, and a
// second miss while port_error is still held by the first sets it again after the host
// has cleared it.
task automatic wait_sdram_initialized(input string after);
  int status;
  status = 0;
  for (int tries = 0; tries < 400 && !status[0]; tries++) read_ok(SDRAM_STATUS, status);
  check(status[0], $sformatf("SDRAM_STATUS 0x%03x, not initialized after %s", status, after));
endtask

task automatic check_miss_cause_clear(input string after);
  int irq, misses, status;
  read_ok(IRQ_STATUS, irq);
  read_ok(SDRAM_MISSES, misses);
  read_ok(SDRAM_STATUS, status);
  $display("after %s: IRQ_STATUS 0x%03x, SDRAM_MISSES %0d, SDRAM_STATUS 0x%03x", after, irq, misses, status);
  check(!irq[8], $sformatf("IRQ_STATUS 0x%03x after %s, with SDRAM_MISSES %0d and SDRAM_STATUS 0x%03x", irq, after,
                           misses, status));
  check(misses == 0 && !status[8], $sformatf("SDRAM_MISSES %0d and SDRAM_STATUS 0x%03x after %s", misses, status,
                                             after));
endtask

task automatic check_misses_counted(input string after, output int misses);
  int irq, status;
  read_ok(IRQ_STATUS, irq);
  read_ok(SDRAM_MISSES, misses);
  read_ok(SDRAM_STATUS, status);
  $display("after %s: IRQ_STATUS 0x%03x, SDRAM_MISSES %0d, SDRAM_STATUS 0x%03x, %0d late transfers, %0d near the deadline",
           after, irq, misses, status, late_transfers, near_deadline);
  check(misses == late_transfers || (near_deadline > 0 && misses >= late_transfers - near_deadline &&
        misses <= late_transfers + near_deadline),
        $sformatf("SDRAM_MISSES %0d for %0d late transfers after %s", misses, late_transfers, after));
  check(status[8], $sformatf("SDRAM_STATUS 0x%03x after %s", status, after));
  check(irq[8] == expected(1, 0), $sformatf("IRQ_STATUS bit 8 is %0d after %s", irq[8], after));
endtask

task automatic sdram_reset_alone(input string after);
  write_ok(DOMAIN_RESET, 1 << SDRAM_DOMAIN);
  #(5.0 * US);
  write_ok(DOMAIN_RESET, 0);
  wait_sdram_initialized(after);
  check_miss_cause_clear(after);
endtask

task automatic test_sdram_miss_interrupt();
  int irq, first_misses, misses, late_before, rises;

  // Power-up, IRQ_STATUS read before any write
  reset_n = 1'b0;
  #(2.0 * US);
  reset_n = 1'b1;
  wait_domains_ready();
  wait_sdram_initialized("power-up");
  check_miss_cause_clear("power-up");

  reset_n = 1'b0;
  #(2.0 * US);
  reset_n = 1'b1;
  wait_domains_ready();
  wait_sdram_initialized("a reset_n pulse");
  check_miss_cause_clear("a reset_n pulse");

  write_ok(IRQ_STATUS, 'h7FF);
  read_ok(IRQ_STATUS, irq);
  check(irq == 0, $sformatf("IRQ_STATUS 0x%03x after a write of 0x7ff", irq));
  sdram_reset_alone("an sdram reset with no traffic");

  // Video up, then an sdram reset in mid-traffic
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
  steady(2);
  write_ok(IRQ_STATUS, 'h7FF);
  tb_checker_relax(-1, 1);
  #(0.5 * frame_time);
  sdram_reset_alone("an sdram reset in mid-traffic");
  frames(4);
  tb_checker_relax(-1, 0);
  steady(2);
  check_miss_cause_clear("four frames of traffic after the sdram reset");

  // First miss
  tb_checker_relax(-1, 1);
  watch_transfers = 1;
  withhold_past_deadline();
  frames(2);
  for (int c = 0; c < 4; c++) tb_checker_sdram_error(c, 1);
  tb_checker_relax(-1, 0);
  check(late_transfers > 0, "no transfer missed its deadline in the first stall");
  check_misses_counted("the first miss", first_misses);

  // Cleared by the host, then a second miss inside the error hold
  write_ok(IRQ_STATUS, 'h100);
  read_ok(IRQ_STATUS, irq);
  check(!irq[8], $sformatf("IRQ_STATUS 0x%03x after a write of 0x100", irq));
  steady(2);
  late_before = late_transfers;
  rises = error_rises;
  check(dut.port_error && error_fall < error_rise, "port_error not held from the first miss at the second stall");
  tb_checker_relax(-1, 1);
  withhold_past_deadline();
  frames(2);
  tb_checker_relax(-1, 0);
  check(late_transfers > late_before, "no transfer missed its deadline in the second stall");
  check(error_rises == rises && dut.port_error, $sformatf("port_error rose %0d times and reads %0d after the second stall",
                                                          error_rises - rises, dut.port_error));
  check_misses_counted("the second miss, inside the error hold", misses);
  check(misses > first_misses, $sformatf("SDRAM_MISSES %0d after the second miss, %0d after the first", misses,
                                         first_misses));
  steady(2);

  // An sdram reset inside the error hold returns the bases and leaves the cause clear
  write_ok(IRQ_STATUS, 'h100);
  tb_checker_relax(-1, 1);
  sdram_reset_alone("an sdram reset inside the error hold");
  for (int c = 0; c < 4; c++) tb_checker_sdram_error(c, 0);
  frames(4);
  tb_checker_relax(-1, 0);
  steady(3);
  check_miss_cause_clear("four frames of traffic after that reset");
endtask

// C1: a host-link reset one host clock after a write to a processing register is issued,
// the shortest reset the synchronizer gives, and a second write waiting in the bridge
// when it ends. Both write channel 0's contrast gain, whose upper bits are unused, so the
// picture stays as it was and each write is told apart by its data at the port.
task automatic test_host_reset_then_write();
  localparam int GAIN = CH_CONTROL + 2;
  int first_tag, second_tag, outcome, data, value, first_acts, second_acts, strays;
  bring_up();
  steady(1);
  recording = 1;
  proc_issue_time = -1.0;
  first_tag = tb_host_write(GAIN, 32'h0001_0100, $realtime, SPOIL_NONE);
  @(posedge dut.host_clk iff proc_issue_time > 0);
  force dut.host_locked = 1'b0;
  @(posedge dut.host_clk);
  #1;
  tb_host_link_reset();
  second_tag = tb_host_write(GAIN, 32'h0002_0100, $realtime, SPOIL_NONE);
  release dut.host_locked;
  wait_answer(second_tag, outcome, data);
  #(2.0 * US);
  recording = 0;
  first_acts = accesses(PROC_DOMAIN, 1, GAIN, 32'h0001_0100);
  second_acts = accesses(PROC_DOMAIN, 1, GAIN, 32'h0002_0100);
  strays = access_time.size() - first_acts - second_acts;
  $display("second write answered %0d, the writes acted %0d and %0d times, %0d other accesses", outcome, first_acts,
           second_acts, strays);
  check(first_acts <= 1, $sformatf("first write acted %0d times", first_acts));
  check(outcome == DONE || outcome == IN_RESET, $sformatf("second write answered %0d", outcome));
  check(second_acts == expected(outcome == DONE, outcome != DONE), $sformatf("second write answered %0d and acted %0d times", outcome,
                                                    second_acts));
  check(strays == 0, $sformatf("%0d accesses that no request asked for", strays));
  read_ok(GAIN, value);
  check(value[9:0] == 'h100, $sformatf("contrast gain 0x%0x", value));
  steady(3);
endtask

// C2: a processing reset while a read of CH_STATUS is in flight, its synchronizer input
// released within two proc clocks, at each proc clock from the issue until after the
// answer can have come back
task automatic test_proc_reset_read_in_flight();
  int tag, outcome, data, value, acts, own_acts;
  real issued;
  bring_up();
  steady(1);
  tb_checker_relax(-1, 1);
  recording = 1;
  for (int phase = 0; phase < 10; phase++) begin
    proc_issue_time = -1.0;
    tag = tb_host_read(CH_STATUS, $realtime, SPOIL_NONE);
    @(posedge dut.host_clk iff proc_issue_time > 0);
    issued = proc_issue_time;
    repeat (phase) @(posedge dut.proc_clk);
    pulse_proc_reset(1 + phase % 2);
    wait_answer(tag, outcome, data);
    acts = accesses(PROC_DOMAIN, 0, CH_STATUS, -1, issued);
    check(outcome == DONE || outcome == UNKNOWN,
          $sformatf("phase %0d: read in flight answered %0d", phase, outcome));
    check(acts <= 1 && (outcome != DONE || acts == 1), $sformatf("phase %0d: answered %0d, acted %0d times", phase,
                                                                 outcome, acts));

    // The next read, once the domain is ready, gets its own data
    value = 0;
    for (int tries = 0; tries < 100 && !value[PROC_DOMAIN]; tries++) read_ok(DOMAIN_READY, value);
    reg_read(H_TOTAL + 2, value, outcome);
    own_acts = accesses(PROC_DOMAIN, 0, H_TOTAL + 2, -1, issued);
    $display("phase %0d: read in flight answered %0d after %0d acts, next read answered %0d with %0d", phase,
             tb_host_outcome(tag), acts, outcome, value);
    check(outcome == DONE && value == expected(1125, 2200) && own_acts == 1,
          $sformatf("phase %0d: next read answered %0d with %0d after %0d acts", phase, outcome, value, own_acts));
  end
  recording = 0;
  recover_after_proc_reset();
endtask

// C3: a processing reset of one proc clock at its synchronizer input, placed at every
// host clock from about nine before to ten after the issue of a write, with a read queued
// right behind it. The write sets channel 3's contrast gain to its own value with a mark
// in the unused upper bits, and the read fetches channel 0's CH_CONTROL, which a reset
// leaves as programmed.
task automatic test_proc_reset_every_phase();
  localparam int GAIN = CH_CONTROL + 'h300 + 2;
  int write_tag, read_tag, outcome, data, read_outcome, value, acts, lead, mark;
  real reset_at, trigger;
  int outcomes [3];
  bring_up();
  steady(1);
  tb_checker_relax(-1, 1);
  recording = 1;

  // The first try measures the host clocks from the write's first word leaving the
  // bridge to its issue
  for (int k = -1; k < 20; k++) begin
    value = 0;
    for (int tries = 0; tries < 100 && !value[PROC_DOMAIN]; tries++) read_ok(DOMAIN_READY, value);
    mark = 32'h100 | ((k + 2) << 16);
    proc_issue_time = -1.0;
    write_tag = tb_host_write(GAIN, mark, $realtime, SPOIL_NONE);
    read_tag = tb_host_read(CH_CONTROL, $realtime, SPOIL_NONE);
    do @(posedge dut.host_clk); while (tb_host_waiting() > 15);
    trigger = $realtime;
    if (k < 0) begin
      @(posedge dut.host_clk iff proc_issue_time > 0);
      lead = int'((proc_issue_time - trigger) / (2.0 * USB_HALF));
      $display("write issued %0d host clocks after its first word", lead);
    end else begin
      repeat (lead - 10 + k) @(posedge dut.host_clk);
      @(posedge dut.proc_clk);
      reset_at = $realtime;
      pulse_proc_reset(1);
    end
    wait_answer(write_tag, outcome, data);
    wait_answer(read_tag, read_outcome, value);
    acts = accesses(PROC_DOMAIN, 1, GAIN, mark);
    if (k >= 0) begin
      $display("reset %0.1f host clocks from the issue: write answered %0d, acted %0d times, read answered %0d",
               (reset_at - trigger) / (2.0 * USB_HALF) - lead, outcome, acts, read_outcome);
      if (outcome == DONE) outcomes[0]++;
      if (outcome == UNKNOWN) outcomes[1]++;
      if (outcome == IN_RESET) outcomes[2]++;
    end
    check(outcome inside {DONE, UNKNOWN, IN_RESET}, $sformatf("try %0d: write answered %0d", k, outcome));
    check(acts <= 1, $sformatf("try %0d: write acted %0d times", k, acts));
    check((outcome != DONE || acts == 1) && (outcome != IN_RESET || acts == 0),
          $sformatf("try %0d: write answered %0d and acted %0d times", k, outcome, acts));
    check(read_outcome inside {DONE, UNKNOWN, IN_RESET}, $sformatf("try %0d: read answered %0d", k, read_outcome));
    check(read_outcome != DONE || value == expected(channel_control[0], 0),
          $sformatf("try %0d: read answered CH_CONTROL 0x%0x", k, value));
  end

  // Every write access carries a mark that was sent, and no read was taken for a write
  foreach (access_time[i])
    check(access_domain[i] != PROC_DOMAIN || (access_address[i] == GAIN && access_write[i] &&
          access_data[i][15:0] == 'h100) || (access_address[i] == CH_CONTROL && !access_write[i]),
          $sformatf("access to 0x%05x write %0d data 0x%0x", access_address[i],
                                                       access_write[i], access_data[i]));
  $display("write outcomes over the 20 phases: %0d done, %0d unknown, %0d in reset", outcomes[0], outcomes[1],
           outcomes[2]);
  recording = 0;
  recover_after_proc_reset();
endtask

// C5: register writes to channel 0's curve and its commit, sent right behind the
// upload. The receiver keeps the upload's packet until the copy is done, so they meet
// the queue while it commits and polls for the swap, and never between its entries.
task automatic test_upload_with_register_writes();
  int status, live_before, tag, outcome, data, count, last;
  int tags [4];
  bring_up();
  steady(1);
  read_ok(CH_STATUS, status);
  live_before = status[4];
  tb_checker_expect_commit(0, 0, 1);
  recording = 1;
  tag = tb_host_upload(0, 0, 1, 1, $realtime, -1, SPOIL_NONE);
  tags[0] = tb_host_write(CH_CURVE, 'h7FFF, $realtime, SPOIL_NONE);
  tags[1] = tb_host_write(CH_CURVE + 5, 'h7FFF, $realtime, SPOIL_NONE);
  tags[2] = tb_host_write(CH_CURVE + 1023, 'h7FFF, $realtime, SPOIL_NONE);
  tags[3] = tb_host_write(CH_TABLE_COMMIT, 1, $realtime, SPOIL_NONE);
  foreach (tags[k]) begin
    wait_answer(tags[k], outcome, data, 2000.0 * US);
    check(outcome == expected(REJECTED, DONE), $sformatf("register write %0d answered %0d", k, outcome));
    check(tb_host_answered(tag) == 0, $sformatf("register write %0d answered after the upload", k));
  end
  $display("register writes answered 4 with %0d entries copied", curve_writes(last));

  wait_answer(tag, outcome, data, 2000.0 * US);
  recording = 0;
  read_ok(CH_STATUS, status);
  check(outcome == DONE && data == status[4] && status[4] != live_before,
        $sformatf("upload answered result %0d, D3 %0d, live half %0d before and %0d after", outcome, data, live_before,
                  status[4]));

  // Only the queue's own entries reached the channel, once each and in order
  count = 0;
  foreach (access_time[i])
    if (access_write[i] && access_address[i] >= CH_CURVE && access_address[i] < CH_CURVE + 1024) begin
      check(access_address[i] - CH_CURVE == count, $sformatf("curve entry %0d written as write %0d",
                                                              access_address[i] - CH_CURVE, count));
      count++;
    end
  check(count == 1024, $sformatf("%0d curve writes reached the channel", count));
  frames(2);
  check(tb_checker_settle(0, 1) == 1, "picture does not follow the uploaded curve");
  steady(3);
endtask

// C5 with a reset: a processing reset during the copy, then register writes that continue
// the load from the entry after the queue's last and a commit
task automatic test_upload_with_register_writes_reset();
  int status, live_before, tag, outcome, data, last, write_outcome, commit_outcome;
  bring_up();
  steady(1);
  read_ok(CH_STATUS, status);
  live_before = status[4];
  recording = 1;
  tag = tb_host_upload(0, 0, 1, 1, $realtime, -1, SPOIL_NONE);
  tb_checker_relax(-1, 1);
  while (curve_writes(last) < 300) @(posedge usb_clk);
  force dut.proc_reset.rst_in = 1'b1;
  #(1.0 * US);
  release dut.proc_reset.rst_in;
  check(curve_writes(last) < 1024, "the copy had ended before the reset");
  tb_checker_processing_reset();
  program_geometry();
  program_channels();
  wait_answer(tag, outcome, data, 2000.0 * US);
  void'(curve_writes(last));
  reg_write(CH_CURVE + last + 1, 'h7FFF, write_outcome);
  reg_write(CH_TABLE_COMMIT, 1, commit_outcome);
  recording = 0;
  read_ok(CH_STATUS, status);
  $display("upload answered result %0d, entry %0d answered %0d, commit answered %0d, CH_STATUS 0x%0x", outcome,
           last + 1, write_outcome, commit_outcome, status);
  check(outcome == 4, $sformatf("upload answered result %0d", outcome));
  check(write_outcome == expected(REJECTED, DONE), $sformatf("entry %0d answered %0d", last + 1, write_outcome));
  check(commit_outcome == REJECTED, $sformatf("commit answered %0d", commit_outcome));
  check(status[4] == live_before && !status[6], $sformatf("CH_STATUS 0x%0x, live half %0d before", status,
                                                          live_before));
  recover_after_proc_reset(0);
endtask

// C6: a host-link reset during a copy, then register writes continuing from the next
// entry and a commit. Video is compared throughout, since a host reset must not touch it.
task automatic test_host_reset_during_copy();
  int status, live_before, tag, last, write_outcome, commit_outcome;
  bring_up();
  steady(1);
  read_ok(CH_STATUS, status);
  live_before = status[4];
  recording = 1;
  tag = tb_host_upload(0, 0, 1, 1, $realtime, -1, SPOIL_NONE);
  while (curve_writes(last) < 300) @(posedge usb_clk);
  force dut.host_rst = 1'b1;
  #(1.0 * US);
  tb_host_link_reset();
  release dut.host_rst;
  #(1.0 * US);
  void'(curve_writes(last));
  reg_write(CH_CURVE + last + 1, 'h7FFF, write_outcome);
  reg_write(CH_TABLE_COMMIT, 1, commit_outcome);
  recording = 0;
  read_ok(CH_STATUS, status);
  $display("copy stopped after entry %0d, entry %0d answered %0d, commit answered %0d, CH_STATUS 0x%0x", last,
           last + 1, write_outcome, commit_outcome, status);
  check(write_outcome == expected(REJECTED, DONE), $sformatf("entry %0d answered %0d", last + 1, write_outcome));
  check(commit_outcome == REJECTED, $sformatf("commit answered %0d", commit_outcome));
  check(status[4] == live_before && !status[6], $sformatf("CH_STATUS 0x%0x, live half %0d before", status,
                                                          live_before));
  steady(3);
endtask

// Force black on channel 1. The output unit takes CH_CONTROL at its own frame flag, so
// the model gets a new value at the first flag after the write reached the proc port,
// and the frame that follows is judged with it.
// The output unit takes only the enable and force black from CH_CONTROL, and the tone
// unit the other bits (tone_watch below).
localparam int FORCED = 1, FORCE_BLACK = 'h8, ENABLE_BITS = 'h9;
int  forced_value = -1, forced_frame = -1;
real forced_write_line = -1.0, forced_flag_time = -1.0, output_flag_time = -1.0, forced_write_time = -1.0;

always @(posedge dut.proc_clk) begin
  if (dut.channel[FORCED].path.video_out.frame_in) begin
    if (forced_value >= 0) begin
      tb_checker_register_bits(FORCED, 0, forced_value, ENABLE_BITS);
      forced_value = -1;
      forced_flag_time = $realtime;
      forced_frame = tb_checker_history_length(FORCED);
    end
    output_flag_time = $realtime;
  end
  if (dut.rq_valid[PROC_DOMAIN] && dut.rq_write[PROC_DOMAIN] &&
      int'(dut.rq_addr[PROC_DOMAIN]) == CH_CONTROL + 'h100 * FORCED) begin
    forced_value = int'(dut.rq_wdata[PROC_DOMAIN][3:0]);
    forced_write_time = $realtime;
    forced_write_line = ($realtime - output_flag_time) / (h_total * 2.0 * REF_HALF);
  end
end

// Writes CH_CONTROL of the forced channel, issued this many lines after the output
// unit's frame flag, and returns the index of the first output frame that must show it
task automatic write_forced_control(input int value, input real lines, input real earliest, input real latest,
                                    output int frame);
  int readback;
  @(posedge dut.proc_clk iff dut.channel[FORCED].path.video_out.frame_in);
  #(lines * h_total * 2.0 * REF_HALF);
  forced_flag_time = -1.0;
  write_ok(CH_CONTROL + 'h100 * FORCED, value);
  read_ok(CH_CONTROL + 'h100 * FORCED, readback);
  check(readback == value, $sformatf("CH_CONTROL read back 0x%0x after a write of 0x%0x", readback, value));
  while (forced_flag_time < 0) @(posedge dut.proc_clk);
  frame = forced_frame;
  $display("CH_CONTROL 0x%0x reached the proc port %0.2f lines after the output frame flag, first output frame %0d",
           value, forced_write_line, frame);
  check(forced_write_line >= earliest && forced_write_line <= latest,
        $sformatf("write landed %0.2f lines after the frame flag, outside %0.1f to %0.1f", forced_write_line,
                  earliest, latest));
endtask

function automatic string frame_letters(input int c, input int from, input int count);
  string text = "";
  for (int i = from; i < from + count; i++) begin
    int letter;
    letter = tb_checker_history_letter(c, i);
    text = {text, letter < 0 ? "-" : $sformatf("%c", letter)};
  end
  return text;
endfunction

// Force black set and cleared with the write landing in the output's vertical blanking
// or in the middle of its active lines. Every frame of every output is compared, so the
// frame around each write must follow the register from the next frame flag on, and the
// first picture after the clear must carry the statistics and base layer of the black
// frames.
task automatic test_force_black(input bit mid_frame);
  real lines, earliest, latest;
  int set_frame, clear_frame, status, buffer, letter;
  int first [4];
  lines = mid_frame ? v_active / 2 - 2 : v_active + 1;
  earliest = mid_frame ? 1.0 : v_active + 0.5;
  latest = mid_frame ? v_active - 1.0 : v_total - 0.5;
  bring_up();
  steady(2);

  // Set
  write_forced_control(channel_control[FORCED] | FORCE_BLACK, lines, earliest, latest, set_frame);
  for (int c = 0; c < 4; c++) first[c] = tb_checker_count(c, 1);
  steady(4, 'hF & ~(1 << FORCED));
  check(tb_checker_count(FORCED, 1) - first[FORCED] >= 3,
        $sformatf("output %0d black in %0d frames of 4", FORCED, tb_checker_count(FORCED, 1) - first[FORCED]));
  $display("output %0d frames from the set: %s", FORCED, frame_letters(FORCED, set_frame - 1, 5));
  check(tb_checker_history_letter(FORCED, set_frame - 1) == "P",
        $sformatf("output %0d frame before the set is %s", FORCED, frame_letters(FORCED, set_frame - 1, 1)));
  check(tb_checker_history_letter(FORCED, set_frame) == "B",
        $sformatf("output %0d frame after the set is %s", FORCED, frame_letters(FORCED, set_frame, 1)));

  // Locked, with statistics and base layer running while black
  read_ok(CH_STATUS + 'h100 * FORCED, status);
  check(status[1:0] == 2'd2 && status[2] && status[3], $sformatf("CH_STATUS 0x%0x while black", status));
  buffer = tb_sdram_check_base(FORCED);
  check(buffer >= 0, $sformatf("channel %0d: no SDRAM buffer holds the base of the last black frame", FORCED));
  for (int c = 0; c < 4; c++)
    if (c != FORCED) check(tb_checker_count(c, 1) == first[c], $sformatf("output %0d went black", c));

  // Clear
  write_forced_control(channel_control[FORCED], lines, earliest, latest, clear_frame);
  steady(3);
  $display("output %0d frames from the clear: %s", FORCED, frame_letters(FORCED, clear_frame - 1, 4));
  check(tb_checker_history_letter(FORCED, clear_frame - 1) == "B",
        $sformatf("output %0d frame before the clear is %s", FORCED, frame_letters(FORCED, clear_frame - 1, 1)));
  letter = expect_wrong ? "B" : "P";
  check(tb_checker_history_letter(FORCED, clear_frame) == letter,
        $sformatf("output %0d frame after the clear is %s", FORCED, frame_letters(FORCED, clear_frame, 1)));
  check_timing('hF);
endtask

// Channel enable cleared and set again on channel 1, each write landing in the output's
// vertical blanking. A disabled channel is held in lost, so the output is black from
// the output unit's next frame flag and comes back as after an input's return, counted
// from the write of the enable.
bit watch_disabled = 0;
int disabled_light_faults = 0;

always @(posedge ref_clk) if (watch_disabled && (led[FORCED] || led != (4'hF & ~(4'h1 << FORCED)))) disabled_light_faults++;

task automatic test_channel_enable();
  localparam int ENABLE = 'h1;
  real lines, earliest, latest;
  int off_frame, on_frame, status, events_before, events_after, black_frames, last;
  int first [4];
  longint offset;
  lines = v_active + 1;
  earliest = v_active + 0.5;
  latest = v_total - 0.5;
  bring_up();
  steady(2);
  offset = tb_checker_sav_offset(0);
  for (int c = 0; c < 4; c++) first[c] = tb_checker_history_length(c);
  read_ok(CH_CONTROL + 'h100 * FORCED + 'hD, events_before);
  tb_checker_relax(FORCED, 1);

  // Disable
  write_forced_control(channel_control[FORCED] & ~ENABLE, lines, earliest, latest, off_frame);
  frames(1);
  watch_disabled = 1;
  for (int k = 0; k < 4; k++) begin
    read_ok(CH_STATUS + 'h100 * FORCED, status);
    check(status[1:0] == 2'd0, $sformatf("CH_STATUS 0x%0x while disabled", status));
    steady(1, 'hF & ~(1 << FORCED));
  end
  watch_disabled = 0;
  last = tb_checker_history_length(FORCED);
  black_frames = tb_checker_history_count(FORCED, off_frame, "B");
  $display("output %0d frames from the disable: %s", FORCED, frame_letters(FORCED, off_frame - 1, last - off_frame + 1));
  check(tb_checker_history_letter(FORCED, off_frame - 1) == "P",
        $sformatf("output %0d frame before the disable is %s", FORCED, frame_letters(FORCED, off_frame - 1, 1)));
  check(black_frames == last - off_frame && black_frames >= 4,
        $sformatf("output %0d black in %0d of the %0d frames from the disable", FORCED, black_frames, last - off_frame));
  check(disabled_light_faults == 0, $sformatf("lights wrong for %0d clocks while disabled", disabled_light_faults));

  // Enable, and back as after an input's return
  write_forced_control(channel_control[FORCED], lines, earliest, latest, on_frame);
  expect_recovery(FORCED, forced_write_time);
  read_ok(CH_CONTROL + 'h100 * FORCED + 'hD, events_after);
  read_ok(CH_STATUS + 'h100 * FORCED, status);
  check(status[1:0] == 2'd2 && status[2] && status[3], $sformatf("CH_STATUS 0x%0x after the enable", status));
  check(events_after - events_before == expected(1, 0),
        $sformatf("channel %0d entered searching %0d times", FORCED, events_after - events_before));
  for (int c = 0; c < 4; c++)
    if (c != FORCED) check(tb_checker_history_count(c, first[c], "B") == 0 && tb_checker_history_count(c, first[c], "?") == 0,
                           $sformatf("output %0d disturbed", c));
  check_timing('hF);
  check(tb_checker_sav_offset(0) == offset, "SAV offset moved");
endtask

// Row handshake cool-down. After a row transfer's done the crossing's three levels take
// a few proc clocks to read low, and a frame event in those clocks must leave the port
// working. The controller's grants are withheld so that the queued transfers finish
// across channel 0's writer frame flag or reader restart, a little later at each try.
// The first try of each kind measures when channel 0's transfer is done after the
// release. Every channel's events are then judged, and the pictures must come back.
localparam int COOL_TRIES = 12;
int  writer_cool [4], reader_cool [4], writer_open [4], reader_open [4];
real writer_event_time = -1.0, reader_event_time = -1.0, writer_done_time = -1.0, reader_done_time = -1.0;
bit  watch_cool = 0;

for (genvar c = 0; c < 4; c++) begin : cool_watch
  always @(posedge dut.proc_clk) begin
    if (dut.channel[c].path.base_filter.frame_start) begin
      if (c == 0) writer_event_time = $realtime;
      if (watch_cool && !dut.channel[c].path.base_filter.u_writer.u_crossing.waiting &&
          !dut.channel[c].path.base_filter.u_writer.u_crossing.ready) writer_cool[c]++;
      if (watch_cool && dut.channel[c].path.base_filter.u_writer.u_crossing.waiting) writer_open[c]++;
    end
    if (dut.channel[c].path.base_filter.restart) begin
      if (c == 0) reader_event_time = $realtime;
      if (watch_cool && !dut.channel[c].path.base_filter.u_reader.u_crossing.waiting &&
          !dut.channel[c].path.base_filter.u_reader.u_crossing.ready) reader_cool[c]++;
      if (watch_cool && dut.channel[c].path.base_filter.u_reader.u_crossing.waiting) reader_open[c]++;
    end
    if (c == 0 && dut.channel[0].path.base_filter.u_writer.u_crossing.done) writer_done_time = $realtime;
    if (c == 0 && dut.channel[0].path.base_filter.u_reader.u_crossing.done) reader_done_time = $realtime;
  end
end

// Withholds the grants from hold_start to release_clock, both in proc clocks from the next event
task automatic withhold_grants(input bit reader, input int hold_start, input int release_clock);
  real base, period;
  period = 4.0 * REF_HALF;
  @(posedge dut.proc_clk iff (reader ? dut.channel[0].path.base_filter.restart : dut.channel[0].path.base_filter.frame_start));
  base = $realtime;
  #(frame_time + hold_start * period - ($realtime - base));
  force dut.sdram.engine.grant_take = 1'b0;
  #(base + frame_time + release_clock * period - $realtime);
  release dut.sdram.engine.grant_take;
endtask

task automatic test_row_handshake_cool_down();
  localparam int WRITER_HOLD = -620, READER_HOLD = -880, AIM = 300;
  int writer_delay, reader_delay, writer_hits, reader_hits, misses, status;
  real event_time;
  bring_up();
  steady(2);
  tb_checker_relax(-1, 1);

  // Measuring tries, released AIM proc clocks before the event
  withhold_grants(0, WRITER_HOLD, -AIM);
  event_time = writer_event_time;
  @(posedge dut.proc_clk iff writer_event_time > event_time);
  writer_delay = int'((writer_done_time - (writer_event_time - AIM * 4.0 * REF_HALF)) / (4.0 * REF_HALF));
  withhold_grants(1, READER_HOLD, -AIM);
  event_time = reader_event_time;
  @(posedge dut.proc_clk iff reader_event_time > event_time);
  reader_delay = int'((reader_done_time - (reader_event_time - AIM * 4.0 * REF_HALF)) / (4.0 * REF_HALF));
  $display("channel 0 done %0d proc clocks after the release for the writer, %0d for the reader", writer_delay,
           reader_delay);
  check(writer_delay > 0 && writer_delay < AIM && reader_delay > 0 && reader_delay < AIM,
        "channel 0's transfers did not finish between the release and the event");

  // Each try puts channel 0's done one proc clock later against the event
  watch_cool = 1;
  for (int k = 0; k < COOL_TRIES; k++) begin
    withhold_grants(0, WRITER_HOLD, -writer_delay - COOL_TRIES + 2 + k);
    withhold_grants(1, READER_HOLD, -reader_delay - COOL_TRIES + 2 + k);
  end
  frames(1);
  watch_cool = 0;
  writer_hits = 0;
  reader_hits = 0;
  for (int c = 0; c < 4; c++) begin
    writer_hits += writer_cool[c];
    reader_hits += reader_cool[c];
  end
  $display("writer frame flags in a cool-down %p, with the transfer open %p", writer_cool, writer_open);
  $display("reader restarts in a cool-down %p, with the transfer open %p", reader_cool, reader_open);
  check(writer_hits > expected(0, 4 * COOL_TRIES), $sformatf("%0d writer frame flags fell in a cool-down", writer_hits));
  check(reader_hits > 0, $sformatf("%0d reader restarts fell in a cool-down", reader_hits));

  // Every port still moves rows, so the pictures come back with their base layers
  frames(3);
  tb_checker_relax(-1, 0);
  steady(3);
  for (int c = 0; c < 4; c++) begin
    read_ok(CH_STATUS + 'h100 * c, status);
    check(status[1:0] == 2'd2 && status[2], $sformatf("channel %0d CH_STATUS 0x%0x after the tries", c, status));
    check(tb_sdram_check_base(c) >= 0, $sformatf("channel %0d: no SDRAM buffer holds the model's last base layer", c));
  end
  read_ok(SDRAM_MISSES, misses);
  check(misses == 0, $sformatf("SDRAM_MISSES %0d", misses));
endtask

// Accesses at the vout and sdram register ports
always @(posedge dut.vout_clk)
  if (recording && dut.rq_valid[VOUT_DOMAIN])
    record_access(VOUT_DOMAIN, dut.rq_write[VOUT_DOMAIN], int'(dut.rq_addr[VOUT_DOMAIN]),
                  int'(dut.rq_wdata[VOUT_DOMAIN]));

always @(posedge dut.sdram_clk_int)
  if (recording && dut.rq_valid[SDRAM_DOMAIN])
    record_access(SDRAM_DOMAIN, dut.rq_write[SDRAM_DOMAIN], int'(dut.rq_addr[SDRAM_DOMAIN]),
                  int'(dut.rq_wdata[SDRAM_DOMAIN]));

function automatic int accesses_between(input int domain, input real from, input real to);
  int count = 0;
  foreach (access_time[i]) if (access_domain[i] == domain && access_time[i] > from && access_time[i] < to) count++;
  return count;
endfunction

function automatic real first_access_after(input int domain, input bit write, input int address, input real after);
  foreach (access_time[i])
    if (access_domain[i] == domain && access_write[i] == write && access_address[i] == address &&
        access_time[i] >= after) return access_time[i];
  return -1.0;
endfunction

// Reset edges of the vout and sdram domains, the host side's issue of a request to each,
// and whether the host still held that request in the first clock after the release
real domain_reset_start [3] = '{-1.0, -1.0, -1.0}, domain_reset_end [3] = '{-1.0, -1.0, -1.0};
real domain_issue_time [3] = '{-1.0, -1.0, -1.0};
bit  held_at_release [3];
bit  vout_rst_last = 1, sdram_rst_last = 1, vout_request_last = 0, sdram_request_last = 0;

always @(posedge dut.vout_rst) domain_reset_start[VOUT_DOMAIN] = $realtime;
always @(posedge dut.sdram_rst) domain_reset_start[SDRAM_DOMAIN] = $realtime;

always @(posedge dut.vout_clk) begin
  if (!dut.vout_rst && vout_rst_last) begin
    domain_reset_end[VOUT_DOMAIN] = $realtime;
    held_at_release[VOUT_DOMAIN] = dut.host.crossing[VOUT_DOMAIN].u_cdc.request;
  end
  vout_rst_last = dut.vout_rst;
end

always @(posedge dut.sdram_clk_int) begin
  if (!dut.sdram_rst && sdram_rst_last) begin
    domain_reset_end[SDRAM_DOMAIN] = $realtime;
    held_at_release[SDRAM_DOMAIN] = dut.host.crossing[SDRAM_DOMAIN].u_cdc.request;
  end
  sdram_rst_last = dut.sdram_rst;
end

always @(posedge dut.host_clk) begin
  if (dut.host.crossing[VOUT_DOMAIN].u_cdc.request && !vout_request_last && domain_issue_time[VOUT_DOMAIN] < 0)
    domain_issue_time[VOUT_DOMAIN] = $realtime;
  if (dut.host.crossing[SDRAM_DOMAIN].u_cdc.request && !sdram_request_last && domain_issue_time[SDRAM_DOMAIN] < 0)
    domain_issue_time[SDRAM_DOMAIN] = $realtime;
  vout_request_last = dut.host.crossing[VOUT_DOMAIN].u_cdc.request;
  sdram_request_last = dut.host.crossing[SDRAM_DOMAIN].u_cdc.request;
end

// A reset of one domain clock at its synchronizer input, which keeps the domain in
// reset for three clocks more
task automatic pulse_domain_reset(input int domain);
  if (domain == VOUT_DOMAIN) begin
    @(posedge dut.vout_clk);
    force dut.vout_reset.rst_in = 1'b1;
    @(posedge dut.vout_clk);
    #1;
    release dut.vout_reset.rst_in;
  end else begin
    @(posedge dut.sdram_clk_int);
    force dut.sdram_reset.rst_in = 1'b1;
    @(posedge dut.sdram_clk_int);
    #1;
    release dut.sdram_reset.rst_in;
  end
endtask

// First access after a vout or sdram reset. Each try reads a register whose value in
// traffic differs from its reset value, REF_REALIGNS or SDRAM_MAX_WAIT, with a read of
// the status register queued behind it, and resets the domain at one of 16 host clocks
// from six before to nine after the first read's issue. A try starts 1 us after a
// reference pulse, so no realignment falls inside it.
task automatic test_first_access_after_reset(input int domain);
  localparam int TRIES = 16;
  int first_address, second_address, first_tag, second_tag, first_outcome, second_outcome, first_data, second_data;
  int first_before, second_before, value, first_acts, second_acts, in_reset, held, fresh, lead, due;
  real trigger, first_act, second_act, release_time;
  longint offset;
  string name;
  name = domain == VOUT_DOMAIN ? "vout" : "sdram";
  first_address = domain == VOUT_DOMAIN ? REF_REALIGNS : SDRAM_MAX_WAIT;
  second_address = domain == VOUT_DOMAIN ? REF_STATUS : SDRAM_STATUS;
  bring_up();
  steady(2);
  offset = tb_checker_sav_offset(0);
  tb_checker_relax(-1, 1);
  recording = 1;
  held = 0;
  fresh = 0;

  // The first try measures the host clocks from queueing the reads to the first one's issue
  for (int k = -1; k < TRIES; k++) begin
    @(reference_event);
    #(1.0 * US);
    value = 0;
    for (int tries = 0; tries < 100 && !value[domain]; tries++) read_ok(DOMAIN_READY, value);
    read_ok(first_address, first_before);
    read_ok(second_address, second_before);
    check(first_before > 0, $sformatf("try %0d: 0x%05x reads %0d in traffic", k, first_address, first_before));
    if (domain == SDRAM_DOMAIN) check(second_before[0], $sformatf("try %0d: SDRAM_STATUS 0x%0x in traffic", k,
                                                                   second_before));
    domain_issue_time[domain] = -1.0;
    domain_reset_end[domain] = -1.0;
    held_at_release[domain] = 0;
    @(posedge dut.host_clk);
    trigger = $realtime;
    first_tag = tb_host_read(first_address, $realtime, SPOIL_NONE);
    second_tag = tb_host_read(second_address, $realtime, SPOIL_NONE);
    if (k < 0) begin
      @(posedge dut.host_clk iff domain_issue_time[domain] > 0);
      lead = int'((domain_issue_time[domain] - trigger) / (2.0 * USB_HALF));
      $display("first read issued %0d host clocks after it was queued", lead);
    end else begin
      repeat (lead - 6 + k) @(posedge dut.host_clk);
      pulse_domain_reset(domain);
    end
    wait_answer(first_tag, first_outcome, first_data);
    wait_answer(second_tag, second_outcome, second_data);
    release_time = k < 0 ? 1.0e30 : domain_reset_end[domain];
    if (k >= 0) check(release_time > 0, $sformatf("try %0d: no release of the %s reset seen", k, name));
    first_acts = accesses(domain, 0, first_address, -1, trigger);
    second_acts = accesses(domain, 0, second_address, -1, trigger);
    first_act = first_access_after(domain, 0, first_address, trigger);
    second_act = first_access_after(domain, 0, second_address, trigger);
    in_reset = k < 0 ? 0 : accesses_between(domain, domain_reset_start[domain], release_time);
    $display("try %2d: reset %3d host clocks from the issue, request %s at the release, first read %0d (%0d acts) data %0d, second %0d (%0d acts) data 0x%0x",
             k, k < 0 ? 0 : k - 6, held_at_release[domain] ? "held" : "not held", first_outcome, first_acts,
             first_data, second_outcome, second_acts, second_data);

    // Answered once, acted at most once, and nothing taken while in reset
    check(first_outcome inside {DONE, UNKNOWN, IN_RESET} && second_outcome inside {DONE, UNKNOWN, IN_RESET},
          $sformatf("try %0d: reads answered %0d and %0d", k, first_outcome, second_outcome));
    check(first_acts <= 1 && second_acts <= 1, $sformatf("try %0d: reads acted %0d and %0d times", k, first_acts,
                                                         second_acts));
    check((first_outcome != DONE || first_acts == 1) && (first_outcome != IN_RESET || first_acts == 0) &&
          (second_outcome != DONE || second_acts == 1) && (second_outcome != IN_RESET || second_acts == 0),
          $sformatf("try %0d: outcomes %0d and %0d with %0d and %0d acts", k, first_outcome, second_outcome,
                    first_acts, second_acts));
    check(in_reset == 0, $sformatf("try %0d: %0d accesses taken while the %s domain was in reset", k, in_reset, name));

    // Data of the register as it was when the read acted
    if (first_outcome == DONE) begin
      due = first_act >= release_time ? expected(0, first_before) : first_before;
      check(domain == SDRAM_DOMAIN && first_act < release_time ? first_data >= first_before : first_data == due,
            $sformatf("try %0d: read %s the reset answered %0d where %0d was due", k,
                      first_act >= release_time ? "after" : "before", first_data, due));
      if (first_act >= release_time) fresh++;
    end
    if (second_outcome == DONE) begin
      if (domain == SDRAM_DOMAIN)
        check(second_data[0] == (second_act < release_time),
              $sformatf("try %0d: SDRAM_STATUS 0x%0x read %s the reset", k, second_data,
                        second_act >= release_time ? "after" : "before"));
      if (second_act >= release_time) fresh++;
    end

    // A request still held when the reset ends is acknowledged as cut and never acts
    if (held_at_release[domain]) begin
      held++;
      check(first_outcome == expected(UNKNOWN, DONE) && (first_acts == 0 || first_act <= domain_reset_start[domain]),
            $sformatf("try %0d: read held across the reset answered %0d and acted %0d times", k, first_outcome,
                      first_acts));
    end
  end
  $display("%0d tries held the request at the release, %0d reads acted after it", held, fresh);
  check(held > 0, $sformatf("no try held a request at the release of the %s reset", name));
  check(fresh > 0, $sformatf("no read acted after the release of the %s reset", name));
  recording = 0;

  frames(4);
  tb_checker_relax(-1, 0);
  steady(3);
  check_timing('hF);
  check(tb_checker_sav_offset(0) == offset, "SAV offset moved");
  if (domain == SDRAM_DOMAIN) check_sdram_clean();
endtask

// First access after a host reset. The reset falls once during a curve copy, with a
// vout read waiting behind the upload in the receiver, and once while a vout read is in
// flight at its crossing. Requests to the host, vout, sdram and proc registers are
// queued in the bridge during the reset, so a word waits at the bridge in the first
// host clock after the release. The first reset is forced at the synchronizer output
// for 1 us, the second is the shortest the synchronizer gives, a drop of the host PLL's
// lock for one host clock. Video is compared throughout.
localparam int SCRATCH_REGISTER = 'h00002;
bit  watch_bridge = 0, host_rst_last = 0;
int  reads_in_reset = 0, clocks_to_first_read = -1;
bit  word_at_release = 0;
real host_release_time = -1.0;

always @(posedge dut.host_clk) begin
  if (watch_bridge && dut.host_rst && !usb_rd_n) reads_in_reset++;
  if (host_rst_last && !dut.host_rst) begin
    host_release_time = $realtime;
    word_at_release = !usb_rxf_n;
    clocks_to_first_read = -1;
  end else if (host_release_time > 0 && clocks_to_first_read < 0 && !usb_rd_n && !usb_rxf_n) begin
    clocks_to_first_read = int'(($realtime - host_release_time) / (2.0 * USB_HALF));
  end
  host_rst_last = dut.host_rst;
end

task automatic test_first_access_after_reset_host();
  int addresses [6] = '{SCRATCH_REGISTER, SCRATCH_REGISTER, REF_REALIGNS, SDRAM_STATUS, CH_CONTROL, DOMAIN_RESET};
  int domains [6] = '{-1, -1, VOUT_DOMAIN, SDRAM_DOMAIN, PROC_DOMAIN, -1};
  int tags [6];
  int outcome, data, value, realigns, status, live_before, upload, in_flight, acts, mark;
  real issued, released;
  bring_up();
  steady(1);
  read_ok(REF_REALIGNS, realigns);
  read_ok(CH_STATUS + 'h300, status);
  live_before = status[4];
  recording = 1;
  watch_bridge = 1;

  for (int variant = 0; variant < 2; variant++) begin
    mark = 'h5A00 + variant;
    write_ok(SCRATCH_REGISTER, 'h1234);
    domain_issue_time[VOUT_DOMAIN] = -1.0;
    issued = $realtime;
    if (variant == 0) begin
      upload = tb_host_upload(3, 0, 1, 1, $realtime, -1, SPOIL_NONE);
      #(15.0 * US);
      in_flight = tb_host_read(REF_REALIGNS, $realtime, SPOIL_NONE);
      #(1.0 * US);
    end else begin
      in_flight = tb_host_read(REF_REALIGNS, $realtime, SPOIL_NONE);
      @(posedge dut.host_clk iff domain_issue_time[VOUT_DOMAIN] > 0);
    end

    // Reset, with the requests queued while it lasts
    host_release_time = -1.0;
    if (variant == 0) begin
      force dut.host_rst = 1'b1;
      #(1.0 * US);
    end else begin
      force dut.host_locked = 1'b0;
      @(posedge dut.host_clk);
      #1;
    end
    tb_host_link_reset();
    tags[0] = tb_host_write(SCRATCH_REGISTER, mark, $realtime, SPOIL_NONE);
    for (int i = 1; i < 6; i++) tags[i] = tb_host_read(addresses[i], $realtime, SPOIL_NONE);
    if (variant == 0) begin
      @(posedge dut.host_clk);
      #1;
      release dut.host_rst;
    end else begin
      release dut.host_locked;
    end
    while (host_release_time < 0) @(posedge dut.host_clk);
    released = host_release_time;

    // Every queued request answered once, with its own data
    for (int i = 0; i < 6; i++) begin
      wait_answer(tags[i], outcome, data);
      acts = domains[i] < 0 ? 0 : accesses(domains[i], 0, addresses[i], -1, released);
      $display("reset %0d: request %0d to 0x%05x answered %0d with 0x%0x, %0d acts after the release", variant, i,
               addresses[i], outcome, data, acts);
      if (domains[i] < 0) begin
        check(outcome == DONE, $sformatf("reset %0d: host request to 0x%05x answered %0d", variant, addresses[i],
                                         outcome));
      end else begin
        check(outcome inside {DONE, IN_RESET}, $sformatf("reset %0d: read of 0x%05x answered %0d", variant,
                                                          addresses[i], outcome));
        check(acts == (outcome == DONE), $sformatf("reset %0d: read of 0x%05x answered %0d and acted %0d times",
                                                   variant, addresses[i], outcome, acts));
      end
      if (outcome != DONE) continue;
      case (i)
        1: check(data == expected(mark, 0), $sformatf("reset %0d: SCRATCH read 0x%0x after the host reset",
                                                      variant, data));
        2: check(data == realigns, $sformatf("reset %0d: REF_REALIGNS %0d, %0d before", variant, data, realigns));
        3: check(data[0] == 1, $sformatf("reset %0d: SDRAM_STATUS 0x%0x", variant, data));
        4: check(data == channel_control[0], $sformatf("reset %0d: CH_CONTROL 0x%0x", variant, data));
        5: check(data == 0, $sformatf("reset %0d: DOMAIN_RESET 0x%0x", variant, data));
        default: ;
      endcase
    end
    $display("reset %0d: word %s at the release, first word taken %0d host clocks after it, %0d reads in reset",
             variant, word_at_release ? "waiting" : "not waiting", clocks_to_first_read, reads_in_reset);
    check(word_at_release, $sformatf("reset %0d: no word waiting at the bridge when the reset ended", variant));
    check(clocks_to_first_read >= 0, $sformatf("reset %0d: no word taken after the release", variant));
    check(reads_in_reset == 0, $sformatf("reset %0d: %0d bridge reads while the host domain was in reset", variant,
                                         reads_in_reset));
    acts = accesses_between(VOUT_DOMAIN, issued, released);
    check(tb_host_answered(in_flight) == 0, $sformatf("reset %0d: read cut by the reset answered %0d", variant,
                                                      tb_host_outcome(in_flight)));
    check(acts <= variant, $sformatf("reset %0d: read cut by the reset acted %0d times", variant, acts));
    if (variant == 0) check(tb_host_answered(upload) == 0, "upload cut by the reset answered");

    // The partial load is gone and the curve of channel 3 stays as it was
    #(2.0 * US);
    read_ok(CH_STATUS + 'h300, status);
    check(status[4] == live_before && !status[6], $sformatf("reset %0d: CH_STATUS of channel 3 0x%0x", variant,
                                                            status));
    value = 0;
    for (int tries = 0; tries < 100 && value != ALL_DOMAINS; tries++) read_ok(DOMAIN_READY, value);
    steady(2);
  end
  watch_bridge = 0;
  recording = 0;
endtask

// Output peak and roll-off

localparam int ROLLOFF = 'h10, HLG_BIT = 'h2;

// The tone unit latches the transfer, local contrast and roll-off bits of CH_CONTROL and
// the other picture registers at its frame flag, and the gamut unit takes the roll-off
// settings from the tone unit's copy. A write seen at the proc port therefore reaches
// the model at the channel's next tone frame flag, the model's one latch point per frame.
// Under early_writes a write reaches the model at once, as if it acted in the frame it lands in.
bit  follow_writes = 0, early_writes = 0;
int  tone_index [4][$], tone_value [4][$];
real tone_flag_time [4] = '{-1.0, -1.0, -1.0, -1.0}, gamut_flag_time [4] = '{-1.0, -1.0, -1.0, -1.0};
real channel_write_time [4] = '{-1.0, -1.0, -1.0, -1.0};
int  write_after_flag [4];
bit  write_before_gamut [4];

for (genvar c = 0; c < 4; c++) begin : tone_watch
  always @(posedge dut.proc_clk) begin
    int address;
    address = int'(dut.rq_addr[PROC_DOMAIN]);
    if (dut.channel[c].path.base_bus.r.frame) begin
      tone_flag_time[c] = $realtime;
      while (tone_index[c].size() > 0) begin
        tb_checker_register_bits(c, tone_index[c][0], tone_value[c][0], tone_index[c][0] == 0 ? 'h16 : -1);
        void'(tone_index[c].pop_front());
        void'(tone_value[c].pop_front());
      end
    end
    if (dut.channel[c].path.tone_raster.frame) gamut_flag_time[c] = $realtime;
    if (follow_writes && dut.rq_valid[PROC_DOMAIN] && dut.rq_write[PROC_DOMAIN] &&
        address >= CH_CONTROL + 'h100 * c && address < CH_CONTROL + 'h100 * c + 'h10) begin
      if (early_writes) begin
        tb_checker_register_bits(c, address - CH_CONTROL - 'h100 * c, int'(dut.rq_wdata[PROC_DOMAIN]),
                                 address == CH_CONTROL + 'h100 * c ? 'h16 : -1);
      end else begin
        tone_index[c].push_back(address - CH_CONTROL - 'h100 * c);
        tone_value[c].push_back(int'(dut.rq_wdata[PROC_DOMAIN]));
      end
      channel_write_time[c] = $realtime;
      write_after_flag[c] = int'(($realtime - tone_flag_time[c]) / (4.0 * REF_HALF));
      write_before_gamut[c] = gamut_flag_time[c] < tone_flag_time[c];
    end
  end
end

// Encoded components at the gamut unit's output, E'16 of each pixel, against a limit
int encoded_limit [4] = '{-1, -1, -1, -1};
int encoded_max [4] = '{0, 0, 0, 0}, encoded_over [4] = '{0, 0, 0, 0};

for (genvar c = 0; c < 4; c++) begin : encode_watch
  always @(posedge dut.proc_clk)
    if (encoded_limit[c] >= 0)
      for (int p = 0; p < 2; p++)
        for (int k = 0; k < 3; k++) begin
          int value;
          value = int'(dut.channel[c].path.gamut_expansion.signal[p][k]);
          if (value > encoded_max[c]) encoded_max[c] = value;
          if (value > encoded_limit[c]) encoded_over[c]++;
        end
end

function automatic string transfer_name(input int control);
  return control[1] ? "HLG" : "PQ";
endfunction

// Y' codes along one row of the last compared frame
function automatic int row_y(input int c, input int row, input int column);
  return tb_checker_shown_y(c, row * h_active + column);
endfunction

// R17: the enable alone, every other register at reset. Each channel shows an 8 x 8 white
// block on dark grey, which holds the knee at CH_KNEE_MIN, three stops under the peak, and
// gives the block's middle pixels a base at the frame's peak. With PQ the roll-off starts
// at 5,000 cd/m2 and changes nothing. With HLG the target is held at 2292.
task automatic test_rolloff_enable_alone();
  string blocks [4] = '{"peak_block row=8 column=16 dark=-4", "peak_block row=16 column=40 dark=-5",
                        "peak_block row=4 column=64 dark=-4.5", "peak_block row=20 column=96 dark=-6"};
  int pixel, shown, due, held, ceiling, width, aim, knee, peak, differences;
  check(h_active * v_active >= 4096, $sformatf("a frame of %0d pixels puts the block above the highlight share",
                                                h_active * v_active));
  channel_control = '{'h15, 'h17, 'h11, 'h13};
  follow_writes = 1;
  for (int c = 0; c < 4; c++) tb_source_patterns(c, blocks[c]);
  bring_up();
  steady(3);

  for (int c = 0; c < 4; c++) begin
    pixel = tb_checker_peak_pixel(c);
    ceiling = tb_checker_setup(c, 0);
    width = 128 << tb_checker_setup(c, 2);
    aim = tb_checker_setup(c, 3);
    knee = tb_checker_setup(c, 5);
    peak = tb_checker_setup(c, 6);
    held = 'h933 < ceiling - width / 16 ? 'h933 : ceiling - width / 16;
    check(knee == -3072 && peak == 0, $sformatf("output %0d: knee %0d and peak %0d", c, knee, peak));
    check(pixel >= 0, $sformatf("output %0d: no pixel with its base at the frame's peak", c));
    if (pixel < 0) continue;
    due = tb_checker_level_code(c, held);
    shown = tb_checker_shown_y(c, pixel);
    differences = tb_checker_differences(c, channel_control[c] & ~ROLLOFF);
    $display("output %0d %s: P %0d, S %0d, aim %0d, slope %0d, peak base at row %0d column %0d shown at code %0d, %0d due for %0d, %0d pairs differ without the roll-off",
             c, transfer_name(channel_control[c]), ceiling, tb_checker_setup(c, 1), aim, tb_checker_setup(c, 4),
             pixel / h_active, pixel % h_active, shown, due, held, differences);
    check(shown >= expected(due, due + 3) - 1 && shown <= expected(due, due + 3) + 1,
          $sformatf("output %0d: peak base shown at code %0d, %0d due", c, shown, expected(due, due + 3)));
    if (!channel_control[c][1]) begin
      check(aim == 'h933, $sformatf("output %0d: aim %0d with the target below S", c, aim));
      check(differences == 0, $sformatf("output %0d: %0d pairs change when the roll-off is turned off", c,
                                        differences));
    end else begin
      check(held == 2292 && aim > ceiling, $sformatf("output %0d: target held at %0d, aim %0d", c, held, aim));
    end
  end
endtask

// R18: code 65 notches in white at a contrast gain of 2, widths 1/8 and 4 stops. The
// darkest levels lie more than 2^15 below S, so they must stay negative through the roll-off.
task automatic test_rolloff_dark_edge();
  int lowest, lowest_start, level, shown, dark_pixels, lifted;
  channel_control = '{'h15, 'h17, 'h15, 'h17};
  channel_contrast = '{'h200, 'h200, 'h200, 'h200};
  channel_output_peak = '{2356, 5757, 5757, 1601};
  channel_width = '{0, 5, 5, 0};
  rolloff_setup = 1;
  follow_writes = 1;
  for (int c = 0; c < 4; c++) tb_source_patterns(c, $sformatf("dark_notches shift=%0d", c));
  bring_up();
  steady(3);

  for (int c = 0; c < 4; c++) begin
    lowest = 0;
    dark_pixels = 0;
    lifted = 0;
    for (int i = 0; i < h_active * v_active; i++) begin
      if (tb_checker_input_y(c, i) != 65) continue;
      dark_pixels++;
      level = tb_checker_model_level(c, i, 0);
      if (level < lowest) lowest = level;
      shown = tb_checker_shown_y(c, i);
      if (shown > expected(65, 63)) begin
        if (lifted == 0) $display("output %0d: code 65 pixel at row %0d column %0d shown at %0d", c, i / h_active,
                                  i % h_active, shown);
        lifted++;
      end
    end
    lowest_start = lowest - tb_checker_setup(c, 1);
    $display("output %0d %s: W %0d, S %0d, lowest level %0d, %0d below S, %0d code 65 pixels, %0d above code 65", c,
             transfer_name(channel_control[c]), 128 << tb_checker_setup(c, 2), tb_checker_setup(c, 1), lowest,
             -lowest_start, dark_pixels, lifted);
    check(lowest_start < -32768, $sformatf("output %0d: the darkest level lies only %0d below S", c, -lowest_start));
    check(lifted == 0, $sformatf("output %0d: %0d code 65 pixels shown above code 65", c, lifted));
  end
endtask

// R19: ceilings above the transfer's peak on a grey ramp. With the knee held three stops
// down, the ramp's top reaches past P before the roll-off. Along every row Y' must never
// fall, and the columns whose level before the roll-off lies above P, which a hard clip
// at P would make one flat code, must show at least two codes.
task automatic test_rolloff_ceiling_above_transfer();
  string ramps [4] = '{"grey_ramp low=700", "grey_ramp low=650", "grey_ramp low=720", "grey_ramp low=680"};
  int ceiling, above, lowest_above, highest_above, falls, previous, y;
  channel_control = '{'h15, 'h17, 'h15, 'h17};
  channel_output_peak = '{'h7FFF, 4404, 6000, 5757};
  channel_width = '{3, 3, 4, 2};
  channel_target = '{5757, 4404, 5757, 4404};
  channel_knee_max = '{'hF400, 'hF400, 'hF400, 'hF400};
  rolloff_setup = 1;
  follow_writes = 1;
  for (int c = 0; c < 4; c++) tb_source_patterns(c, ramps[c]);
  bring_up();
  steady(3);

  for (int c = 0; c < 4; c++) begin
    ceiling = tb_checker_setup(c, 0);
    check(ceiling == (channel_control[c][1] ? 2356 : 5757),
          $sformatf("output %0d: ceiling %0d, not the transfer's peak", c, ceiling));
    falls = 0;
    above = 0;
    lowest_above = 1024;
    highest_above = 0;
    for (int row = 0; row < v_active; row++) begin
      previous = 0;
      for (int column = 0; column < h_active; column++) begin
        y = row_y(c, row, column);
        if (y < previous) falls++;
        previous = y;
        if (row == 0 && tb_checker_model_level(c, column, 0) > ceiling) begin
          above++;
          if (y < lowest_above) lowest_above = y;
          if (y > highest_above) highest_above = y;
        end
      end
    end
    $display("output %0d %s: P %0d, S %0d, %0d columns above P before the roll-off shown at codes %0d to %0d, code limit %0d",
             c, transfer_name(channel_control[c]), ceiling, tb_checker_setup(c, 1), above, lowest_above,
             highest_above, tb_checker_setup(c, 9));
    check(falls == 0, $sformatf("output %0d: Y' falls %0d times along the ramp", c, falls));
    check(above >= 4, $sformatf("output %0d: only %0d columns reach above P", c, above));
    check(highest_above > expected(lowest_above, highest_above),
          $sformatf("output %0d: the columns above P show one flat code %0d", c, highest_above));
  end
endtask

// Proc clocks from a host write's call to its arrival at the proc port, with the link idle
real write_lead = -1.0;

task automatic measure_write_lead(input int c, input int index, input int value);
  real called;
  @(posedge usb_clk);
  called = $realtime;
  channel_write_time[c] = -1.0;
  write_ok(CH_CONTROL + 'h100 * c + index, value);
  write_lead = channel_write_time[c] - called;
  $display("a write reaches the proc port %0.3f us after it is queued", write_lead / US);
endtask

// Writes one of channel c's registers so that it reaches the proc port this many proc
// clocks after a tone frame flag, and checks where it landed
task automatic write_after_tone_flag(input int c, input int index, input int value, input int clocks,
                                     input bit window);
  real flag, issue;
  string side;
  flag = tone_flag_time[c];
  while (tone_flag_time[c] == flag) @(posedge dut.proc_clk);
  issue = tone_flag_time[c] + frame_time + clocks * 4.0 * REF_HALF - write_lead;
  #(issue - $realtime);
  channel_write_time[c] = -1.0;
  write_ok(CH_CONTROL + 'h100 * c + index, value);
  side = write_before_gamut[c] ? "before" : "after";
  $display("channel %0d offset 0x%0x = 0x%04x reached the proc port %0d proc clocks after the tone frame flag, %s the gamut unit's",
           c, index, value, write_after_flag[c], side);
  if (window)
    check(channel_write_time[c] > 0 && write_before_gamut[c],
          $sformatf("channel %0d: write landed %0d clocks after the tone flag, outside the window", c,
                    write_after_flag[c]));
  else
    check(channel_write_time[c] > 0 && write_after_flag[c] >= h_total && write_after_flag[c] <= (v_active - 2) * h_total / 2,
          $sformatf("channel %0d: write landed %0d clocks after the tone flag, not in the active lines", c,
                    write_after_flag[c]));
endtask

// R20: the output peak, the enable, the transfer and the width written between the tone
// unit's frame flag and the gamut unit's, and in mid-frame. Every frame is compared, so a
// frame that mixed the old and new settings would fail.
task automatic test_rolloff_write_window();
  localparam int AIM = 14;
  int middle;
  channel_control = '{'h15, 'h17, 'h15, 'h17};
  channel_output_peak = '{4404, 4404, 5757, 3000};
  channel_width = '{3, 3, 1, 4};
  channel_target = '{4404, 'h933, 4404, 'h933};
  rolloff_setup = 1;
  follow_writes = 1;
  early_writes = expect_wrong;
  tb_source_patterns(0, "highlights; bars; colour_ramps");
  tb_source_patterns(1, "bars; highlights; hue_chart");
  tb_source_patterns(2, "colour_ramps; highlights");
  tb_source_patterns(3, "highlights; diagonal; bars");
  bring_up();
  steady(2);
  measure_write_lead(0, 'hE, channel_output_peak[0]);
  middle = v_active * h_total / 4;

  for (int c = 0; c < 4; c++) begin
    write_after_tone_flag(c, 'hE, 1601, AIM, 1);
    write_after_tone_flag(c, 0, channel_control[c] & ~ROLLOFF, AIM, 1);
    write_after_tone_flag(c, 'hE, channel_output_peak[c], middle, 0);
    write_after_tone_flag(c, 0, channel_control[c], middle, 0);
  end
  write_after_tone_flag(2, 0, channel_control[2] | HLG_BIT, AIM, 1);
  write_after_tone_flag(3, 'hF, 0, 2 * AIM - 4, 1);
  write_after_tone_flag(1, 'hE, 1000, 4, 1);
  steady(3);
  check_timing('hF);
endtask

// R21: saturated colours beside white with ceilings from 143 cd/m2 up. No encoded
// component at the gamut unit's output may exceed E'(P), and no Y' at the pins its code.
task automatic test_rolloff_saturated_highlight();
  int limit, top_model, pins, model_over;
  channel_control = '{'h15, 'h17, 'h15, 'h17};
  channel_chroma = '{'h500, 'h500, 'h600, 'h700};
  channel_output_peak = '{-512 & 'hFFFF, 0, 1601, 5757};
  channel_width = '{2, 3, 0, 5};
  channel_knee_max = '{0, 0, 'hF400, 'hF400};
  rolloff_setup = 1;
  follow_writes = 1;
  for (int c = 0; c < 4; c++) tb_source_patterns(c, "saturated_pairs");
  bring_up();
  steady(2);
  for (int c = 0; c < 4; c++) encoded_limit[c] = expected(tb_checker_setup(c, 8), tb_checker_setup(c, 8) - 64);
  steady(4);

  for (int c = 0; c < 4; c++) begin
    limit = tb_checker_setup(c, 8);
    top_model = tb_checker_max_encoded(c);
    pins = tb_checker_ceiling_faults(c, 0);
    model_over = tb_checker_ceiling_faults(c, 1);
    $display("output %0d %s: P %0d, E'(P) %0d, Y' code limit %0d, largest component %0d at the gamut output and %0d in the model, %0d over E'(P), %0d pairs over the code",
             c, transfer_name(channel_control[c]), tb_checker_setup(c, 0), limit, tb_checker_setup(c, 9),
             encoded_max[c], top_model, encoded_over[c], pins);
    check(encoded_over[c] == 0, $sformatf("output %0d: %0d components above E'(P) = %0d at the gamut output, largest %0d",
                                          c, encoded_over[c], encoded_limit[c], encoded_max[c]));
    check(pins == 0, $sformatf("output %0d: %0d pixels above the Y' code of E'(P) at the pins", c, pins));
    check(model_over == 0, $sformatf("output %0d: %0d model components above E'(P)", c, model_over));
    check(top_model >= limit - 2, $sformatf("output %0d: the chart reaches only %0d of E'(P) = %0d", c, top_model,
                                            limit));
  end
  for (int c = 0; c < 4; c++) encoded_limit[c] = -1;
endtask

// Range ends, a target above the ceiling, a width wider than the headroom above
// reference white, and the stored values of out-of-range writes
task automatic test_rolloff_limits();
  localparam int C = 3;
  int value;
  int peak_writes [6] = '{'h7FFF, 'h8000, 'h1770, 'hF7FF, 'h1234_0640, 'hF800};
  int peak_stored [6] = '{'h167D, 'hF800, 'h167D, 'hF800, 'h0640, 'hF800};
  int width_writes [5] = '{6, 7, 'hFFF9, 'h1_0004, 2};
  int width_stored [5] = '{5, 5, 1, 4, 2};
  channel_control = '{'h15, 'h17, 'h15, 'h17};
  channel_output_peak = '{1601, 'hF800, 5757, 'hF800};
  channel_width = '{5, 0, 5, 5};
  channel_target = '{'h1000, 'h933, 5757, 'h933};
  channel_knee_max = '{0, 0, 'hF400, 0};
  rolloff_setup = 1;
  follow_writes = 1;
  bring_up();
  read_ok(VERSION, value);
  check(value == 'h00010300, $sformatf("VERSION 0x%08x", value));
  steady(3);

  // Read back in traffic, the model following each stored value
  foreach (peak_writes[k]) begin
    write_ok(CH_OUTPUT_PEAK + 'h100 * C, peak_writes[k]);
    read_ok(CH_OUTPUT_PEAK + 'h100 * C, value);
    check(value == expected(peak_stored[k], peak_writes[k] & 'hFFFF),
          $sformatf("CH_OUTPUT_PEAK 0x%04x after a write of 0x%0x", value, peak_writes[k]));
  end
  foreach (width_writes[k]) begin
    write_ok(CH_ROLLOFF_WIDTH + 'h100 * C, width_writes[k]);
    read_ok(CH_ROLLOFF_WIDTH + 'h100 * C, value);
    check(value == width_stored[k], $sformatf("CH_ROLLOFF_WIDTH %0d after a write of 0x%0x", value, width_writes[k]));
  end
  write_ok(CH_CONTROL + 'h100 * C, 'hFFE0 | channel_control[C]);
  read_ok(CH_CONTROL + 'h100 * C, value);
  check(value == channel_control[C], $sformatf("CH_CONTROL 0x%0x after a write of 0x%0x", value,
                                               'hFFE0 | channel_control[C]));
  steady(3);

  // Both ends again, written out of range
  write_ok(CH_OUTPUT_PEAK, 'h8000);
  write_ok(CH_ROLLOFF_WIDTH, 0);
  write_ok(CH_OUTPUT_PEAK + 'h100, 'h7FFF);
  write_ok(CH_ROLLOFF_WIDTH + 'h100, 7);
  write_ok(CH_ROLLOFF_WIDTH + 'h200, 0);
  steady(3);
  for (int c = 0; c < 4; c++)
    $display("output %0d %s: P %0d, W %0d, aim %0d, %0d pixels rolled off in the last frame", c,
             transfer_name(channel_control[c]), tb_checker_setup(c, 0), 128 << tb_checker_setup(c, 2),
             tb_checker_setup(c, 3), tb_checker_setup(c, 7));
endtask

// The first locked frame after an input returns is shown through the global curve alone,
// with the roll-off on. Input 1's clock stops and input 2's words are blanked.
task automatic test_rolloff_input_return();
  real returned, first;
  int from [4];
  int index, kind;
  channel_control = '{'h15, 'h17, 'h15, 'h13};
  channel_output_peak = '{1601, 1601, 1002, 1002};
  channel_width = '{3, 2, 0, 5};
  rolloff_setup = 1;
  follow_writes = 1;
  tb_source_patterns(1, "highlights; bars");
  tb_source_patterns(2, "bars; highlights");
  bring_up();
  steady(2);
  tb_checker_relax(1, 1);
  tb_checker_relax(2, 1);
  #(0.4 * frame_time);
  vin_running[1] = 0;
  tb_source_blank(2, $realtime, $realtime + 1.5 * frame_time);
  #(1.5 * frame_time);
  vin_running[1] = 1;
  returned = $realtime;
  for (int c = 1; c <= 2; c++) from[c] = tb_checker_history_length(c);
  frames(4);

  for (int c = 1; c <= 2; c++) begin
    first = tb_checker_first_picture_after(c, returned);
    check(first > 0 && first - returned <= 2.0 * frame_time,
          $sformatf("output %0d picture back %0.2f frames after the input", c, first < 0 ? -1.0 :
                    (first - returned) / frame_time));
    index = from[c];
    while (tb_checker_history_letter(c, index) inside {"B", "?"}) index++;
    kind = tb_checker_kind(c, index);
    $display("output %0d frames from the return: %s, first picture %s with %0d pixels rolled off", c,
             frame_letters(c, from[c], index - from[c] + 2), kind == "G" ? "on the global curve" : "not global",
             tb_checker_frame_rolled(c, index));
    check(tb_checker_history_letter(c, index) == "P" && kind == expected("G", "F"),
          $sformatf("output %0d: first frame after the return is %s of kind %c", c,
                    frame_letters(c, index, 1), kind));
    check(tb_checker_frame_rolled(c, index) > 0, $sformatf("output %0d: the roll-off changed nothing in that frame", c));
    check(tb_checker_history_letter(c, index + 1) == "P" && tb_checker_kind(c, index + 1) == "F",
          $sformatf("output %0d: second frame after the return is %s of kind %c", c, frame_letters(c, index + 1, 1),
                    tb_checker_kind(c, index + 1)));
  end
  tb_checker_relax(-1, 0);
  steady(3);
endtask

// Input 3 loses its timing codes in the vertical blanking ahead of its active lines, at
// line 1 and then at each line up to 7, with no flywheel. Every loss must clear both
// valid flags, so the first locked frame after searching is shown through the global
// curve alone and the next one is fully processed, while the other outputs stay fully
// processed throughout.
localparam int LOSS = 3;
bit  loss_armed = 0, loss_seen = 0, codes_dropped = 0;
int  relock_frame = -1;

always @(posedge dut.proc_clk)
  if (loss_armed) begin
    if (!loss_seen && !dut.channel_locked[LOSS]) loss_seen = 1;
    if (loss_seen && relock_frame < 0 && dut.channel[LOSS].path.video_out.frame_in && dut.channel_locked[LOSS])
      relock_frame = tb_checker_history_length(LOSS);
  end

always @(posedge vin_clk[LOSS])
  if (loss_armed && !dut.channel[LOSS].path.video_in.codes_locked) codes_dropped = 1;

function automatic string kind_letters(input int bits);
  string text = "";
  if (bits < 0) return "none";
  if (bits[0]) text = {text, "G"};
  if (bits[1]) text = {text, "C"};
  if (bits[2]) text = {text, "F"};
  if (bits[3]) text = {text, "U"};
  return bits == 0 ? "none" : text;
endfunction

task automatic test_loss_in_blanking();
  localparam int G = 1, F = 4;
  int events_before, events_after, from, first_kinds, next_kinds;
  int first [4];
  longint frame;

  // Lines 1 to 7 must lie in the blanking ahead of the active lines
  check(v_start >= 8 && v_total - v_active >= v_start, $sformatf("raster with V_START %0d and V_TOTAL %0d", v_start,
                                                                 v_total));
  // Every pixel of near_black lies below any knee that the statistics can give, so its
  // first locked frame could not tell the global curve from the statistics curve.
  channel_control[LOSS] = 'h5;
  tb_source_patterns(LOSS, "skin_texture; bars; hue_chart; diagonal; highlights; colour_ramps");
  bring_up();
  write_ok(VIN_CONTROL + 'h100 * LOSS, 'h01);
  steady(3);
  for (int c = 0; c < 4; c++) first[c] = tb_checker_history_length(c);
  tb_checker_loss_between_frames(LOSS, 1);

  for (int line = 1; line <= 7; line++) begin
    read_ok(CH_CONTROL + 'h100 * LOSS + 'hD, events_before);
    tb_checker_relax(LOSS, 1);
    frame = tb_source_frame(LOSS, $realtime) + 2;
    tb_source_fault(LOSS, frame, line, 1, 3);
    from = tb_checker_history_length(LOSS);
    loss_seen = 0;
    codes_dropped = 0;
    relock_frame = -1;
    loss_armed = 1;
    while (tb_source_frame(LOSS, $realtime) < frame) @(posedge ref_clk);
    frames(4);
    loss_armed = 0;
    read_ok(CH_CONTROL + 'h100 * LOSS + 'hD, events_after);

    first_kinds = tb_checker_kinds(LOSS, relock_frame);
    next_kinds = tb_checker_kinds(LOSS, relock_frame + 1);
    $display("line %0d: %0d entries to searching, output %0d frames %s from the loss, first locked frame %0d of kinds %s, next %s",
             line, events_after - events_before, LOSS, frame_letters(LOSS, from, tb_checker_history_length(LOSS) - from),
             relock_frame - from, kind_letters(first_kinds), kind_letters(next_kinds));
    check(codes_dropped && loss_seen, $sformatf("line %0d: codes dropped %0d, channel left locked %0d", line,
                                                codes_dropped, loss_seen));
    check(events_after - events_before == 1, $sformatf("line %0d: CH_LOCK_EVENTS rose by %0d", line,
                                                       events_after - events_before));
    check(relock_frame >= 0 && tb_checker_history_letter(LOSS, relock_frame) == "P" &&
          first_kinds == expected(G, F),
          $sformatf("line %0d: first locked frame after searching is %s of kinds %s", line,
                    frame_letters(LOSS, relock_frame, 1), kind_letters(first_kinds)));
    check(relock_frame >= 0 && tb_checker_history_letter(LOSS, relock_frame + 1) == "P" && next_kinds == F,
          $sformatf("line %0d: frame after the first locked one is %s of kinds %s", line,
                    frame_letters(LOSS, relock_frame + 1, 1), kind_letters(next_kinds)));
    tb_checker_relax(LOSS, 0);
    steady(2);
  end

  for (int c = 0; c < 4; c++) begin
    int faults;
    if (c == LOSS) continue;
    faults = 0;
    for (int i = first[c]; i < tb_checker_history_length(c); i++)
      if (tb_checker_history_letter(c, i) != "P" || tb_checker_kinds(c, i) != F) faults++;
    check(faults == 0, $sformatf("output %0d: %0d of %0d frames not fully processed", c, faults,
                                 tb_checker_history_length(c) - first[c]));
  end
  check_timing('hF);
endtask

// Edges of the processing reset, and whether the host still held a proc request when it ended
real proc_reset_start = -1.0, proc_reset_end = -1.0;
bit  proc_held_at_release = 0, proc_rst_last = 1;

always @(posedge dut.proc_rst) proc_reset_start = $realtime;

always @(posedge dut.proc_clk) begin
  if (!dut.proc_rst && proc_rst_last) begin
    proc_reset_end = $realtime;
    proc_held_at_release = dut.host.crossing[PROC_DOMAIN].u_cdc.request;
  end
  proc_rst_last = dut.proc_rst;
end

// A processing reset with the roll-off on, first by DOMAIN_RESET in mid-frame and then by
// one proc clock at the synchronizer input, swept across the issue of a read of channel
// 0's output peak with a read of its width queued behind. A read acting after the release
// returns the reset value.
task automatic test_rolloff_proc_reset();
  localparam int TRIES = 14;
  int first_tag, second_tag, first_outcome, second_outcome, first_data, second_data, first_acts, second_acts;
  int value, lead, held, fresh, in_reset, due;
  real trigger, first_act, second_act, release_time;
  longint offset;
  channel_control = '{'h15, 'h17, 'h11, 'h17};
  channel_output_peak = '{1601, 2000, 3000, 'hF800};
  channel_width = '{1, 4, 0, 5};
  rolloff_setup = 1;
  follow_writes = 1;
  bring_up();
  steady(2);
  offset = tb_checker_sav_offset(0);
  tb_checker_relax(-1, 1);
  #(0.5 * frame_time);
  reset_domain(PROC_DOMAIN, CH_ROLLOFF_COUNT, 2.0 * US);
  tb_checker_processing_reset();
  recording = 1;
  held = 0;
  fresh = 0;

  // The first try measures the host clocks from queueing the reads to the first one's issue
  for (int k = -1; k < TRIES; k++) begin
    value = 0;
    for (int tries = 0; tries < 100 && !value[PROC_DOMAIN]; tries++) read_ok(DOMAIN_READY, value);
    write_ok(CH_OUTPUT_PEAK, channel_output_peak[0]);
    write_ok(CH_ROLLOFF_WIDTH, channel_width[0]);
    proc_reset_end = -1.0;
    proc_held_at_release = 0;
    proc_issue_time = -1.0;
    @(posedge dut.host_clk);
    trigger = $realtime;
    first_tag = tb_host_read(CH_OUTPUT_PEAK, $realtime, SPOIL_NONE);
    second_tag = tb_host_read(CH_ROLLOFF_WIDTH, $realtime, SPOIL_NONE);
    if (k < 0) begin
      @(posedge dut.host_clk iff proc_issue_time > 0);
      lead = int'((proc_issue_time - trigger) / (2.0 * USB_HALF));
      $display("first read issued %0d host clocks after it was queued", lead);
    end else begin
      repeat (lead - 6 + k) @(posedge dut.host_clk);
      @(posedge dut.proc_clk);
      pulse_proc_reset(1);
    end
    wait_answer(first_tag, first_outcome, first_data);
    wait_answer(second_tag, second_outcome, second_data);
    release_time = k < 0 ? 1.0e30 : proc_reset_end;
    if (k >= 0) check(release_time > 0, $sformatf("try %0d: no release of the proc reset seen", k));
    first_acts = accesses(PROC_DOMAIN, 0, CH_OUTPUT_PEAK, -1, trigger);
    second_acts = accesses(PROC_DOMAIN, 0, CH_ROLLOFF_WIDTH, -1, trigger);
    first_act = first_access_after(PROC_DOMAIN, 0, CH_OUTPUT_PEAK, trigger);
    second_act = first_access_after(PROC_DOMAIN, 0, CH_ROLLOFF_WIDTH, trigger);
    in_reset = k < 0 ? 0 : accesses_between(PROC_DOMAIN, proc_reset_start, release_time);
    $display("try %2d: reset %3d host clocks from the issue, request %s at the release, output peak read %0d (%0d acts) data 0x%0x, width read %0d (%0d acts) data %0d",
             k, k < 0 ? 0 : k - 6, proc_held_at_release ? "held" : "not held", first_outcome, first_acts,
             first_data, second_outcome, second_acts, second_data);

    // Answered once, acted at most once, and nothing taken while in reset
    check(first_outcome inside {DONE, UNKNOWN, IN_RESET} && second_outcome inside {DONE, UNKNOWN, IN_RESET},
          $sformatf("try %0d: reads answered %0d and %0d", k, first_outcome, second_outcome));
    check(first_acts <= 1 && second_acts <= 1, $sformatf("try %0d: reads acted %0d and %0d times", k, first_acts,
                                                         second_acts));
    check((first_outcome != DONE || first_acts == 1) && (first_outcome != IN_RESET || first_acts == 0) &&
          (second_outcome != DONE || second_acts == 1) && (second_outcome != IN_RESET || second_acts == 0),
          $sformatf("try %0d: outcomes %0d and %0d with %0d and %0d acts", k, first_outcome, second_outcome,
                    first_acts, second_acts));
    check(in_reset == 0, $sformatf("try %0d: %0d accesses taken while the proc domain was in reset", k, in_reset));

    // The programmed value before the reset, the reset value after it
    if (first_outcome == DONE) begin
      due = first_act >= release_time ? 'h167D : channel_output_peak[0];
      check(first_data == due, $sformatf("try %0d: output peak read %s the reset answered 0x%0x where 0x%0x was due",
                                         k, first_act >= release_time ? "after" : "before", first_data, due));
      if (first_act >= release_time) fresh++;
    end
    if (second_outcome == DONE) begin
      due = second_act >= release_time ? 3 : channel_width[0];
      check(second_data == due, $sformatf("try %0d: width read %s the reset answered %0d where %0d was due", k,
                                          second_act >= release_time ? "after" : "before", second_data, due));
      if (second_act >= release_time) fresh++;
    end

    // A request still held when the reset ends is acknowledged as cut and never acts
    if (proc_held_at_release) begin
      held++;
      check(first_outcome == UNKNOWN && (first_acts == 0 || first_act <= proc_reset_start),
            $sformatf("try %0d: read held across the reset answered %0d and acted %0d times", k, first_outcome,
                      first_acts));
    end
  end
  $display("%0d tries held the request at the release, %0d reads acted after it", held, fresh);
  check(held > 0, "no try held a request at the release of the proc reset");
  check(fresh > 0, "no read acted after the release of the proc reset");
  recording = 0;

  // Every channel's roll-off registers at their reset values
  value = 0;
  for (int tries = 0; tries < 100 && !value[PROC_DOMAIN]; tries++) read_ok(DOMAIN_READY, value);
  for (int c = 0; c < 4; c++) begin
    int control, peak, width, count;
    read_ok(CH_CONTROL + 'h100 * c, control);
    read_ok(CH_OUTPUT_PEAK + 'h100 * c, peak);
    read_ok(CH_ROLLOFF_WIDTH + 'h100 * c, width);
    read_ok(CH_ROLLOFF_COUNT + 'h100 * c, count);
    check(control == 'h5 && peak == 'h167D && width == expected(3, channel_width[c]) && count == 0,
          $sformatf("channel %0d after the reset: CH_CONTROL 0x%0x, CH_OUTPUT_PEAK 0x%0x, CH_ROLLOFF_WIDTH %0d, CH_ROLLOFF_COUNT %0d",
                    c, control, peak, width, count));
  end
  recover_after_proc_reset();
  check_timing('hF);
  check(tb_checker_sav_offset(0) == offset, "SAV offset moved");
endtask

// CH_ROLLOFF_COUNT against the model's count of the last complete frame. Each round
// reads one channel so that the read reaches the proc port 40 proc clocks after a tone
// frame flag, just after the flag has left the unit (29 clocks) and the count is taken,
// or 300 in the later rounds, and the other three right behind it. The model's last
// frame is then the one that flag ended. Channel 3 has the roll-off off until the fourth
// round.
task automatic test_rolloff_count();
  localparam int ROUNDS = 8;
  int model [4], value [4];
  int nonzero, length, aim, landed, c;
  real called, read_lead, issue, flag;
  channel_control = '{'h15, 'h17, 'h11, 'h07};
  channel_output_peak = '{0, -512 & 'hFFFF, 2356, 1002};
  channel_width = '{3, 0, 5, 2};
  channel_target = '{4404, 'h933, 4404, 4404};
  rolloff_setup = 1;
  follow_writes = 1;
  bring_up();
  steady(2);
  recording = 1;
  @(posedge usb_clk);
  called = $realtime;
  read_ok(CH_ROLLOFF_COUNT, value[0]);
  read_lead = first_access_after(PROC_DOMAIN, 0, CH_ROLLOFF_COUNT, called) - called;
  $display("a read reaches the proc port %0.3f us after it is queued", read_lead / US);
  nonzero = 0;

  for (int k = 0; k < ROUNDS; k++) begin
    c = k % 4;
    aim = k < 4 ? 40 : 300;
    flag = tone_flag_time[0];
    while (tone_flag_time[0] == flag) @(posedge dut.proc_clk);
    issue = tone_flag_time[0] + frame_time + aim * 4.0 * REF_HALF - read_lead;
    #(issue - $realtime);
    length = tb_checker_history_length(0);
    for (int i = 0; i < 4; i++) model[i] = tb_checker_rolloff_count(i);
    for (int i = 0; i < 4; i++) read_ok(CH_ROLLOFF_COUNT + 'h100 * ((c + i) % 4), value[(c + i) % 4]);
    landed = int'((first_access_after(PROC_DOMAIN, 0, CH_ROLLOFF_COUNT + 'h100 * c, issue) - tone_flag_time[0]) /
                  (4.0 * REF_HALF));
    $display("round %0d: channel %0d read %0d proc clocks after the tone frame flag, CH_ROLLOFF_COUNT %p, model %p",
             k, c, landed, value, model);
    check(landed > aim - 10 && landed < aim + 10, $sformatf("round %0d: read landed %0d clocks after the flag", k, landed));
    check(tb_checker_history_length(0) == length, $sformatf("round %0d: an output frame ended during the reads", k));
    for (int i = 0; i < 4; i++) begin
      check(value[i] == expected(model[i], model[i] + 1),
            $sformatf("round %0d: channel %0d CH_ROLLOFF_COUNT %0d, the model counts %0d", k, i, value[i],
                      expected(model[i], model[i] + 1)));
      nonzero += model[i] > 0;
    end
    if (k < 4) check(model[3] == 0, "the model counts on channel 3 with the roll-off off");
    if (k == 3) write_ok(CH_CONTROL + 'h300, channel_control[3] | ROLLOFF);
  end
  recording = 0;
  check(nonzero >= 2 * ROUNDS, $sformatf("only %0d of %0d counts were above zero", nonzero, 4 * ROUNDS));
endtask

// A curve and a range table other than the defaults uploaded over the curve queue, on
// channel 0 with the roll-off on and on channel 1 with it off, and every frame compared
// with the model given the same tables
task automatic test_curve_upload_model();
  int channels [2] = '{0, 1};
  int kinds [2] = '{0, 1};
  int curves [2] = '{6, 1};
  int status, outcome, data, live_before;
  channel_control = '{'h15, 'h07, 'h15, 'h05};
  channel_output_peak = '{1601, 'h167D, 2356, 'h167D};
  channel_width = '{3, 3, 1, 3};
  rolloff_setup = 1;
  follow_writes = 1;
  bring_up();
  steady(1);

  foreach (channels[i]) begin
    int c, table_id;
    c = channels[i];
    foreach (kinds[k]) begin
      table_id = kinds[k] == 0 ? curves[i] : 5;
      read_ok(CH_STATUS + 'h100 * c, status);
      live_before = status[4 + kinds[k]];
      tb_checker_expect_commit(c, kinds[k], table_id);
      wait_answer(tb_host_upload(c, kinds[k], 1, table_id, $realtime, -1, SPOIL_NONE), outcome, data, 2000.0 * US);
      read_ok(CH_STATUS + 'h100 * c, status);
      $display("channel %0d %s table %0d answered result %0d, live half %0d, CH_STATUS 0x%0x", c,
               kinds[k] == 0 ? "curve" : "range", table_id, outcome, data, status);
      check(outcome == DONE && data == status[4 + kinds[k]] && data != live_before,
            $sformatf("channel %0d: upload of table %0d answered %0d with live half %0d", c, table_id, outcome, data));
      frames(3);
      check(tb_checker_settle(c, expected(1, 0)) == 1, $sformatf("output %0d does not follow table %0d", c, table_id));
    end
  end
  steady(3);
endtask

// Range table contraction rule
// Tables 7 and up are those of host_model.h
localparam int CH_RANGE = 'h09000;
localparam int RANGE_DEFAULT = 2, RANGE_ZERO_ONE = 7, RANGE_STEP_EIGHT = 8, RANGE_STEP_SEVEN = 9,
               RANGE_HALVED = 10, RANGE_RAISED = 11, RANGE_TAIL = 12, RANGE_STEEP = 13, RANGE_FLAT = 14,
               CURVE_STEEP = 15, CURVE_FLAT = 16, RANGE_RAISED_SLOPED = 17, RANGE_TAIL_SEVEN = 18,
               RANGE_SLOPE_EIGHT = 19, RANGE_SLOPE_SEVEN = 20, RANGE_SLOPE_DROP = 21;

// Two tables that break only the third rule, with the entry that breaks it, and their
// neighbours one LOG16 inside the rule, which +expect_wrong sends in their place
int    rule_tables [2] = '{RANGE_ZERO_ONE, RANGE_STEP_EIGHT};
int    rule_entries [2] = '{1024, 1025};
int    rule_last_written [2] = '{2047, 1055};
int    inside_tables [2] = '{RANGE_DEFAULT, RANGE_STEP_SEVEN};
string rule_names [2] = '{"phi(0) = 1", "entry 1025 = 8"};
string inside_names [2] = '{"phi(0) = 0", "entry 1025 = 7"};

// The live range half of channel c must still be the one given, with no swap pending
task automatic check_range_live(input int c, input int live, input string text);
  int status;
  read_ok(CH_STATUS + 'h100 * c, status);
  $display("%s: CH_STATUS 0x%0x", text, status);
  check(status[5] == live && !status[7], $sformatf("%s: CH_STATUS 0x%0x, live range half %0d due with no swap pending",
                                                   text, status, live));
endtask

// A committed range half is copied into the base layer's horizontal tables in 4,998 free
// clocks of its causal pass (no pair in the clock or the two before), and the swap stays
// pending until the frame start after the copy. CH_STATUS is read once a frame after a
// commit by register, up to the frames that the copy takes on this raster and two more.
// +range_copy_clocks shortens the copy for the run that must fail on that bound.
// Frames for the copy, then one for the flip, one for the unit's frame flag after the
// copy ends and one for the status read, which lags the reference pulse
function automatic int range_copy_frames();
  int copy_clocks = 4998, free_clocks;
  void'($value$plusargs("range_copy_clocks=%d", copy_clocks));
  free_clocks = v_active * (h_total / 2 - h_active / 2 - 2) + (v_total - v_active) * h_total / 2;
  return (copy_clocks + free_clocks - 1) / free_clocks + 3;
endfunction

task automatic wait_range_swap(input int c, input string text);
  int status, bound, waited;
  bound = range_copy_frames();
  waited = 0;
  do begin
    frames(1);
    waited++;
    read_ok(CH_STATUS + 'h100 * c, status);
  end while (status[7] && waited < bound);
  $display("%s: CH_STATUS 0x%0x %0d frames after the commit", text, status, waited);
  check(!status[7], $sformatf("%s: range swap still pending %0d frames after the commit", text, waited));
endtask

// The channel under test shows a dark block on white with the knee held a stop under
// white, so that the flat area lies on the linear part of the curve and each broken table
// would change the picture
localparam string CONTRACTION_PICTURE = "edge_blocks flat=0 block=-1 weak=-2";

task automatic contraction_setup(input int c);
  channel_knee_max[c] = 'hFC00;
  rolloff_setup = 1;
  tb_source_patterns(c, CONTRACTION_PICTURE);
endtask

// A rejected table must be one that the picture would show
task automatic check_rule_table_visible(input int c, input int k);
  int differences;
  differences = tb_checker_range_differences(c, rule_tables[k]);
  $display("output %0d: a live table with %s would change %0d pairs of the last input frame", c, rule_names[k],
           differences);
  check(differences > 0, $sformatf("output %0d: a live table with %s changes no pair", c, rule_names[k]));
endtask

// R25 over the curve queue: each upload answered result 2 with the live half in D3, the
// live half and the picture unchanged, then a good table uploaded and shown
task automatic test_range_contraction_upload();
  localparam int C = 1;
  int status, live, outcome, data, table_id;
  string name;
  contraction_setup(C);
  bring_up();
  steady(1);
  read_ok(CH_STATUS + 'h100 * C, status);
  live = status[5];

  for (int k = 0; k < 2; k++) begin
    table_id = expect_wrong ? inside_tables[k] : rule_tables[k];
    name = expect_wrong ? inside_names[k] : rule_names[k];
    check_rule_table_visible(C, k);
    wait_answer(tb_host_upload(C, 1, 1, table_id, $realtime, -1, SPOIL_NONE), outcome, data, 2000.0 * US);
    $display("upload with %s answered result %0d, D3 %0d", name, outcome, data);
    check(outcome == 2 && data == live, $sformatf("%s: upload answered result %0d with live half %0d, 2 and %0d due",
                                                  name, outcome, data, live));
    check_range_live(C, live, $sformatf("after the upload with %s", name));
    steady(3);
  end

  // The next good upload is taken
  tb_checker_expect_commit(C, 1, RANGE_HALVED);
  wait_answer(tb_host_upload(C, 1, 1, RANGE_HALVED, $realtime, -1, SPOIL_NONE), outcome, data, 2000.0 * US);
  read_ok(CH_STATUS + 'h100 * C, status);
  $display("good upload answered result %0d, D3 %0d, CH_STATUS 0x%0x", outcome, data, status);
  check(outcome == DONE && data != live && status[5] == data,
        $sformatf("good upload answered result %0d with live half %0d, CH_STATUS 0x%0x", outcome, data, status));
  frames(3);
  check(tb_checker_settle(C, 1) == 1, $sformatf("output %0d does not follow the good table", C));
  steady(3);
endtask

// Writes entries 0 to last of a table into channel c's idle range half, up to 128
// requests at a time, and counts the outcomes. A rejected entry is answered 4.
task automatic write_range_entries(input int c, input int table_id, input int last, output int first_rejected,
                                   output int accepted_after);
  int tags [$];
  int outcome, data, entry;
  first_rejected = -1;
  accepted_after = 0;
  for (int first = 0; first <= last; first += 128) begin
    tags.delete();
    for (int i = first; i <= last && i < first + 128; i++)
      tags.push_back(tb_host_write(CH_RANGE + 'h2000 * c + i, tb_table_entry(table_id, i) & 'hFFFF, $realtime,
                                   SPOIL_NONE));
    foreach (tags[k]) begin
      entry = first + k;
      wait_answer(tags[k], outcome, data);
      check(outcome == DONE || outcome == REJECTED, $sformatf("CH_RANGE entry %0d answered %0d", entry, outcome));
      if (outcome == REJECTED && first_rejected < 0) first_rejected = entry;
      if (outcome == DONE && first_rejected >= 0) accepted_after++;
    end
  end
endtask

// R25 by CH_RANGE writes: each load answered 4 at the entry that breaks the rule and at
// every entry after it, its commit answered 4, the live half and the picture unchanged,
// then the default raised by half refused for the rise rule and a good load from entry 0
// committed and shown. The first load is written to its end, so that its commit is
// refused for the broken rule alone, and the others to 30 entries past the one that
// breaks it. The run under +expect_wrong ends after the first, whose check is the one it
// aims at.
task automatic test_range_contraction_registers();
  localparam int C = 2;
  int status, live, outcome, rejected, accepted_after, table_id, due;
  string name;
  real started;
  contraction_setup(C);
  bring_up();
  steady(1);
  read_ok(CH_STATUS + 'h100 * C, status);
  live = status[5];

  for (int k = 0; k < 2; k++) begin
    table_id = expect_wrong ? inside_tables[k] : rule_tables[k];
    name = expect_wrong ? inside_names[k] : rule_names[k];
    check_rule_table_visible(C, k);
    started = $realtime;
    write_range_entries(C, table_id, rule_last_written[k], rejected, accepted_after);
    $display("load with %s: first entry answered 4 is %0d, %0d entries after it answered 0, %0.0f us for %0d writes",
             name, rejected, accepted_after, ($realtime - started) / US, rule_last_written[k] + 1);
    check(rejected == rule_entries[k] && accepted_after == 0,
          $sformatf("%s: first CH_RANGE entry answered 4 is %0d with %0d later ones answered 0, entry %0d due", name,
                    rejected, accepted_after, rule_entries[k]));
    reg_write(CH_TABLE_COMMIT + 'h100 * C, 2, outcome);
    $display("commit after the load with %s answered %0d", name, outcome);
    check(outcome == REJECTED, $sformatf("%s: commit of the broken load answered %0d", name, outcome));
    check_range_live(C, live, $sformatf("after the load with %s", name));
    if (expect_wrong) return;
    steady(3);
  end

  // The default raised by half keeps the contraction but breaks the rise rule, so its load
  // is refused from the first rise above 7 on
  due = tb_table_first_break(RANGE_RAISED);
  write_range_entries(C, RANGE_RAISED, due + 30, rejected, accepted_after);
  $display("load of the raised table: first entry answered 4 is %0d, %0d entries after it answered 0", rejected,
           accepted_after);
  check(due > 0 && rejected == due && accepted_after == 0,
        $sformatf("raised table: first CH_RANGE entry answered 4 is %0d with %0d later ones answered 0, entry %0d due",
                  rejected, accepted_after, due));
  reg_write(CH_TABLE_COMMIT + 'h100 * C, 2, outcome);
  check(outcome == REJECTED, $sformatf("raised table: commit of the broken load answered %0d", outcome));
  check_range_live(C, live, "after the load of the raised table");
  steady(3);

  // A new load from entry 0 is taken as any other
  write_range_entries(C, RANGE_RAISED_SLOPED, 2047, rejected, accepted_after);
  check(rejected < 0, $sformatf("good load: entry %0d answered 4", rejected));
  tb_checker_expect_commit(C, 1, RANGE_RAISED_SLOPED);
  reg_write(CH_TABLE_COMMIT + 'h100 * C, 2, outcome);
  check(outcome == DONE, $sformatf("commit of the good load answered %0d", outcome));
  wait_range_swap(C, "good load");
  frames(2);
  read_ok(CH_STATUS + 'h100 * C, status);
  $display("good load committed, CH_STATUS 0x%0x", status);
  check(status[5] != live && !status[7], $sformatf("good load: CH_STATUS 0x%0x", status));
  check(tb_checker_settle(C, 1) == 1, $sformatf("output %0d does not follow the good table", C));
  steady(3);
endtask

// R22: a flat area after strong and weak edges with the tone slope at or near its limit
// of 3.0, every frame compared with the model. Channels 0, 1 and 3 hold the knee one stop
// under the frame's peak with the roll-off aiming at 3090 (1,000 cd/m2, one stop wide,
// target at the ceiling), so their slope is limited to 3072. Channel 2 has the roll-off
// off and a target of 3000, which it reaches. Each flat area lies at least half a stop
// above the knee, where the curve is linear and the slope multiplies every base error.
// Under +expect_wrong the model takes the slowest decay that the rise rule allows for the
// last seven loop steps of a residual (7 abs(d)), after refusing the contraction rule's own
// slowest (8 abs(d) - 1).
task automatic test_flat_after_edge();
  string pictures [4] = '{"edge_blocks flat=-0.4 block=0 weak=2", "edge_blocks flat=0 block=-1 weak=-2",
                          "edge_blocks flat=-0.4 block=0 weak=3", "edge_blocks flat=-1.4 block=-1 weak=-1"};
  int first [4];
  int slope, flat_level, settled, rows, columns, word;
  string offsets;
  check(h_active >= 64 && v_active >= 32, $sformatf("a %0d x %0d frame does not hold the blocks and the flat area below",
                                                    h_active, v_active));
  channel_control = '{'h15, 'h17, 'h05, 'h11};
  channel_contrast = '{'h100, 'h100, 'h180, 'h100};
  channel_output_peak = '{2356, 2356, 'h167D, 2356};
  channel_width = '{3, 3, 3, 3};
  channel_target = '{2356, 2356, 3000, 2356};
  channel_knee_max = '{'hFC00, 'hFC00, 'hFC00, 'hF800};
  rolloff_setup = 1;
  for (int c = 0; c < 4; c++) tb_source_patterns(c, pictures[c]);
  bring_up();
  steady(2);
  if (expect_wrong) begin
    for (int c = 0; c < 4; c++) tb_checker_expect_commit(c, 1, RANGE_TAIL);
    frames(1);
    for (int c = 0; c < 4; c++)
      check(tb_checker_settle(c, 1) == 0, $sformatf("output %0d: the model took 8 abs(d) - 1 against the rise rule", c));
    for (int c = 0; c < 4; c++) begin
      check(tb_checker_range_differences(c, RANGE_TAIL_SEVEN) > 0,
            $sformatf("output %0d: a live table with 7 abs(d) changes no pair", c));
      tb_checker_expect_commit(c, 1, RANGE_TAIL_SEVEN);
    end
    frames(1);
    for (int c = 0; c < 4; c++) void'(tb_checker_settle(c, 1));
  end
  for (int c = 0; c < 4; c++) first[c] = tb_checker_count(c, 3);
  steady(5);

  // The last quarter row lies in the flat area, so a quarter column whose residual has
  // decayed to zero stores the flat level there
  rows = v_active / 4;
  columns = h_active / 4;
  for (int c = 0; c < 4; c++) begin
    slope = tb_checker_setup(c, 4);
    flat_level = tb_checker_logy(c, (v_active - 1) * h_active + h_active - 1);
    settled = 0;
    offsets = "";
    for (int j = 0; j < columns; j++) begin
      word = tb_checker_base_word(c, (rows - 1) * columns + j);
      settled += word == flat_level;
      offsets = {offsets, $sformatf(" %0d", word - flat_level)};
    end
    $display("output %0d %s: knee %0d, peak %0d, aim %0d, slope %0d, flat level %0d, %0d of %0d quarter columns at it in the last quarter row, which lies off it by%s",
             c, transfer_name(channel_control[c]), tb_checker_setup(c, 5), tb_checker_setup(c, 6),
             tb_checker_setup(c, 3), slope, flat_level, settled, columns, offsets);
    check(slope >= 3000, $sformatf("output %0d: slope %0d, not near 3.0", c, slope));
    check(tb_checker_count(c, 3) == first[c], $sformatf("output %0d: %0d frames differ from the model", c,
                                                        tb_checker_count(c, 3) - first[c]));
  end
  check_timing('hF);
endtask

// R22: a steep and a flat curve and range table, written by the table generator, on
// channel 0 with the roll-off on and on channel 3 with it off, each frame compared with
// the model given the same tables. The run under +expect_wrong ends after the first
// table, which it expects not to be shown.
task automatic test_steep_flat_tables();
  int channels [2] = '{0, 3};
  int curves [2] = '{CURVE_STEEP, CURVE_FLAT};
  int ranges [2] = '{RANGE_STEEP, RANGE_FLAT};
  int status, outcome, data, live_before, table_id;
  channel_control = '{'h15, 'h07, 'h15, 'h05};
  channel_output_peak = '{2356, 'h167D, 2356, 'h167D};
  channel_width = '{3, 3, 1, 3};
  rolloff_setup = 1;
  bring_up();
  steady(1);

  foreach (channels[i]) begin
    int c;
    c = channels[i];
    for (int kind = 0; kind < 2; kind++) begin
      table_id = kind == 0 ? curves[i] : ranges[i];
      check(tb_table_size(table_id) == (kind == 0 ? 1024 : 2048),
            $sformatf("generated table %0d has %0d entries", table_id, tb_table_size(table_id)));
      read_ok(CH_STATUS + 'h100 * c, status);
      live_before = status[4 + kind];
      tb_checker_expect_commit(c, kind, table_id);
      wait_answer(tb_host_upload(c, kind, 1, table_id, $realtime, -1, SPOIL_NONE), outcome, data, 2000.0 * US);
      read_ok(CH_STATUS + 'h100 * c, status);
      $display("channel %0d %s %s answered result %0d, live half %0d, CH_STATUS 0x%0x", c, i == 0 ? "steep" : "flat",
               kind == 0 ? "curve" : "range table", outcome, data, status);
      check(outcome == DONE && data == status[4 + kind] && data != live_before,
            $sformatf("channel %0d: upload of table %0d answered %0d with live half %0d", c, table_id, outcome, data));
      frames(3);
      check(tb_checker_settle(c, expected(1, 0)) == 1, $sformatf("output %0d does not follow table %0d", c, table_id));
      if (expect_wrong) return;
    end
  end
  steady(4);
endtask

// Range table rise rule
// Tables that keep the first three rules and rise by 8 once, each shown on channel 1,
// whose loop reads the entries that break the rule. A fall of any size is accepted, so the
// table with a fall of 8 goes the accepted path. It lies where the default falls, so it
// goes to channel 0 with a step of 1.5 stops, which reaches d = 166.
localparam string SLOPE_DROP_PICTURE = "edge_blocks flat=0 block=-1.5 weak=-2";
int    slope_tables [3] = '{RANGE_SLOPE_EIGHT, RANGE_RAISED, RANGE_TAIL};
string slope_names [3] = '{"a rise of 8 at d = 40", "the default raised by half", "8 abs(d) - 1 up to d = 7"};

// Over the curve queue: each upload that breaks the rule answered result 2 with the live
// half in D3, the live half and the picture unchanged, then the fall of 8 and the
// steepest table that the rule accepts uploaded and shown. Under +expect_wrong the first
// upload rises by 7 in place of 8, and the run ends there.
task automatic test_range_slope_upload();
  int status, live [2], outcome, data, table_id, differences;
  string name;
  contraction_setup(1);
  channel_knee_max[0] = 'hFC00;
  tb_source_patterns(0, SLOPE_DROP_PICTURE);
  bring_up();
  steady(1);
  for (int k = 0; k < 2; k++) begin
    read_ok(CH_STATUS + 'h100 * k, status);
    live[k] = status[5];
  end

  foreach (slope_tables[k]) begin
    table_id = expect_wrong ? RANGE_SLOPE_SEVEN : slope_tables[k];
    name = expect_wrong ? "a rise of 7 at d = 40" : slope_names[k];
    differences = tb_checker_range_differences(1, slope_tables[k]);
    $display("output 1: a live table with %s would change %0d pairs of the last input frame, first break at entry %0d",
             slope_names[k], differences, tb_table_first_break(slope_tables[k]));
    check(differences > 0, $sformatf("output 1: a live table with %s changes no pair", slope_names[k]));
    wait_answer(tb_host_upload(1, 1, 1, table_id, $realtime, -1, SPOIL_NONE), outcome, data, 2000.0 * US);
    $display("upload with %s answered result %0d, D3 %0d", name, outcome, data);
    check(outcome == 2 && data == live[1], $sformatf("%s: upload answered result %0d with live half %0d, 2 and %0d due",
                                                     name, outcome, data, live[1]));
    check_range_live(1, live[1], $sformatf("after the upload with %s", name));
    if (expect_wrong) return;
    steady(3);
  end

  // A fall of 8 and the steepest table that the rule accepts are taken
  differences = tb_checker_range_differences(0, RANGE_SLOPE_DROP);
  $display("output 0: a live table with a fall of 8 at d = 166 would change %0d pairs of the last input frame, first break at entry %0d",
           differences, tb_table_first_break(RANGE_SLOPE_DROP));
  check(differences > 0 && tb_table_first_break(RANGE_SLOPE_DROP) < 0,
        "output 0: a live table with a fall of 8 changes no pair or breaks a rule");
  for (int k = 0; k < 2; k++) begin
    table_id = k == 0 ? RANGE_SLOPE_DROP : RANGE_RAISED_SLOPED;
    name = k == 0 ? "a fall of 8 at d = 166" : "the raised table held to the rise rule";
    tb_checker_expect_commit(k, 1, table_id);
    wait_answer(tb_host_upload(k, 1, 1, table_id, $realtime, -1, SPOIL_NONE), outcome, data, 2000.0 * US);
    read_ok(CH_STATUS + 'h100 * k, status);
    $display("upload with %s answered result %0d, D3 %0d, CH_STATUS 0x%0x", name, outcome, data, status);
    check(outcome == DONE && data != live[k] && status[5] == data && !status[7],
          $sformatf("%s: upload answered result %0d with live half %0d, CH_STATUS 0x%0x", name, outcome, data, status));
    frames(2);
    check(tb_checker_settle(k, 1) == 1, $sformatf("output %0d does not follow the table with %s", k, name));
  end
  steady(3);
endtask

// By CH_RANGE writes on channel 2: the load with a rise of 8 answered 4 from that
// entry on, its commit answered 4, the live half and the picture unchanged, then the
// slowest decay that the rule allows loaded from entry 0, committed and shown. Under
// +expect_wrong the load rises by 7 there, and the run ends after it.
task automatic test_range_slope_registers();
  localparam int C = 2;
  int status, live, outcome, rejected, accepted_after, due, table_id;
  contraction_setup(C);
  bring_up();
  steady(1);
  read_ok(CH_STATUS + 'h100 * C, status);
  live = status[5];

  due = tb_table_first_break(RANGE_SLOPE_EIGHT);
  table_id = expect_wrong ? RANGE_SLOPE_SEVEN : RANGE_SLOPE_EIGHT;
  $display("output %0d: a live table with a rise of 8 at d = 40 would change %0d pairs of the last input frame", C,
           tb_checker_range_differences(C, RANGE_SLOPE_EIGHT));
  check(tb_checker_range_differences(C, RANGE_SLOPE_EIGHT) > 0,
        $sformatf("output %0d: a live table with a rise of 8 changes no pair", C));
  write_range_entries(C, table_id, due + 30, rejected, accepted_after);
  $display("load with a rise of %0d at d = 40: first entry answered 4 is %0d, %0d entries after it answered 0",
           expect_wrong ? 7 : 8, rejected, accepted_after);
  check(due == 1024 + 40 && rejected == due && accepted_after == 0,
        $sformatf("rise of 8: first CH_RANGE entry answered 4 is %0d with %0d later ones answered 0, entry %0d due",
                  rejected, accepted_after, due));
  reg_write(CH_TABLE_COMMIT + 'h100 * C, 2, outcome);
  $display("commit after the load with a rise of 8 answered %0d", outcome);
  check(outcome == REJECTED, $sformatf("rise of 8: commit of the broken load answered %0d", outcome));
  check_range_live(C, live, "after the load with a rise of 8");
  if (expect_wrong) return;
  steady(3);

  write_range_entries(C, RANGE_TAIL_SEVEN, 2047, rejected, accepted_after);
  check(rejected < 0, $sformatf("load of 7 abs(d): entry %0d answered 4", rejected));
  tb_checker_expect_commit(C, 1, RANGE_TAIL_SEVEN);
  reg_write(CH_TABLE_COMMIT + 'h100 * C, 2, outcome);
  check(outcome == DONE, $sformatf("commit of 7 abs(d) answered %0d", outcome));
  wait_range_swap(C, "load of 7 abs(d)");
  frames(2);
  read_ok(CH_STATUS + 'h100 * C, status);
  $display("load of 7 abs(d) committed, CH_STATUS 0x%0x", status);
  check(status[5] != live && !status[7], $sformatf("load of 7 abs(d): CH_STATUS 0x%0x", status));
  check(tb_checker_settle(C, 1) == 1, $sformatf("output %0d does not follow the table of 7 abs(d)", C));
  steady(3);
endtask

// Horizontal ramps of about one loop step a sample. The release 1.2 loop carried whole
// loop steps, so on these ramps its causal and anti-causal passes settled at opposite ends
// of a band of fixed points. Every frame is compared with the model, and the last frame of
// each output is judged against the reference as the model report judges a case.
string ramp_pictures [4] = '{"grey_ramp low=480 high=510", "grey_ramp low=480 high=520",
                             "grey_ramp low=500 high=540", "grey_ramp low=600 high=650"};

task automatic test_horizontal_ramp();
  int first [4];
  int shown, own, worst_shown, worst_own;
  channel_control = '{'h5, 'h7, 'h7, 'h7};
  for (int c = 0; c < 4; c++) tb_source_patterns(c, ramp_pictures[c]);
  bring_up();
  steady(1);
  for (int c = 0; c < 4; c++) first[c] = tb_checker_count(c, 3);
  steady(4);
  for (int c = 0; c < 4; c++) begin
    shown = tb_checker_reference_share(c, 1, worst_shown);
    own = tb_checker_reference_share(c, 0, worst_own);
    $display("output %0d %s %s: %0.1f%% of the pixels shown within one code of the reference (worst %0d), %0.1f%% of the model's (worst %0d)",
             c, transfer_name(channel_control[c]), ramp_pictures[c], shown / 10.0, worst_shown, own / 10.0, worst_own);
    check(tb_checker_count(c, 3) == first[c], $sformatf("output %0d: %0d frames differ from the model", c,
                                                        tb_checker_count(c, 3) - first[c]));
    check(shown >= 990 && own >= 990, $sformatf("output %0d: %0.1f%% shown and %0.1f%% of the model within one code",
                                                c, shown / 10.0, own / 10.0));
  end
  check_timing('hF);
endtask

// Range swap timing
// Processing frame starts, and the landing at the proc port of writes to one address
real proc_frame_times [$];
int  watch_address = -1;
real watch_time = -1.0;
int  watch_frames, watch_clocks;
bit  watch_active;

always @(posedge dut.proc_clk) begin
  if (dut.raster.frame) proc_frame_times.push_back($realtime);
  if (dut.rq_valid[PROC_DOMAIN] && dut.rq_write[PROC_DOMAIN] && int'(dut.rq_addr[PROC_DOMAIN]) == watch_address) begin
    watch_time = $realtime;
    watch_frames = proc_frame_times.size();
    watch_clocks = watch_frames > 0 ? int'(($realtime - proc_frame_times[watch_frames - 1]) / (4.0 * REF_HALF)) : -1;
    watch_active = dut.raster.active;
  end
end

// A range table is uploaded to channel c without its commit, and CH_TABLE_COMMIT is then
// written so that it lands at the proc port either a few clocks before a processing frame
// start or in the middle of an active line. CH_STATUS is read once a frame until the swap
// is no longer pending. The register file must flip its live half at the first frame start
// after the landing, and the base layer must take the new table at the frame start at
// which the pending bit clears, at least one frame later, because it first copies the
// half into its horizontal tables. The frame at which the model's hypotheses took the
// commit gives the frame start whose base used it. Under +expect_wrong the test expects
// the table to be used from the flip.
task automatic test_range_swap(input bit mid_line);
  localparam int AIM_BEFORE = 6;
  int c, table_id, status, live, outcome, data, frame_clocks, line_clocks, aim, row, column;
  int landed, flipped, cleared, pending_at_flip, taken, polled;
  real lead, called, issue, taken_time;
  c = mid_line ? 2 : 1;
  table_id = mid_line ? RANGE_HALVED : RANGE_RAISED_SLOPED;
  frame_clocks = h_total * v_total / 2;
  line_clocks = h_total / 2;
  contraction_setup(c);
  bring_up();
  steady(1);
  $display("output %0d: the new table would change %0d pairs of the last input frame", c,
           tb_checker_range_differences(c, table_id));
  check(tb_checker_range_differences(c, table_id) > 0, $sformatf("output %0d: the new table changes no pair", c));
  read_ok(CH_STATUS + 'h100 * c, status);
  live = status[5];
  wait_answer(tb_host_upload(c, 1, 0, table_id, $realtime, -1, SPOIL_NONE), outcome, data, 2000.0 * US);
  read_ok(CH_STATUS + 'h100 * c, status);
  $display("upload without its commit answered result %0d, D3 %0d, CH_STATUS 0x%0x", outcome, data, status);
  check(outcome == DONE && data == live && status[5] == live && !status[7],
        $sformatf("upload without commit answered %0d with live half %0d, CH_STATUS 0x%0x", outcome, data, status));

  // Lead of a write from its call to the proc port, with the link idle
  watch_address = CH_CONTROL + 'h100 * c;
  @(posedge usb_clk);
  called = $realtime;
  write_ok(watch_address, channel_control[c]);
  lead = watch_time - called;
  $display("a write reaches the proc port %0.3f us after it is queued", lead / US);

  // The commit
  aim = mid_line ? v_active / 2 * line_clocks + h_active / 4 : frame_clocks - AIM_BEFORE;
  watch_address = CH_TABLE_COMMIT + 'h100 * c;
  watch_time = -1.0;
  polled = proc_frame_times.size();
  while (proc_frame_times.size() == polled) @(posedge dut.proc_clk);
  issue = proc_frame_times[proc_frame_times.size() - 1] + aim * 4.0 * REF_HALF - lead;
  #(issue - $realtime);
  tb_checker_expect_commit(c, 1, table_id);
  reg_write(watch_address, 2, outcome);
  landed = watch_frames;
  row = watch_clocks / line_clocks;
  column = watch_clocks % line_clocks;
  $display("commit answered %0d, landed %0d proc clocks after a frame start (row %0d, pair %0d, %s), aimed at %0d",
           outcome, watch_clocks, row, column, watch_active ? "active" : "blanking", aim);
  check(outcome == DONE && watch_time > 0, $sformatf("commit answered %0d", outcome));
  if (mid_line)
    check(watch_active && row >= 1 && row <= v_active - 2 && column >= 4 && column < h_active / 2 - 4,
          $sformatf("commit landed at row %0d pair %0d, not in the middle of an active line", row, column));
  else
    check(watch_clocks >= frame_clocks - 16 && watch_clocks < frame_clocks,
          $sformatf("commit landed %0d clocks before a frame start, not within 16", frame_clocks - watch_clocks));

  // CH_STATUS 200 clocks after each frame start, frames counted from the landing
  flipped = -1;
  cleared = -1;
  pending_at_flip = 0;
  polled = landed;
  while (cleared < 0 && polled < landed + range_copy_frames()) begin
    while (proc_frame_times.size() <= polled) @(posedge dut.proc_clk);
    polled = proc_frame_times.size();
    while ($realtime < proc_frame_times[polled - 1] + 200 * 4.0 * REF_HALF) @(posedge dut.proc_clk);
    read_ok(CH_STATUS + 'h100 * c, status);
    $display("frame start %0d after the commit: CH_STATUS 0x%0x", polled - landed, status);
    if (flipped < 0 && status[5] != live) begin
      flipped = polled - landed;
      pending_at_flip = status[7];
    end
    if (flipped >= 0 && !status[7]) cleared = polled - landed;
  end

  // The frame whose base took the new table
  frames(3);
  check(tb_checker_settle(c, 1) == 1, $sformatf("output %0d does not follow the new table", c));
  taken_time = tb_checker_commit_time(c);
  taken = -1;
  foreach (proc_frame_times[i])
    if (proc_frame_times[i] <= taken_time) taken = i + 1 - landed;
  $display("live half flipped at frame start %0d with pending %0d, pending cleared at %0d, new table first used by the base of frame start %0d",
           flipped, pending_at_flip, cleared, taken);
  check(flipped == 1 && pending_at_flip, $sformatf("live half flipped at frame start %0d with pending %0d, 1 and 1 due",
                                                   flipped, pending_at_flip));
  check(cleared >= 2, cleared < 0 ? $sformatf("swap still pending %0d frame starts after the commit", range_copy_frames())
                                  : $sformatf("swap no longer pending at frame start %0d", cleared));
  check(taken_time > 0 && taken == expected(cleared, flipped),
        $sformatf("new table first used by the base of frame start %0d, %0d due", taken, expected(cleared, flipped)));
  steady(3);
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
  expect_wrong = $test$plusargs("expect_wrong");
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
    "accept_window_edges": test_accept_window_edges(0);
    "accept_window_upper_edge": test_accept_window_edges(1);
    "decoder_lock_edges": test_decoder_lock_edges();
    "vin_register_near_timeout": test_vin_register_near_timeout();
    "sdram_deadline_miss": test_sdram_deadline_miss(0);
    "sdram_deadline_miss_hold": test_sdram_deadline_miss(1);
    "sdram_miss_interrupt": test_sdram_miss_interrupt();
    "loss_in_blanking": test_loss_in_blanking();
    "host_reset_then_write": test_host_reset_then_write();
    "proc_reset_read_in_flight": test_proc_reset_read_in_flight();
    "proc_reset_every_phase": test_proc_reset_every_phase();
    "upload_with_register_writes": test_upload_with_register_writes();
    "upload_with_register_writes_reset": test_upload_with_register_writes_reset();
    "host_reset_during_copy": test_host_reset_during_copy();
    "force_black": test_force_black(0);
    "force_black_mid_frame": test_force_black(1);
    "channel_enable": test_channel_enable();
    "row_handshake_cool_down": test_row_handshake_cool_down();
    "first_access_after_reset_vout": test_first_access_after_reset(VOUT_DOMAIN);
    "first_access_after_reset_sdram": test_first_access_after_reset(SDRAM_DOMAIN);
    "first_access_after_reset_host": test_first_access_after_reset_host();
    "rolloff_enable_alone": test_rolloff_enable_alone();
    "rolloff_dark_edge": test_rolloff_dark_edge();
    "rolloff_ceiling_above_transfer": test_rolloff_ceiling_above_transfer();
    "rolloff_write_window": test_rolloff_write_window();
    "rolloff_saturated_highlight": test_rolloff_saturated_highlight();
    "rolloff_limits": test_rolloff_limits();
    "rolloff_input_return": test_rolloff_input_return();
    "rolloff_proc_reset": test_rolloff_proc_reset();
    "rolloff_count": test_rolloff_count();
    "curve_upload_model": test_curve_upload_model();
    "range_contraction_upload": test_range_contraction_upload();
    "range_contraction_registers": test_range_contraction_registers();
    "flat_after_edge": test_flat_after_edge();
    "steep_flat_tables": test_steep_flat_tables();
    "range_slope_upload": test_range_slope_upload();
    "range_slope_registers": test_range_slope_registers();
    "horizontal_ramp": test_horizontal_ramp();
    "range_swap_before_frame": test_range_swap(0);
    "range_swap_mid_line": test_range_swap(1);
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

