// Lock test: co-timed lock, pulled clock, lost codes, vin reset, a 59.94 Hz feed and
// the accept-window edge, on the video input unit and the processing raster
module tb_vin_lock
  import itm_pkg::*;
#(
  parameter int H_TOTAL  = 200,
  parameter int H_ACTIVE = 128,
  parameter int V_TOTAL  = 40,
  parameter int V_START  = 6,
  parameter int V_ACTIVE = 28
);

  `include "video_source.svh"
  `include "video_check.svh"
  localparam int FRAME    = H_TOTAL * V_TOTAL;
  localparam int PERIOD   = 6734;

  // Clocks
  // vin runs on the reference clock while co-timed and on its own clock for the
  // drifting feed, and stops while pulled.
  logic ref_clk = 1'b0, proc_clk = 1'b0, own_clk = 1'b0;
  logic vin_running = 1'b1, vin_own = 1'b0;
  int   own_period = PERIOD;
  logic vin_clk;

  always #(PERIOD / 2) ref_clk = ~ref_clk;
  always @(posedge ref_clk) proc_clk = ~proc_clk;
  always #(own_period / 2) own_clk = ~own_clk;

  // The jittered clock puts each input edge within 30 ps of the next reference edge,
  // either side, so the processing clock sees the input's line starts one clock early
  // or late at random.
  logic vin_jitter = 1'b0, jitter_clk = 1'b0;

  always @(posedge ref_clk)
    if (vin_jitter)
      fork
        begin
          #(PERIOD - 30 + $urandom_range(0, 60)) jitter_clk = 1'b1;
          #(PERIOD / 2) jitter_clk = 1'b0;
        end
      join_none

  assign vin_clk = vin_running & (vin_jitter ? jitter_clk : vin_own ? own_clk : ref_clk);

  // Reference position and processing strobe
  int   ref_position = 0;
  logic frame_strobe = 1'b0;

  always @(posedge ref_clk) begin
    ref_position <= (ref_position + 1) % FRAME;
    frame_strobe <= ref_position == FRAME - 1 || ref_position == 0;
  end

  // Source
  // source_offset moves the input later than co-timed, in samples. resync puts the
  // source back at its co-timed place after a pull or an offset change.
  int   source_position = 0, source_offset = 0;
  logic resync = 1'b0, codes_off = 1'b0;
  logic [19:0] vin_data;

  always @(posedge vin_clk) begin
    int position;
    position = resync ? (ref_position + 1 - source_offset + 2 * FRAME) % FRAME
                      : (source_position + 1) % FRAME;
    source_position <= position;
    vin_data <= codes_off ? {10'h040, 10'h200}
                          : source_word(position / H_TOTAL, position % H_TOTAL, H_TOTAL,
                                        H_ACTIVE, V_START, V_ACTIVE);
  end

  always @(posedge vin_clk) if (resync) resync <= 1'b0;

  // Device under test
  logic        vin_rst, rst = 1'b1, enable = 1'b1;
  raster_t     raster, raster_out;
  logic [10:0] raster_column, column_last, fill_at_frame;
  lock_state_t lock_state;
  logic        clock_active, search_entry, vin_rs_valid;
  logic [31:0] vin_rs_rdata;
  logic [2:0]  vin_rs_status;
  yuv444_pair_t pixels_out;

  proc_raster raster_gen (
    .clk(proc_clk), .rst(rst), .frame_strobe(frame_strobe),
    .h_total(12'(H_TOTAL)), .h_active(12'(H_ACTIVE)), .v_total(11'(V_TOTAL)),
    .v_active(11'(V_ACTIVE)), .v_start(11'(V_START)),
    .proc_toggle(), .raster(raster), .column(raster_column), .column_last(column_last),
    .raster_origin()
  );

  video_input dut (
    .vin_clk(vin_clk), .vin_rst(vin_rst), .vin_word(vin_data),
    .vin_rq_valid(1'b0), .vin_rq_write(1'b0), .vin_rq_addr('0), .vin_rq_wdata('0),
    .vin_rs_valid(vin_rs_valid), .vin_rs_rdata(vin_rs_rdata), .vin_rs_status(vin_rs_status),
    .clk(proc_clk), .rst(rst), .enable(enable), .raster(raster),
    .raster_column(raster_column), .column_last(column_last),
    .clock_active(clock_active), .lock_state(lock_state),
    .search_entry(search_entry), .fill_at_frame(fill_at_frame),
    .raster_out(raster_out), .pixels_out(pixels_out)
  );

  // The vin reset is built as in the top, and also held while the clock is absent.
  logic       vin_reset_request = 1'b0, absent;
  logic [7:0] settle;

  always_ff @(posedge proc_clk or posedge rst)
    if (rst) begin
      settle <= '0;
      absent <= 1'b0;
    end else begin
      if (~settle[7]) settle <= settle + 8'd1;
      absent <= settle[7] & ~clock_active;
    end

  reset_sync vin_reset (.clk(vin_clk), .rst_in(vin_reset_request | absent), .rst(vin_rst));

  // A broken phase check, for the fault run
  initial if ($test$plusargs("ignore_phase")) force dut.lock.phase_checks = 2'd2;

  // Picture check
  // A channel locked for as long as a pair takes through the unit must deliver every
  // active pair of the input at the same raster position.
  int errors = 0, checked = 0, raster_line = 0, raster_pair = 0;
  int locked_pairs = 0;
  logic [4:0] locked_history = '0;
  logic       jump_window = 1'b0;

  always @(posedge proc_clk) begin
    int v, k;
    if (raster_out.frame) begin
      raster_line = V_START;
      raster_pair = 0;
    end else if (raster_out.line) begin
      raster_line++;
      raster_pair = 0;
    end else if (raster_out.active) begin
      raster_pair++;
    end
    locked_history = {locked_history[3:0], lock_state == LOCK_LOCKED};
    if (raster_out.active && !rst && locked_history == 5'b11111 && !jump_window) begin
      if (lock_state == LOCK_LOCKED && dut.read_delay[1] === 1'b1) begin
        locked_pairs++;
      end
      if (!pixels_decode(pixels_out, raster_out.last, v, k)) begin
        errors++;
        if (errors < 10) $display("%t bad pixels %h in state %0d", $time, pixels_out, lock_state);
      end else begin
        checked++;
        if (v != raster_line % 896 || k != raster_pair % 896) begin
          errors++;
          if (errors < 10)
            $display("%t pixel of line %0d pair %0d at raster line %0d pair %0d",
                     $time, v, k, raster_line, raster_pair);
        end
      end
    end
  end

  // Helpers
  task automatic frames(input int count);
    repeat (count * FRAME) @(posedge ref_clk);
  endtask

  // Waits at most limit frames for the state, returning the frames it took
  task automatic wait_state(input lock_state_t wanted, input real limit, output real took);
    int cycles;
    cycles = 0;
    while (lock_state != wanted && cycles < int'(limit * FRAME)) begin
      @(posedge ref_clk);
      cycles++;
    end
    took = real'(cycles) / FRAME;
  endtask

  task automatic expect_state(input string step, input lock_state_t wanted, input real limit);
    real took;
    wait_state(wanted, limit, took);
    if (lock_state != wanted) begin
      errors++;
      $display("%s: state %0d after %.2f frames, expected %0d", step, lock_state, limit, wanted);
    end else begin
      $display("%s: state %0d after %.2f frames", step, wanted, took);
    end
  endtask

  // Stays in the state for the given frames without leaving it
  task automatic expect_steady(input string step, input lock_state_t wanted, input int count);
    int left;
    left = 0;
    for (int i = 0; i < count * FRAME; i++) begin
      @(posedge ref_clk);
      if (lock_state != wanted) left++;
    end
    if (left != 0) begin
      errors++;
      $display("%s: left state %0d for %0d cycles", step, wanted, left);
    end else begin
      $display("%s: held state %0d for %0d frames, fill %0d", step, wanted, count, fill_at_frame);
    end
  endtask

  task automatic move_source(input int offset);
    source_offset = offset;
    resync = 1'b1;
  endtask

  // Moves the source with the channel disabled, so no picture is judged across the jump
  task automatic place_source(input int offset);
    enable = 1'b0;
    repeat (4) @(posedge ref_clk);
    move_source(offset);
    repeat (4) @(posedge ref_clk);
    enable = 1'b1;
  endtask

  // Fill at frame start, read while searching after a re-alignment
  task automatic searching_fill(output int fill);
    @(posedge raster.frame);
    @(posedge raster.frame);
    @(posedge proc_clk);
    fill = int'(fill_at_frame);
  endtask

  // Sequence
  initial begin
    int   fill, edge_offset, nominal_fill;
    bit   edge_found;
    real  took;

    repeat (20) @(posedge ref_clk);
    rst = 1'b0;
    move_source(0);

    // Co-timed input
    expect_state("co-timed lock", LOCK_LOCKED, 2.5);
    expect_steady("co-timed hold", LOCK_LOCKED, 3);
    nominal_fill = int'(fill_at_frame);

    // +nominal stops here, for a run at full raster that measures the nominal fill
    if ($test$plusargs("nominal")) begin
      $display("nominal fill %0d, %0d pixels checked", nominal_fill, checked);
      if (errors == 0) $display("PASS tb_vin_lock nominal");
      else $display("FAIL tb_vin_lock: %0d errors", errors);
      $finish;
    end

    // Pulled input: clock stops in mid-frame and comes back co-timed
    frames(0);
    repeat (FRAME / 3) @(posedge ref_clk);
    vin_running = 1'b0;
    expect_state("clock stopped", LOCK_LOST, 0.1);
    frames(2);
    vin_running = 1'b1;
    move_source(0);
    wait_state(LOCK_LOCKED, 2.0, took);
    if (lock_state != LOCK_LOCKED || took > 1.0 + 21.0 / V_TOTAL) begin
      errors++;
      $display("clock return: locked %0d after %.2f frames", lock_state == LOCK_LOCKED, took);
    end else $display("clock return: locked after %.2f frames", took);
    expect_steady("after return", LOCK_LOCKED, 2);

    // Timing codes gone for longer than the flywheel allows, clock running
    repeat (FRAME / 2) @(posedge ref_clk);
    codes_off = 1'b1;
    expect_state("codes lost", LOCK_LOST, 0.5);
    repeat (3 * H_TOTAL) @(posedge ref_clk);
    codes_off = 1'b0;
    expect_state("codes back", LOCK_LOCKED, 2.0);
    expect_steady("after codes", LOCK_LOCKED, 2);

    // vin reset alone in mid-frame
    repeat (FRAME / 5) @(posedge ref_clk);
    vin_reset_request = 1'b1;
    repeat (10) @(posedge ref_clk);
    vin_reset_request = 1'b0;
    expect_state("vin reset", LOCK_LOCKED, 2.0);
    expect_steady("after vin reset", LOCK_LOCKED, 2);

    // Processing reset alone in mid-frame
    repeat (FRAME / 7) @(posedge ref_clk);
    rst = 1'b1;
    repeat (10) @(posedge ref_clk);
    rst = 1'b0;
    expect_state("proc reset", LOCK_LOCKED, 2.0);
    expect_steady("after proc reset", LOCK_LOCKED, 2);

    // Input timing jump while locked
    // The rest of the line in which the input jumps still passes on the old timing,
    // so the picture is not judged until the channel has dropped and locked again.
    repeat (FRAME / 3 + 17) @(posedge ref_clk);
    jump_window = 1'b1;
    move_source(37);
    wait_state(LOCK_LOST, 0.2, took);
    if (lock_state != LOCK_LOST || took * V_TOTAL > 1.0) begin
      errors++;
      $display("timing jump: lost %0d after %.2f lines", lock_state == LOCK_LOST, took * V_TOTAL);
    end else $display("timing jump: lost after %.2f lines", took * V_TOTAL);
    place_source(0);
    expect_state("after jump", LOCK_LOCKED, 2.0);
    repeat (8) @(posedge ref_clk);
    jump_window = 1'b0;
    expect_steady("after jump", LOCK_LOCKED, 2);

    // Line phase on the column wrap
    // We move the input until its line starts reach the processing raster at column 0,
    // then let them jitter by a clock across the wrap. The phase must still count as
    // still, and the channel must lock and hold.
    begin
      int column_now, wrap_offset;
      @(posedge dut.lock.line_seen);
      @(negedge proc_clk);
      column_now = int'(raster_column);
      wrap_offset = 2 * ((H_TOTAL / 2 - column_now) % (H_TOTAL / 2));
      place_source(wrap_offset);
      @(posedge dut.lock.line_seen);
      @(negedge proc_clk);
      $display("line starts at column %0d, moved to column %0d", column_now, raster_column);
      vin_jitter = 1'b1;
      place_source(wrap_offset);
      expect_state("jitter on the wrap", LOCK_LOCKED, 2.5);
      expect_steady("jitter on the wrap", LOCK_LOCKED, 4);
      vin_jitter = 1'b0;
      place_source(0);
      expect_state("back from the wrap", LOCK_LOCKED, 2.5);
    end

    // Accept window, lower edge
    // Moving the input later lowers the fill one pair per two samples while the
    // window ends in active video. We find the smallest offset that still locks.
    edge_offset = -1;
    for (int offset = 0; offset < 4 * H_TOTAL && edge_offset < 0; offset += 16) begin
      place_source(offset);
      searching_fill(fill);
      searching_fill(fill);
      if (fill < 96) edge_offset = offset;
    end
    if (edge_offset < 0) begin
      errors++;
      $display("window edge not reached");
    end else begin
      edge_found = 1'b0;
      for (int offset = edge_offset - 16; offset <= edge_offset && !edge_found; offset += 2) begin
        place_source(offset);
        searching_fill(fill);
        searching_fill(fill);
        if (fill == 96) begin
          edge_found = 1'b1;
          expect_state("fill 96, inside", LOCK_LOCKED, 2.0);
          expect_steady("fill 96, inside", LOCK_LOCKED, 6);
          place_source(offset + 2);
          searching_fill(fill);
          searching_fill(fill);
          if (fill != 95) begin
            errors++;
            $display("fill %0d one pair later, expected 95", fill);
          end
          expect_steady("fill 95, outside", LOCK_SEARCHING, 6);
        end
      end
      if (!edge_found) begin
        errors++;
        $display("fill 96 not met at any offset");
      end
    end

    // Accept window, upper edge
    // Moving the input earlier raises the fill. We find the earliest offset that still
    // locks and check fill 880 and 881 as at the lower edge.
    edge_offset = 1;
    for (int offset = 0; offset > -12 * H_TOTAL && edge_offset > 0; offset -= 16) begin
      place_source(offset);
      searching_fill(fill);
      searching_fill(fill);
      if (fill > 880) edge_offset = offset;
    end
    if (edge_offset > 0) begin
      errors++;
      $display("upper window edge not reached");
    end else begin
      edge_found = 1'b0;
      for (int offset = edge_offset + 16; offset >= edge_offset && !edge_found; offset -= 2) begin
        place_source(offset);
        searching_fill(fill);
        searching_fill(fill);
        if (fill == 880) begin
          edge_found = 1'b1;
          expect_state("fill 880, inside", LOCK_LOCKED, 2.0);
          expect_steady("fill 880, inside", LOCK_LOCKED, 6);
          place_source(offset - 2);
          searching_fill(fill);
          searching_fill(fill);
          if (fill != 881) begin
            errors++;
            $display("fill %0d one pair earlier, expected 881", fill);
          end
          expect_steady("fill 881, outside", LOCK_SEARCHING, 6);
        end
      end
      if (!edge_found) begin
        errors++;
        $display("fill 880 not met at any offset");
      end
    end

    // Locked input that drifts
    // An input 2% fast gains about 51 pairs of fill a frame. It must stay locked past
    // the accept window, up to the keep bound, and then search.
    begin
      int frames_locked, highest;
      place_source(0);
      expect_state("before drift", LOCK_LOCKED, 3.0);
      @(posedge ref_clk);
      own_period = PERIOD * 100 / 102;
      vin_own = 1'b1;
      frames_locked = 0;
      highest = 0;
      while (lock_state == LOCK_LOCKED && frames_locked < 30) begin
        @(posedge raster.frame);
        @(posedge proc_clk);
        @(posedge proc_clk);
        if (lock_state == LOCK_LOCKED) begin
          frames_locked++;
          if (int'(fill_at_frame) > highest) highest = int'(fill_at_frame);
        end
      end
      if (lock_state != LOCK_SEARCHING || highest <= 880 || highest > 944) begin
        errors++;
        $display("drift: state %0d after %0d frames, highest fill %0d", lock_state,
                 frames_locked, highest);
      end else $display("drift: locked %0d frames up to fill %0d, then searching, fill %0d",
                        frames_locked, highest, fill_at_frame);
      vin_own = 1'b0;
    end

    // 59.94 Hz feed, scaled so it moves nine clocks in eight lines
    place_source(0);
    expect_state("back to co-timed", LOCK_LOCKED, 3.0);
    vin_own = 1'b1;
    own_period = PERIOD * 1000 / 1011;
    enable = 1'b0;
    repeat (10) @(posedge ref_clk);
    enable = 1'b1;
    expect_state("drifting feed searches", LOCK_SEARCHING, 0.5);
    expect_steady("drifting feed never locks", LOCK_SEARCHING, 12);

    $display("nominal fill %0d, %0d pixels checked, %0d locked pairs", nominal_fill, checked,
             locked_pairs);
    if (errors == 0) $display("PASS tb_vin_lock");
    else $display("FAIL tb_vin_lock: %0d errors", errors);
    $finish;
  end

endmodule
