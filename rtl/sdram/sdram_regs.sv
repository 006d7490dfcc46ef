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
  output logic             deadline_miss,

  input  logic             rq_valid,
  input  logic             rq_write,
  input  logic [16:0]      rq_addr,
  input  logic [31:0]      rq_wdata,
  output logic             rs_valid,
  output logic [31:0]      rs_rdata,
  output logic [2:0]       rs_status
);

  localparam int HOLD_BITS = $clog2(ERROR_HOLD + 1);

  if (DEADLINE < 3 || DEADLINE > 65535) begin : deadline_range
    $error("sdram_regs: DEADLINE must lie in 3 to 65535");
  end

  logic [PORTS-1:0][15:0] wait_count;
  logic [15:0]            max_wait;
  logic [31:0]            misses;
  logic                   miss_seen;
  logic [HOLD_BITS-1:0]   hold_count;

  // Per-port age, counted from the first clock a request is seen. Its wait
  // ends when the burst starts, and its deadline applies to the done. The
  // counters run one clock behind the engine, which leaves every figure as it is.
  logic [PORTS-1:0] pending;
  logic [PORTS-1:0] start_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending    <= '0;
      start_seen <= '0;
    end else begin
      pending    <= port_pending;
      start_seen <= port_started;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) wait_count <= '0;
    else
      for (int p = 0; p < PORTS; p++)
        if (!pending[p])                    wait_count[p] <= '0;
        else if (wait_count[p] != 16'hFFFF) wait_count[p] <= wait_count[p] + 1'b1;

  // Longest wait
  // The controller side only registers the wait of the port that starts, and the
  // maximum is kept further on, next to the register target. The target is placed
  // beside the host link, and no compare may span the die.
  // A burst's port is still waiting in the clock its start is seen, so its wait is
  // one more than its counter. A zero-word port has already dropped out of pending,
  // and its counter holds the whole wait.
  logic [15:0] start_count;
  logic        start_waiting;
  logic        start_valid;
  logic [16:0] start_sum;
  logic [15:0] finished_wait;
  logic        finished_valid;
  logic [15:0] offered_wait;
  logic        offered_valid;

  always_ff @(posedge clk) begin
    logic [15:0] count;
    logic        waiting;
    count   = '0;
    waiting = 1'b0;
    for (int p = 0; p < PORTS; p++)
      if (start_seen[p]) begin
        count   |= wait_count[p];
        waiting |= pending[p];
      end
    start_count   <= count;
    start_waiting <= waiting;
  end

  assign start_sum = start_count + 17'(start_waiting);

  always_ff @(posedge clk) begin
    finished_wait <= start_sum[16] ? 16'hFFFF : start_sum[15:0];
    offered_wait  <= finished_wait;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      start_valid    <= 1'b0;
      finished_valid <= 1'b0;
      offered_valid  <= 1'b0;
      max_wait       <= '0;
    end else begin
      start_valid    <= start_seen != '0;
      finished_valid <= start_valid;
      offered_valid  <= finished_valid;
      if (offered_valid && offered_wait > max_wait) max_wait <= offered_wait;
    end

`ifndef SYNTHESIS
  // The start mux takes one port, and the engine starts at most one port a clock.
  always_ff @(posedge clk)
    if (!$onehot0(start_seen))
      $error("sdram_regs: ports %b start in one clock", start_seen);
`endif

  // Misses and the error hold
  // The deadline runs from the request at the port, a clock before the edge register
  // shows it, so the counter meets it at DEADLINE - 2. A miss is found a clock ahead
  // from the counter one short of that, so that the count of misses in one clock is
  // registered with the miss.
  logic [PORTS-1:0] miss;
  logic [PORTS-1:0] miss_event;
  logic [3:0]       miss_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      miss       <= '0;
      miss_event <= '0;
      miss_count <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++)
        miss[p] <= port_pending[p] && pending[p] && wait_count[p] == 16'(DEADLINE - 3);
      miss_event <= miss;
      miss_count <= 4'($countones(miss));
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    for (int p = 0; p < PORTS; p++)
      if (miss[p] !== (pending[p] && wait_count[p] == 16'(DEADLINE - 2)))
        $error("sdram_regs: miss of port %0d differs from its counter", p);
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      misses     <= '0;
      miss_seen  <= 1'b0;
      hold_count <= '0;
      port_error <= 1'b1;
    end else begin
      if (|miss_event) begin
        misses     <= misses + 32'(miss_count);
        miss_seen  <= 1'b1;
        hold_count <= HOLD_BITS'(ERROR_HOLD);
      end else if (hold_count != 0) begin
        hold_count <= hold_count - 1'b1;
      end
      port_error <= !initialized || |miss_event || hold_count > 1;
    end

  // The deadline-miss interrupt cause: one pulse for each clock with a miss, so a
  // miss inside the error hold of an earlier one raises it again. Pulses leave at
  // least EVENT_GAP clocks apart (29.9 ns), so that the toggle crossing into the
  // host clock (10 ns) holds each level for two of its clocks; a miss inside the
  // gap leaves with the next pulse.
  localparam int EVENT_GAP = 4;
  localparam int GAP_BITS  = $clog2(EVENT_GAP);
  logic                miss_waiting;
  logic [GAP_BITS-1:0] event_gap;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      miss_waiting  <= 1'b0;
      event_gap     <= '0;
      deadline_miss <= 1'b0;
    end else begin
      deadline_miss <= 1'b0;
      if ((miss_waiting || |miss_event) && event_gap == 0) begin
        deadline_miss <= 1'b1;
        miss_waiting  <= 1'b0;
        event_gap     <= GAP_BITS'(EVENT_GAP - 1);
      end else begin
        if (|miss_event) miss_waiting <= 1'b1;
        if (event_gap != 0) event_gap <= event_gap - 1'b1;
      end
    end

  // Register target
  // Every sdram register is read-only, so write data are never used.
  // The block starts on a multiple of four, so the low two bits pick the register.
  if (RA_SDRAM_BASE[1:0] != 2'd0) begin : base_alignment
    $error("sdram_regs: RA_SDRAM_BASE must be a multiple of four");
  end

  function automatic logic register_exists(input logic [16:0] address);
    return address[16:2] == RA_SDRAM_BASE[16:2] && address[1:0] != 2'd3;
  endfunction

  // Request stage
  // The request is copied into flops of this unit before the decode, because the
  // crossing's own copy sits beside the host link. The crossing holds its copy from
  // rq_valid until rs_valid, so the stage loads only on rq_valid.
  logic        request_valid;
  logic        request_write;
  logic [16:0] request_address;

  always_ff @(posedge clk or posedge rst)
    if (rst) request_valid <= 1'b0;
    else     request_valid <= rq_valid;

  always_ff @(posedge clk)
    if (rq_valid) begin
      request_write   <= rq_write;
      request_address <= rq_addr;
    end

  // Access
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rs_valid  <= 1'b0;
      rs_rdata  <= '0;
      rs_status <= RB_OK;
    end else begin
      rs_valid  <= request_valid;
      rs_rdata  <= '0;
      rs_status <= RB_OK;
      if (request_valid && !register_exists(request_address))
        rs_status <= RB_DECODE;
      else if (request_valid && request_write)
        rs_status <= RB_REJECTED;
      else if (request_valid)
        case (request_address[1:0])
          2'd0:    rs_rdata <= {23'd0, miss_seen, refresh_debt, 3'd0, initialized};
          2'd1:    rs_rdata <= {16'd0, max_wait};
          default: rs_rdata <= misses;
        endcase
    end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] unused_wdata;
  assign unused_wdata = rq_wdata;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
