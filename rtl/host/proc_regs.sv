// The processing domain's register file: raster geometry, the four channels' controls and
// status, histogram readback and the upload rules of the double-buffered tables. Table
// writes pass to the units through plain write ports after the order and bounds checks,
// and a commit arms a swap that flips the live index at the next processing frame start.
// A swap stays pending until the unit reports that it has latched the new live index, so
// that no write can land in the half that a unit is still reading.
module proc_regs
  import itm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    link_reset,

  input  logic                    rq_valid,
  input  logic                    rq_write,
  input  logic [16:0]             rq_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             rq_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    rs_valid,
  output logic [31:0]             rs_rdata,
  output logic [2:0]              rs_status,

  input  logic                    frame_start,

  output logic [11:0]             h_total,
  output logic [11:0]             h_active,
  output logic [10:0]             v_total,
  output logic [10:0]             v_active,
  output logic [10:0]             v_start,

  output logic [3:0][4:0]         ch_control,
  output logic [3:0][9:0]         contrast_gain,
  output logic [3:0][11:0]        chroma_gain,
  output logic [3:0][15:0]        knee_default,
  output logic [3:0][15:0]        knee_min,
  output logic [3:0][15:0]        knee_max,
  output logic [3:0][15:0]        hl_fraction,
  output logic [3:0][15:0]        target_peak,
  output logic [3:0][15:0]        output_peak,
  output logic [3:0][2:0]         rolloff_width,

  output logic [3:0]              curve_wr,
  output logic [3:0][9:0]         curve_addr,
  output logic [3:0][15:0]        curve_data,
  output logic [3:0]              curve_select,
  output logic [3:0]              range_wr,
  output logic [3:0][10:0]        range_addr,
  output logic [3:0][11:0]        range_data,
  output logic [3:0]              range_select,

  output logic [3:0][5:0]         hist_addr,
  input  logic [3:0][31:0]        hist_data,
  input  lock_state_t [3:0]       lock_state,
  input  logic [3:0]              search_entry,
  input  logic [3:0][10:0]        fill_at_frame,
  input  logic [3:0]              base_valid,
  input  curve_param_t [3:0]      params,
  input  logic [3:0]              curve_live,
  input  logic [3:0]              range_live,
  input  logic [3:0][21:0]        rolloff_count,

  output logic [3:0]              lock_changed,
  output logic [3:0]              upload_done
);

  localparam int READ_CLOCKS = 3;

  // Request stage
  // The request is copied into flops of this unit before the decode, because the
  // crossing's copy sits beside the host link. The crossing holds it from rq_valid
  // until rs_valid.
  logic        request_valid, request_write;
  logic [16:0] request_addr;
  logic [15:0] request_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) request_valid <= 1'b0;
    else     request_valid <= rq_valid;

  always_ff @(posedge clk)
    if (rq_valid) begin
      request_write <= rq_write;
      request_addr  <= rq_addr;
      request_data  <= rq_wdata[15:0];
    end

  // Request decode
  // The decode is registered ahead of the outcome and the writes, because the two ran
  // ten LUT levels across the die in one clock in the release 1.0 routes. Requests
  // are several clocks apart behind the handshake crossing, so no request sees the
  // previous one's effects late.
  logic        decoded_valid, decoded_write;
  logic [15:0] decoded_data;
  logic [1:0]  channel;
  logic        is_global, is_channel, is_hist, is_curve, is_range;
  logic [7:0]  offset;
  logic [10:0] entry;
  logic        range_in_bounds;
  logic [3:0][11:0] range_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) decoded_valid <= 1'b0;
    else     decoded_valid <= request_valid;

  always_ff @(posedge clk)
    if (request_valid) begin
      logic [11:0] range_magnitude;
      logic [10:0] range_distance;
      logic [1:0]  request_channel;
      logic signed [12:0] range_rise;
      range_magnitude = request_data[11] ? 12'(-{1'b1, request_data[11:0]}) : request_data[11:0];
      range_distance  = request_addr[10] ? {1'b0, request_addr[9:0]} : 11'd1024 - {1'b0, request_addr[9:0]};
      request_channel = request_addr[15] ? request_addr[14:13] : request_addr[9:8];
      range_rise      = 13'($signed(request_data[11:0])) - 13'($signed(range_last[request_channel]));

      decoded_write <= request_write;
      decoded_data  <= request_data;
      channel    <= request_channel;
      is_global  <= request_addr[16:8] == 9'h003 && request_addr[7:0] <= 8'h04;
      is_channel <= request_addr[16:10] == 7'h08 && request_addr[7:0] <= 8'h10;
      is_hist    <= request_addr[16:10] == 7'h0C && request_addr[7:6] == 2'b00;
      is_curve   <= request_addr[16:15] == 2'b01 && request_addr[12:10] == 3'b000;
      is_range   <= request_addr[16:15] == 2'b01 && request_addr[12:11] == 2'b10;
      offset     <= request_addr[7:0];
      entry      <= request_addr[10:0];
      // abs(phi) < 8 abs(d) also asks phi(0) = 0. The rise from the entry before is
      // judged against the last accepted entry, because a load only goes on in order.
      range_in_bounds <= (request_data[11:0] == '0
                          || (range_distance <= 11'(PHI_W) && range_magnitude <= 12'(PHI_ENTRY_MAX)
                              && 11'(range_magnitude[11:3]) < range_distance))
                      && (request_addr[10:0] == '0 || range_rise <= 13'(PHI_RISE));
    end

  // Load state of each table
  logic [3:0][10:0] curve_next;
  logic [3:0][11:0] range_next;
  logic [3:0]       curve_broken, range_broken;
  logic [3:0]       curve_armed, range_armed;
  logic [3:0]       curve_pending, range_pending;
  logic [3:0]       curve_complete, range_complete;

  // The live indices are set at configuration only, so a proc reset leaves every
  // channel on the table whose swap it last performed.
  initial begin
    curve_select = '0;
    range_select = '0;
  end

  always_comb
    for (int c = 0; c < 4; c++) begin
      curve_pending[c]  = curve_armed[c] || curve_select[c] != curve_live[c];
      range_pending[c]  = range_armed[c] || range_select[c] != range_live[c];
      curve_complete[c] = curve_next[c] == 11'(CURVE_ENTRIES) && !curve_broken[c];
      range_complete[c] = range_next[c] == 12'(PHI_ENTRIES) && !range_broken[c];
    end

  // Table writes and commits
  logic write_table, commit_table;
  logic curve_accept, range_accept, commit_accept;
  logic [1:0] commit_bits;

  assign write_table  = decoded_valid && decoded_write && (is_curve || is_range);
  assign commit_table = decoded_valid && decoded_write && is_channel && offset == 8'h09;
  assign commit_bits  = decoded_data[1:0];

  assign curve_accept = !curve_pending[channel]
                        && (entry[9:0] == '0 || !curve_broken[channel] && 11'(entry[9:0]) == curve_next[channel]);
  assign range_accept = range_in_bounds && !range_pending[channel]
                        && (entry == '0 || !range_broken[channel] && 12'(entry) == range_next[channel]);
  assign commit_accept = commit_bits != '0
                      && (!commit_bits[0] || curve_complete[channel] && !curve_pending[channel])
                      && (!commit_bits[1] || range_complete[channel] && !range_pending[channel]);

  // Table effects
  // The effects follow the accept decision by a clock, so the write ports and the load
  // state are loaded from flops rather than from the decision. The outcome of the
  // request is the decision itself.
  logic        apply_curve, apply_range, apply_commit, break_curve, break_range;
  logic [1:0]  apply_channel, apply_bits;
  logic [10:0] apply_entry;
  logic [15:0] apply_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      apply_curve  <= 1'b0;
      apply_range  <= 1'b0;
      apply_commit <= 1'b0;
      break_curve  <= 1'b0;
      break_range  <= 1'b0;
    end else begin
      apply_curve  <= write_table && is_curve && curve_accept;
      apply_range  <= write_table && is_range && range_accept;
      apply_commit <= commit_table && commit_accept;
      break_curve  <= write_table && is_curve && !curve_accept && !curve_pending[channel];
      break_range  <= write_table && is_range && !range_accept && !range_pending[channel];
    end

  always_ff @(posedge clk) begin
    apply_channel <= channel;
    apply_bits    <= commit_bits;
    apply_entry   <= entry;
    apply_data    <= decoded_data;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      curve_next   <= '0;
      range_next   <= '0;
      range_last   <= '0;
      curve_broken <= '0;
      range_broken <= '0;
      curve_armed  <= '0;
      range_armed  <= '0;
      curve_wr     <= '0;
      range_wr     <= '0;
      curve_addr   <= '0;
      curve_data   <= '0;
      range_addr   <= '0;
      range_data   <= '0;
    end else begin
      curve_wr <= '0;
      range_wr <= '0;

      if (apply_curve) begin
        curve_next[apply_channel]   <= 11'(apply_entry[9:0]) + 11'd1;
        curve_broken[apply_channel] <= 1'b0;
        curve_wr[apply_channel]     <= 1'b1;
        curve_addr[apply_channel]   <= apply_entry[9:0];
        curve_data[apply_channel]   <= apply_data;
      end
      if (break_curve) curve_broken[apply_channel] <= 1'b1;

      if (apply_range) begin
        range_last[apply_channel]   <= apply_data[11:0];
        range_next[apply_channel]   <= 12'(apply_entry) + 12'd1;
        range_broken[apply_channel] <= 1'b0;
        range_wr[apply_channel]     <= 1'b1;
        range_addr[apply_channel]   <= apply_entry;
        range_data[apply_channel]   <= apply_data[11:0];
      end
      if (break_range) range_broken[apply_channel] <= 1'b1;

      if (apply_commit) begin
        if (apply_bits[0]) curve_armed[apply_channel] <= 1'b1;
        if (apply_bits[1]) range_armed[apply_channel] <= 1'b1;
      end

      // Swap at the frame start, which also ends the load
      if (frame_start)
        for (int c = 0; c < 4; c++) begin
          if (curve_armed[c]) begin
            curve_armed[c] <= 1'b0;
            curve_next[c]  <= '0;
          end
          if (range_armed[c]) begin
            range_armed[c] <= 1'b0;
            range_next[c]  <= '0;
          end
        end

      // A host-link reset discards a partial load but keeps an accepted commit
      if (link_reset) begin
        curve_next   <= '0;
        range_next   <= '0;
        curve_broken <= '0;
        range_broken <= '0;
      end
    end

  always_ff @(posedge clk)
    if (frame_start)
      for (int c = 0; c < 4; c++) begin
        if (curve_armed[c]) curve_select[c] <= ~curve_select[c];
        if (range_armed[c]) range_select[c] <= ~range_select[c];
      end

  // Swap acknowledge and lock events. A unit's live index lags ours after a proc
  // reset too, so only a swap performed here counts as a finished upload.
  logic [3:0]        swapped;
  lock_state_t [3:0] lock_before;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      swapped      <= '0;
      lock_before  <= {4{LOCK_LOST}};
      upload_done  <= '0;
      lock_changed <= '0;
    end else begin
      lock_before <= lock_state;
      for (int c = 0; c < 4; c++) begin
        upload_done[c]  <= swapped[c] && !curve_pending[c] && !range_pending[c];
        lock_changed[c] <= lock_state[c] != lock_before[c];
        if (frame_start && (curve_armed[c] || range_armed[c])) swapped[c] <= 1'b1;
        else if (!curve_pending[c] && !range_pending[c])        swapped[c] <= 1'b0;
      end
    end

  // Lock event counters
  logic [3:0][31:0] lock_events;

  always_ff @(posedge clk or posedge rst)
    if (rst) lock_events <= '0;
    else
      for (int c = 0; c < 4; c++)
        if (search_entry[c]) lock_events[c] <= lock_events[c] + 32'd1;

  // Stored forms of the output peak and the roll-off width
  logic signed [15:0] peak_written;
  logic [15:0]        peak_stored;
  logic [2:0]         width_stored;

  assign peak_written = signed'(decoded_data);
  assign peak_stored  = peak_written < -16'sd2048 ? 16'hF800
                      : peak_written > 16'sd5757  ? 16'h167D : decoded_data;
  assign width_stored = decoded_data[2:0] > 3'd5 ? 3'd5 : decoded_data[2:0];

  // Control registers
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      h_total       <= 12'd2200;
      h_active      <= 12'd1920;
      v_total       <= 11'd1125;
      v_active      <= 11'd1080;
      v_start       <= 11'd41;
      ch_control    <= {4{5'h05}};
      contrast_gain <= {4{10'h100}};
      chroma_gain   <= {4{12'h500}};
      knee_default  <= {4{16'hFC00}};
      knee_min      <= {4{16'hF400}};
      knee_max      <= {4{16'h0000}};
      hl_fraction   <= {4{16'd1311}};
      target_peak   <= {4{16'h0933}};
      output_peak   <= {4{16'h167D}};
      rolloff_width <= {4{3'd3}};
    end else if (decoded_valid && decoded_write) begin
      if (is_global)
        case (offset)
          8'h00: h_total  <= decoded_data[11:0];
          8'h01: h_active <= decoded_data[11:0];
          8'h02: v_total  <= decoded_data[10:0];
          8'h03: v_active <= decoded_data[10:0];
          8'h04: v_start  <= decoded_data[10:0];
          default: ;
        endcase
      if (is_channel)
        case (offset)
          8'h00: ch_control[channel]    <= decoded_data[4:0];
          8'h02: contrast_gain[channel] <= decoded_data[9:0];
          8'h03: chroma_gain[channel]   <= decoded_data[11:0];
          8'h04: knee_default[channel]  <= decoded_data[15:0];
          8'h05: knee_min[channel]      <= decoded_data[15:0];
          8'h06: knee_max[channel]      <= decoded_data[15:0];
          8'h07: hl_fraction[channel]   <= decoded_data[15:0];
          8'h08: target_peak[channel]   <= decoded_data[15:0];
          8'h0E: output_peak[channel]   <= peak_stored;
          8'h0F: rolloff_width[channel] <= width_stored;
          default: ;
        endcase
    end

  // Read and answer
  logic [31:0] channel_word;
  logic [2:0]  outcome;

  always_comb begin
    channel_word = '0;
    case (offset)
      8'h00: channel_word = 32'(ch_control[channel]);
      8'h01: channel_word = {12'd0, 1'b0, fill_at_frame[channel], range_pending[channel],
                             curve_pending[channel], range_select[channel], curve_select[channel],
                             params[channel].valid, base_valid[channel], lock_state[channel]};
      8'h02: channel_word = 32'(contrast_gain[channel]);
      8'h03: channel_word = 32'(chroma_gain[channel]);
      8'h04: channel_word = 32'(knee_default[channel]);
      8'h05: channel_word = 32'(knee_min[channel]);
      8'h06: channel_word = 32'(knee_max[channel]);
      8'h07: channel_word = 32'(hl_fraction[channel]);
      8'h08: channel_word = 32'(target_peak[channel]);
      8'h0A: channel_word = 32'(params[channel].knee);
      8'h0B: channel_word = 32'(params[channel].peak);
      8'h0C: channel_word = 32'(params[channel].mean);
      8'h0D: channel_word = lock_events[channel];
      8'h0E: channel_word = 32'(output_peak[channel]);
      8'h0F: channel_word = 32'(rolloff_width[channel]);
      8'h10: channel_word = 32'(rolloff_count[channel]);
      default: ;
    endcase
  end

  logic read_only;

  assign read_only = is_hist || is_channel && (offset == 8'h01 || offset >= 8'h0A && offset <= 8'h0D
                                               || offset == 8'h10);

  always_comb begin
    outcome = RB_OK;
    if (!(is_global || is_channel || is_hist || is_curve || is_range))
      outcome = RB_DECODE;
    else if (decoded_write && read_only)
      outcome = RB_REJECTED;
    else if (write_table && (is_curve ? !curve_accept : !range_accept))
      outcome = RB_REJECTED;
    else if (commit_table && !commit_accept)
      outcome = RB_REJECTED;
    else if (!decoded_write && is_channel && offset == 8'h09)
      outcome = RB_REJECTED;
  end

  // A histogram bin is read from the statistics unit's RAM, which answers a clock
  // after its address, so every read answers after READ_CLOCKS.
  logic [READ_CLOCKS-1:0] answer_delay;
  logic [2:0]             held_outcome;
  logic [31:0]            held_word;
  logic                   held_hist, held_curve_read;
  logic [1:0]             held_channel;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      answer_delay    <= '0;
      held_outcome    <= RB_OK;
      held_word       <= '0;
      held_hist       <= 1'b0;
      held_curve_read <= 1'b0;
      held_channel    <= '0;
      hist_addr       <= '0;
      rs_valid        <= 1'b0;
      rs_rdata        <= '0;
      rs_status       <= RB_OK;
    end else begin
      answer_delay <= {answer_delay[READ_CLOCKS-2:0], request_valid};
      rs_valid     <= answer_delay[READ_CLOCKS-1];

      if (decoded_valid) begin
        held_outcome    <= outcome;
        held_hist       <= is_hist && !decoded_write;
        held_curve_read <= !decoded_write && (is_curve || is_range);
        held_channel    <= channel;
        held_word       <= is_global ? (offset == 8'h00 ? 32'(h_total) :
                                        offset == 8'h01 ? 32'(h_active) :
                                        offset == 8'h02 ? 32'(v_total) :
                                        offset == 8'h03 ? 32'(v_active) : 32'(v_start))
                         : is_channel ? channel_word : '0;
        if (is_hist) hist_addr[channel] <= offset[5:0];
      end

      if (answer_delay[READ_CLOCKS-1]) begin
        rs_status <= held_curve_read ? RB_REJECTED : held_outcome;
        rs_rdata  <= held_hist ? hist_data[held_channel] : held_word;
      end
    end

endmodule
