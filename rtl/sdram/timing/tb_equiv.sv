// Lockstep comparison of sdram_ctrl with an earlier version of itself under random traffic
module tb_equiv;
  import itm_pkg::*;
  import sdram_pkg::*;

  parameter int REFRESH  = 60;
  parameter int DEADLINE = 300;

  // Set when the earlier version predates the request edge register. It then gets the
  // requests through a register of our own, with the third clock after its done masked
  // as ours does, and a deadline one clock shorter. Its SDRAM_MAX_WAIT followed waits
  // still under way, so it may read higher than ours.
  parameter bit BEFORE_EDGE = 1'b0;

  // Set when the earlier version decodes the register request in the clock of
  // rq_valid. It then gets the request through a register of our own, reset with the
  // controller, in place of the request stage.
  parameter bit BEFORE_STAGE = 1'b0;

  // Traffic, from plusargs
  int seed = 1, words_max = 40, load = 3;
  longint cycles = 400000;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("words_max=%d", words_max));
    void'($value$plusargs("load=%d", load));
    void'($value$plusargs("cycles=%d", cycles));
  end

  logic clk = 1'b0, clk_shift = 1'b0, rst = 1'b1;

  initial forever #5 clk = ~clk;
  initial begin
    #4;
    forever #5 clk_shift = ~clk_shift;
  end

  // Shared stimulus
  logic [PORTS-1:0]       port_req = '0;
  logic [PORTS-1:0][9:0]  port_row = '0;
  logic [PORTS-1:0][8:0]  port_words = '0;
  logic [PORTS-1:0][15:0] xfer_rdata;
  logic                   rq_valid = 1'b0, rq_write = 1'b0;
  logic [16:0]            rq_addr = '0;
  logic [31:0]            rq_wdata = '0;
  logic [15:0]            memory_data;

  // Everything either controller drives
  typedef struct packed {
    logic [PORTS-1:0] port_done;
    logic [8:0]       xfer_col;
    logic [PORTS-1:0] xfer_rd;
    logic [PORTS-1:0] xfer_wr;
    logic [15:0]      xfer_wdata;
    logic             port_error;
    logic             rs_valid;
    logic [31:0]      rs_rdata;
    logic [2:0]       rs_status;
    logic             sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]       sdram_ba;
    logic [12:0]      sdram_a;
    logic [1:0]       sdram_dqm;
    logic [15:0]      dq;
  } outputs_t;

  outputs_t   earlier, current;
  wire [15:0] dq_before, dq_after;

  // Each data bus reads the same random word whenever its controller lets go of it
  assign dq_before = (|reference.phy.data_pads.drive_bits) ? 'z : memory_data;
  assign dq_after  = (|dut.phy.data_pads.drive_bits) ? 'z : memory_data;
  assign earlier.dq = dq_before;
  assign current.dq  = dq_after;

  // Requests for the earlier version
  logic [PORTS-1:0]       early_req, late_req, done_previous, done_earlier;
  logic [PORTS-1:0][9:0]  early_row, late_row;
  logic [PORTS-1:0][8:0]  early_words, late_words;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      late_req      <= '0;
      done_previous <= '0;
      done_earlier  <= '0;
    end else begin
      late_req      <= port_req;
      done_previous <= earlier.port_done;
      done_earlier  <= done_previous;
    end

  always_ff @(posedge clk) begin
    late_row   <= port_row;
    late_words <= port_words;
  end

  logic        late_rq_valid, late_rq_write;
  logic [16:0] late_rq_addr;

  always_ff @(posedge clk or posedge rst)
    if (rst) late_rq_valid <= 1'b0;
    else     late_rq_valid <= rq_valid;

  always_ff @(posedge clk)
    if (rq_valid) begin
      late_rq_write <= rq_write;
      late_rq_addr  <= rq_addr;
    end

  logic        early_rq_valid, early_rq_write;
  logic [16:0] early_rq_addr;

  assign early_rq_valid = BEFORE_STAGE ? late_rq_valid : rq_valid;
  assign early_rq_write = BEFORE_STAGE ? late_rq_write : rq_write;
  assign early_rq_addr  = BEFORE_STAGE ? late_rq_addr : rq_addr;

  assign early_req   = BEFORE_EDGE ? late_req & ~done_earlier : port_req;
  assign early_row   = BEFORE_EDGE ? late_row : port_row;
  assign early_words = BEFORE_EDGE ? late_words : port_words;

  sdram_ctrl_before #(.INIT_CLOCKS(30), .REFRESH_INTERVAL(REFRESH), .DEADLINE(BEFORE_EDGE ? DEADLINE - 1 : DEADLINE),
                      .ERROR_HOLD(500)) reference (
    .clk, .clk_shift, .rst, .port_req (early_req), .port_row (early_row), .port_words (early_words), .xfer_rdata,
    .rq_valid (early_rq_valid), .rq_write (early_rq_write), .rq_addr (early_rq_addr), .rq_wdata,
    .port_done (earlier.port_done), .xfer_col (earlier.xfer_col), .xfer_rd (earlier.xfer_rd),
    .xfer_wr (earlier.xfer_wr), .xfer_wdata (earlier.xfer_wdata), .port_error (earlier.port_error),
    .rs_valid (earlier.rs_valid), .rs_rdata (earlier.rs_rdata), .rs_status (earlier.rs_status),
    .sdram_clk (earlier.sdram_clk), .sdram_cke (earlier.sdram_cke), .sdram_cs_n (earlier.sdram_cs_n),
    .sdram_ras_n (earlier.sdram_ras_n), .sdram_cas_n (earlier.sdram_cas_n), .sdram_we_n (earlier.sdram_we_n),
    .sdram_ba (earlier.sdram_ba), .sdram_a (earlier.sdram_a), .sdram_dqm (earlier.sdram_dqm),
    .sdram_dq (dq_before));

  sdram_ctrl #(.INIT_CLOCKS(30), .REFRESH_INTERVAL(REFRESH), .DEADLINE(DEADLINE), .ERROR_HOLD(500)) dut (
    .clk, .clk_shift, .rst, .port_req, .port_row, .port_words, .xfer_rdata,
    .rq_valid, .rq_write, .rq_addr, .rq_wdata,
    .port_done (current.port_done), .xfer_col (current.xfer_col), .xfer_rd (current.xfer_rd),
    .xfer_wr (current.xfer_wr), .xfer_wdata (current.xfer_wdata), .port_error (current.port_error),
    .rs_valid (current.rs_valid), .rs_rdata (current.rs_rdata), .rs_status (current.rs_status),
    .sdram_clk (current.sdram_clk), .sdram_cke (current.sdram_cke), .sdram_cs_n (current.sdram_cs_n),
    .sdram_ras_n (current.sdram_ras_n), .sdram_cas_n (current.sdram_cas_n), .sdram_we_n (current.sdram_we_n),
    .sdram_ba (current.sdram_ba), .sdram_a (current.sdram_a), .sdram_dqm (current.sdram_dqm),
    .sdram_dq (dq_after));

  // Comparison
  longint cycle = 0, differences = 0, dones = 0, resets = 0, refreshes = 0;
  longint wait_reads = 0, wait_lower = 0;
  logic   wait_read = 1'b0, wait_asked = 1'b0;
  logic [16:0] read_address = '0, asked_address = '0;
  outputs_t compared;

  always @(posedge clk) begin
    cycle++;
    compared = current;
    if (BEFORE_EDGE && wait_read && current.rs_valid === 1'b1 && current.rs_status === RB_OK) begin
      wait_reads++;
      if (current.rs_rdata < earlier.rs_rdata) wait_lower++;
      if (current.rs_rdata <= earlier.rs_rdata) compared.rs_rdata = earlier.rs_rdata;
    end
    if (earlier !== compared) begin
      differences++;
      if (differences <= 5) $display("tb_equiv: cycle %0d, read of 0x%05x\n  earlier %h\n  current %h", cycle,
                                     read_address, earlier, current);
    end
    // Our answer comes two clocks after rq_valid
    wait_read     = wait_asked;
    read_address  = asked_address;
    wait_asked    = rq_valid && !rq_write && rq_addr == RA_SDRAM_BASE + 17'd1;
    asked_address = rq_addr;
    if (!rst && {current.sdram_cs_n, current.sdram_ras_n, current.sdram_cas_n, current.sdram_we_n} == CMD_REFRESH)
      refreshes++;
  end

  // Random traffic, changed on the falling edge
  int unsigned state;
  int          release_in [PORTS];
  int          idle_for [PORTS];

  function automatic int unsigned random_word();
    state = state * 1664525 + 1013904223;
    return state >> 8;
  endfunction

  initial begin
    #1 state = seed;
    for (int p = 0; p < PORTS; p++) begin
      release_in[p] = -1;
      idle_for[p]   = 0;
    end
  end

  always @(negedge clk) begin
    int unsigned size;

    memory_data <= 16'(random_word());
    for (int p = 0; p < PORTS; p++) xfer_rdata[p] <= 16'(random_word());

    // A request is held to its done and dropped within two clocks of it
    for (int p = 0; p < PORTS; p++) begin
      if (current.port_done[p]) begin
        dones++;
        release_in[p] = random_word() % 2;
      end
      if (release_in[p] == 0) begin
        port_req[p]  <= 1'b0;
        release_in[p] = -1;
        idle_for[p]   = random_word() % 4 == 0 ? 0 : random_word() % 30;
      end else if (release_in[p] > 0) begin
        release_in[p]--;
      end else if (!port_req[p]) begin
        if (idle_for[p] > 0) idle_for[p]--;
        else if (random_word() % load == 0) begin
          size = random_word() % 16;
          port_req[p]   <= 1'b1;
          port_row[p]   <= 10'(random_word());
          port_words[p] <= size == 0 ? 9'd0 : size == 1 ? 9'd1 : size == 2 ? 9'd511
                         : 9'(random_word() % words_max);
        end
      end
    end

    // Registers, and an sdram reset now and then
    rq_valid <= random_word() % 50 == 0;
    rq_write <= random_word() % 4 == 0;
    rq_addr  <= RA_SDRAM_BASE + 17'(random_word() % 5);
    if (random_word() % 20000 == 0) begin
      rst <= 1'b1;
      resets++;
    end else if (rst && random_word() % 8 == 0) begin
      rst <= 1'b0;
    end

    if (cycle >= cycles) begin
      $display("tb_equiv: seed %0d, refresh every %0d: %0d clocks, %0d dones, %0d refreshes, %0d resets, %0d differing clocks",
               seed, REFRESH, cycle, dones, refreshes, resets, differences);
      if (BEFORE_EDGE)
        $display("tb_equiv: %0d SDRAM_MAX_WAIT reads, %0d of them below the earlier version", wait_reads, wait_lower);
      if (differences != 0) $fatal(1, "tb_equiv: FAIL");
      $display("tb_equiv: PASS");
      $finish;
    end
  end

endmodule
