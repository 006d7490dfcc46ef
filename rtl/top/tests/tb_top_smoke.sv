// Smoke test of the device top on a reduced raster: four co-timed inputs lock and
// every output carries its SAVs at one fixed distance from the reference pulse after
// the third frame
module tb_top_smoke
  import itm_pkg::*;
#(
  parameter bit SIM_PROC_PHASE = 1'b0
);

  `include "video_source.svh"

  localparam int H_TOTAL  = 200;
  localparam int H_ACTIVE = 128;
  localparam int V_TOTAL  = 40;
  localparam int V_START  = 6;
  localparam int V_ACTIVE = 28;
  localparam int FRAME    = H_TOTAL * V_TOTAL;

  // Clocks
  logic ref_clk = 1'b0, sdram_ref = 1'b0, usb_clk = 1'b0;

  always #3367 ref_clk = ~ref_clk;
  always #3741 sdram_ref = ~sdram_ref;
  always #5000 usb_clk = ~usb_clk;

  // Reference and co-timed inputs
  int          position = 0, cycle = 0;
  logic        ref_frame = 1'b0;
  logic [19:0] source;

  always @(posedge ref_clk) begin
    cycle    <= cycle + 1;
    position <= (position + 1) % FRAME;
    ref_frame <= position == FRAME - 1;
    source   <= source_word((position + 1) % FRAME / H_TOTAL, (position + 1) % H_TOTAL,
                            H_TOTAL, H_ACTIVE, V_START, V_ACTIVE);
  end

  // Device
  logic        reset_n = 1'b0;
  logic [3:0]  led;
  logic [3:0]  vout_clk;
  logic [3:0][19:0] vout_data;
  wire  [15:0] sdram_dq, usb_data;
  wire  [1:0]  usb_be;
  wire         i2c_scl, i2c_sda;

  pullup (i2c_scl);
  pullup (i2c_sda);

  itm_top #(.SIM_PROC_PHASE(SIM_PROC_PHASE), .SDRAM_INIT_CLOCKS(100)) dut (
    .vin0_clk(ref_clk), .vin0_data(source), .vin1_clk(ref_clk), .vin1_data(source),
    .vin2_clk(ref_clk), .vin2_data(source), .vin3_clk(ref_clk), .vin3_data(source),
    .vout0_clk(vout_clk[0]), .vout0_data(vout_data[0]),
    .vout1_clk(vout_clk[1]), .vout1_data(vout_data[1]),
    .vout2_clk(vout_clk[2]), .vout2_data(vout_data[2]),
    .vout3_clk(vout_clk[3]), .vout3_data(vout_data[3]),
    .ref_clk_lrc(ref_clk), .ref_clk_urc(sdram_ref), .ref_frame(ref_frame),
    .reset_n(reset_n), .i2c_scl(i2c_scl), .i2c_sda(i2c_sda), .led(led),
    .sdram_clk(), .sdram_cke(), .sdram_cs_n(), .sdram_ras_n(), .sdram_cas_n(),
    .sdram_we_n(), .sdram_ba(), .sdram_a(), .sdram_dqm(), .sdram_dq(sdram_dq),
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_be(usb_be), .usb_rxf_n(1'b1),
    .usb_txe_n(1'b1), .usb_rd_n(), .usb_wr_n(), .usb_oe_n(), .usb_siwu_n(),
    .usb_reset_n()
  );

  // Reduced geometry, set here instead of through the host link
  initial begin
    force dut.proc_registers.h_total  = 12'(H_TOTAL);
    force dut.proc_registers.h_active = 12'(H_ACTIVE);
    force dut.proc_registers.v_total  = 11'(V_TOTAL);
    force dut.proc_registers.v_active = 11'(V_ACTIVE);
    force dut.proc_registers.v_start  = 11'(V_START);
  end

  // SAV of the first active line on each output, against the last pulse
  int last_pulse = 0, errors = 0;
  int latency [4] = '{-1, -1, -1, -1};
  int saw [4] = '{0, 0, 0, 0};

  always @(posedge ref_clk) if (ref_frame) last_pulse <= cycle;

  for (genvar c = 0; c < 4; c++) begin : watch
    logic [2:0][19:0] history;
    logic             vertical_last = 1'b1;

    always @(posedge ref_clk) begin
      history <= {history[1:0], vout_data[c]};
      if (history[2] == {10'h3FF, 10'h3FF} && history[1] == 20'h0 && history[0] == 20'h0
          && vout_data[c][19:18] == 2'b10 && vout_data[c][16] == 1'b0) begin
        if (vertical_last && !vout_data[c][17] && cycle > 3 * FRAME) begin
          if (latency[c] >= 0 && latency[c] != cycle - last_pulse) begin
            errors++;
            $display("output %0d: SAV moved from %0d to %0d", c, latency[c], cycle - last_pulse);
          end
          latency[c] = cycle - last_pulse;
          saw[c]++;
        end
        vertical_last <= vout_data[c][17];
      end
    end
  end

  initial begin
    repeat (50) @(posedge ref_clk);
    reset_n = 1'b1;
    repeat (6 * FRAME) @(posedge ref_clk);
    if (led != 4'hF) begin
      errors++;
      $display("channels locked %b", led);
    end
    for (int c = 0; c < 4; c++) begin
      if (latency[c] != latency[0] || saw[c] < 3) begin
        errors++;
        $display("output %0d: latency %0d over %0d frames", c, latency[c], saw[c]);
      end
    end
    // The input's SAV of the same line reaches its pins 1271 clocks after the pulse.
    $display("locked %b, SAV %0d clocks after the pulse, D = %0d samples", led, latency[0],
             latency[0] - (V_START * H_TOTAL + H_TOTAL - H_ACTIVE - 1));
    if (errors == 0) $display("PASS tb_top_smoke");
    else $display("FAIL tb_top_smoke: %0d errors", errors);
    $finish;
  end

endmodule
