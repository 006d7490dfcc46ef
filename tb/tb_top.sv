// Top-level testbench of itm_top: clocks, video sources, SDRAM and bridge models, checkers
`timescale 1ps / 1fs
module tb_top
  import tb_dpi::*;
#(
  parameter bit SIM_PROC_PHASE    = 1'b0,
  // The CI and full sets shorten the SDRAM power-up wait. TB_DEFAULT_INIT_WAIT keeps the
  // controller's own 200 us (make -C tb init-wait).
`ifdef TB_DEFAULT_INIT_WAIT
  parameter int SDRAM_INIT_CLOCKS = sdram_pkg::INIT_WAIT
`else
  parameter int SDRAM_INIT_CLOCKS = 400
`endif
);

  // Clock half periods in ps, rounded to the femtosecond
  localparam real REF_HALF   = 3367.003;   // 148.5 MHz
  localparam real SDRAM_HALF = 3741.115;   // 133.65 MHz
  localparam real USB_HALF   = 5000.0;     // 100 MHz
  localparam real US         = 1.0e6;

  // Raster of the run
  int h_total = 160, h_active = 64, v_total = 24, v_active = 16, v_start = 4;
  real frame_time;

  bit environment_ready = 0;

  // Reference, SDRAM and bridge clocks
  logic ref_clk = 1'b0, sdram_ref_clk = 1'b0, usb_clk = 1'b0;

  always #(REF_HALF) ref_clk = ~ref_clk;
  always #(SDRAM_HALF) sdram_ref_clk = ~sdram_ref_clk;
  always #(USB_HALF) usb_clk = ~usb_clk;

  // Reference frame pulse
  // The pulse is set at a falling edge, so the next rising edge is the one that sees it.
  // Moving reference_phase by one moves the pulse by one vout cycle.
  logic   ref_frame = 1'b0;
  int     reference_phase = 0;
  real    last_pulse = -1.0;
  event   reference_event;

  always @(negedge ref_clk) begin
    reference_phase = (reference_phase + 1) % (h_total * v_total);
    ref_frame = reference_phase < 8;
    if (reference_phase == 0 && environment_ready) begin
      last_pulse = $realtime + REF_HALF;
      tb_reference_pulse(last_pulse);
      if ($test$plusargs("trace_pulses")) $display("reference pulse at %0.3f ns", last_pulse / 1000.0);
      -> reference_event;
    end
  end

  // Video sources
  real        vin_half [4] = '{REF_HALF, REF_HALF, REF_HALF, REF_HALF};
  bit         vin_running [4] = '{1, 1, 1, 1};
  logic [3:0] vin_clk;
  logic [19:0] vin_data [4];

  for (genvar c = 0; c < 4; c++) begin : source
    logic        clk = 1'b0;
    logic [19:0] data = {10'h040, 10'h200};

    initial begin
      #(1000.0 + 731.0 * c);
      forever begin
        if (vin_running[c]) begin
          clk = 1'b1;
          #(vin_half[c]);
          clk = 1'b0;
          if (environment_ready) data = 20'(tb_source_word(c, $realtime + vin_half[c]));
          #(vin_half[c]);
        end else begin
          #(vin_half[c]);
        end
      end
    end

    assign vin_clk[c]  = clk;
    assign vin_data[c] = data;
  end

  // Device
  logic        reset_n = 1'b0;
  wire         i2c_scl, i2c_sda;
  logic [3:0]  led;
  logic [3:0]  vout_clk;
  logic [19:0] vout_data [4];
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba, sdram_dqm;
  logic [12:0] sdram_a;
  wire  [15:0] sdram_dq;
  wire  [15:0] usb_data;
  wire  [1:0]  usb_be;
  logic        usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_reset_n;

  pullup (i2c_scl);
  pullup (i2c_sda);

  itm_top #(
    .TABLE_DIR(`TABLE_DIR), .SIM_PROC_PHASE(SIM_PROC_PHASE), .SDRAM_INIT_CLOCKS(SDRAM_INIT_CLOCKS)
  ) dut (
    .vin0_clk(vin_clk[0]), .vin0_data(vin_data[0]), .vin1_clk(vin_clk[1]), .vin1_data(vin_data[1]),
    .vin2_clk(vin_clk[2]), .vin2_data(vin_data[2]), .vin3_clk(vin_clk[3]), .vin3_data(vin_data[3]),
    .vout0_clk(vout_clk[0]), .vout0_data(vout_data[0]), .vout1_clk(vout_clk[1]), .vout1_data(vout_data[1]),
    .vout2_clk(vout_clk[2]), .vout2_data(vout_data[2]), .vout3_clk(vout_clk[3]), .vout3_data(vout_data[3]),
    .ref_clk_lrc(ref_clk), .ref_clk_urc(sdram_ref_clk), .ref_frame(ref_frame), .reset_n(reset_n),
    .i2c_scl(i2c_scl), .i2c_sda(i2c_sda), .led(led),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_be(usb_be), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
    .usb_reset_n(usb_reset_n)
  );

  // Output capture on the forwarded clocks
  for (genvar c = 0; c < 4; c++) begin : capture
    always @(posedge vout_clk[c])
      if (environment_ready) tb_output_word(c, int'(vout_data[c]), $realtime);
  end

  // Memory and bridge models
  // The drive enables of the pads are read inside the device, only to catch contention.
  sdram_model #(.POWER_UP_CLOCKS(SDRAM_INIT_CLOCKS)) sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq),
    .controller_drives(dut.sdram.phy.data_pads.drive_bits != '0)
  );

  usb_bridge bridge (
    .clk(usb_clk), .data(usb_data), .be(usb_be), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
    .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n),
    .fpga_drives(dut.host.u_usb_data.drive_bits != '0)
  );

  // usb_siwu_n and usb_reset_n must stay high from the release of reset_n on
  int bridge_pin_faults = 0;

  always @(posedge usb_clk)
    if (reset_n && (!usb_siwu_n || !usb_reset_n)) begin
      if (bridge_pin_faults == 0)
        $display("usb_siwu_n %b, usb_reset_n %b at %0.3f us", usb_siwu_n, usb_reset_n, $realtime / US);
      bridge_pin_faults++;
    end

  `include "tb_tests.svh"

endmodule
