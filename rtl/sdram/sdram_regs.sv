// SDRAM wait statistics, deadline misses and the sdram register target
module sdram_regs
  import itm_pkg::*;
  import sdram_pkg::*;
#(
  parameter int DEADLINE   = DEADLINE_CLOCKS,
  parameter int ERROR_HOLD = ERROR_HOLD_CLOCKS
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [PORTS-1:0] port_pending,
  input  logic [PORTS-1:0] port_started,
  input  logic             initialized,
  input  logic [3:0]       refresh_debt,
  output logic             port_error,

  input  logic             rq_valid,
  input  logic             rq_write,
  input  logic [16:0]      rq_addr,
  input  logic [31:0]      rq_wdata,
  output logic             rs_valid,
  output logic [31:0]      rs_rdata,
  output logic [2:0]       rs_status
);

  localparam int HOLD_BITS = $clog2(ERROR_HOLD + 1);

  logic [PORTS-1:0][15:0] wait_count;
  logic [15:0]            max_wait;
  logic [31:0]            misses;
  logic                   miss_seen;
  logic [HOLD_BITS-1:0]   hold_count;
  logic [PORTS-1:0]       miss;
  logic [PORTS-1:0]       at_max;
  logic [PORTS-1:0]       started;
  logic [PORTS-1:0]       waiting;

  // Per-port age, counted from the first clock a request is seen. Its wait
  // ends when the burst starts, and its deadline applies to the done. The
  // counters run one clock behind the engine, which leaves every figure as it is.
  logic [PORTS-1:0] pending;
  logic [PORTS-1:0] start_seen;
  logic [PORTS-1:0] miss_event;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending    <= '0;
      start_seen <= '0;
    end else begin
      pending    <= port_pending;
      start_seen <= port_started;
    end

  assign waiting = pending & ~started;

  always_comb
    for (int p = 0; p < PORTS; p++) begin
      miss[p]   = pending[p] && wait_count[p] == 16'(DEADLINE - 1);
      at_max[p] = waiting[p] && wait_count[p] == max_wait && wait_count[p] != 16'hFFFF;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wait_count <= '0;
      started    <= '0;
    end else begin
      started <= (started | start_seen) & pending;
      for (int p = 0; p < PORTS; p++)
        if (!pending[p])                    wait_count[p] <= '0;
        else if (wait_count[p] != 16'hFFFF) wait_count[p] <= wait_count[p] + 1'b1;
    end

  // The maximum follows whichever counter stands level with it, so it equals
  // the largest wait so far without comparing eight counters against it.
  always_ff @(posedge clk or posedge rst)
    if (rst)             max_wait <= '0;
    else if (|at_max)    max_wait <= max_wait + 1'b1;

  // Misses and the error hold
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      misses     <= '0;
      miss_seen  <= 1'b0;
      hold_count <= '0;
      port_error <= 1'b1;
      miss_event <= '0;
    end else begin
      miss_event <= miss;
      if (|miss_event) begin
        misses     <= misses + 32'($countones(miss_event));
        miss_seen  <= 1'b1;
        hold_count <= HOLD_BITS'(ERROR_HOLD);
      end else if (hold_count != 0) begin
        hold_count <= hold_count - 1'b1;
      end
      port_error <= !initialized || |miss_event || hold_count > 1;
    end

  // Register target
  // Every sdram register is read-only, so write data are never used.
  function automatic logic register_exists(input logic [16:0] address);
    return address >= RA_SDRAM_BASE && address <= RA_SDRAM_BASE + 17'd2;
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rs_valid  <= 1'b0;
      rs_rdata  <= '0;
      rs_status <= RB_OK;
    end else begin
      rs_valid  <= rq_valid;
      rs_rdata  <= '0;
      rs_status <= RB_OK;
      if (rq_valid && !register_exists(rq_addr))
        rs_status <= RB_DECODE;
      else if (rq_valid && rq_write)
        rs_status <= RB_REJECTED;
      else if (rq_valid)
        case (rq_addr - RA_SDRAM_BASE)
          17'd0:   rs_rdata <= {23'd0, miss_seen, refresh_debt, 3'd0, initialized};
          17'd1:   rs_rdata <= {16'd0, max_wait};
          default: rs_rdata <= misses;
        endcase
    end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] unused_wdata;
  assign unused_wdata = rq_wdata;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
