// Unit testbench of sdram_ctrl against the behavioural SDRAM and buffer models
module tb_sdram;
  import itm_pkg::*;
  import sdram_pkg::*;

  parameter int TEST_INIT     = 400;
  parameter int TEST_DEADLINE = DEADLINE_CLOCKS;
  parameter int TEST_HOLD     = 20000;
  parameter int ROW_PERIODS   = 40;
  parameter int MODEL_EXTRA   = 0;
  parameter int MODEL_DELAY   = 8000;

  localparam time PERIOD = 7482;
  localparam time HALF   = PERIOD / 2;
  localparam time LEAD   = 234;

  // Clocks, with the shifted clock 11.25 degrees ahead
  logic clk = 1'b0;
  logic clk_shift = 1'b0;
  logic rst = 1'b1;

  initial forever #(HALF) clk = ~clk;
  initial begin
    #(HALF - LEAD);
    forever begin
      clk_shift = ~clk_shift;
      #(HALF);
    end
  end

  // Device under test
  logic [PORTS-1:0]       port_req = '0;
  logic [PORTS-1:0][9:0]  port_row = '0;
  logic [PORTS-1:0][8:0]  port_words = '0;
  logic [PORTS-1:0]       port_done;
  logic [8:0]             xfer_col;
  logic [PORTS-1:0]       xfer_rd;
  logic [PORTS-1:0][15:0] xfer_rdata;
  logic [PORTS-1:0]       xfer_wr;
  logic [15:0]            xfer_wdata;
  logic                   port_error;
  logic                   deadline_miss;
  logic                   rq_valid = 1'b0;
  logic                   rq_write = 1'b0;
  logic [16:0]            rq_addr = '0;
  logic [31:0]            rq_wdata = '0;
  logic                   rs_valid;
  logic [31:0]            rs_rdata;
  logic [2:0]             rs_status;
  logic                   sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]             sdram_ba, sdram_dqm;
  logic [12:0]            sdram_a;
  wire  [15:0]            sdram_dq;

  sdram_ctrl #(
    .INIT_CLOCKS (TEST_INIT),
    .DEADLINE    (TEST_DEADLINE),
    .ERROR_HOLD  (TEST_HOLD)
  ) dut (.*);

  // The model checks contention against the controller's drive register.
  sdram_model #(
    .CAS_LATENCY (CAS_LATENCY),
    .T_RCD (T_RCD + MODEL_EXTRA), .T_RP (T_RP), .T_RAS (T_RAS), .T_RC (T_RC), .T_RFC (T_RFC),
    .T_RRD (T_RRD), .T_WR (T_WR), .T_MRD (T_MRD),
    .REFRESH_CLOCKS (T_REFI),
    .INIT_CLOCKS (TEST_INIT),
    .OUTPUT_DELAY (MODEL_DELAY)
  ) memory (
    .clk (sdram_clk), .cke (sdram_cke), .cs_n (sdram_cs_n), .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n), .we_n (sdram_we_n), .ba (sdram_ba), .a (sdram_a),
    .dqm (sdram_dqm), .dq (sdram_dq),
    .controller_drives (|dut.phy.data_pads.drive_bits)
  );

  int errors = 0;
  longint now = 0;

  task automatic fail(input string message);
    errors++;
    $display("tb_sdram: cycle %0d: %s", now, message);
  endtask

  always @(posedge clk) now++;

  // Writer buffers answer xfer_rd two clocks later, reader buffers take xfer_wr
  logic [15:0] write_buffer [PORTS][512];
  logic [15:0] read_buffer  [PORTS][512];
  logic [PORTS-1:0][15:0] fetch_stage;
  logic [PORTS-1:0][15:0] fetch_out;
  int   beats [PORTS];

  assign xfer_rdata = fetch_out;

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      fetch_stage[p] <= xfer_rd[p] ? write_buffer[p][xfer_col] : 16'hDEAD;
      fetch_out[p]   <= fetch_stage[p];
      if (xfer_wr[p]) read_buffer[p][xfer_col] <= xfer_wdata;
      if (rst) beats[p] = 0;
      else if (xfer_rd[p] || xfer_wr[p]) beats[p]++;
      if ((xfer_rd[p] || xfer_wr[p]) && !port_req[p]) fail($sformatf("beat on idle port %0d", p));
      if (xfer_rd[p] && p % 2 == 1) fail($sformatf("xfer_rd on reader port %0d", p));
      if (xfer_wr[p] && p % 2 == 0) fail($sformatf("xfer_wr on writer port %0d", p));
    end
    if ($countones(xfer_rd | xfer_wr) > 1) fail("two beats in one clock");
    if (rst && (port_done != 0 || xfer_rd != 0 || xfer_wr != 0)) fail("port activity in reset");
  end

  // What the SDRAM should hold, by bank, row and column
  logic [15:0] expected [bit [23:0]];

  function automatic bit [23:0] location(input int bank, input int row, input int col);
    return {2'(bank), 13'(row), 9'(col)};
  endfunction

  // One row transfer on one port, with its request-to-done time
  longint raised [PORTS];
  longint finished [PORTS];
  int     done_order [$];

  task automatic transfer(input int p, input int row, input int words, input bit check = 1'b1);
    int channel = p / 2;
    if (p % 2 == 0)
      for (int c = 0; c < 512; c++) write_buffer[p][c] = 16'($urandom);
    else
      for (int c = 0; c < 512; c++) read_buffer[p][c] = 16'hBEEF;
    beats[p] = 0;
    @(posedge clk);
    port_req[p]   <= 1'b1;
    port_row[p]   <= 10'(row);
    port_words[p] <= 9'(words);
    raised[p] = now + 1;
    do @(posedge clk); while (!port_done[p]);
    finished[p] = now;
    done_order.push_back(p);
    port_req[p] <= 1'b0;
    if (rst) return;
    if (beats[p] != words) fail($sformatf("port %0d moved %0d of %0d words", p, beats[p], words));
    if (p % 2 == 0) begin
      for (int c = 0; c < words; c++) expected[location(channel, row, c)] = write_buffer[p][c];
    end else if (check) begin
      for (int c = 0; c < words; c++)
        if (!expected.exists(location(channel, row, c)) || read_buffer[p][c] !== expected[location(channel, row, c)]) begin
          fail($sformatf("port %0d row %0h col %0d read %h", p, row, c, read_buffer[p][c]));
          break;
        end
    end
  endtask

  // Register access through the target port
  task automatic register_access(input bit write, input logic [16:0] address,
                                 output logic [31:0] data, output logic [2:0] status);
    int responses = 0;
    @(posedge clk);
    rq_valid <= 1'b1;
    rq_write <= write;
    rq_addr  <= address;
    rq_wdata <= 32'h1234_5678;
    @(posedge clk);
    rq_valid <= 1'b0;
    while (!rs_valid) @(posedge clk);
    data = rs_rdata;
    status = rs_status;
    repeat (3) begin
      @(posedge clk);
      if (rs_valid) responses++;
    end
    if (responses != 0) fail("more than one response");
  endtask

  // Compare the SDRAM contents with what was written
  task automatic check_memory();
    int compared = 0;
    foreach (expected[key]) begin
      if (memory.memory.exists(key) && memory.memory[key] === expected[key]) compared++;
      else begin
        fail($sformatf("SDRAM cell %h holds %h, expected %h", key,
                       memory.memory.exists(key) ? memory.memory[key] : 16'hxxxx, expected[key]));
        return;
      end
    end
    $display("tb_sdram: %0d SDRAM words match", compared);
  endtask

  task automatic wait_initialized();
    while (!dut.engine.initialized) @(posedge clk);
  endtask

  `include "tb_sdram_cases.svh"

endmodule
