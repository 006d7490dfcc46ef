// Lock state machine of one channel, in the processing clock.
// A channel leaves lost when its input clock runs, its input domain is out of reset and
// its timing codes are locked. Searching re-aligns the FIFO and then judges the fill at
// the next processing frame start, which locks only if it lies in the accept window and
// the input's line phase has held still. Locked reads one pair per active raster pair
// and drops back to searching when the frame-start fill leaves the keep bounds or the
// FIFO runs over or under.
module vin_lock
  import itm_pkg::*;
#(
  parameter int ACCEPT_LOW  = 96,
  parameter int ACCEPT_HIGH = 880,
  parameter int KEEP_LOW    = 32,
  parameter int KEEP_HIGH   = 944
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        clock_active,
  input  logic        input_ready,
  input  logic        codes_locked_input,
  input  logic        line_toggle_input,
  input  logic        raster_frame,
  input  logic        raster_active,
  input  logic [10:0] raster_column,
  input  logic [10:0] column_last,
  input  logic [10:0] fill,
  input  logic        fifo_aligned,
  input  logic        fifo_overflow,
  output lock_state_t state,
  output logic        align,
  output logic        read,
  output logic        search_entry,
  output logic [10:0] fill_at_frame
);

  // Input status in this clock
  logic ready, codes_locked, line_toggle, line_toggle_last, line_seen;

  cdc_sync #(.WIDTH(3)) input_sync (
    .clk(clk), .rst(rst), .d({input_ready, codes_locked_input, line_toggle_input}),
    .q({ready, codes_locked, line_toggle})
  );

  logic input_ok;

  assign input_ok  = enable & clock_active & ready & codes_locked;
  assign line_seen = line_toggle != line_toggle_last;

  // Line phase
  // Every eighth input line start is compared with the one eight lines before, in
  // processing clocks along the raster line. A 59.94 Hz feed moves about nine clocks
  // in eight lines, while synchronizer jitter moves it by one at most.
  logic [10:0] phase_reference, phase_step;
  logic [2:0]  phase_lines;
  logic [1:0]  phase_checks;
  logic        phase_stable, phase_close;

  // The step is taken modulo the line, so a phase that sits on the column wrap and
  // moves by one clock either way still counts as still.
  assign phase_step  = raster_column - phase_reference;
  assign phase_close = (phase_step == 11'd0) | (phase_step == 11'd1) | (phase_step == 11'h7FF)
                       | (phase_step == column_last) | (phase_step == -column_last);
  assign phase_stable = phase_checks == 2'd2;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      line_toggle_last <= 1'b0;
      phase_reference  <= '0;
      phase_lines      <= '0;
      phase_checks     <= '0;
    end else begin
      line_toggle_last <= line_toggle;
      if (~codes_locked | ~clock_active | ~ready) begin
        phase_lines  <= '0;
        phase_checks <= '0;
      end else if (line_seen) begin
        phase_lines <= phase_lines + 3'd1;
        if (phase_lines == 3'd0) begin
          phase_reference <= raster_column;
          if (~phase_close)
            phase_checks <= '0;
          else if (phase_checks != 2'd2)
            phase_checks <= phase_checks + 2'd1;
        end
      end
    end

  // Fill windows
  // The windows judge the same fill that is recorded for CH_STATUS.
  logic accept_ok, keep_ok;

  assign accept_ok = fill >= 11'(ACCEPT_LOW) && fill <= 11'(ACCEPT_HIGH);
  assign keep_ok   = fill >= 11'(KEEP_LOW) && fill <= 11'(KEEP_HIGH);

  // State machine
  // The align request is held at least eight clocks, so an acknowledge left over
  // from an earlier request has been replaced before it is trusted.
  logic       waiting, accept, underflow, drift;
  logic [3:0] align_count;

  assign accept    = waiting & raster_frame & accept_ok & phase_stable;
  assign read      = (state == LOCK_LOCKED) & raster_active | accept;
  assign underflow = (state == LOCK_LOCKED) & raster_active & (fill == 11'd0);
  assign drift     = (state == LOCK_LOCKED)
                     & ((raster_frame & ~keep_ok) | underflow | fifo_overflow);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= LOCK_LOST;
      align         <= 1'b1;
      waiting       <= 1'b0;
      align_count   <= '0;
      search_entry  <= 1'b0;
      fill_at_frame <= '0;
    end else begin
      search_entry <= 1'b0;
      if (raster_frame) fill_at_frame <= fill;

      if (~input_ok) begin
        state   <= LOCK_LOST;
        align   <= 1'b1;
        waiting <= 1'b0;
      end else begin
        case (state)
          LOCK_LOST: begin
            state        <= LOCK_SEARCHING;
            search_entry <= 1'b1;
            align        <= 1'b1;
            align_count  <= '0;
            waiting      <= 1'b0;
          end

          LOCK_SEARCHING: begin
            if (~waiting) begin
              if (align_count != 4'd8)
                align_count <= align_count + 4'd1;
              else if (fifo_aligned & (fill == 11'd0)) begin
                align   <= 1'b0;
                waiting <= 1'b1;
              end
            end else if (accept) begin
              state   <= LOCK_LOCKED;
              waiting <= 1'b0;
            end else if (raster_frame) begin
              align       <= 1'b1;
              align_count <= '0;
              waiting     <= 1'b0;
            end
          end

          LOCK_LOCKED: begin
            if (drift) begin
              state        <= LOCK_SEARCHING;
              search_entry <= 1'b1;
              align        <= 1'b1;
              align_count  <= '0;
            end
          end

          default: state <= LOCK_LOST;
        endcase
      end
    end

endmodule
