// Four-state run of the device top with idle inputs
`timescale 1ps / 1ps

module fourstate_tb;

  localparam time CHECK_FROM = 100ns;
  localparam time RESET_LOW  = 3us;
  localparam time RUN_END    = 40us;

  // Clocks
  // The inputs run a few hundred ppm off the reference and at their own phases,
  // so every crossing sees a moving phase within the run.
  logic       ref_clk = 1'b0;
  logic       usb_clk = 1'b0;
  logic [3:0] vin_clk = '0;

  always #3367ps ref_clk = ~ref_clk;
  always #5000ps usb_clk = ~usb_clk;

  initial begin
    #1100ps forever #3366ps vin_clk[0] = ~vin_clk[0];
  end

  initial begin
    #2300ps forever #3368ps vin_clk[1] = ~vin_clk[1];
  end

  initial begin
    #400ps forever #3365ps vin_clk[2] = ~vin_clk[2];
  end

  initial begin
    #2900ps forever #3369ps vin_clk[3] = ~vin_clk[3];
  end

  // Idle inputs
  // The video inputs carry black without timing codes. The bridge has no word for
  // us and room for ours, and the reference pulse never comes.
  logic        reset_n = 1'b0;
  logic [19:0] black   = {10'h040, 10'h200};

  wire         i2c_scl, i2c_sda;
  wire  [15:0] sdram_dq;
  wire  [15:0] usb_data;
  wire  [1:0]  usb_be;

  pullup (i2c_scl);
  pullup (i2c_sda);

  logic        vout0_clk, vout1_clk, vout2_clk, vout3_clk;
  logic [19:0] vout0_data, vout1_data, vout2_data, vout3_data;
  logic [3:0]  led;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba, sdram_dqm;
  logic [12:0] sdram_a;
  logic        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_reset_n;

  itm_top dut (
    .vin0_clk(vin_clk[0]), .vin0_data(black), .vin1_clk(vin_clk[1]), .vin1_data(black),
    .vin2_clk(vin_clk[2]), .vin2_data(black), .vin3_clk(vin_clk[3]), .vin3_data(black),
    .vout0_clk(vout0_clk), .vout0_data(vout0_data), .vout1_clk(vout1_clk),
    .vout1_data(vout1_data), .vout2_clk(vout2_clk), .vout2_data(vout2_data),
    .vout3_clk(vout3_clk), .vout3_data(vout3_data),
    .ref_clk_lrc(ref_clk), .ref_clk_urc(ref_clk), .ref_frame(1'b0), .reset_n(reset_n),
    .i2c_scl(i2c_scl), .i2c_sda(i2c_sda), .led(led),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_be(usb_be), .usb_rxf_n(1'b1),
    .usb_txe_n(1'b0), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .usb_siwu_n(usb_siwu_n), .usb_reset_n(usb_reset_n)
  );

  // Port checks
  // A port fails on any X or Z bit. The shared data buses may also float as a
  // whole, because nothing on the board drives them between transfers, so only a
  // partly driven or unknown bus counts against them. The SDRAM controller's row
  // port strobes and error level are judged too, because the interface gives their
  // level while the sdram domain is in reset. So are the values of the processing
  // register file, which a host read returns and the channels latch, although no
  // register is read in this run. yosys keeps the register file inside the top
  // module, under escaped names.
  localparam int PORTS = 33;

  string   port_name [PORTS];
  time     first_bad [PORTS];
  int      bad_values [PORTS];
  longint  judged;

  function automatic bit unknown(input logic [19:0] value);
    return $isunknown(value);
  endfunction

  function automatic bit unknown_bus(input logic [15:0] value, input int width);
    logic [15:0] mask;

    mask = (16'h1 << width) - 16'h1;
    if ((value & mask) === ({16{1'bz}} & mask)) return 1'b0;
    return $isunknown(value & mask);
  endfunction

  // Values of the processing register file
  wire [435:0] register_values = {
        dut.\proc_registers.h_total , dut.\proc_registers.h_active , dut.\proc_registers.v_total ,
        dut.\proc_registers.v_active , dut.\proc_registers.v_start , dut.\proc_registers.ch_control ,
        dut.\proc_registers.contrast_gain , dut.\proc_registers.chroma_gain ,
        dut.\proc_registers.knee_default , dut.\proc_registers.knee_min ,
        dut.\proc_registers.knee_max , dut.\proc_registers.hl_fraction ,
        dut.\proc_registers.target_peak , dut.\proc_registers.output_peak ,
        dut.\proc_registers.rolloff_width };

  // The register file is judged while its domain is out of reset, since it has no
  // value before its first reset. A value that stays unknown raises no event, so it
  // is also judged whenever that reset changes.
  always @(dut.\proc_registers.rst ) #1 judge(32);

  function automatic bit port_unknown(input int port);
    case (port)
      0:  return unknown(vout0_clk);
      1:  return unknown(vout1_clk);
      2:  return unknown(vout2_clk);
      3:  return unknown(vout3_clk);
      4:  return unknown(vout0_data);
      5:  return unknown(vout1_data);
      6:  return unknown(vout2_data);
      7:  return unknown(vout3_data);
      8:  return unknown(led);
      9:  return unknown(sdram_clk);
      10: return unknown(sdram_cke);
      11: return unknown(sdram_cs_n);
      12: return unknown(sdram_ras_n);
      13: return unknown(sdram_cas_n);
      14: return unknown(sdram_we_n);
      15: return unknown(sdram_ba);
      16: return unknown(sdram_a);
      17: return unknown(sdram_dqm);
      18: return unknown(usb_rd_n);
      19: return unknown(usb_wr_n);
      20: return unknown(usb_oe_n);
      21: return unknown(usb_siwu_n);
      22: return unknown(usb_reset_n);
      23: return unknown(i2c_scl);
      24: return unknown(i2c_sda);
      25: return unknown_bus(sdram_dq, 16);
      26: return unknown_bus(usb_data, 16);
      27: return unknown_bus({14'd0, usb_be}, 2);
      28: return unknown(dut.sdram.port_error);
      29: return unknown(dut.sdram.port_done);
      30: return unknown(dut.sdram.xfer_rd);
      31: return unknown(dut.sdram.xfer_wr);
      default: return dut.\proc_registers.rst  === 1'b0 && $isunknown(register_values);
    endcase
  endfunction

  initial begin
    port_name = '{"vout0_clk", "vout1_clk", "vout2_clk", "vout3_clk", "vout0_data",
                  "vout1_data", "vout2_data", "vout3_data", "led", "sdram_clk", "sdram_cke",
                  "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_ba",
                  "sdram_a", "sdram_dqm", "usb_rd_n", "usb_wr_n", "usb_oe_n", "usb_siwu_n",
                  "usb_reset_n", "i2c_scl", "i2c_sda", "sdram_dq", "usb_data", "usb_be",
                  "sdram.port_error", "sdram.port_done", "sdram.xfer_rd", "sdram.xfer_wr",
                  "proc_registers"};
    for (int p = 0; p < PORTS; p++) bad_values[p] = 0;
    judged = 0;
  end

  // Every port is judged once when checking starts and again at each change.
  bit checking = 1'b0;

  task automatic judge(input int port);
    if (checking && port_unknown(port)) begin
      if (bad_values[port] == 0) first_bad[port] = $time;
      bad_values[port]++;
    end
    judged++;
  endtask

  initial begin
    #CHECK_FROM checking = 1'b1;
    for (int p = 0; p < PORTS; p++) judge(p);
  end

  always @(vout0_clk)   judge(0);
  always @(vout1_clk)   judge(1);
  always @(vout2_clk)   judge(2);
  always @(vout3_clk)   judge(3);
  always @(vout0_data)  judge(4);
  always @(vout1_data)  judge(5);
  always @(vout2_data)  judge(6);
  always @(vout3_data)  judge(7);
  always @(led)         judge(8);
  always @(sdram_clk)   judge(9);
  always @(sdram_cke)   judge(10);
  always @(sdram_cs_n)  judge(11);
  always @(sdram_ras_n) judge(12);
  always @(sdram_cas_n) judge(13);
  always @(sdram_we_n)  judge(14);
  always @(sdram_ba)    judge(15);
  always @(sdram_a)     judge(16);
  always @(sdram_dqm)   judge(17);
  always @(usb_rd_n)    judge(18);
  always @(usb_wr_n)    judge(19);
  always @(usb_oe_n)    judge(20);
  always @(usb_siwu_n)  judge(21);
  always @(usb_reset_n) judge(22);
  always @(i2c_scl)     judge(23);
  always @(i2c_sda)     judge(24);
  always @(sdram_dq)    judge(25);
  always @(usb_data)    judge(26);
  always @(usb_be)      judge(27);

  always @(dut.sdram.port_error) judge(28);
  always @(dut.sdram.port_done)  judge(29);
  always @(dut.sdram.xfer_rd)    judge(30);
  always @(dut.sdram.xfer_wr)    judge(31);

  always @(register_values) judge(32);

  // Activity seen on the outputs
  int sdram_commands, vout_changes;

  always @(posedge sdram_clk)
    if (sdram_cs_n === 1'b0) sdram_commands++;

  always @(vout0_data) vout_changes++;

  // Reset, run and verdict
  int failures;

  initial begin
    sdram_commands = 0;
    vout_changes   = 0;
    #RESET_LOW reset_n = 1'b1;
    #(RUN_END - RESET_LOW);

    failures = 0;
    $display("fourstate: %0d port values judged from %0t to %0t, reset released at %0t",
             judged, CHECK_FROM, RUN_END, RESET_LOW);
    for (int p = 0; p < PORTS; p++)
      if (bad_values[p] != 0) begin
        $display("fourstate: FAIL %s unknown, first at %0t, count %0d", port_name[p],
                 first_bad[p], bad_values[p]);
        failures++;
      end else begin
        $display("fourstate: ok   %s", port_name[p]);
      end

    // A run in which the outputs never moved has not shown anything.
    if (sdram_commands == 0) begin
      $display("fourstate: FAIL no SDRAM command after reset");
      failures++;
    end
    if (vout_changes < 2) begin
      $display("fourstate: FAIL vout0_data never changed");
      failures++;
    end
    $display("fourstate: %0d SDRAM commands, %0d vout0_data changes", sdram_commands,
             vout_changes);

    if (failures != 0) begin
      $display("fourstate: FAILED, %0d findings", failures);
      $fatal(1);
    end
    $display("fourstate: PASSED");
    $finish;
  end

endmodule
