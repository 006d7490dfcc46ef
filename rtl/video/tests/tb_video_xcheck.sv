// Four-state check for Icarus: no unknown control or output bit after the resets end,
// with a co-timed input that locks
`timescale 1ns/1ps
module tb_video_xcheck;
  import itm_pkg::*;

  `include "video_source.svh"

  logic vout_clk = 1'b0, proc_clk = 1'b0, vin_clk;
  logic rst = 1'b1, vout_rst = 1'b1, vin_rst = 1'b1;

  always #3.367 vout_clk = ~vout_clk;
  always @(posedge vout_clk) proc_clk = ~proc_clk;
  assign vin_clk = vout_clk;

  // Co-timed source and reference pulse on a 200 x 40 raster
  int          position = 0;
  logic [19:0] source = 20'h40200;
  logic        ref_frame = 1'b0;

  always @(posedge vout_clk) begin
    position  <= (position + 1) % 8000;
    ref_frame <= position == 7999;
    source    <= source_word((position + 1) % 8000 / 200, (position + 1) % 200, 200, 128, 6, 28);
  end

  logic        proc_toggle, proc_phase, frame_strobe, delay_select, realign_event;
  logic        rs_valid, vin_rs_valid, clock_active, search_entry;
  logic [31:0] rs_rdata, vin_rs_rdata;
  logic [2:0]  rs_status, vin_rs_status;
  raster_t     raster, input_raster;
  logic [10:0] column, column_last, fill_at_frame;
  logic        raster_origin;
  lock_state_t lock_state;
  yuv444_pair_t input_pixels;
  logic [19:0] word_out;

  ref_timing reference (
    .clk(vout_clk), .rst(vout_rst), .ref_frame_sample(ref_frame), .proc_toggle(proc_toggle),
    .h_total(12'd200), .v_total(11'd40), .proc_phase(proc_phase),
    .frame_strobe(frame_strobe), .delay_select(delay_select), .realign_event(realign_event),
    .rq_valid(1'b0), .rq_write(1'b0), .rq_addr(17'd0), .rq_wdata(32'd0),
    .rs_valid(rs_valid), .rs_rdata(rs_rdata), .rs_status(rs_status)
  );

  proc_raster raster_gen (
    .clk(proc_clk), .rst(rst), .frame_strobe(frame_strobe), .h_total(12'd200),
    .h_active(12'd128), .v_total(11'd40), .v_active(11'd28), .v_start(11'd6),
    .proc_toggle(proc_toggle), .raster(raster), .column(column), .column_last(column_last),
    .raster_origin(raster_origin)
  );

  video_input video_in (
    .vin_clk(vin_clk), .vin_rst(vin_rst), .vin_word(source),
    .vin_rq_valid(1'b0), .vin_rq_write(1'b0), .vin_rq_addr(17'd0), .vin_rq_wdata(32'd0),
    .vin_rs_valid(vin_rs_valid), .vin_rs_rdata(vin_rs_rdata), .vin_rs_status(vin_rs_status),
    .clk(proc_clk), .rst(rst), .enable(1'b1), .raster(raster), .raster_column(column),
    .column_last(column_last),
    .clock_active(clock_active), .lock_state(lock_state), .search_entry(search_entry),
    .fill_at_frame(fill_at_frame), .raster_out(input_raster), .pixels_out(input_pixels)
  );

  video_output video_out (
    .clk(proc_clk), .rst(rst), .raster_origin(raster_origin), .raster_frame(raster.frame),
    .frame_in(input_raster.frame),
    .pixels_in({input_pixels.y, input_pixels.cb[0], input_pixels.cr[0]}), .black(1'b1),
    .h_total(12'd200), .h_active(12'd128), .v_total(11'd40), .v_active(11'd28),
    .v_start(11'd6), .vout_clk(vout_clk), .vout_rst(vout_rst), .proc_phase(proc_phase),
    .delay_select(delay_select), .word_out(word_out)
  );

  int unknown = 0;

  // An unknown output word, for the fault run
  initial if ($test$plusargs("plant_unknown")) begin
    #30000;
    force video_out.word_late = 20'bx;
    force video_out.word_now = 20'bx;
  end

  always @(posedge vout_clk)
    if (!rst && !vout_rst && !vin_rst) begin
      if ($isunknown({proc_phase, raster_origin, frame_strobe, delay_select, realign_event,
                      rs_valid, vin_rs_valid, clock_active, search_entry, raster, column, lock_state,
                      fill_at_frame, input_raster, input_pixels, word_out})) begin
        unknown++;
        if (unknown < 5) $display("%t unknown output bit", $time);
      end
    end

  initial begin
    repeat (10) @(posedge vout_clk);
    rst = 1'b0;
    vout_rst = 1'b0;
    vin_rst = 1'b0;
    repeat (3 * 8000) @(posedge vout_clk);
    if (lock_state != LOCK_LOCKED) begin
      unknown++;
      $display("input not locked");
    end
    if (unknown == 0) $display("PASS tb_video_xcheck");
    else $display("FAIL tb_video_xcheck: %0d cycles with unknown bits", unknown);
    $finish;
  end

endmodule
