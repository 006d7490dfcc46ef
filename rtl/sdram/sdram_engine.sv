// SDRAM command engine: initialization, refresh, bank timing and row bursts.
// Each granted port moves one row of its channel's bank in a full-page burst
// from column 0, ended by a burst terminate, with the bank closed afterwards.
// The next burst is chosen LOOKAHEAD beats before the current one ends, so its
// activate overlaps the data of the previous burst when the banks differ, and a
// due refresh waits at most for the burst under way.
module sdram_engine
  import sdram_pkg::*;
#(
  parameter int INIT_CLOCKS      = INIT_WAIT,
  parameter int REFRESH_INTERVAL = T_REFI
) (
  input  logic                  clk,
  input  logic                  rst,

  // Ports
  input  logic [PORTS-1:0]      port_req,
  input  logic [PORTS-1:0][9:0] port_row,
  input  logic [PORTS-1:0][8:0] port_words,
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

  // Counter loads: a command allowed n clocks after another loads n - 1
  function automatic logic [3:0] gap(input int n);
    return (n > 1) ? 4'(n - 1) : 4'd0;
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
  logic [3:0]  staged_rcd;

  // Burst in its data phase
  logic        burst_active;
  logic [2:0]  burst_port;
  logic [8:0]  burst_words;
  logic [8:0]  burst_col;

  // Bank and bus timers
  logic [BANKS-1:0]      bank_open;
  logic [BANKS-1:0]      bank_close;
  logic [BANKS-1:0][3:0] bank_ras;
  logic [BANKS-1:0][3:0] bank_rc;
  logic [BANKS-1:0][3:0] bank_rp;
  logic [BANKS-1:0][3:0] bank_wr;
  logic [3:0]            rrd_count;
  logic [3:0]            rfc_count;
  logic [3:0]            mrd_count;
  logic [3:0]            turn_count;

  // Port bookkeeping
  logic [PORTS-1:0] in_service;
  logic [PORTS-1:0] done_previous;
  logic [PORTS-1:0] zero_done;
  logic [PORTS-1:0] eligible;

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
  logic       grant_valid;
  logic [2:0] grant_port;
  logic       grant_take;

  assign eligible     = port_req & ~in_service & ~port_done & ~done_previous;
  assign port_pending = (initialized ? eligible : '0) | in_service;

  sdram_arbiter arbiter (
    .clk         (clk),
    .rst         (rst),
    .eligible    (initialized ? eligible : '0),
    .take        (grant_take),
    .grant_valid (grant_valid),
    .grant_port  (grant_port)
  );

  // Decisions for this clock
  logic       staged_bank_free;
  logic       start_burst;
  logic       terminate;
  logic       precharge;
  logic [1:0] precharge_bank;
  logic       activate;
  logic       refresh;
  logic       all_idle;
  logic [8:0] remaining;
  logic [1:0] staged_bank;

  assign staged_bank = staged_port[2:1];
  assign remaining   = burst_words - burst_col;

  always_comb begin
    staged_bank_free = !bank_open[staged_bank] && bank_rp[staged_bank] == 0
                       && bank_rc[staged_bank] == 0;

    terminate   = burst_active && burst_col == burst_words;
    start_burst = !burst_active && staged_valid && staged_open && staged_rcd == 0
                  && (staged_port[0] || turn_count == 0);

    precharge      = 1'b0;
    precharge_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--)
      if (bank_close[b] && bank_ras[b] == 0 && bank_wr[b] == 0) begin
        precharge      = !terminate && !start_burst;
        precharge_bank = 2'(b);
      end

    activate = init_state == RUNNING && !terminate && !start_burst && !precharge
               && staged_valid && !staged_open && staged_bank_free
               && rrd_count == 0 && rfc_count == 0 && mrd_count == 0;

    all_idle = bank_open == '0 && bank_close == '0;
    for (int b = 0; b < BANKS; b++)
      if (bank_rp[b] != 0 || bank_rc[b] != 0) all_idle = 1'b0;

    refresh = init_state == RUNNING && refresh_debt != 0 && !staged_valid
              && !burst_active && all_idle && rfc_count == 0 && mrd_count == 0;

    grant_take = init_state == RUNNING && refresh_debt == 0 && !staged_valid
                 && (!burst_active || remaining <= 9'(LOOKAHEAD)) && grant_valid;
  end

  // Command word and beat strobes
  command_word_t command_next;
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
        if (init_count == 0) begin
          command_next.code        = CMD_PRECHARGE;
          command_next.address[10] = 1'b1;
        end
      end
      INIT_PRECHARGE: command_next.mask = 2'b11;
      INIT_REFRESHES: begin
        command_next.mask = 2'b11;
        if (rfc_count == 0) command_next.code = CMD_REFRESH;
      end
      INIT_MODE: begin
        command_next.mask = 2'b11;
        if (rfc_count == 0) begin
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
      init_refreshes <= '0;
      initialized    <= 1'b0;
    end else begin
      case (init_state)
        INIT_WAIT_STATE:
          if (init_count == 0) begin
            init_state <= INIT_PRECHARGE;
            init_count <= INIT_BITS'(gap(T_RP));
          end else begin
            init_count <= init_count - 1'b1;
          end
        INIT_PRECHARGE:
          if (init_count == 0) init_state <= INIT_REFRESHES;
          else                 init_count <= init_count - 1'b1;
        INIT_REFRESHES:
          if (rfc_count == 0) begin
            init_refreshes <= init_refreshes + 1'b1;
            if (init_refreshes == 4'(INIT_REFRESH - 1)) init_state <= INIT_MODE;
          end
        INIT_MODE:
          if (rfc_count == 0) init_state <= INIT_SETTLE;
        INIT_SETTLE:
          if (mrd_count == 0) begin
            init_state  <= RUNNING;
            initialized <= 1'b1;
          end
        default: ;
      endcase
    end

  // Refresh interval and debt
  assign refresh_tick = refresh_count == 0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      refresh_count <= REFRESH_BITS'(REFRESH_INTERVAL - 1);
      refresh_debt  <= '0;
    end else if (init_state == RUNNING) begin
      refresh_count <= refresh_tick ? REFRESH_BITS'(REFRESH_INTERVAL - 1)
                                    : refresh_count - 1'b1;
      if (refresh_tick && !refresh && refresh_debt != 4'hF)
        refresh_debt <= refresh_debt + 1'b1;
      else if (!refresh_tick && refresh)
        refresh_debt <= refresh_debt - 1'b1;
    end

  // Staging, bursts and timers
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      staged_valid  <= 1'b0;
      staged_port   <= '0;
      staged_row    <= '0;
      staged_words  <= '0;
      staged_open   <= 1'b0;
      staged_rcd    <= '0;
      burst_active  <= 1'b0;
      burst_port    <= '0;
      burst_words   <= '0;
      burst_col     <= '0;
      bank_open     <= '0;
      bank_close    <= '0;
      bank_ras      <= '0;
      bank_rc       <= '0;
      bank_rp       <= '0;
      bank_wr       <= '0;
      rrd_count     <= '0;
      rfc_count     <= '0;
      mrd_count     <= '0;
      turn_count    <= '0;
      in_service    <= '0;
      zero_done     <= '0;
    end else begin

      // Timers count down to zero
      for (int b = 0; b < BANKS; b++) begin
        if (bank_ras[b] != 0) bank_ras[b] <= bank_ras[b] - 1'b1;
        if (bank_rc[b]  != 0) bank_rc[b]  <= bank_rc[b]  - 1'b1;
        if (bank_rp[b]  != 0) bank_rp[b]  <= bank_rp[b]  - 1'b1;
        if (bank_wr[b]  != 0) bank_wr[b]  <= bank_wr[b]  - 1'b1;
      end
      if (rrd_count  != 0) rrd_count  <= rrd_count  - 1'b1;
      if (rfc_count  != 0) rfc_count  <= rfc_count  - 1'b1;
      if (mrd_count  != 0) mrd_count  <= mrd_count  - 1'b1;
      if (turn_count != 0) turn_count <= turn_count - 1'b1;
      if (staged_rcd != 0) staged_rcd <= staged_rcd - 1'b1;

      // Initialization commands
      if (command_next.code == CMD_PRECHARGE && command_next.address[10])
        bank_rp <= {BANKS{gap(T_RP)}};
      if (command_next.code == CMD_REFRESH)
        rfc_count <= gap(T_RFC);
      if (command_next.code == CMD_MODE)
        mrd_count <= gap(T_MRD);

      // Grant
      zero_done <= '0;
      if (grant_take) begin
        if (port_words[grant_port] == 0) begin
          zero_done[grant_port] <= 1'b1;
        end else begin
          staged_valid <= 1'b1;
          staged_port  <= grant_port;
          staged_row   <= port_row[grant_port];
          staged_words <= port_words[grant_port];
          staged_open  <= 1'b0;
        end
        in_service[grant_port] <= 1'b1;
      end

      // Activate
      if (activate) begin
        staged_open            <= 1'b1;
        staged_rcd             <= gap(T_RCD);
        bank_open[staged_bank] <= 1'b1;
        bank_ras[staged_bank]  <= gap(T_RAS);
        bank_rc[staged_bank]   <= gap(T_RC);
        rrd_count              <= gap(T_RRD);
      end

      // Data phase
      if (start_burst) begin
        staged_valid <= 1'b0;
        burst_active <= 1'b1;
        burst_port   <= staged_port;
        burst_words  <= staged_words;
        burst_col    <= 9'd1;
      end else if (terminate) begin
        burst_active                 <= 1'b0;
        bank_close[burst_port[2:1]]  <= 1'b1;
        bank_wr[burst_port[2:1]]     <= burst_port[0] ? 4'd0 : gap(T_WR - 1);
        if (burst_port[0]) turn_count <= 4'(READ_RETURN - 1);
      end else if (burst_active) begin
        burst_col <= burst_col + 1'b1;
      end

      // Close
      if (precharge) begin
        bank_open[precharge_bank]  <= 1'b0;
        bank_close[precharge_bank] <= 1'b0;
        bank_rp[precharge_bank]    <= gap(T_RP);
      end

      // Completion
      for (int p = 0; p < PORTS; p++)
        if (token_pipe[0].done && token_pipe[0].port == 3'(p) || zero_done[p])
          in_service[p] <= 1'b0;
    end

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
    end else begin
      command       <= command_next;
      write_beat    <= fetch_valid;
      write_port    <= fetch_port;
      xfer_rd       <= fetch_valid ? PORTS'(1) << fetch_port : '0;
      xfer_wr       <= token_pipe[0].beat ? PORTS'(1) << token_pipe[0].port : '0;
      done_previous <= port_done;
      port_done     <= zero_done;
      port_started  <= zero_done | (start_burst ? PORTS'(1) << staged_port : '0);
      if (token_pipe[0].done) port_done[token_pipe[0].port] <= 1'b1;
      if (fetch_valid)               xfer_col <= fetch_col;
      else if (token_pipe[0].beat)   xfer_col <= return_col;
    end

endmodule
