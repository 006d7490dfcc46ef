// Reference timing in the output clock.
// A frame counter runs on H_TOTAL x V_TOTAL and is moved onto the reference pulse
// whenever a pulse finds it anywhere but at its origin. Each origin sends a strobe of
// two output clocks to the processing raster, so exactly one processing edge sees it.
// Which of the two it was is recorded, and the outputs add one output clock when the
// processing edge came first, so the pin timing does not depend on the clock parity.
module ref_timing
  import itm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        ref_frame_sample,
  input  logic        proc_toggle,
  input  logic [11:0] h_total,
  input  logic [10:0] v_total,

  output logic        proc_phase,
  output logic        frame_strobe,
  output logic        delay_select,
  output logic        realign_event,

  // Only the offset within the domain is decoded, because the crossing routes by
  // domain, and a write uses only the bits of its register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rq_valid,
  input  logic        rq_write,
  input  logic [16:0] rq_addr,
  input  logic [31:0] rq_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rs_valid,
  output logic [31:0] rs_rdata,
  output logic [2:0]  rs_status
);

  // Processing clock phase
  // proc_toggle comes from a processing register and is timed as a related-clock
  // path. proc_phase is high in the output cycle that ends on a processing edge.
  // It is held high through reset and the first clock after it, until toggle_seen
  // is valid, because the serializers load the proc-side pair register only while
  // it is low, and a load on a proc edge would break that path's hold.
  logic toggle_seen, phase_known;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      toggle_seen <= 1'b0;
      phase_known <= 1'b0;
      proc_phase  <= 1'b1;
    end else begin
      toggle_seen <= proc_toggle;
      phase_known <= 1'b1;
      proc_phase  <= ~phase_known | (proc_toggle != toggle_seen);
    end

  // Reference pulse, its edge registered from the stage before
  logic [2:0] pulse_delay;
  logic       pulse, pulse_next;

  assign pulse_next = pulse_delay[0] & ~pulse_delay[1];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pulse_delay <= '0;
      pulse       <= 1'b0;
    end else begin
      pulse_delay <= {pulse_delay[1:0], ref_frame_sample};
      pulse       <= pulse_next;
    end

  // Frame counter
  // The counter leaves reset just past its origin, so the first strobe comes from the
  // first pulse, or a frame later without one, once proc_phase is valid.
  logic [11:0] column, column_last;
  logic [10:0] line, line_last;
  logic        at_origin, at_origin_next, origin, realign;

  // The origin position and the origin itself are registered a clock ahead, because
  // the compare and its OR with the pulse were placed across the die from the
  // counters they reload.
  assign at_origin_next = ~origin & (column == column_last) & (line == line_last);
  assign realign        = pulse & ~at_origin;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      at_origin <= 1'b0;
      origin    <= 1'b0;
    end else begin
      at_origin <= at_origin_next;
      origin    <= at_origin_next | pulse_next;
    end

`ifndef SYNTHESIS
  logic origin_checked;

  always_ff @(posedge clk or posedge rst)
    if (rst) origin_checked <= 1'b1;

  always @(posedge clk)
    if (origin_checked && (at_origin != ((column == 12'd0) & (line == 11'd0))
                           || origin != (at_origin | pulse)
                           || pulse != (pulse_delay[1] & ~pulse_delay[2])))
      $error("ref_timing: registered origin differs from the counter position");
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      column      <= 12'd1;
      line        <= '0;
      column_last <= 12'd2199;
      line_last   <= 11'd1124;
    end else begin
      if (origin) begin
        column      <= 12'd1;
        line        <= 11'd0;
        column_last <= h_total - 12'd1;
        line_last   <= v_total - 11'd1;
      end else if (column == column_last) begin
        column <= '0;
        line   <= (line == line_last) ? 11'd0 : line + 11'd1;
      end else begin
        column <= column + 12'd1;
      end
    end

  // Strobe and parity
  logic       strobe_hold, parity;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_strobe  <= 1'b0;
      strobe_hold   <= 1'b0;
      parity        <= 1'b0;
      delay_select  <= 1'b0;
      realign_event <= 1'b0;
    end else begin
      frame_strobe  <= origin | strobe_hold;
      strobe_hold   <= origin;
      realign_event <= realign;
      if (origin) begin
        parity       <= proc_phase;
        delay_select <= ~proc_phase;
      end
    end

  // Reference status
  logic [1:0]  frames_without_pulse;
  logic        pulse_seen, aligned;
  logic [31:0] realigns;

  assign pulse_seen = frames_without_pulse != 2'd2;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frames_without_pulse <= 2'd2;
      aligned              <= 1'b0;
      realigns             <= '0;
    end else begin
      if (pulse)
        frames_without_pulse <= '0;
      else if (at_origin & pulse_seen)
        frames_without_pulse <= frames_without_pulse + 2'd1;

      if (pulse)
        aligned <= at_origin;
      else if (~pulse_seen)
        aligned <= 1'b0;

      // Counted from the registered event, a clock late, to keep the origin compare
      // off the counter's clock enables
      if (realign_event) realigns <= realigns + 32'd1;
    end

  // Register target
  // The request is copied into flops here before the decode, because the crossing's
  // copy sits beside the host link. The crossing holds it from rq_valid until rs_valid.
  localparam logic [7:0] REF_STATUS   = 8'h00;
  localparam logic [7:0] REF_REALIGNS = 8'h01;

  logic       request_valid, request_write;
  logic [7:0] request_offset;

  always_ff @(posedge clk or posedge rst)
    if (rst) request_valid <= 1'b0;
    else     request_valid <= rq_valid;

  always_ff @(posedge clk)
    if (rq_valid) begin
      request_write  <= rq_write;
      request_offset <= rq_addr[7:0];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rs_valid  <= 1'b0;
      rs_rdata  <= '0;
      rs_status <= RB_OK;
    end else begin
      rs_valid  <= request_valid;
      rs_rdata  <= '0;
      rs_status <= RB_OK;
      if (request_valid) begin
        case (request_offset)
          REF_STATUS:   rs_rdata <= {29'd0, parity, aligned, pulse_seen};
          REF_REALIGNS: rs_rdata <= realigns;
          default:      rs_status <= RB_DECODE;
        endcase
        if (request_write && (request_offset == REF_STATUS || request_offset == REF_REALIGNS))
          rs_status <= RB_REJECTED;
      end
    end

endmodule
