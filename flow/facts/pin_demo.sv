// Every pin of the table, driven through the I/O and clock wrappers
module pin_demo (
  input  logic        vin0_clk, vin1_clk, vin2_clk, vin3_clk,
  input  logic [19:0] vin0_data, vin1_data, vin2_data, vin3_data,
  output logic        vout0_clk, vout1_clk, vout2_clk, vout3_clk,
  output logic [19:0] vout0_data, vout1_data, vout2_data, vout3_data,
  input  logic        ref_clk_lrc, ref_clk_urc, ref_frame,
  input  logic        reset_n,
  inout  wire         i2c_scl, i2c_sda,
  output logic [3:0]  led,
  output logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq,
  input  logic        usb_clk,
  inout  wire  [15:0] usb_data,
  inout  wire  [1:0]  usb_be,
  input  logic        usb_rxf_n, usb_txe_n,
  output logic        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_reset_n
);

  // Clocks
  logic vout_clk, proc_clk, video_locked;
  logic sdram_core_clk, sdram_shift_clk, sdram_locked;
  logic host_clk, host_locked;

  pll_video video_pll (.ref_clk(ref_clk_lrc), .vout_clk, .proc_clk, .locked(video_locked));
  pll_sdram sdram_pll (.ref_clk(ref_clk_urc), .sdram_clk(sdram_core_clk), .shift_clk(sdram_shift_clk),
                       .locked(sdram_locked));
  pll_host host_pll (.bridge_clk(usb_clk), .host_clk, .locked(host_locked));

  // Resets
  logic proc_rst, vout_rst, sdram_rst, host_rst;

  reset_sync proc_reset (.clk(proc_clk), .rst_in(!reset_n || !video_locked), .rst(proc_rst));
  reset_sync vout_reset (.clk(vout_clk), .rst_in(!reset_n || !video_locked), .rst(vout_rst));
  reset_sync sdram_reset (.clk(sdram_core_clk), .rst_in(!reset_n || !sdram_locked), .rst(sdram_rst));
  reset_sync host_reset (.clk(host_clk), .rst_in(!reset_n || !host_locked), .rst(host_rst));

  // Video inputs
  logic [3:0]       vin_clk;
  logic [3:0][19:0] vin_pad, vin_word;

  assign vin_clk = {vin3_clk, vin2_clk, vin1_clk, vin0_clk};
  assign vin_pad = {vin3_data, vin2_data, vin1_data, vin0_data};

  for (genvar c = 0; c < 4; c++) begin : vin
    logic [19:0] sum;
    io_input_reg #(.WIDTH(20)) capture (.clk(vin_clk[c]), .pad(vin_pad[c]), .q(vin_word[c]));
    always_ff @(posedge vin_clk[c]) sum <= sum + vin_word[c];
  end

  // Unsynchronized vin to proc path, to see how an unrelated pair is reported
  logic [19:0] proc_word;
  always_ff @(posedge proc_clk) proc_word <= vin[0].sum ^ vin[1].sum ^ vin[2].sum ^ vin[3].sum;

  // Synchronized vin to proc path, bounded by name
  logic [3:0] vin_gray_seen;
  for (genvar c = 0; c < 4; c++) begin : vin_sync
    cdc_sync #(.WIDTH(1)) gray (.clk(proc_clk), .rst(proc_rst), .d(vin[c].sum[19]), .q(vin_gray_seen[c]));
  end

  // Related proc to vout path
  logic frame_seen;

  io_input_reg frame_capture (.clk(vout_clk), .pad(ref_frame), .q(frame_seen));

  // Video outputs
  logic [3:0]       vout_pad_clk;
  logic [3:0][19:0] vout_pad;

  for (genvar c = 0; c < 4; c++) begin : vout
    logic [19:0] word;
    always_ff @(posedge vout_clk) word <= proc_word + {vin_gray_seen, 16'(c)};
    io_output_reg #(.WIDTH(20)) launch (.clk(vout_clk), .rst(vout_rst), .d(word ^ {19'd0, frame_seen}),
                                        .pad(vout_pad[c]));
    io_clock_out forward (.clk(vout_clk), .pad(vout_pad_clk[c]));
  end

  assign {vout3_data, vout2_data, vout1_data, vout0_data} = vout_pad;
  assign {vout3_clk, vout2_clk, vout1_clk, vout0_clk} = vout_pad_clk;

  // SDRAM pins
  logic [15:0] dq_in;
  logic [15:0] sdram_count;
  always_ff @(posedge sdram_core_clk) sdram_count <= sdram_count + dq_in;

  io_clock_out #(.INVERT(1'b1)) sdram_forward (.clk(sdram_core_clk), .pad(sdram_clk));
  io_output_reg #(.WIDTH(22), .RESET_VALUE({1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 2'b00, 13'd0, 2'b11}))
    sdram_command (.clk(sdram_core_clk), .rst(sdram_rst), .d({sdram_count[15:0], sdram_count[5:0]}),
                   .pad({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a,
                         sdram_dqm}));
  io_bidir_reg #(.WIDTH(16)) sdram_data (.clk(sdram_core_clk), .rst(sdram_rst), .d(sdram_count),
                                        .drive({16{sdram_count[3]}}), .q(dq_in), .pad(sdram_dq));

  // Capture on the shifted clock in the fabric, since the I/O cell already has sdram_core_clk
  logic [15:0] dq_shifted;
  always_ff @(posedge sdram_shift_clk) dq_shifted <= dq_in;

  // Unsynchronized sdram to host path
  logic [17:0] usb_in;
  logic [15:0] host_count;
  always_ff @(posedge host_clk) host_count <= host_count + dq_shifted + usb_in[15:0];

  // Bridge pins
  logic [1:0]  usb_flags;
  io_input_reg #(.WIDTH(2)) usb_status (.clk(host_clk), .pad({usb_rxf_n, usb_txe_n}), .q(usb_flags));
  io_bidir_reg #(.WIDTH(18)) usb_bus (.clk(host_clk), .rst(host_rst), .d({2'b11, host_count}),
                                     .drive({18{usb_flags[1]}}), .q(usb_in), .pad({usb_be, usb_data}));
  io_output_reg #(.WIDTH(5), .RESET_VALUE(5'b11111))
    usb_control (.clk(host_clk), .rst(host_rst), .d({usb_flags, host_count[2:0]}),
                 .pad({usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_reset_n}));

  // I2C and status
  logic [1:0] i2c_in;
  io_bidir_reg #(.WIDTH(2)) i2c_pins (.clk(host_clk), .rst(host_rst), .d(2'b00), .drive(host_count[5:4]),
                                     .q(i2c_in), .pad({i2c_sda, i2c_scl}));
  io_output_reg #(.WIDTH(4)) status (.clk(host_clk), .rst(host_rst),
                                     .d({video_locked, sdram_locked, host_locked, ^i2c_in}), .pad(led));

endmodule
