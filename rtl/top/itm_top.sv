// allalin-itm device top: four channels, reference timing, SDRAM and host link.
// Three PLLs give the output and processing clocks from the reference copy on the
// LRC input, the SDRAM clocks from the copy on the URC input and the host clock from
// the bridge. Every domain has its own reset synchronizer, fed by the pin reset, its
// PLL lock and its DOMAIN_RESET bit, and every bus passes an I/O cell register.
module itm_top
  import itm_pkg::*;
#(
  parameter        TABLE_DIR          = "rtl/tables",
  parameter bit    SIM_PROC_PHASE     = 1'b0,
  parameter int    SDRAM_INIT_CLOCKS  = sdram_pkg::INIT_WAIT
) (
  input  logic        vin0_clk,
  input  logic [19:0] vin0_data,
  input  logic        vin1_clk,
  input  logic [19:0] vin1_data,
  input  logic        vin2_clk,
  input  logic [19:0] vin2_data,
  input  logic        vin3_clk,
  input  logic [19:0] vin3_data,

  output logic        vout0_clk,
  output logic [19:0] vout0_data,
  output logic        vout1_clk,
  output logic [19:0] vout1_data,
  output logic        vout2_clk,
  output logic [19:0] vout2_data,
  output logic        vout3_clk,
  output logic [19:0] vout3_data,

  input  logic        ref_clk_lrc,
  input  logic        ref_clk_urc,
  input  logic        ref_frame,
  input  logic        reset_n,

  inout  wire         i2c_scl,
  inout  wire         i2c_sda,
  output logic [3:0]  led,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq,

  input  logic        usb_clk,
  inout  wire  [15:0] usb_data,
  inout  wire  [1:0]  usb_be,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,
  output logic        usb_reset_n
);

  localparam int DOMAIN_PROC  = 0;
  localparam int DOMAIN_VOUT  = 1;
  localparam int DOMAIN_SDRAM = 2;
  localparam int DOMAIN_VIN   = 3;
  localparam int DOMAINS      = 7;

  // Clocks
  logic vout_clk, proc_clk, video_locked;
  logic sdram_clk_int, sdram_shift_clk, sdram_locked;
  logic host_clk, host_locked;

  pll_video #(.SIM_PROC_PHASE(SIM_PROC_PHASE)) video_pll (
    .ref_clk(ref_clk_lrc), .vout_clk(vout_clk), .proc_clk(proc_clk), .locked(video_locked)
  );

  // SDRAM command pads launch on a clock 33.75 degrees ahead of the controller clock
  pll_sdram #(.SHIFT_STEPS(29)) sdram_pll (
    .ref_clk(ref_clk_urc), .sdram_clk(sdram_clk_int), .shift_clk(sdram_shift_clk),
    .locked(sdram_locked)
  );

  pll_host host_pll (
    .bridge_clk(usb_clk), .host_clk(host_clk), .locked(host_locked)
  );

  logic [3:0] vin_clk;

  assign vin_clk = {vin3_clk, vin2_clk, vin1_clk, vin0_clk};

  // Resets
  // A vin domain is also held in reset while the processing side sees its clock
  // stopped, and released when the clock returns, because a clockless domain cannot
  // finish a reset on its own.
  logic [DOMAINS-1:0] domain_reset;
  logic               host_rst;
  logic [3:0]         vin_rst, vin_clock_absent;

  reset_sync host_reset (.clk(host_clk), .rst_in(~reset_n | ~host_locked), .rst(host_rst));

  for (genvar c = 0; c < CHANNELS; c++) begin : vin_reset
    reset_sync sync (
      .clk(vin_clk[c]),
      .rst_in(~reset_n | domain_reset[DOMAIN_VIN + c] | vin_clock_absent[c]),
      .rst(vin_rst[c])
    );
  end

  // Reset copies
  // The proc, vout and sdram synchronizers each drive a one-stage copy per unit, which
  // the placer keeps beside that unit, so no reset net has to cross the die within one
  // clock. Every copy is one stage deep, so all units of a domain still leave reset on
  // the same clock, four clocks after the synchronizer input falls. The copy named after
  // the domain serves its register crossing and the shared logic. A channel makes the
  // copies for its own units, and channel_rst[c] serves its input clock monitor.
  logic       proc_rst_common, vout_rst_common, sdram_rst_common;
  logic       proc_rst, vout_rst, sdram_rst, reference_rst;
  logic [3:0] channel_rst, output_rst, base_sdram_rst;

  reset_sync proc_reset (
    .clk(proc_clk), .rst_in(~reset_n | ~video_locked | domain_reset[DOMAIN_PROC]),
    .rst(proc_rst_common)
  );

  reset_sync vout_reset (
    .clk(vout_clk), .rst_in(~reset_n | ~video_locked | domain_reset[DOMAIN_VOUT]),
    .rst(vout_rst_common)
  );

  reset_sync sdram_reset (
    .clk(sdram_clk_int), .rst_in(~reset_n | ~sdram_locked | domain_reset[DOMAIN_SDRAM]),
    .rst(sdram_rst_common)
  );

  reset_sync #(.STAGES(1)) proc_shared_reset (
    .clk(proc_clk), .rst_in(proc_rst_common), .rst(proc_rst)
  );

  reset_sync #(.STAGES(1)) vout_shared_reset (
    .clk(vout_clk), .rst_in(vout_rst_common), .rst(vout_rst)
  );

  reset_sync #(.STAGES(1)) reference_reset (
    .clk(vout_clk), .rst_in(vout_rst_common), .rst(reference_rst)
  );

  reset_sync #(.STAGES(1)) sdram_shared_reset (
    .clk(sdram_clk_int), .rst_in(sdram_rst_common), .rst(sdram_rst)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : unit_reset
    reset_sync #(.STAGES(1)) channel (
      .clk(proc_clk), .rst_in(proc_rst_common), .rst(channel_rst[c])
    );

    reset_sync #(.STAGES(1)) output_unit (
      .clk(vout_clk), .rst_in(vout_rst_common), .rst(output_rst[c])
    );

    reset_sync #(.STAGES(1)) base_sdram (
      .clk(sdram_clk_int), .rst_in(sdram_rst_common), .rst(base_sdram_rst[c])
    );
  end

  // Register crossings
  // Only the processing register file discards state when the host link resets,
  // so the other crossings' link resets stay open.
  logic [DOMAINS-1:0]        target_clk, target_rst, target_link_reset;
  logic [DOMAINS-1:0]        rq_valid, rq_write, rs_valid;
  logic [DOMAINS-1:0][16:0]  rq_addr;
  logic [DOMAINS-1:0][31:0]  rq_wdata, rs_rdata;
  logic [DOMAINS-1:0][2:0]   rs_status;
  logic [3:0]                lock_changed, upload_done;
  logic                      sdram_miss, ref_realign;

  assign target_clk = {vin_clk, sdram_clk_int, vout_clk, proc_clk};
  assign target_rst = {vin_rst, sdram_rst, vout_rst, proc_rst};

  host_link host (
    .clk(host_clk), .rst(host_rst),
    .usb_data(usb_data), .usb_be(usb_be), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .usb_siwu_n(usb_siwu_n), .usb_reset_n(usb_reset_n),
    .i2c_scl(i2c_scl), .i2c_sda(i2c_sda),
    .domain_reset(domain_reset),
    .target_clk(target_clk), .target_rst(target_rst), .target_link_reset(target_link_reset),
    .target_rq_valid(rq_valid), .target_rq_write(rq_write), .target_rq_addr(rq_addr),
    .target_rq_wdata(rq_wdata), .target_rs_valid(rs_valid), .target_rs_rdata(rs_rdata),
    .target_rs_status(rs_status),
    .proc_event({upload_done, lock_changed}), .sdram_event(sdram_miss),
    .vout_event(ref_realign)
  );

  // Processing registers
  logic [11:0]            h_total, h_active;
  logic [10:0]            v_total, v_active, v_start;
  logic [3:0][4:0]        ch_control;
  logic [3:0][9:0]        contrast_gain;
  logic [3:0][11:0]       chroma_gain;
  logic [3:0][15:0]       knee_default, knee_min, knee_max, hl_fraction, target_peak;
  logic [3:0][15:0]       output_peak;
  logic [3:0][2:0]        rolloff_width;
  logic [3:0][21:0]       rolloff_count;
  logic [3:0]             curve_wr, curve_select, curve_live;
  logic [3:0][9:0]        curve_addr;
  logic [3:0][15:0]       curve_data;
  logic [3:0]             range_wr, range_select, range_live;
  logic [3:0][10:0]       range_addr;
  logic [3:0][11:0]       range_data;
  logic [3:0][5:0]        hist_addr;
  logic [3:0][31:0]       hist_data;
  lock_state_t [3:0]      lock_state;
  logic [3:0]             search_entry, base_valid, clock_active;
  logic [3:0][10:0]       fill_at_frame;
  curve_param_t [3:0]     params;
  raster_t                raster;
  logic [10:0]            raster_column, raster_column_last;
  logic                   raster_origin;

  proc_regs proc_registers (
    .clk(proc_clk), .rst(proc_rst), .link_reset(target_link_reset[DOMAIN_PROC]),
    .rq_valid(rq_valid[DOMAIN_PROC]), .rq_write(rq_write[DOMAIN_PROC]),
    .rq_addr(rq_addr[DOMAIN_PROC]), .rq_wdata(rq_wdata[DOMAIN_PROC]),
    .rs_valid(rs_valid[DOMAIN_PROC]), .rs_rdata(rs_rdata[DOMAIN_PROC]),
    .rs_status(rs_status[DOMAIN_PROC]),
    .frame_start(raster.frame),
    .h_total(h_total), .h_active(h_active), .v_total(v_total), .v_active(v_active),
    .v_start(v_start),
    .ch_control(ch_control), .contrast_gain(contrast_gain), .chroma_gain(chroma_gain),
    .knee_default(knee_default), .knee_min(knee_min), .knee_max(knee_max),
    .hl_fraction(hl_fraction), .target_peak(target_peak), .output_peak(output_peak),
    .rolloff_width(rolloff_width),
    .curve_wr(curve_wr), .curve_addr(curve_addr), .curve_data(curve_data),
    .curve_select(curve_select), .range_wr(range_wr), .range_addr(range_addr),
    .range_data(range_data), .range_select(range_select),
    .hist_addr(hist_addr), .hist_data(hist_data),
    .lock_state(lock_state), .search_entry(search_entry), .fill_at_frame(fill_at_frame),
    .base_valid(base_valid), .params(params), .curve_live(curve_live),
    .range_live(range_live), .rolloff_count(rolloff_count), .lock_changed(lock_changed),
    .upload_done(upload_done)
  );

  // Reference and processing raster
  logic ref_frame_sample, proc_toggle, proc_phase, frame_strobe, delay_select;

  io_input_reg #(.WIDTH(1), .INPUT_DELAY(16)) ref_frame_pin (
    .clk(vout_clk), .pad(ref_frame), .q(ref_frame_sample)
  );

  ref_timing reference (
    .clk(vout_clk), .rst(reference_rst), .ref_frame_sample(ref_frame_sample),
    .proc_toggle(proc_toggle), .h_total(h_total), .v_total(v_total),
    .proc_phase(proc_phase), .frame_strobe(frame_strobe), .delay_select(delay_select),
    .realign_event(ref_realign),
    .rq_valid(rq_valid[DOMAIN_VOUT]), .rq_write(rq_write[DOMAIN_VOUT]),
    .rq_addr(rq_addr[DOMAIN_VOUT]), .rq_wdata(rq_wdata[DOMAIN_VOUT]),
    .rs_valid(rs_valid[DOMAIN_VOUT]), .rs_rdata(rs_rdata[DOMAIN_VOUT]),
    .rs_status(rs_status[DOMAIN_VOUT])
  );

  proc_raster processing_raster (
    .clk(proc_clk), .rst(proc_rst), .frame_strobe(frame_strobe),
    .h_total(h_total), .h_active(h_active), .v_total(v_total), .v_active(v_active),
    .v_start(v_start), .proc_toggle(proc_toggle), .raster(raster),
    .column(raster_column), .column_last(raster_column_last), .raster_origin(raster_origin)
  );

  // SDRAM
  // Port 2c is channel c's row writer and port 2c + 1 its row reader. The controller
  // never reads a reader's buffer or writes a writer's, so those strobes stay open.
  logic [7:0]        port_req, port_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]        xfer_rd, xfer_wr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0][9:0]   port_row;
  logic [7:0][8:0]   port_words;
  logic [7:0][15:0]  xfer_rdata;
  logic [8:0]        xfer_col;
  logic [15:0]       xfer_wdata;
  logic              port_error;

  sdram_ctrl #(.INIT_CLOCKS(SDRAM_INIT_CLOCKS)) sdram (
    .clk(sdram_clk_int), .clk_shift(sdram_shift_clk), .rst(sdram_rst),
    .port_req(port_req), .port_row(port_row), .port_words(port_words),
    .port_done(port_done), .xfer_col(xfer_col), .xfer_rd(xfer_rd),
    .xfer_rdata(xfer_rdata), .xfer_wr(xfer_wr), .xfer_wdata(xfer_wdata),
    .port_error(port_error), .deadline_miss(sdram_miss),
    .rq_valid(rq_valid[DOMAIN_SDRAM]), .rq_write(rq_write[DOMAIN_SDRAM]),
    .rq_addr(rq_addr[DOMAIN_SDRAM]), .rq_wdata(rq_wdata[DOMAIN_SDRAM]),
    .rs_valid(rs_valid[DOMAIN_SDRAM]), .rs_rdata(rs_rdata[DOMAIN_SDRAM]),
    .rs_status(rs_status[DOMAIN_SDRAM]),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
  );

  // Channels
  logic [3:0][19:0] vin_data, vin_word, vout_word;
  logic [3:0][19:0] vout_data;
  logic [3:0]       vout_clk_pin;

  assign vin_data = {vin3_data, vin2_data, vin1_data, vin0_data};

  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    // 108 delay steps keep the same-edge capture inside its window for any step size
    // from 22 to 57 ps, because the step size is not published
    io_input_reg #(.WIDTH(20), .INPUT_DELAY(108)) input_pins (
      .clk(vin_clk[c]), .pad(vin_data[c]), .q(vin_word[c])
    );

    assign xfer_rdata[2*c+1] = '0;

    itm_channel #(.TABLE_DIR(TABLE_DIR)) path (
      .vin_clk(vin_clk[c]), .vin_rst(vin_rst[c]), .vin_word(vin_word[c]),
      .vin_rq_valid(rq_valid[DOMAIN_VIN + c]), .vin_rq_write(rq_write[DOMAIN_VIN + c]),
      .vin_rq_addr(rq_addr[DOMAIN_VIN + c]), .vin_rq_wdata(rq_wdata[DOMAIN_VIN + c]),
      .vin_rs_valid(rs_valid[DOMAIN_VIN + c]), .vin_rs_rdata(rs_rdata[DOMAIN_VIN + c]),
      .vin_rs_status(rs_status[DOMAIN_VIN + c]),
      .clk(proc_clk), .rst(proc_rst_common), .raster(raster), .raster_column(raster_column),
      .raster_column_last(raster_column_last), .raster_origin(raster_origin), .h_total(h_total), .h_active(h_active), .v_total(v_total), .v_active(v_active),
      .v_start(v_start), .control(ch_control[c]), .contrast_gain(contrast_gain[c]),
      .chroma_gain(chroma_gain[c]), .knee_default(knee_default[c]),
      .knee_min(knee_min[c]), .knee_max(knee_max[c]), .hl_fraction(hl_fraction[c]),
      .target_peak(target_peak[c]), .output_peak(output_peak[c]),
      .rolloff_width(rolloff_width[c]), .rolloff_count(rolloff_count[c]),
      .curve_wr(curve_wr[c]), .curve_addr(curve_addr[c]), .curve_data(curve_data[c]),
      .curve_select(curve_select[c]), .curve_live(curve_live[c]),
      .range_wr(range_wr[c]), .range_addr(range_addr[c]), .range_data(range_data[c]),
      .range_select(range_select[c]), .range_live(range_live[c]),
      .hist_addr(hist_addr[c]), .hist_data(hist_data[c]), .params(params[c]),
      .lock_state(lock_state[c]), .search_entry(search_entry[c]),
      .fill_at_frame(fill_at_frame[c]),
      .base_valid(base_valid[c]), .clock_active(clock_active[c]),
      .sdram_clk(sdram_clk_int), .sdram_rst(base_sdram_rst[c]),
      .writer_req(port_req[2*c]), .writer_row(port_row[2*c]),
      .writer_words(port_words[2*c]), .writer_done(port_done[2*c]),
      .writer_xfer_rd(xfer_rd[2*c]), .writer_xfer_rdata(xfer_rdata[2*c]),
      .reader_req(port_req[2*c+1]), .reader_row(port_row[2*c+1]),
      .reader_words(port_words[2*c+1]), .reader_done(port_done[2*c+1]),
      .reader_xfer_wr(xfer_wr[2*c+1]), .xfer_wdata(xfer_wdata), .xfer_col(xfer_col),
      .port_error(port_error),
      .vout_clk(vout_clk), .vout_rst(output_rst[c]), .proc_phase(proc_phase),
      .delay_select(delay_select), .vout_word(vout_word[c])
    );

    // The monitor starts out idle after a processing reset, so its verdict is
    // ignored until it has had time to see a running clock.
    logic [7:0] settle;
    logic       absent;

    always_ff @(posedge proc_clk or posedge channel_rst[c])
      if (channel_rst[c]) begin
        settle <= '0;
        absent <= 1'b0;
      end else begin
        if (~settle[7]) settle <= settle + 8'd1;
        absent <= settle[7] & ~clock_active[c];
      end

    assign vin_clock_absent[c] = absent;

    io_output_reg #(.WIDTH(20), .RESET_VALUE({10'h040, 10'h200}), .RESET_STAGE(1'b1)) output_pins (
      .clk(vout_clk), .rst(output_rst[c]), .d(vout_word[c]), .pad(vout_data[c])
    );

    // The forwarded clock is inverted, so its rising edge falls in the middle of
    // each word at the receiver.
    io_clock_out #(.INVERT(1'b1)) output_clock (.clk(vout_clk), .pad(vout_clk_pin[c]));
  end

  assign {vout3_data, vout2_data, vout1_data, vout0_data} = vout_data;
  assign {vout3_clk, vout2_clk, vout1_clk, vout0_clk}     = vout_clk_pin;

  // Status lights
  logic [3:0] channel_locked;

  for (genvar c = 0; c < CHANNELS; c++) begin : status
    assign channel_locked[c] = lock_state[c] == LOCK_LOCKED;
  end

  io_output_reg #(.WIDTH(4)) led_pins (
    .clk(proc_clk), .rst(proc_rst), .d(channel_locked), .pad(led)
  );

endmodule
