// SDRAM command engine: initialization, refresh, bank timing and row bursts.
// Each granted port moves one row of its channel's bank in a full-page burst
// from column 0, ended by a burst terminate, with the bank closed afterwards.
// The next burst is chosen LOOKAHEAD beats before the current one ends, so its
// activate overlaps the data of the previous burst when the banks differ, and a
// due refresh waits at most for the burst under way. The start, activate and
// refresh decisions and the burst terminate come from flags that are computed a
// clock ahead, which keeps the command choice to two LUT levels.
module sdram_engine
  import sdram_pkg::*;
#(
  parameter int INIT_CLOCKS      = INIT_WAIT,
  parameter int REFRESH_INTERVAL = T_REFI
) (
  input  logic                  clk,
  input  logic                  rst,

  // Ports, requests as registered at the controller's edge
  input  logic [PORTS-1:0]      request,
  input  logic [PORTS-1:0]      request_grant,
  input  logic [PORTS-1:0][9:0] request_row,
  input  logic [PORTS-1:0][8:0] request_words,
  output logic [PORTS-1:0]      port_done,
  output logic [PORTS-1:0]      port_pending,
  output logic [PORTS-1:0]      port_started,
  output logic [8:0]            xfer_col,
  output logic [PORTS-1:0]      xfer_rd,
  output logic [PORTS-1:0]      xfer_wr,

  // Toward the PHY, at engine time
  output command_word_t         command,
  output logic                  write_beat,
  output logic [2:0]            write_port,

  // Status
  output logic                  initialized,
  output logic [3:0]            refresh_debt
);

  // Timer lengths: a command allowed n clocks after another keeps its timer busy n - 1
  function automatic int gap(input int n);
    return (n > 1) ? n - 1 : 0;
  endfunction

  localparam int INIT_BITS    = $clog2(INIT_CLOCKS + 1);
  localparam int REFRESH_BITS = $clog2(REFRESH_INTERVAL + 1);

  typedef enum logic [2:0] {
    INIT_WAIT_STATE,
    INIT_PRECHARGE,
    INIT_REFRESHES,
    INIT_MODE,
    INIT_SETTLE,
    RUNNING
  } init_state_t;

  init_state_t           init_state;
  logic [INIT_BITS-1:0]  init_count;
  logic                  init_zero;
  logic [3:0]            init_refreshes;

  // Refresh debt
  logic [REFRESH_BITS-1:0] refresh_count;
  logic                    refresh_tick;

  // Staged burst, chosen but not started
  logic        staged_valid;
  logic [2:0]  staged_port;
  logic [9:0]  staged_row;
  logic [8:0]  staged_words;
  logic        staged_open;

  // Burst in its data phase
  logic        burst_active;
  logic [2:0]  burst_port;
  logic [8:0]  burst_col;
  logic [8:0]  burst_left;
  logic        burst_last;
  logic        burst_near;

  // Bank and bus timers
  logic [BANKS-1:0] bank_open;
  logic [BANKS-1:0] bank_close;
  logic [BANKS-1:0] ras_idle, rc_idle, rp_idle, wr_idle;
  logic [BANKS-1:0] ras_soon, rc_soon, rp_soon, wr_soon;
  logic [BANKS-1:0] ras_load, rp_load, wr_load;
  logic             rrd_idle, rfc_idle, mrd_idle, turn_idle, rcd_idle;
  logic             rrd_soon, rfc_soon, mrd_soon, turn_soon, rcd_soon;
  logic             refresh_command, mode_command, precharge_all;
  logic             write_end, read_end;

  // Decision flags, each the registered value of its expression below
  logic             start_due;
  logic             terminate_due;
  logic [BANKS-1:0] precharge_ready;
  logic             activate_ready;
  logic             refresh_ready;
  logic             grant_open;

  // Port bookkeeping
  logic [PORTS-1:0] in_service;
  logic [PORTS-1:0] done_previous;
  logic [PORTS-1:0] done_earlier;
  logic [PORTS-1:0] zero_done;
  logic [PORTS-1:0] eligible;
  logic [PORTS-1:0] zero_words;

  // Read return and done tokens, delayed to the port side
  typedef struct packed {
    logic       beat;
    logic       first;
    logic       done;
    logic [2:0] port;
  } token_t;

  token_t [READ_RETURN-1:0] token_pipe;
  token_t                   token_next;
  logic [8:0]               return_col;

  // Arbiter
  logic             grant_valid;
  logic [2:0]       grant_port;
  logic [PORTS-1:0] grant_select;
  logic             grant_take;
  logic             grant_staged;

  // A port may leave port_req high in the clock of its done and the next, and the
  // edge register shows both a clock late, so three clocks are masked.
  assign eligible     = request & ~in_service & ~port_done & ~done_previous & ~done_earlier;
  assign port_pending = (initialized ? eligible : '0) | in_service;

  sdram_arbiter arbiter (
    .clk          (clk),
    .rst          (rst),
    .requests     (initialized ? eligible : '0),
    .take         (grant_take),
    .grant_valid  (grant_valid),
    .grant_port   (grant_port),
    .grant_select (grant_select)
  );

  // Decisions for this clock
  command_word_t command_next;
  logic       start_burst;
  logic       terminate;
  logic       precharge;
  logic [1:0] precharge_bank;
  logic       activate;
  logic       refresh;
  logic [1:0] staged_bank;

  assign staged_bank = staged_port[2:1];

  always_comb begin
    terminate   = terminate_due;
    start_burst = start_due;

    precharge      = 1'b0;
    precharge_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--)
      if (precharge_ready[b]) begin
        precharge      = !terminate && !start_burst;
        precharge_bank = 2'(b);
      end

    activate = activate_ready && !terminate && precharge_ready == '0;
    refresh  = refresh_ready;

    // The arbiter picked from requests a clock old and never a port in
    // service or just done, so only the request itself is checked again.
    grant_take = grant_open && (!burst_active || burst_near)
                 && (grant_select & request_grant) != '0;
    grant_staged = grant_take && (grant_select & zero_words) == '0;
  end

  // Timer loads
  assign refresh_command = init_state == INIT_REFRESHES && rfc_idle || refresh;
  assign mode_command    = init_state == INIT_MODE && rfc_idle;
  assign precharge_all   = init_state == INIT_WAIT_STATE && init_zero;
  assign write_end       = terminate && !burst_port[0];
  assign read_end        = terminate && burst_port[0];

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      ras_load[b] = activate && staged_bank == 2'(b);
      rp_load[b]  = precharge_all || precharge && precharge_bank == 2'(b);
      wr_load[b]  = write_end && burst_port[2:1] == 2'(b);
    end

  for (genvar b = 0; b < BANKS; b++) begin : bank_timer
    sdram_timer #(gap(T_RAS))    ras (.clk, .rst, .load (ras_load[b]), .idle (ras_idle[b]), .soon (ras_soon[b]));
    sdram_timer #(gap(T_RC))     rc  (.clk, .rst, .load (ras_load[b]), .idle (rc_idle[b]),  .soon (rc_soon[b]));
    sdram_timer #(gap(T_RP))     rp  (.clk, .rst, .load (rp_load[b]),  .idle (rp_idle[b]),  .soon (rp_soon[b]));
    sdram_timer #(gap(T_WR - 1)) wr  (.clk, .rst, .load (wr_load[b]),  .idle (wr_idle[b]),  .soon (wr_soon[b]));
  end

  sdram_timer #(gap(T_RRD))       rrd  (.clk, .rst, .load (activate),        .idle (rrd_idle),  .soon (rrd_soon));
  sdram_timer #(gap(T_RFC))       rfc  (.clk, .rst, .load (refresh_command), .idle (rfc_idle),  .soon (rfc_soon));
  sdram_timer #(gap(T_MRD))       mrd  (.clk, .rst, .load (mode_command),    .idle (mrd_idle),  .soon (mrd_soon));
  sdram_timer #(gap(T_RCD))       rcd  (.clk, .rst, .load (activate),        .idle (rcd_idle),  .soon (rcd_soon));
  sdram_timer #(READ_RETURN - 1)  turn (.clk, .rst, .load (read_end),        .idle (turn_idle), .soon (turn_soon));

  // Command word and beat strobes
  logic          fetch_valid;
  logic [2:0]    fetch_port;
  logic [8:0]    fetch_col;

  always_comb begin
    command_next = '{code: CMD_NOP, bank: '0, address: '0, mask: 2'b00};
    fetch_valid  = 1'b0;
    fetch_port   = burst_port;
    fetch_col    = burst_col;
    token_next   = '0;

    case (init_state)
      INIT_WAIT_STATE: begin
        command_next.mask = 2'b11;
        if (init_zero) begin
          command_next.code        = CMD_PRECHARGE;
          command_next.address[10] = 1'b1;
        end
      end
      INIT_PRECHARGE: command_next.mask = 2'b11;
      INIT_REFRESHES: begin
        command_next.mask = 2'b11;
        if (rfc_idle) command_next.code = CMD_REFRESH;
      end
      INIT_MODE: begin
        command_next.mask = 2'b11;
        if (rfc_idle) begin
          command_next.code    = CMD_MODE;
          command_next.address = MODE_REGISTER;
        end
      end
      INIT_SETTLE: command_next.mask = 2'b11;
      default: begin
        if (start_burst) begin
          command_next.code = staged_port[0] ? CMD_READ : CMD_WRITE;
          command_next.bank = staged_bank;
          fetch_valid       = !staged_port[0];
          fetch_port        = staged_port;
          fetch_col         = '0;
          token_next        = '{beat: staged_port[0], first: 1'b1, done: 1'b0,
                                port: staged_port};
        end else if (terminate) begin
          command_next.code = CMD_TERMINATE;
          token_next        = '{beat: 1'b0, first: 1'b0, done: 1'b1, port: burst_port};
        end else begin
          if (burst_active) begin
            fetch_valid = !burst_port[0];
            token_next  = '{beat: burst_port[0], first: 1'b0, done: 1'b0,
                            port: burst_port};
          end
          if (precharge) begin
            command_next.code = CMD_PRECHARGE;
            command_next.bank = precharge_bank;
          end else if (activate) begin
            command_next.code    = CMD_ACTIVE;
            command_next.bank    = staged_bank;
            command_next.address = {3'b000, staged_row};
          end else if (refresh) begin
            command_next.code = CMD_REFRESH;
          end
        end
      end
    endcase
  end

  // Initialization sequence
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      init_state     <= INIT_WAIT_STATE;
      init_count     <= INIT_BITS'(INIT_CLOCKS);
      init_zero      <= INIT_CLOCKS == 0;
      init_refreshes <= '0;
      initialized    <= 1'b0;
    end else begin
      case (init_state)
        INIT_WAIT_STATE:
          if (init_zero) begin
            init_state <= INIT_PRECHARGE;
            init_count <= INIT_BITS'(gap(T_RP));
            init_zero  <= gap(T_RP) == 0;
          end else begin
            init_count <= init_count - 1'b1;
            init_zero  <= init_count == 1;
          end
        INIT_PRECHARGE:
          if (init_zero) begin
            init_state <= INIT_REFRESHES;
          end else begin
            init_count <= init_count - 1'b1;
            init_zero  <= init_count == 1;
          end
        INIT_REFRESHES:
          if (rfc_idle) begin
            init_refreshes <= init_refreshes + 1'b1;
            if (init_refreshes == 4'(INIT_REFRESH - 1)) init_state <= INIT_MODE;
          end
        INIT_MODE:
          if (rfc_idle) init_state <= INIT_SETTLE;
        INIT_SETTLE:
          if (mrd_idle) begin
            init_state  <= RUNNING;
            initialized <= 1'b1;
          end
        default: ;
      endcase
    end

  // Refresh interval and debt
  logic       debt_tick;
  logic [3:0] debt_next;

  assign debt_tick = initialized && refresh_tick;

  always_comb begin
    debt_next = refresh_debt;
    if (debt_tick && !refresh && refresh_debt != 4'hF)
      debt_next = refresh_debt + 1'b1;
    else if (!debt_tick && refresh)
      debt_next = refresh_debt - 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      refresh_count <= REFRESH_BITS'(REFRESH_INTERVAL - 1);
      refresh_tick  <= REFRESH_INTERVAL == 1;
      refresh_debt  <= '0;
    end else begin
      if (initialized) begin
        refresh_count <= refresh_tick ? REFRESH_BITS'(REFRESH_INTERVAL - 1)
                                      : refresh_count - 1'b1;
        refresh_tick  <= refresh_tick ? REFRESH_INTERVAL == 1 : refresh_count == 1;
      end
      refresh_debt <= debt_next;
    end

  // Decision flags for the next clock
  // Each flag is its expression evaluated on the next state, cut down by what the
  // command rules exclude: a staged burst blocks grants and refreshes, a grant
  // needs no staged burst, and only a closing bank can be precharged. The
  // simulation checks below compare every flag with its plain expression.
  function automatic logic next_idle(input logic load, input int length, input logic soon);
    return load ? length == 0 : soon;
  endfunction

  logic [BANKS-1:0] free_soon;
  logic [BANKS-1:0] close_next;
  logic             idle_soon;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      free_soon[b]  = !bank_open[b] && rp_soon[b] && rc_soon[b];
      close_next[b] = precharge && precharge_bank == 2'(b) ? 1'b0
                    : terminate && burst_port[2:1] == 2'(b) ? 1'b1 : bank_close[b];
    end
    idle_soon = bank_open == '0 && bank_close == '0 && &rp_soon && &rc_soon;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      start_due       <= 1'b0;
      terminate_due   <= 1'b0;
      precharge_ready <= '0;
      activate_ready  <= 1'b0;
      refresh_ready   <= 1'b0;
      grant_open      <= 1'b0;
    end else begin
      start_due <= staged_valid && staged_open && !start_burst
                   && next_idle(activate, gap(T_RCD), rcd_soon)
                   && (!burst_active || terminate)
                   && (staged_port[0] || next_idle(read_end, READ_RETURN - 1, turn_soon));

      terminate_due <= start_burst ? staged_words == 9'd1
                                   : burst_active && !terminate && burst_left == 9'd1;

      // A closing bank is open, so no activate loads its tRAS timer.
      for (int b = 0; b < BANKS; b++)
        precharge_ready[b] <= close_next[b] && ras_soon[b]
                              && next_idle(wr_load[b], gap(T_WR - 1), wr_soon[b]);

      if (grant_staged)
        activate_ready <= free_soon[grant_port[2:1]] && rrd_soon && rfc_soon && mrd_soon;
      else
        activate_ready <= staged_valid && !staged_open && !activate && free_soon[staged_bank]
                          && rrd_soon && rfc_soon && mrd_soon;

      refresh_ready <= !staged_valid && !grant_staged && !burst_active && idle_soon
                       && (refresh_debt != 0 || debt_tick)
                       && next_idle(refresh_command, gap(T_RFC), rfc_soon)
                       && next_idle(mode_command, gap(T_MRD), mrd_soon);

      grant_open <= (initialized || init_state == INIT_SETTLE && mrd_idle) && debt_next == 0
                    && !grant_staged && !(staged_valid && !start_burst);
    end

`ifndef SYNTHESIS
  // Flags against their plain expressions, from the end of initialization
  always_ff @(posedge clk)
    if (initialized === 1'b1) begin
      if (start_due !== (!burst_active && staged_valid && staged_open && rcd_idle
                         && (staged_port[0] || turn_idle)))
        $error("sdram_engine: start_due differs from its expression");
      if (terminate_due !== (burst_active && burst_last))
        $error("sdram_engine: terminate_due differs from its expression");
      if (precharge_ready !== (bank_close & ras_idle & wr_idle))
        $error("sdram_engine: precharge_ready differs from its expression");
      if (activate_ready !== (initialized && staged_valid && !staged_open && !bank_open[staged_bank]
                              && rp_idle[staged_bank] && rc_idle[staged_bank]
                              && rrd_idle && rfc_idle && mrd_idle))
        $error("sdram_engine: activate_ready differs from its expression");
      if (refresh_ready !== (initialized && refresh_debt != 0 && !staged_valid && !burst_active
                             && bank_open == '0 && bank_close == '0 && &rp_idle && &rc_idle
                             && rfc_idle && mrd_idle))
        $error("sdram_engine: refresh_ready differs from its expression");
      if (grant_open !== (initialized && refresh_debt == 0 && !staged_valid))
        $error("sdram_engine: grant_open differs from its expression");
      if (refresh_tick !== (refresh_count == 0) || init_zero !== (init_count == 0))
        $error("sdram_engine: a counter flag differs from its counter");
      if (grant_valid !== (grant_select != '0))
        $error("sdram_engine: grant_select does not follow grant_valid");
      if ((grant_select & request_grant) !== (grant_select & request))
        $error("sdram_engine: the grant check's copy of the requests differs");
      if (grant_valid && eligible[grant_port] !== request[grant_port])
        $error("sdram_engine: granted port %0d is in service or just done", grant_port);
    end
`endif

  // Staging, bursts and timers
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      staged_valid  <= 1'b0;
      staged_port   <= '0;
      staged_row    <= '0;
      staged_words  <= '0;
      staged_open   <= 1'b0;
      burst_active  <= 1'b0;
      burst_port    <= '0;
      burst_col     <= '0;
      burst_left    <= '0;
      burst_last    <= 1'b0;
      burst_near    <= 1'b0;
      bank_open     <= '0;
      bank_close    <= '0;
      in_service    <= '0;
      zero_done     <= '0;
    end else begin

      // Grant
      zero_done <= '0;
      if (grant_take) begin
        if (!grant_staged) begin
          zero_done[grant_port] <= 1'b1;
        end else begin
          staged_valid <= 1'b1;
          staged_port  <= grant_port;
          staged_row   <= request_row[grant_port];
          staged_words <= request_words[grant_port];
          staged_open  <= 1'b0;
        end
        in_service[grant_port] <= 1'b1;
      end

      // Activate
      if (activate) begin
        staged_open            <= 1'b1;
        bank_open[staged_bank] <= 1'b1;
      end

      // Data phase
      if (start_burst) begin
        staged_valid <= 1'b0;
        burst_active <= 1'b1;
        burst_port   <= staged_port;
      end else if (terminate) begin
        burst_active                <= 1'b0;
        bank_close[burst_port[2:1]] <= 1'b1;
      end

      // Beat counters
      // They step on their own burst_last and leave terminate_due to the command
      // decision. Sharing one flip-flop put it beside the counters, far from the
      // decision, on a routed run.
      if (start_burst) begin
        burst_col    <= 9'd1;
        burst_left   <= staged_words - 1'b1;
        burst_last   <= staged_words == 9'd1;
        burst_near   <= staged_words <= 9'(LOOKAHEAD + 1);
      end else if (burst_active && !burst_last) begin
        burst_col  <= burst_col + 1'b1;
        burst_left <= burst_left - 1'b1;
        burst_last <= burst_left == 9'd1;
        burst_near <= burst_left <= 9'(LOOKAHEAD + 1);
      end

      // Close
      if (precharge) begin
        bank_open[precharge_bank]  <= 1'b0;
        bank_close[precharge_bank] <= 1'b0;
      end

      // Completion
      for (int p = 0; p < PORTS; p++)
        if (token_pipe[0].done && token_pipe[0].port == 3'(p) || zero_done[p])
          in_service[p] <= 1'b0;
    end

  // Zero-word requests, seen a clock ahead of the grant
  always_ff @(posedge clk or posedge rst)
    if (rst) zero_words <= '0;
    else     for (int p = 0; p < PORTS; p++) zero_words[p] <= request_words[p] == 0;

  // Port-side delay of read beats and completions
  always_ff @(posedge clk or posedge rst)
    if (rst) token_pipe <= '0;
    else     token_pipe <= {token_next, token_pipe[READ_RETURN-1:1]};

  always_comb
    return_col = token_pipe[0].first ? 9'd0 : xfer_col + 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      command       <= '{code: CMD_INHIBIT, bank: '0, address: '0, mask: 2'b11};
      write_beat    <= 1'b0;
      write_port    <= '0;
      xfer_rd       <= '0;
      xfer_wr       <= '0;
      xfer_col      <= '0;
      port_done     <= '0;
      port_started  <= '0;
      done_previous <= '0;
      done_earlier  <= '0;
    end else begin
      command       <= command_next;
      write_beat    <= fetch_valid;
      write_port    <= fetch_port;
      xfer_rd       <= fetch_valid ? PORTS'(1) << fetch_port : '0;
      xfer_wr       <= token_pipe[0].beat ? PORTS'(1) << token_pipe[0].port : '0;
      done_previous <= port_done;
      done_earlier  <= done_previous;
      port_done     <= zero_done;
      port_started  <= zero_done | (start_burst ? PORTS'(1) << staged_port : '0);
      if (token_pipe[0].done) port_done[token_pipe[0].port] <= 1'b1;
      if (fetch_valid)               xfer_col <= fetch_col;
      else if (token_pipe[0].beat)   xfer_col <= return_col;
    end

endmodule
