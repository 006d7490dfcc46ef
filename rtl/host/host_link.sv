// Everything of the host link that runs in the bridge clock: the bridge bus, the packet
// receiver and transmitter, the register bus with its host registers and I2C master, the
// curve and statistics queues, interrupt packets and one register crossing per domain.
// The register queue, the curve queue and the statistics queue share the register bus
// one request at a time, and every request gets exactly one answer.
module host_link
  import itm_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  inout  wire  [15:0]       usb_data,
  inout  wire  [1:0]        usb_be,
  input  logic              usb_rxf_n,
  input  logic              usb_txe_n,
  output logic              usb_rd_n,
  output logic              usb_wr_n,
  output logic              usb_oe_n,
  output logic              usb_siwu_n,
  output logic              usb_reset_n,

  inout  wire               i2c_scl,
  inout  wire               i2c_sda,

  output logic [6:0]        domain_reset,

  input  logic [6:0]        target_clk,
  input  logic [6:0]        target_rst,
  output logic [6:0]        target_link_reset,
  output logic [6:0]        target_rq_valid,
  output logic [6:0]        target_rq_write,
  output logic [6:0][16:0]  target_rq_addr,
  output logic [6:0][31:0]  target_rq_wdata,
  input  logic [6:0]        target_rs_valid,
  input  logic [6:0][31:0]  target_rs_rdata,
  input  logic [6:0][2:0]   target_rs_status,

  input  logic [7:0]        proc_event,
  input  logic              sdram_event,
  input  logic              vout_event
);

  localparam logic [2:0] RB_PACKET_ERROR = 3'd5;
  localparam int         POLL_CLOCKS     = 1024;

  localparam logic [3:0] RESULT_DONE       = 4'd0;
  localparam logic [3:0] RESULT_PACKET     = 4'd1;
  localparam logic [3:0] RESULT_BOUNDS     = 4'd2;
  localparam logic [3:0] RESULT_PENDING    = 4'd3;
  localparam logic [3:0] RESULT_RESET      = 4'd4;
  localparam logic [3:0] RESULT_DESCRIPTOR = 4'd5;

  // Bridge pins
  logic [15:0] data_in, data_out, data_drive;
  logic [1:0]  be_out, be_drive;
  logic        rxf_n, txe_n, rd_n, wr_n, oe_n;

  io_bidir_reg #(.WIDTH(16)) u_usb_data (
    .clk, .rst, .d(data_out), .drive(data_drive), .q(data_in), .pad(usb_data));

  /* verilator lint_off PINCONNECTEMPTY */
  io_bidir_reg #(.WIDTH(2)) u_usb_be (
    .clk, .rst, .d(be_out), .drive(be_drive), .q(), .pad(usb_be));
  /* verilator lint_on PINCONNECTEMPTY */

  io_input_reg #(.WIDTH(2)) u_usb_flags (
    .clk, .pad({usb_rxf_n, usb_txe_n}), .q({rxf_n, txe_n}));

  // usb_reset_n stays high. A bridge reset would stop the clock that our own reset
  // needs for its release, so the board resets the bridge from the reset pin.
  io_output_reg #(.WIDTH(5), .RESET_VALUE(5'b11111)) u_usb_strobes (
    .clk, .rst, .d({rd_n, wr_n, oe_n, 1'b1, 1'b1}),
    .pad({usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_reset_n}));

  // Bridge bus
  logic        rx_valid, rx_room, tx_valid, tx_ready;
  logic [15:0] rx_word, tx_word;

  host_bridge u_bridge (
    .clk, .rst,
    .usb_data_in(data_in), .usb_data_out(data_out), .usb_data_drive(data_drive),
    .usb_be_out(be_out), .usb_be_drive(be_drive),
    .usb_rxf_n(rxf_n), .usb_txe_n(txe_n), .usb_rd_n(rd_n), .usb_wr_n(wr_n), .usb_oe_n(oe_n),
    .rx_valid, .rx_word, .rx_room, .tx_valid, .tx_word, .tx_ready);

  // Receiver
  logic [31:0]        rx_timeout;
  logic               packet_valid, packet_failed, packet_taken;
  logic [3:0]         packet_type, packet_queue;
  logic [7:0]         packet_tag;
  logic [11:0]        packet_length, packet_base, data_address;
  logic [7:0][15:0]   packet_head;
  logic [15:0]        data_word;
  logic               dropped;
  logic [2:0]         drop_cause;

  host_rx u_rx (
    .clk, .rst, .word_valid(rx_valid), .word(rx_word), .room(rx_room), .timeout(rx_timeout),
    .packet_valid, .packet_failed, .packet_type, .packet_queue, .packet_tag, .packet_length,
    .packet_head, .packet_base, .packet_taken, .data_address, .data_word,
    .dropped, .drop_cause);

  logic is_register, is_curve, is_stats;

  assign is_register = packet_valid && (packet_type == PT_REG_WRITE || packet_type == PT_REG_READ);
  assign is_curve    = packet_valid && packet_type == PT_CONTROL && packet_queue == Q_CURVE;
  assign is_stats    = packet_valid && packet_type == PT_CONTROL && packet_queue == Q_STATS;

  // Register bus requesters: 0 register queue, 1 curve queue, 2 statistics queue
  logic [2:0]        bus_request;
  logic [2:0]        bus_write;
  logic [2:0][16:0]  bus_addr;
  logic [2:0][31:0]  bus_wdata;
  logic [2:0]        bus_answer;
  logic [31:0]       bus_rdata;
  logic [2:0]        bus_status;

  // Transmit sources: 0 interrupt, 1 register acknowledge, 2 curve status, 3 statistics status
  logic [3:0]        tx_request, tx_done;
  logic [3:0][15:0]  tx_header;
  logic [3:0][11:0]  tx_length;
  logic [1:0]        tx_source;
  logic [11:0]       tx_index;
  logic [15:0]       tx_payload;

  // Register queue
  typedef enum logic [1:0] { REG_IDLE, REG_BUS, REG_ANSWER } register_state_t;

  register_state_t register_state;
  logic [7:0]      register_tag;
  logic [16:0]     register_addr;
  logic [31:0]     register_data;
  logic [2:0]      register_outcome;
  logic            curve_active;
  logic [1:0]      curve_channel;
  logic            register_blocked;
  logic [16:0]     packet_addr;

  assign packet_addr = {packet_head[0][0], packet_head[1]};

  // While the curve queue works on a channel, the register queue may not write
  // that channel's tables or commit them, so two writers never share one load.
  assign register_blocked = curve_active && packet_type == PT_REG_WRITE
                         && (packet_addr[16:15] == 2'b01 && packet_addr[14:13] == curve_channel
                             || packet_addr == RA_CHAN_BASE + 17'h9 + {7'd0, curve_channel, 8'd0});

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      register_state   <= REG_IDLE;
      register_tag     <= '0;
      register_addr    <= '0;
      register_data    <= '0;
      register_outcome <= RB_OK;
      bus_request[0]   <= 1'b0;
      bus_write[0]     <= 1'b0;
    end else
      case (register_state)
        REG_IDLE:
          if (is_register) begin
            register_tag  <= packet_tag;
            register_addr <= packet_failed ? '0 : packet_addr;
            register_data <= packet_failed ? '0 : {packet_head[2], packet_head[3]};
            if (packet_failed) begin
              register_outcome <= RB_PACKET_ERROR;
              register_state   <= REG_ANSWER;
            end else if (register_blocked) begin
              register_outcome <= RB_REJECTED;
              register_state   <= REG_ANSWER;
            end else begin
              bus_request[0] <= 1'b1;
              bus_write[0]   <= packet_type == PT_REG_WRITE;
              register_state <= REG_BUS;
            end
          end

        REG_BUS:
          if (bus_answer[0]) begin
            bus_request[0]   <= 1'b0;
            register_outcome <= bus_status;
            if (!bus_write[0]) register_data <= bus_rdata;
            register_state   <= REG_ANSWER;
          end

        default:
          if (tx_done[1]) register_state <= REG_IDLE;
      endcase

  assign bus_addr[0]  = register_addr;
  assign bus_wdata[0] = register_data;

  logic register_take;
  assign register_take = register_state == REG_IDLE && is_register;

  assign tx_request[1] = register_state == REG_ANSWER;
  assign tx_header[1]  = {PT_REG_ACK, Q_REGISTER, register_tag};
  assign tx_length[1]  = 12'd5;

  // Curve queue
  typedef enum logic [2:0] { CURVE_IDLE, CURVE_CHECK, CURVE_FETCH, CURVE_WRITE, CURVE_COMMIT,
                             CURVE_WAIT, CURVE_POLL, CURVE_ANSWER } curve_state_t;

  curve_state_t    curve_state;
  logic [7:0]      curve_tag;
  logic [15:0]     curve_command, curve_kind_word;
  logic            curve_range, curve_commit, curve_holding;
  logic [11:0]     curve_entry, curve_count, curve_base;
  logic            curve_live_before, curve_live;
  logic [3:0]      curve_result;
  logic [15:0]     curve_wait;
  logic [1:0]      curve_fetched;
  logic            descriptor_ok;
  logic [16:0]     status_addr;

  // Registered, because it decides packet_taken and with it the receiver's next
  // scan. The head words settle at least three clocks before packet_valid rises.
  always_ff @(posedge clk or posedge rst)
    if (rst) descriptor_ok <= 1'b0;
    else descriptor_ok <= packet_head[0] == 16'd1 && packet_head[1][15:10] == '0
                      && packet_head[1][7:2] == '0 && packet_head[1][9:8] <= 2'd1
                      && packet_head[2] == '0
                      && packet_head[3] == (packet_head[1][8] ? 16'd2048 : 16'd1024)
                      && packet_length == 12'(packet_head[3]) + 12'd8
                      && packet_head[4][15:1] == '0
                      && packet_head[5] == '0 && packet_head[6] == '0 && packet_head[7] == '0;

  assign status_addr = RA_CHAN_BASE + 17'h1 + {7'd0, curve_channel, 8'd0};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      curve_state       <= CURVE_IDLE;
      curve_tag         <= '0;
      curve_command     <= '0;
      curve_kind_word   <= '0;
      curve_channel     <= '0;
      curve_range       <= 1'b0;
      curve_commit      <= 1'b0;
      curve_holding     <= 1'b0;
      curve_entry       <= '0;
      curve_count       <= '0;
      curve_base        <= '0;
      curve_live_before <= 1'b0;
      curve_live        <= 1'b0;
      curve_result      <= RESULT_DONE;
      curve_wait        <= '0;
      curve_fetched     <= '0;
      bus_request[1]    <= 1'b0;
      bus_write[1]      <= 1'b0;
      bus_addr[1]       <= '0;
      bus_wdata[1]      <= '0;
    end else begin
      curve_fetched <= '0;

      case (curve_state)
        // The register queue's last request finishes first, so that the check
        // below covers every register write that could touch this table.
        CURVE_IDLE:
          if (is_curve && register_state != REG_BUS) begin
            curve_tag       <= packet_tag;
            curve_command   <= packet_head[0];
            curve_kind_word <= packet_head[1];
            curve_channel   <= packet_head[1][1:0];
            curve_range     <= packet_head[1][8];
            curve_commit    <= packet_head[4][0];
            curve_count     <= packet_head[3][11:0];
            curve_base      <= packet_base + 12'd8;
            curve_live      <= 1'b0;
            curve_holding   <= !packet_failed && descriptor_ok;
            if (packet_failed) begin
              curve_result <= RESULT_PACKET;
              curve_state  <= CURVE_ANSWER;
            end else if (!descriptor_ok) begin
              curve_result <= RESULT_DESCRIPTOR;
              curve_state  <= CURVE_ANSWER;
            end else begin
              bus_request[1] <= 1'b1;
              bus_write[1]   <= 1'b0;
              bus_addr[1]    <= RA_CHAN_BASE + 17'h1 + {7'd0, packet_head[1][1:0], 8'd0};
              curve_state    <= CURVE_CHECK;
            end
          end

        CURVE_CHECK:
          if (bus_answer[1]) begin
            bus_request[1]    <= 1'b0;
            curve_live_before <= curve_range ? bus_rdata[5] : bus_rdata[4];
            curve_live        <= curve_range ? bus_rdata[5] : bus_rdata[4];
            curve_entry       <= '0;
            if (bus_status != RB_OK) begin
              curve_result <= RESULT_RESET;
              curve_state  <= CURVE_ANSWER;
            end else if (curve_range ? bus_rdata[7] : bus_rdata[6]) begin
              curve_result <= RESULT_PENDING;
              curve_state  <= CURVE_ANSWER;
            end else begin
              curve_state <= CURVE_FETCH;
            end
          end

        // The ring answers two clocks after its address
        CURVE_FETCH:
          if (curve_fetched[1]) begin
            bus_request[1] <= 1'b1;
            bus_write[1]   <= 1'b1;
            bus_addr[1]    <= (curve_range ? RA_PHI_BASE : RA_CURVE_BASE)
                            + {2'd0, curve_channel, 13'd0} + {5'd0, curve_entry};
            bus_wdata[1]   <= curve_range ? {{20{data_word[11]}}, data_word[11:0]} : {16'd0, data_word};
            curve_state    <= CURVE_WRITE;
          end else begin
            curve_fetched <= {curve_fetched[0], 1'b1};
          end

        CURVE_WRITE:
          if (bus_answer[1]) begin
            bus_request[1] <= 1'b0;
            curve_entry    <= curve_entry + 12'd1;
            if (bus_status != RB_OK) begin
              curve_result <= bus_status == RB_REJECTED ? (curve_range ? RESULT_BOUNDS : RESULT_PENDING)
                                                        : RESULT_RESET;
              curve_state  <= CURVE_ANSWER;
            end else if (curve_entry + 12'd1 != curve_count) begin
              curve_state <= CURVE_FETCH;
            end else if (curve_commit) begin
              bus_request[1] <= 1'b1;
              bus_write[1]   <= 1'b1;
              bus_addr[1]    <= RA_CHAN_BASE + 17'h9 + {7'd0, curve_channel, 8'd0};
              bus_wdata[1]   <= curve_range ? 32'd2 : 32'd1;
              curve_state    <= CURVE_COMMIT;
            end else begin
              curve_result <= RESULT_DONE;
              curve_state  <= CURVE_ANSWER;
            end
          end

        CURVE_COMMIT:
          if (bus_answer[1]) begin
            bus_request[1] <= 1'b0;
            curve_wait     <= 16'(POLL_CLOCKS);
            if (bus_status == RB_OK) begin
              curve_state <= CURVE_WAIT;
            end else begin
              curve_result <= bus_status == RB_REJECTED ? RESULT_PENDING : RESULT_RESET;
              curve_state  <= CURVE_ANSWER;
            end
          end

        CURVE_WAIT:
          if (curve_wait == '0) begin
            bus_request[1] <= 1'b1;
            bus_write[1]   <= 1'b0;
            bus_addr[1]    <= status_addr;
            curve_state    <= CURVE_POLL;
          end else begin
            curve_wait <= curve_wait - 16'd1;
          end

        // A swap is judged by the live half alone, because a proc reset may
        // discard it, and the poll goes on through the reset.
        CURVE_POLL:
          if (bus_answer[1]) begin
            bus_request[1] <= 1'b0;
            curve_wait     <= 16'(POLL_CLOCKS);
            if (bus_status == RB_OK && !(curve_range ? bus_rdata[7] : bus_rdata[6])) begin
              curve_live   <= curve_range ? bus_rdata[5] : bus_rdata[4];
              curve_result <= (curve_range ? bus_rdata[5] : bus_rdata[4]) != curve_live_before
                            ? RESULT_DONE : RESULT_RESET;
              curve_state  <= CURVE_ANSWER;
            end else begin
              curve_state <= CURVE_WAIT;
            end
          end

        default:
          if (tx_done[2]) curve_state <= CURVE_IDLE;
      endcase

      if (curve_state == CURVE_COMMIT || curve_state == CURVE_ANSWER) curve_holding <= 1'b0;
    end

  assign curve_active = curve_state != CURVE_IDLE && curve_state != CURVE_ANSWER;

  logic curve_take;
  assign curve_take = is_curve && curve_state == CURVE_IDLE && register_state != REG_BUS
                      && (packet_failed || !descriptor_ok)
                   || curve_holding && (curve_state == CURVE_COMMIT || curve_state == CURVE_ANSWER);

  assign tx_request[2] = curve_state == CURVE_ANSWER && !curve_holding;
  assign tx_header[2]  = {PT_STATUS, Q_CURVE, curve_tag};
  assign tx_length[2]  = 12'd8;

  // Statistics queue
  typedef enum logic [1:0] { STATS_IDLE, STATS_READ, STATS_ANSWER } stats_state_t;

  stats_state_t stats_state;
  logic [7:0]   stats_tag;
  logic [15:0]  stats_command, stats_kind_word;
  logic [1:0]   stats_channel;
  logic [6:0]   stats_item;
  logic [3:0]   stats_result;
  logic         stats_store;
  logic [31:0]  stats_word;

  (* ram_style = "block" *) logic [31:0] stats_ram [128];
  logic [31:0] stats_read;
  logic        stats_half;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stats_state     <= STATS_IDLE;
      stats_tag       <= '0;
      stats_command   <= '0;
      stats_kind_word <= '0;
      stats_channel   <= '0;
      stats_item      <= '0;
      stats_result    <= RESULT_DONE;
      stats_store     <= 1'b0;
      stats_word      <= '0;
      bus_request[2]  <= 1'b0;
      bus_addr[2]     <= '0;
    end else begin
      stats_store <= 1'b0;
      case (stats_state)
        STATS_IDLE:
          if (is_stats) begin
            stats_tag       <= packet_tag;
            stats_command   <= packet_head[0];
            stats_kind_word <= packet_head[1];
            stats_channel   <= packet_head[1][1:0];
            stats_item      <= '0;
            stats_result    <= RESULT_DONE;
            if (packet_failed) begin
              stats_result <= RESULT_PACKET;
              stats_state  <= STATS_ANSWER;
            end else if (packet_head[0] != 16'd2 || packet_head[1][15:2] != '0) begin
              stats_result <= RESULT_DESCRIPTOR;
              stats_state  <= STATS_ANSWER;
            end else begin
              bus_request[2] <= 1'b1;
              bus_addr[2]    <= RA_HIST_BASE + {7'd0, packet_head[1][1:0], 8'd0};
              stats_state    <= STATS_READ;
            end
          end

        // 64 bins, then knee, peak and mean, each stored as two words
        STATS_READ:
          if (bus_answer[2]) begin
            bus_request[2] <= 1'b0;
            stats_store    <= 1'b1;
            stats_word     <= bus_status == RB_OK ? bus_rdata : '0;
            if (bus_status != RB_OK) stats_result <= RESULT_RESET;
          end else if (stats_store) begin
            stats_item <= stats_item + 7'd1;
            if (stats_item == 7'd66) begin
              stats_state <= STATS_ANSWER;
            end else begin
              bus_request[2] <= 1'b1;
              bus_addr[2]    <= stats_item + 7'd1 < 7'd64
                              ? RA_HIST_BASE + {7'd0, stats_channel, 8'd0} + 17'(stats_item + 7'd1)
                              : RA_CHAN_BASE + {7'd0, stats_channel, 8'd0} + 17'h0A + 17'(stats_item - 7'd63);
            end
          end

        default:
          if (tx_done[3]) stats_state <= STATS_IDLE;
      endcase
    end

  // Results of 67 reads, sent high half first. The RAM is addressed with the next
  // payload word's index and read through a fabric register, so that the block RAM's
  // clock-to-out stays off the payload multiplexer. This relies on the transmitter's
  // SEND state, which still holds the previous index, coming right before each FETCH.
  logic [31:0] stats_ram_word;

  always_ff @(posedge clk) begin
    if (stats_store) stats_ram[stats_item] <= stats_word;
    stats_ram_word <= stats_ram[7'((tx_index - 12'd7) >> 1)];
    stats_read     <= stats_ram_word;
    stats_half     <= tx_index[0];
  end

  assign bus_write[2]  = 1'b0;
  assign bus_wdata[2]  = '0;

  logic stats_take;
  assign stats_take = is_stats && stats_state == STATS_IDLE;

  assign tx_request[3] = stats_state == STATS_ANSWER;
  assign tx_header[3]  = {PT_STATUS, Q_STATS, stats_tag};
  assign tx_length[3]  = 12'd144;

  assign packet_taken = register_take || curve_take || stats_take;
  assign data_address = curve_base + curve_entry;

  // Interrupts
  logic [10:0] irq_status, irq_mask, irq_events, irq_sent;
  logic        irq_armed, irq_clear;
  logic [10:0] irq_clear_bits;
  logic [7:0]  proc_seen;
  logic        sdram_seen, vout_seen;

  event_cross #(.WIDTH(8)) u_proc_events (
    .source_clk(target_clk[0]), .source_rst(target_rst[0]), .source_event(proc_event),
    .clk, .rst, .event_seen(proc_seen));

  event_cross #(.WIDTH(1)) u_vout_events (
    .source_clk(target_clk[1]), .source_rst(target_rst[1]), .source_event(vout_event),
    .clk, .rst, .event_seen(vout_seen));

  event_cross #(.WIDTH(1)) u_sdram_events (
    .source_clk(target_clk[2]), .source_rst(target_rst[2]), .source_event(sdram_event),
    .clk, .rst, .event_seen(sdram_seen));

  assign irq_events = {dropped, vout_seen, sdram_seen, proc_seen};

  // A cause raised in the clock of its clear stays set. Any write to IRQ_STATUS
  // re-arms the packet, and a cause still set afterwards sends a new one.
  logic irq_pending_send;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      irq_status       <= '0;
      irq_armed        <= 1'b1;
      irq_sent         <= '0;
      irq_pending_send <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~(irq_clear ? irq_clear_bits : 11'd0)) | irq_events;
      if (irq_clear) begin
        irq_armed <= 1'b1;
      end else if (irq_armed && !irq_pending_send && (irq_status & irq_mask) != '0) begin
        irq_armed        <= 1'b0;
        irq_sent         <= irq_status & irq_mask;
        irq_pending_send <= 1'b1;
      end
      if (tx_done[0]) irq_pending_send <= 1'b0;
    end

  assign tx_request[0] = irq_pending_send;
  assign tx_header[0]  = {PT_INTERRUPT, Q_INTERRUPT, 8'd0};
  assign tx_length[0]  = 12'd2;

  // Transmit payload
  always_comb
    case (tx_source)
      2'd0: tx_payload = tx_index == '0 ? 16'd0 : {5'd0, irq_sent};
      2'd1:
        case (tx_index)
          12'd0:   tx_payload = {15'd0, register_addr[16]};
          12'd1:   tx_payload = register_addr[15:0];
          12'd2:   tx_payload = {13'd0, register_outcome};
          12'd3:   tx_payload = register_data[31:16];
          default: tx_payload = register_data[15:0];
        endcase
      2'd2:
        case (tx_index)
          12'd0:   tx_payload = curve_command;
          12'd1:   tx_payload = curve_kind_word;
          12'd2:   tx_payload = {12'd0, curve_result};
          12'd3:   tx_payload = {15'd0, curve_live};
          default: tx_payload = '0;
        endcase
      default:
        case (tx_index)
          12'd0:   tx_payload = stats_command;
          12'd1:   tx_payload = stats_kind_word;
          12'd2:   tx_payload = {12'd0, stats_result};
          default: tx_payload = tx_index < 12'd8 || tx_index >= 12'd142 ? 16'd0
                              : stats_half ? stats_read[15:0] : stats_read[31:16];
        endcase
    endcase

  host_tx #(.SOURCES(4)) u_tx (
    .clk, .rst, .request(tx_request), .header(tx_header), .length(tx_length), .done(tx_done),
    .source(tx_source), .index(tx_index), .payload(tx_payload),
    .word_valid(tx_valid), .word(tx_word), .word_ready(tx_ready));

  // Register bus arbitration, one request at a time in turn
  logic [1:0]  grant;
  logic        bus_busy;
  logic [1:0]  turn;
  logic        issue;

  always_comb
    case (turn)
      2'd0:    grant = bus_request[0] ? 2'd0 : bus_request[1] ? 2'd1 : bus_request[2] ? 2'd2 : 2'd0;
      2'd1:    grant = bus_request[1] ? 2'd1 : bus_request[2] ? 2'd2 : bus_request[0] ? 2'd0 : 2'd1;
      default: grant = bus_request[2] ? 2'd2 : bus_request[0] ? 2'd0 : bus_request[1] ? 2'd1 : 2'd2;
    endcase

  assign issue = !bus_busy && bus_request[grant] && !bus_answer[grant];

  // Domain decode, done for every requester's address beside the grant so that
  // only a select lies between the requesters and the held request. Bits 6:0 are
  // the crossings, bit 7 the host registers, bit 8 an unmapped address.
  function automatic logic [8:0] destination(input logic [16:8] addr);
    destination = '0;
    if (addr[16:8] == 9'h000 || addr[16:8] == 9'h004) destination[7] = 1'b1;
    else if (addr[16:8] == 9'h001) destination[2] = 1'b1;
    else if (addr[16:8] == 9'h002) destination[1] = 1'b1;
    else if (addr[16:8] == 9'h003 || addr[16:13] == 4'b0001 || addr[16:15] == 2'b01)
      destination[0] = 1'b1;
    else if (addr[16:10] == 7'h04) destination[3 + int'(addr[9:8])] = 1'b1;
    else destination[8] = 1'b1;
  endfunction

  logic [2:0][8:0] requester_destination;
  logic [8:0]      issue_destination;

  always_comb
    for (int k = 0; k < 3; k++) requester_destination[k] = destination(bus_addr[k][16:8]);

  assign issue_destination = requester_destination[grant];

  // Crossings, fed from the held request a clock after the issue
  logic [6:0]       cdc_rq_valid, cdc_rs_valid, cdc_ready;
  logic [6:0][31:0] cdc_rs_rdata;
  logic [6:0][2:0]  cdc_rs_status;
  logic [1:0]       bus_owner;
  logic             bus_write_held;
  logic [16:0]      bus_addr_held;
  logic [31:0]      bus_wdata_held;

  for (genvar d = 0; d < 7; d++) begin : crossing
    reg_cdc u_cdc (
      .clk, .rst,
      .rq_valid(cdc_rq_valid[d]), .rq_write(bus_write_held), .rq_addr(bus_addr_held),
      .rq_wdata(bus_wdata_held),
      .rs_valid(cdc_rs_valid[d]), .rs_rdata(cdc_rs_rdata[d]), .rs_status(cdc_rs_status[d]),
      .ready(cdc_ready[d]),
      .target_clk(target_clk[d]), .target_rst(target_rst[d]),
      .target_link_reset(target_link_reset[d]),
      .target_rq_valid(target_rq_valid[d]), .target_rq_write(target_rq_write[d]),
      .target_rq_addr(target_rq_addr[d]), .target_rq_wdata(target_rq_wdata[d]),
      .target_rs_valid(target_rs_valid[d]), .target_rs_rdata(target_rs_rdata[d]),
      .target_rs_status(target_rs_status[d]));
  end

  // The crossing samples the request bundle on rq_valid only, and the held copy
  // stays until the next issue, after the answer.
  logic        local_valid;
  logic [31:0] local_rdata;
  logic [2:0]  local_status;
  logic [31:0] host_rdata;
  logic [2:0]  host_status;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bus_busy       <= 1'b0;
      bus_owner      <= '0;
      turn           <= '0;
      local_valid    <= 1'b0;
      local_rdata    <= '0;
      local_status   <= RB_OK;
      bus_write_held <= 1'b0;
      bus_addr_held  <= '0;
      bus_wdata_held <= '0;
      cdc_rq_valid   <= '0;
    end else begin
      local_valid  <= 1'b0;
      cdc_rq_valid <= '0;
      if (issue) begin
        bus_busy       <= 1'b1;
        bus_owner      <= grant;
        turn           <= grant == 2'd2 ? 2'd0 : grant + 2'd1;
        bus_write_held <= bus_write[grant];
        bus_addr_held  <= bus_addr[grant];
        bus_wdata_held <= bus_wdata[grant];
        cdc_rq_valid   <= issue_destination[6:0];
        if (issue_destination[8]) begin
          local_valid  <= 1'b1;
          local_rdata  <= '0;
          local_status <= RB_DECODE;
        end
      end
      if (|bus_answer) bus_busy <= 1'b0;
    end

  // Host registers
  logic [31:0] scratch;
  logic [31:0] dropped_count;
  logic [2:0]  last_error;
  logic [15:0] i2c_divider;
  logic        i2c_busy, i2c_no_ack, i2c_command;
  logic [7:0]  i2c_read_data;
  logic        host_access, host_answer;
  logic [31:0] host_answer_rdata;
  logic [2:0]  host_answer_status;

  // A host register answers a clock after its access, from registers, to keep the
  // address decode apart from the answer multiplexer.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      host_access        <= 1'b0;
      host_answer        <= 1'b0;
      host_answer_rdata  <= '0;
      host_answer_status <= RB_OK;
    end else begin
      host_access <= issue && issue_destination[7];
      host_answer <= host_access;
      if (host_access) begin
        host_answer_rdata  <= host_rdata;
        host_answer_status <= host_status;
      end
    end

  always_comb begin
    host_rdata  = '0;
    host_status = RB_OK;
    case (bus_addr_held)
      17'h00000: host_rdata = 32'h49544D31;
      17'h00001: host_rdata = 32'h00010300;
      17'h00002: host_rdata = scratch;
      17'h00003: host_rdata = {25'd0, domain_reset};
      17'h00004: host_rdata = {25'd0, cdc_ready};
      17'h00010: host_rdata = {21'd0, irq_status};
      17'h00011: host_rdata = {21'd0, irq_mask};
      17'h00020: host_rdata = rx_timeout;
      17'h00021: host_rdata = dropped_count;
      17'h00022: host_rdata = {29'd0, last_error};
      17'h00400: host_status = bus_write_held ? (i2c_busy ? RB_REJECTED : RB_OK) : RB_REJECTED;
      17'h00401: host_rdata = {16'd0, i2c_read_data, 6'd0, i2c_no_ack, i2c_busy};
      17'h00402: host_rdata = {16'd0, i2c_divider};
      default:   host_status = RB_DECODE;
    endcase
    if (bus_write_held && host_status == RB_OK
        && (bus_addr_held == 17'h00000 || bus_addr_held == 17'h00001 || bus_addr_held == 17'h00004
            || bus_addr_held == 17'h00021 || bus_addr_held == 17'h00022 || bus_addr_held == 17'h00401))
      host_status = RB_REJECTED;
  end

  logic host_write;
  assign host_write = host_access && bus_write_held && host_status == RB_OK;
  assign irq_clear      = host_write && bus_addr_held == 17'h00010;
  assign irq_clear_bits = bus_wdata_held[10:0];
  assign i2c_command    = host_write && bus_addr_held == 17'h00400;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scratch       <= '0;
      domain_reset  <= '0;
      irq_mask      <= '0;
      rx_timeout    <= 32'd100000;
      i2c_divider   <= 16'd250;
      dropped_count <= '0;
      last_error    <= '0;
    end else begin
      if (host_write)
        case (bus_addr_held)
          17'h00002: scratch      <= bus_wdata_held;
          17'h00003: domain_reset <= bus_wdata_held[6:0];
          17'h00011: irq_mask     <= bus_wdata_held[10:0];
          17'h00020: rx_timeout   <= bus_wdata_held;
          17'h00402: i2c_divider  <= bus_wdata_held[15:0];
          default: ;
        endcase
      if (dropped) begin
        dropped_count <= dropped_count + 32'd1;
        last_error    <= drop_cause;
      end
    end

  // Answers back to the requester that owns the bus, registered so that no
  // requester's decision starts in another block's multiplexer
  logic        answer_valid;
  logic [31:0] answer_rdata;
  logic [2:0]  answer_status;

  always_comb begin
    answer_rdata  = host_answer ? host_answer_rdata : local_rdata;
    answer_status = host_answer ? host_answer_status : local_status;
    for (int d = 0; d < 7; d++)
      if (cdc_rs_valid[d]) begin
        answer_rdata  = cdc_rs_rdata[d];
        answer_status = cdc_rs_status[d];
      end
    answer_valid = host_answer || local_valid || |cdc_rs_valid;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bus_answer <= '0;
      bus_rdata  <= '0;
      bus_status <= RB_OK;
    end else begin
      bus_answer <= '0;
      if (answer_valid) begin
        bus_answer[bus_owner] <= 1'b1;
        bus_rdata             <= answer_rdata;
        bus_status            <= answer_status;
      end
    end

  // I2C master
  logic scl_low, sda_low, scl_in, sda_in;

  host_i2c u_i2c (
    .clk, .rst, .command(i2c_command), .command_word(bus_wdata_held), .divider(i2c_divider),
    .busy(i2c_busy), .no_ack(i2c_no_ack), .read_data(i2c_read_data),
    .scl_low, .sda_low, .scl_in, .sda_in);

  io_bidir_reg #(.WIDTH(2)) u_i2c_pins (
    .clk, .rst, .d(2'b00), .drive({scl_low, sda_low}), .q({scl_in, sda_in}),
    .pad({i2c_scl, i2c_sda}));

endmodule
