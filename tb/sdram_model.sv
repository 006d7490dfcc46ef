// Behavioural 256 Mbit x16 SDR SDRAM with command and timing checks
`timescale 1ps / 1fs
module sdram_model
  import tb_dpi::*;
#(
  parameter int POWER_UP_CLOCKS = 100
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [1:0]  dqm,
  inout  wire  [15:0] dq,
  input  logic        controller_drives
);

  // -7 grade at 7.482 ns, in clocks
  localparam int T_RCD = 3;
  localparam int T_RP  = 3;
  localparam int T_RAS = 6;
  localparam int T_RC  = 9;
  localparam int T_RFC = 9;
  localparam int T_RRD = 2;
  localparam int T_WR  = 2;
  localparam int T_MRD = 2;
  localparam real REFRESH_PERIOD = 7812500.0;   // 64 ms / 8192, in ps

  localparam logic [3:0] CMD_MRS = 4'b0000, CMD_REF = 4'b0001, CMD_PRE = 4'b0010, CMD_ACT = 4'b0011,
                         CMD_WRITE = 4'b0100, CMD_READ = 4'b0101, CMD_BST = 4'b0110, CMD_NOP = 4'b0111;

  // Read data leave this long after the clock edge, within the controller's window
  real read_delay = 5400.0;
  bit  trace = 0;
  int  traced = 0;

  initial trace = $test$plusargs("trace_sdram");

  // A stricter tRCD, for the run that shows the command checks failing
  int t_rcd = T_RCD;

  initial void'($value$plusargs("sdram_trcd=%d", t_rcd));

  initial if ($value$plusargs("sdram_read_delay=%f", read_delay)) $display("SDRAM read delay %0.0f ps", read_delay);

  logic [15:0] dq_out;
  logic        dq_drive;

  assign dq = dq_drive ? dq_out : 16'bz;

  initial begin
    dq_drive = 1'b0;
    dq_out   = '0;
  end

  // Bank state
  longint cycle;
  bit     row_open [4];
  int     open_row [4];
  longint activated [4], precharged [4], write_last [4];
  longint last_activate, last_refresh, last_mode;
  bit     mode_set, precharged_all;
  int     refreshes_since_precharge;
  int     cas_latency, burst_length;

  // Refresh accounting from the last mode register load
  real    refresh_origin;
  longint refresh_count;
  real    longest_refresh_gap, last_refresh_time;
  int     violations;
  longint activates, reads, writes;

  // Running burst, and a read burst that a later command cut off but whose last beats
  // are still on their way
  bit     burst_read, burst_write, burst_auto_precharge;
  int     burst_bank, burst_row, burst_column;
  longint burst_start, burst_end;
  bit     drain_read;
  int     drain_bank, drain_row, drain_column;
  longint drain_start, drain_end;

  // Data beats of each port's frames
  // A port is a bank and a direction (bank * 2, plus 1 for reads), as in the controller,
  // and its frame begins with its burst to quarter row 0 of either buffer. A count by port
  // frame holds whole frames wherever a window of output frames opens.
  localparam int PORTS = 8;
  longint current_frame [PORTS];
  longint frame_beats [longint];
  longint burst_frame, drain_frame;

  // Under +sdram_drop_beat the first beat of every frame of port 0 is left out of the count,
  // for the run that shows the count check failing
  bit drop_beat = 0;

  initial drop_beat = $test$plusargs("sdram_drop_beat");

  function automatic longint frame_key(int port, longint frame);
    return frame * PORTS + port;
  endfunction

  function automatic void count_beat(int bank, bit read, longint frame, int row, int column);
    int port = bank * 2 + int'(read);
    if (drop_beat && port == 0 && row % 512 == 0 && column == 0) return;
    if (!frame_beats.exists(frame_key(port, frame))) frame_beats[frame_key(port, frame)] = 0;
    frame_beats[frame_key(port, frame)]++;
  endfunction

  initial begin
    cycle = 0;
    for (int p = 0; p < PORTS; p++) current_frame[p] = -1;
    for (int b = 0; b < 4; b++) begin
      row_open[b] = 0;
      activated[b] = -1000;
      precharged[b] = -1000;
      write_last[b] = -1000;
    end
    last_activate = -1000;
    last_refresh = -1000;
    last_mode = -1000;
    mode_set = 0;
    precharged_all = 0;
    refreshes_since_precharge = 0;
    cas_latency = 3;
    burst_length = 512;
    burst_read = 0;
    burst_write = 0;
    drain_read = 0;
    refresh_count = 0;
    longest_refresh_gap = 0;
    last_refresh_time = 0;
    violations = 0;
    activates = 0;
    reads = 0;
    writes = 0;
  end

  function automatic void fail(string text);
    violations++;
    tb_error($sformatf("SDRAM model, clock %0d: %s", cycle, text));
  endfunction

  function automatic void need(longint since, int clocks, string what);
    if (cycle - since < clocks) fail($sformatf("%s after %0d clocks, %0d needed", what, cycle - since, clocks));
  endfunction

  function automatic bit all_idle();
    for (int b = 0; b < 4; b++) if (row_open[b]) return 0;
    return 1;
  endfunction

  // The burst ends where a later command cuts it off; a read still drives for CL - 1 clocks
  function automatic void end_burst();
    if (burst_read && burst_end > cycle + cas_latency) burst_end = cycle + cas_latency;
    if (burst_write && burst_end > cycle) burst_end = cycle;
    if (burst_write) write_last[burst_bank] = cycle - 1;
  endfunction

  always @(posedge clk) begin
    logic [3:0] command;
    bit          beat_valid;
    logic [15:0] beat_data;
    longint      sample_edge;
    int          port;

    cycle++;
    command = cs_n ? CMD_NOP : {1'b0, ras_n, cas_n, we_n};
    if (trace && command != CMD_NOP && traced < 4000) begin
      traced++;
      $display("SDRAM %0d: command %b ba %0d a %04x dq %04x drives %0d dqm %b", cycle, command, ba, a, dq,
               controller_drives, dqm);
    end
    if (trace && burst_write && traced < 4000 && cycle < burst_end)
      $display("SDRAM %0d: beat dq %04x drives %0d dqm %b", cycle, dq, controller_drives, dqm);
    if (!cke) fail("CKE low, power-down is never used");

    if (controller_drives && dq_drive) fail("data bus driven from both ends");

    // Write beats of the running burst
    if (burst_write && cycle >= burst_start && cycle < burst_end) begin
      // A precharge cuts the burst only in its own bank, and a cutting command takes no data
      if (command == CMD_BST || command == CMD_READ || command == CMD_WRITE ||
          (command == CMD_PRE && (a[10] || ba == 2'(burst_bank)))) begin
      end else begin
        if (!controller_drives) fail("write beat with the data bus undriven");
        tb_sdram_write(burst_bank, burst_row, (burst_column + int'(cycle - burst_start)) % 512, int'(dq),
                       int'(dqm));
        write_last[burst_bank] = cycle;
        if (dqm != 2'b11)
          count_beat(burst_bank, 0, burst_frame, burst_row, (burst_column + int'(cycle - burst_start)) % 512);
      end
    end
    if (burst_write && cycle >= burst_end) burst_write = 0;

    if (command != CMD_NOP && cycle < POWER_UP_CLOCKS)
      fail("command during the power-up wait");

    case (command)
      CMD_ACT: begin
        if (!mode_set) fail("activate before the mode register is loaded");
        if (row_open[ba]) fail($sformatf("activate of bank %0d with row %0d open", ba, open_row[ba]));
        need(activated[ba], T_RC, "activate to activate in one bank");
        need(precharged[ba], T_RP, "precharge to activate");
        need(last_activate, T_RRD, "activate to activate");
        need(last_refresh, T_RFC, "refresh to activate");
        need(last_mode, T_MRD, "mode register to activate");
        row_open[ba] = 1;
        open_row[ba] = int'(a);
        activated[ba] = cycle;
        last_activate = cycle;
        activates++;
      end
      CMD_READ, CMD_WRITE: begin
        if (!row_open[ba]) fail($sformatf("read or write on idle bank %0d", ba));
        need(activated[ba], t_rcd, "activate to read or write");
        if (a[10] && burst_length == 512) fail("auto-precharge with a full-page burst");
        if (burst_read || burst_write) end_burst();
        if (burst_read) begin
          drain_read = 1;
          drain_bank = burst_bank;
          drain_row = burst_row;
          drain_column = burst_column;
          drain_start = burst_start;
          drain_end = burst_end;
          drain_frame = burst_frame;
        end
        port = int'(ba) * 2 + int'(command == CMD_READ);
        if (open_row[ba] % 512 == 0) current_frame[port]++;
        burst_frame = current_frame[port];
        if (command == CMD_READ) reads++;
        else writes++;
        burst_read = command == CMD_READ;
        burst_write = command == CMD_WRITE;
        burst_auto_precharge = a[10];
        burst_bank = int'(ba);
        burst_row = open_row[ba];
        burst_column = int'(a[8:0]);
        burst_start = command == CMD_READ ? cycle + cas_latency : cycle;
        burst_end = burst_start + burst_length;
        if (burst_write) begin
          if (!controller_drives) fail("write beat with the data bus undriven");
          tb_sdram_write(burst_bank, burst_row, burst_column, int'(dq), int'(dqm));
          write_last[ba] = cycle;
          if (dqm != 2'b11) count_beat(burst_bank, 0, burst_frame, burst_row, burst_column);
        end
      end
      CMD_BST: begin
        if (!burst_read && !burst_write) fail("burst terminate with no burst running");
        end_burst();
      end
      CMD_PRE: begin
        if (burst_read || burst_write) if (a[10] || ba == 2'(burst_bank)) end_burst();
        for (int b = 0; b < 4; b++)
          if (a[10] || ba == 2'(b)) begin
            if (row_open[b]) begin
              need(activated[b], T_RAS, "activate to precharge");
              need(write_last[b], T_WR, "write recovery");
            end
            row_open[b] = 0;
            precharged[b] = cycle;
          end
        if (a[10]) begin
          precharged_all = 1;
          refreshes_since_precharge = 0;
        end
      end
      CMD_REF: begin
        if (!all_idle()) fail("refresh with a bank open");
        for (int b = 0; b < 4; b++) need(precharged[b], T_RP, "precharge to refresh");
        need(last_refresh, T_RFC, "refresh to refresh");
        need(last_mode, T_MRD, "mode register to refresh");
        last_refresh = cycle;
        refreshes_since_precharge++;
        if (mode_set) begin
          real gap;
          refresh_count++;
          gap = $realtime - last_refresh_time;
          if (gap > longest_refresh_gap) longest_refresh_gap = gap;
          last_refresh_time = $realtime;
        end
      end
      CMD_MRS: begin
        if (!all_idle()) fail("mode register load with a bank open");
        if (!precharged_all || refreshes_since_precharge < 8)
          fail($sformatf("mode register load after %0d refreshes, eight needed after a precharge of all banks",
                         refreshes_since_precharge));
        need(last_refresh, T_RFC, "refresh to mode register");
        if (a[12:0] != 13'h037) fail($sformatf("mode register 0x%03x, full page and CAS latency 3 expected", a));
        cas_latency = int'(a[6:4]);
        case (a[2:0])
          3'd0: burst_length = 1;
          3'd1: burst_length = 2;
          3'd2: burst_length = 4;
          3'd3: burst_length = 8;
          default: burst_length = 512;
        endcase
        mode_set = 1;
        last_mode = cycle;
        refresh_origin = $realtime;
        refresh_count = 0;
        last_refresh_time = $realtime;
      end
      default: ;
    endcase

    // Refresh rate, allowing the eight postponed refreshes the part tolerates
    if (mode_set && ($realtime - refresh_origin) / REFRESH_PERIOD - real'(refresh_count) > 9.0) begin
      fail("refresh more than eight intervals behind");
      refresh_origin = $realtime;
      refresh_count = 0;
    end

    // Auto-precharge at the end of a burst
    if ((burst_read || burst_write) && burst_auto_precharge && cycle + 1 >= burst_end) begin
      row_open[burst_bank] = 0;
      precharged[burst_bank] = cycle + 1;
    end

    // Read beat sampled at the next edge
    sample_edge = cycle + 1;
    beat_valid = burst_read && sample_edge >= burst_start && sample_edge < burst_end;
    beat_data = beat_valid ? 16'(tb_sdram_read(burst_bank, burst_row,
                                               (burst_column + int'(sample_edge - burst_start)) % 512)) : '0;
    if (beat_valid)
      count_beat(burst_bank, 1, burst_frame, burst_row, (burst_column + int'(sample_edge - burst_start)) % 512);
    if (!beat_valid && drain_read && sample_edge >= drain_start && sample_edge < drain_end) begin
      beat_valid = 1;
      beat_data = 16'(tb_sdram_read(drain_bank, drain_row, (drain_column + int'(sample_edge - drain_start)) % 512));
      count_beat(drain_bank, 1, drain_frame, drain_row, (drain_column + int'(sample_edge - drain_start)) % 512);
    end
    if (burst_read && sample_edge >= burst_end) burst_read = 0;
    if (drain_read && sample_edge >= drain_end) drain_read = 0;

    // A delayed non-blocking assignment longer than the clock period took effect one
    // period early in Verilator 5.046, so the drive is scheduled in its own process.
    fork
      begin
        #(read_delay);
        dq_drive = beat_valid;
        dq_out = beat_data;
      end
    join_none
  end

  // Frame under way on a port, -1 before its first, and the beats a frame of it moved
  function automatic longint port_frame(int port);
    return current_frame[port];
  endfunction

  function automatic longint port_frame_beats(int port, longint frame);
    return frame_beats.exists(frame_key(port, frame)) ? frame_beats[frame_key(port, frame)] : 0;
  endfunction

  function automatic void summary();
    $display("SDRAM model: %0d activates, %0d reads, %0d writes, %0d refreshes since the last mode register load, %s",
             activates, reads, writes, refresh_count,
             $sformatf("longest refresh gap %0.2f us, %0d violations", longest_refresh_gap / 1.0e6, violations));
  endfunction

endmodule
