// SDR SDRAM controller for the eight base-layer row ports.
// Each port asks for one row of its channel's bank, and the engine grants the
// ports round robin (writers of channels 0 to 3, then readers) with refresh ahead
// of any new grant. A granted row moves in a single full-page burst between the
// SDRAM and the port's buffer, with beats strobed on xfer_rd or xfer_wr.
module sdram_ctrl
  import sdram_pkg::*;
#(
  parameter int INIT_CLOCKS      = INIT_WAIT,
  parameter int REFRESH_INTERVAL = T_REFI,
  parameter int DEADLINE         = DEADLINE_CLOCKS,
  parameter int ERROR_HOLD       = ERROR_HOLD_CLOCKS
) (
  input  logic                   clk,
  input  logic                   clk_shift,
  input  logic                   rst,

  // Row ports, writer 2c and reader 2c + 1 of channel c
  input  logic [PORTS-1:0]       port_req,
  input  logic [PORTS-1:0][9:0]  port_row,
  input  logic [PORTS-1:0][8:0]  port_words,
  output logic [PORTS-1:0]       port_done,
  output logic [8:0]             xfer_col,
  output logic [PORTS-1:0]       xfer_rd,
  input  logic [PORTS-1:0][15:0] xfer_rdata,
  output logic [PORTS-1:0]       xfer_wr,
  output logic [15:0]            xfer_wdata,
  output logic                   port_error,
  output logic                   deadline_miss,

  // Register target
  input  logic                   rq_valid,
  input  logic                   rq_write,
  input  logic [16:0]            rq_addr,
  input  logic [31:0]            rq_wdata,
  output logic                   rs_valid,
  output logic [31:0]            rs_rdata,
  output logic [2:0]             rs_status,

  // SDRAM pads
  output logic                   sdram_clk,
  output logic                   sdram_cke,
  output logic                   sdram_cs_n,
  output logic                   sdram_ras_n,
  output logic                   sdram_cas_n,
  output logic                   sdram_we_n,
  output logic [1:0]             sdram_ba,
  output logic [12:0]            sdram_a,
  output logic [1:0]             sdram_dqm,
  inout  wire  [15:0]            sdram_dq
);

  // Requests registered at the edge
  // The ports sit beside their channels, far from the controller, so every request,
  // row and word count passes one plain register before any controller logic sees it.
  logic [PORTS-1:0]       request;
  logic [PORTS-1:0]       request_grant;
  logic [PORTS-1:0][9:0]  request_row;
  logic [PORTS-1:0][8:0]  request_words;
  logic                   initialized;

  // request_grant is a second copy for the engine's grant check alone, so the placer
  // can put it beside the command decision while request also feeds the register
  // target. It stays clear until initialization ends, when no grant is made, and
  // that difference keeps synthesis from merging the two.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request       <= '0;
      request_grant <= '0;
    end else begin
      request       <= port_req;
      request_grant <= initialized ? port_req : '0;
    end

  always_ff @(posedge clk) begin
    request_row   <= port_row;
    request_words <= port_words;
  end

  command_word_t    command;
  logic             write_beat;
  logic [2:0]       write_port;
  logic [15:0]      read_data;
  logic [PORTS-1:0] port_pending;
  logic [PORTS-1:0] port_started;
  logic [3:0]       refresh_debt;

  sdram_engine #(
    .INIT_CLOCKS      (INIT_CLOCKS),
    .REFRESH_INTERVAL (REFRESH_INTERVAL)
  ) engine (
    .clk           (clk),
    .rst           (rst),
    .request       (request),
    .request_grant (request_grant),
    .request_row   (request_row),
    .request_words (request_words),
    .port_done     (port_done),
    .port_pending  (port_pending),
    .port_started  (port_started),
    .xfer_col      (xfer_col),
    .xfer_rd       (xfer_rd),
    .xfer_wr       (xfer_wr),
    .command       (command),
    .write_beat    (write_beat),
    .write_port    (write_port),
    .initialized   (initialized),
    .refresh_debt  (refresh_debt)
  );

  sdram_phy phy (
    .clk         (clk),
    .clk_shift   (clk_shift),
    .rst         (rst),
    .command     (command),
    .write_beat  (write_beat),
    .write_port  (write_port),
    .xfer_rdata  (xfer_rdata),
    .read_data   (read_data),
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq)
  );

  // Read beats reach the port side with xfer_wr
  always_ff @(posedge clk) xfer_wdata <= read_data;

  sdram_regs #(
    .DEADLINE   (DEADLINE),
    .ERROR_HOLD (ERROR_HOLD)
  ) regs (
    .clk          (clk),
    .rst          (rst),
    .port_pending (port_pending),
    .port_started (port_started),
    .initialized  (initialized),
    .refresh_debt (refresh_debt),
    .port_error   (port_error),
    .deadline_miss(deadline_miss),
    .rq_valid     (rq_valid),
    .rq_write     (rq_write),
    .rq_addr      (rq_addr),
    .rq_wdata     (rq_wdata),
    .rs_valid     (rs_valid),
    .rs_rdata     (rs_rdata),
    .rs_status    (rs_status)
  );

endmodule
