// Host link against a bridge model, a host that speaks the packet format, the proc
// register file and simple targets in the other domains
`timescale 1ns/1ps
module tb_host_link;
  import itm_pkg::*;
  import host_crc::*;

  // Clocks
  logic clk = 0, proc_clk = 0, video_clk = 0, sdram_clk = 0;

  always #5     clk = ~clk;
  always #6.734 proc_clk = ~proc_clk;
  always #3.367 video_clk = ~video_clk;
  always #3.741 sdram_clk = ~sdram_clk;

  // Resets
  logic       power_reset = 1, host_kick = 0, proc_kick = 0;
  logic [6:0] domain_reset, target_rst, target_clk, link_reset;
  logic       rst;

  reset_sync u_host_reset (.clk, .rst_in(power_reset || host_kick), .rst);

  assign target_clk = {video_clk, video_clk, video_clk, video_clk, sdram_clk, video_clk, proc_clk};

  for (genvar d = 0; d < 7; d++) begin : domain
    reset_sync u_reset (.clk(target_clk[d]), .rst_in(power_reset || domain_reset[d] || d == 0 && proc_kick),
                        .rst(target_rst[d]));
  end

  // Bridge model
  wire  [15:0] usb_data;
  wire  [1:0]  usb_be;
  logic        usb_rxf_n = 1, usb_txe_n = 0;
  logic        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_reset_n;
  wire         i2c_scl, i2c_sda;
  logic [15:0] down [$];
  logic [15:0] up [$];
  int          stall_percent = 0;
  int          stall_left = 0;
  int          epoch = 0;
  realtime     last_take, first_give;

  pullup (i2c_scl);
  pullup (i2c_sda);

  // I2C device that acknowledges every byte and answers reads with 0xA5
  logic       device_present = 0, device_low = 0, device_reading = 0, device_acking = 0;
  int         device_bit = 0;
  logic [7:0] device_byte, device_last_write;
  logic [7:0] device_answer = 8'hA5;
  int         device_bytes = 0;

  assign i2c_sda = device_low ? 1'b0 : 1'bz;

  // The clock's fall that ends a start is not a bit
  always @(negedge i2c_sda) if (i2c_scl === 1'b1 && device_present) begin
    device_bit = -1;
    device_bytes = 0;
    device_reading = 0;
    device_low = 0;
  end

  always @(posedge i2c_scl) if (device_present && !device_acking && !(device_reading && device_bytes > 0)) begin
    device_byte = {device_byte[6:0], i2c_sda === 1'b0 ? 1'b0 : 1'b1};
  end

  always @(negedge i2c_scl) if (device_present) begin
    if (device_acking) begin
      device_acking = 0;
      device_low = 0;
      device_bit = 0;
      if (device_reading) begin
        device_low = !device_answer[7];
        device_bit = 1;
      end
    end else if (device_reading && device_bytes > 0) begin
      if (device_bit < 8) begin
        device_low = !device_answer[7 - device_bit];
        device_bit++;
      end else begin
        device_low = 0;
        device_bit = 0;
      end
    end else begin
      device_bit++;
      if (device_bit == 8) begin
        if (device_bytes == 0) device_reading = device_byte[0];
        else device_last_write = device_byte;
        device_bytes++;
        device_acking = 1;
        device_low = 1;
      end
    end
  end

  assign usb_data = !usb_oe_n ? (down.size() > 0 ? down[0] : 16'hDEAD) : 16'hzzzz;
  assign usb_be   = !usb_oe_n ? 2'b11 : 2'bzz;

  // The bridge acts on the values at the edge and changes its outputs just after it
  always @(posedge clk) begin
    logic        take, give;
    logic [15:0] word;
    take = !usb_rd_n && !usb_rxf_n && !usb_oe_n;
    give = !usb_wr_n && !usb_txe_n;
    word = usb_data;
    if (!usb_oe_n && dut.u_usb_data.drive_bits != '0) fail("bus driven from both ends");
    #1;
    if (take) void'(down.pop_front());
    if (take && down.size() == 0) last_take = $realtime;
    if (give && up.size() == 0 && first_give < last_take) first_give = $realtime;
    if (give) up.push_back(word);
    if (stall_left > 0) stall_left--;
    else if (stall_percent > 0 && $urandom_range(99) < stall_percent) stall_left = $urandom_range(4, 1);
    // A bridge reset empties both of its FIFOs
    if (!usb_reset_n) begin
      down = {};
      up = {};
      epoch++;
    end
    usb_rxf_n = down.size() == 0;
    usb_txe_n = stall_left > 0;
  end

  // Device under test
  logic [6:0]       t_rq_valid, t_rq_write, t_rs_valid;
  logic [6:0][16:0] t_rq_addr;
  logic [6:0][31:0] t_rq_wdata, t_rs_rdata;
  logic [6:0][2:0]  t_rs_status;
  logic [7:0]       proc_event;

  host_link dut (
    .clk, .rst, .usb_data, .usb_be, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n,
    .usb_siwu_n, .usb_reset_n, .i2c_scl, .i2c_sda, .domain_reset,
    .target_clk, .target_rst, .target_link_reset(link_reset),
    .target_rq_valid(t_rq_valid), .target_rq_write(t_rq_write), .target_rq_addr(t_rq_addr),
    .target_rq_wdata(t_rq_wdata), .target_rs_valid(t_rs_valid), .target_rs_rdata(t_rs_rdata),
    .target_rs_status(t_rs_status),
    .proc_event, .sdram_event(1'b0), .vout_event(1'b0));

  for (genvar d = 1; d < 7; d++) begin : target
    target_model u_target (
      .clk(target_clk[d]), .rst(target_rst[d]), .rq_valid(t_rq_valid[d]), .rq_write(t_rq_write[d]),
      .rq_addr(t_rq_addr[d]), .rq_wdata(t_rq_wdata[d]), .rs_valid(t_rs_valid[d]),
      .rs_rdata(t_rs_rdata[d]), .rs_status(t_rs_status[d]));
  end

  // Processing domain with stand-ins for the units' live indices
  logic             frame_start = 0;
  logic [3:0]       curve_wr, curve_select, range_wr, range_select, curve_live, range_live;
  logic [3:0][9:0]  curve_addr;
  logic [3:0][15:0] curve_data;
  logic [3:0][10:0] range_addr;
  logic [3:0][11:0] range_data;
  logic [3:0][5:0]  hist_addr;
  logic [3:0][31:0] hist_data;
  logic [3:0]       lock_changed, upload_done;
  curve_param_t [3:0] params;
  int               frame_clocks = 2000;
  logic [15:0]      curve_written [4][1024];
  int               curve_writes [4];

  /* verilator lint_off PINCONNECTEMPTY */
  proc_regs u_proc (
    .clk(proc_clk), .rst(target_rst[0]), .link_reset(link_reset[0]),
    .rq_valid(t_rq_valid[0]), .rq_write(t_rq_write[0]), .rq_addr(t_rq_addr[0]),
    .rq_wdata(t_rq_wdata[0]), .rs_valid(t_rs_valid[0]), .rs_rdata(t_rs_rdata[0]),
    .rs_status(t_rs_status[0]), .frame_start,
    .h_total(), .h_active(), .v_total(), .v_active(), .v_start(),
    .ch_control(), .contrast_gain(), .chroma_gain(), .knee_default(), .knee_min(), .knee_max(),
    .hl_fraction(), .target_peak(), .output_peak(), .rolloff_width(), .rolloff_count('0),
    .curve_wr, .curve_addr, .curve_data, .curve_select,
    .range_wr, .range_addr, .range_data, .range_select,
    .hist_addr, .hist_data, .lock_state({4{LOCK_LOCKED}}), .search_entry('0),
    .fill_at_frame('0), .base_valid('1), .params, .curve_live, .range_live,
    .lock_changed, .upload_done);
  /* verilator lint_on PINCONNECTEMPTY */

  assign proc_event = {upload_done, lock_changed};

  always_comb
    for (int c = 0; c < 4; c++) begin
      params[c].knee  = 16'hF800 + 16'(c);
      params[c].peak  = 16'h0400 + 16'(c);
      params[c].mean  = 16'hF000 + 16'(c);
      params[c].valid = 1'b1;
    end

  // The units latch the live index a few clocks after the frame start
  logic [7:0] frame_delay;

  always @(posedge proc_clk or posedge target_rst[0])
    if (target_rst[0]) begin
      curve_live  <= '0;
      range_live  <= '0;
      frame_delay <= '0;
    end else begin
      frame_delay <= {frame_delay[6:0], frame_start};
      if (frame_delay[7]) begin
        curve_live <= curve_select;
        range_live <= range_select;
      end
    end

  always @(posedge proc_clk) begin
    for (int c = 0; c < 4; c++) begin
      hist_data[c] <= 32'h0001_0000 * (c + 1) + 32'(hist_addr[c]);
      if (curve_wr[c]) begin
        if (curve_live[c] == curve_select[c]) begin
          curve_written[c][curve_addr[c]] = curve_data[c];
          curve_writes[c]++;
        end else fail("table write while a swap is pending");
      end
    end
  end

  int   frame_count = 0;
  logic frame_kick = 0;

  always @(posedge proc_clk) begin
    frame_count <= frame_count + 1 >= frame_clocks ? 0 : frame_count + 1;
    frame_start <= frame_count + 1 >= frame_clocks || frame_kick;
  end

  // Host software
  typedef struct {
    logic [3:0]  kind;
    logic [3:0]  queue;
    logic [7:0]  tag;
    logic [15:0] words [$];
  } packet_t;

  packet_t answers [$];
  packet_t interrupts [$];
  int      failures = 0;
  int      checks = 0;
  logic [7:0] next_tag = 8'd1;

  task automatic fail(input string message);
    failures++;
    checks++;
    $display("FAIL at %0t: %s", $time, message);
  endtask

  task automatic check(input logic condition, input string message);
    if (condition) checks++;
    else fail(message);
  endtask

  function automatic logic [15:0] crc_of(input logic [15:0] words [$]);
    logic [15:0] crc = CRC_INIT;
    foreach (words[i]) crc = crc_word(crc, words[i]);
    return crc;
  endfunction

  task automatic send(input logic [3:0] kind, input logic [3:0] queue, input logic [7:0] tag,
                      input logic [15:0] payload [$], input int declared = -1,
                      input logic bad_header = 0, input logic bad_payload = 0);
    logic [15:0] header [$];
    int length = declared < 0 ? payload.size() : declared;
    header = '{{kind, queue, tag}, 16'(length)};
    down.push_back(PKT_SYNC);
    down.push_back(header[0]);
    down.push_back(header[1]);
    down.push_back(crc_of(header) ^ (bad_header ? 16'h0100 : 16'h0));
    foreach (payload[i]) down.push_back(payload[i]);
    if (declared < 0) down.push_back(crc_of(payload) ^ (bad_payload ? 16'h0001 : 16'h0));
  endtask

  // Parser of the words sent to the host, restarted by a bridge reset
  task automatic next_word(input int start, output logic [15:0] word, output logic lost);
    wait (up.size() > 0 || epoch != start);
    lost = epoch != start;
    word = lost ? 16'h0 : up.pop_front();
  endtask

  initial forever begin
    packet_t     packet;
    logic [15:0] header [$];
    logic [15:0] word, check_word;
    logic        lost;
    int          length, start;
    start = epoch;
    next_word(start, word, lost);
    if (lost) continue;
    if (word != PKT_SYNC) begin
      fail($sformatf("word %h where a sync word was expected", word));
      continue;
    end
    header = {};
    for (int i = 0; i < 3 && !lost; i++) begin
      next_word(start, word, lost);
      header.push_back(word);
    end
    if (lost) continue;
    check_word = header.pop_back();
    if (check_word != crc_of(header)) fail("header check of a sent packet");
    packet.kind  = header[0][15:12];
    packet.queue = header[0][11:8];
    packet.tag   = header[0][7:0];
    length = header[1];
    packet.words = {};
    for (int i = 0; i < length && !lost; i++) begin
      next_word(start, word, lost);
      packet.words.push_back(word);
    end
    if (!lost) next_word(start, word, lost);
    if (lost) continue;
    if (word != crc_of(packet.words)) fail("payload check of a sent packet");
    if (packet.kind == PT_INTERRUPT) interrupts.push_back(packet);
    else answers.push_back(packet);
  end

  // Answers are matched by type and tag, since the queues answer independently
  task automatic expect_answer(input logic [3:0] kind, input logic [7:0] tag, output packet_t packet,
                               input int timeout_ns = 2000000);
    int waited = 0;
    int found = -1;
    while (found < 0 && waited < timeout_ns) begin
      foreach (answers[i])
        if (found < 0 && answers[i].kind == kind && answers[i].tag == tag) found = i;
      if (found < 0) begin
        #100;
        waited += 100;
      end
    end
    if (found >= 0) checks++;
    if (found < 0) begin
      fail($sformatf("no answer of type %0d with tag %0d", kind, tag));
      packet.kind = 0;
      packet.words = {};
      return;
    end
    packet = answers[found];
    answers.delete(found);
  endtask

  task automatic register_access(input logic write, input logic [16:0] address, input logic [31:0] data,
                                 input logic [2:0] outcome, output logic [31:0] read_data,
                                 input logic bad_payload = 0);
    packet_t answer;
    logic [15:0] payload [$];
    logic [7:0]  tag = next_tag++;
    payload = write ? '{{15'd0, address[16]}, address[15:0], data[31:16], data[15:0]}
                    : '{{15'd0, address[16]}, address[15:0]};
    send(write ? PT_REG_WRITE : PT_REG_READ, Q_REGISTER, tag, payload, -1, 0, bad_payload);
    expect_answer(PT_REG_ACK, tag, answer);
    read_data = '0;
    if (answer.words.size() == 5) begin
      check(answer.words[2] == 16'(outcome),
            $sformatf("%s %h answered %0d, expected %0d", write ? "write" : "read", address,
                      answer.words[2], outcome));
      read_data = {answer.words[3], answer.words[4]};
    end else fail("register acknowledge of the wrong length");
  endtask

  task automatic write_register(input logic [16:0] address, input logic [31:0] data,
                                input logic [2:0] outcome = RB_OK, input logic bad_payload = 0);
    logic [31:0] unused;
    register_access(1, address, data, outcome, unused, bad_payload);
  endtask

  task automatic read_register(input logic [16:0] address, input logic [31:0] expected,
                               input logic [2:0] outcome = RB_OK);
    logic [31:0] data;
    register_access(0, address, 0, outcome, data);
    if (outcome == RB_OK)
      check(data == expected, $sformatf("read %h gave %h, expected %h", address, data, expected));
  endtask

  // Register writes of consecutive entries from address first on, up to 128 in flight,
  // each answered with its own outcome
  task automatic write_entries(input logic [16:0] first, input int values [$], input logic [2:0] outcomes [$]);
    logic [7:0]  tags [$];
    logic [16:0] address;
    packet_t     answer;
    for (int start = 0; start < values.size(); start += 128) begin
      tags = {};
      for (int i = start; i < values.size() && i < start + 128; i++) begin
        address = first + 17'(i);
        tags.push_back(next_tag);
        send(PT_REG_WRITE, Q_REGISTER, next_tag++,
             '{{15'd0, address[16]}, address[15:0], 16'(values[i] >>> 16), 16'(values[i])});
      end
      foreach (tags[k]) begin
        expect_answer(PT_REG_ACK, tags[k], answer);
        if (answer.words.size() == 5)
          check(answer.words[2] == 16'(outcomes[start + k]),
                $sformatf("entry %0d of %0d answered %0d, expected %0d", start + k, values[start + k],
                          answer.words[2], outcomes[start + k]));
        else fail("register acknowledge of the wrong length");
      end
    end
  endtask

  // Tone curves get a ramp, range tables a small phi inside the bounds that rises by
  // at most 7 an entry
  task automatic upload_table(input int channel, input logic range, input logic commit, input int seed,
                              input logic [3:0] result, input logic [15:0] live,
                              input int truncate = 0, input int bad_entry = -1,
                              input logic wait_answer = 1, input int bad_value = 1);
    packet_t answer;
    logic [15:0] payload [$];
    logic [7:0]  tag = next_tag++;
    int          count = range ? 2048 : 1024;
    realtime     started;
    payload = '{16'd1, 16'(channel) | (range ? 16'h100 : 16'h0), 16'd0, 16'(count),
                {15'd0, commit}, 16'd0, 16'd0, 16'd0};
    for (int i = 0; i < count; i++) begin
      int d = i - 1024;
      if (!range) payload.push_back(16'(seed * 7 + i * 3));
      else if (i == bad_entry) payload.push_back(16'(bad_value));
      else if (d != 0 && d > -64 && d < 64) payload.push_back(16'((d + seed) / 2));
      else payload.push_back(16'd0);
    end
    if (truncate > 0) begin
      while (payload.size() > truncate) void'(payload.pop_back());
      send(PT_CONTROL, Q_CURVE, tag, payload, count + 8);
      return;
    end
    send(PT_CONTROL, Q_CURVE, tag, payload);
    if (!wait_answer) return;
    started = $realtime;
    expect_answer(PT_STATUS, tag, answer, 4000000);
    $display("  upload of %0d entries answered after %0.1f us", count, ($realtime - started) / 1000.0);
    if (answer.words.size() == 8) begin
      check(answer.words[2] == 16'(result), $sformatf("upload result %0d, expected %0d", answer.words[2], result));
      check(answer.words[3] == live, $sformatf("upload live half %0d, expected %0d", answer.words[3], live));
    end else fail("curve status of the wrong length");
  endtask

  task automatic upload_curve(input int channel, input logic commit, input int seed,
                              input logic [3:0] result, input logic [15:0] live,
                              input int truncate = 0);
    upload_table(channel, 0, commit, seed, result, live, truncate);
  endtask

  // Tests
  packet_t     answer;
  int          stopped_entry;

  initial begin
    #200 power_reset = 0;
    wait (!rst && !target_rst[0]);
    #2000;

    $display("host registers and decode");
    read_register(17'h00000, 32'h49544D31);
    read_register(17'h00001, 32'h00010300);
    write_register(17'h00002, 32'hCAFE_0123);
    read_register(17'h00002, 32'hCAFE_0123);
    write_register(17'h00000, 32'h0, RB_REJECTED);
    read_register(17'h05000, 0, RB_DECODE);
    read_register(17'h00004, 32'h7F);
    read_register(17'h00020, 32'd100000);

    $display("proc and vin registers through the crossings");
    write_register(17'h00300, 32'd200);
    read_register(17'h00300, 32'd200);
    $display("  H_TOTAL read: %0.2f us from its last word in to the answer's first word out",
             (first_give - last_take) / 1000.0);
    read_register(17'h02101, 32'h0E);
    write_register(17'h01203, 32'h1234);
    read_register(17'h01203, 32'h1234 ^ 32'h01203);

    $display("failed packets");
    write_register(17'h00002, 32'h5555, RB_PACKET_ERROR_CODE, 1);
    read_register(17'h00021, 32'd1);
    read_register(17'h00022, 32'd1);
    send(PT_REG_READ, Q_REGISTER, 8'hEE, '{16'd0, 16'd2}, -1, 1);
    read_register(17'h00002, 32'hCAFE_0123);
    read_register(17'h00021, 32'd2);
    send(PT_REG_WRITE, Q_REGISTER, 8'hED, '{16'd0, 16'd2});
    expect_answer(PT_REG_ACK, 8'hED, answer);
    check(answer.words.size() == 5 && answer.words[2] == 16'd5, "length error answered with outcome 5");
    read_register(17'h00022, 32'd2);

    $display("curve upload with commit and swap");
    upload_curve(1, 1, 5, 4'd0, 16'd1);
    check(curve_writes[1] == 1024, $sformatf("%0d curve writes", curve_writes[1]));
    check(curve_written[1][10] == 16'(5 * 7 + 30), "curve entry 10 as uploaded");
    read_register(17'h02101, 32'h1E);

    $display("register writes to a table the curve queue owns");
    fork
      upload_curve(2, 1, 9, 4'd0, 16'd1);
      begin
        #20;
        write_register(17'h0C000 + 17'd5, 32'h77, RB_REJECTED);
        write_register(17'h02209, 32'h1, RB_REJECTED);
      end
    join
    check(curve_written[2][5] == 16'(9 * 7 + 15), "queue's entry 5 kept");

    $display("register write to a table after its swap, while the queue still polls");
    frame_clocks = 1000000;
    fork
      upload_curve(2, 1, 10, 4'd0, 16'd0);
      begin
        while (!(dut.curve_state == dut.CURVE_WAIT && dut.curve_wait > 16'd900)) #10;
        @(posedge proc_clk) frame_kick <= 1;
        @(posedge proc_clk) frame_kick <= 0;
        while (u_proc.curve_pending[2]) #10;
        write_register(17'h0C000, 32'h9, RB_REJECTED);
        check(dut.curve_state == dut.CURVE_WAIT, "queue still waiting to poll");
      end
    join
    frame_clocks = 2000;

    $display("out-of-order load and commit rules");
    write_register(17'h0A000 + 17'd3, 32'h1, RB_REJECTED);
    write_register(17'h02109, 32'h1, RB_REJECTED);
    write_register(17'h0A000, 32'h1);
    write_register(17'h02109, 32'h1, RB_REJECTED);

    $display("truncated upload followed by one register read");
    write_register(17'h00020, 32'd3000);
    fork
      begin
        packet_t status;
        upload_curve(3, 1, 2, 4'd0, 16'd0, 200);
        send(PT_REG_READ, Q_REGISTER, 8'hA0, '{16'd0, 16'd2});
        expect_answer(PT_STATUS, next_tag - 8'd1, status, 500000);
        check(status.words.size() == 8 && status.words[2] == 16'd1, "truncated upload gives result 1");
        expect_answer(PT_REG_ACK, 8'hA0, status, 500000);
        check(status.words.size() == 5 && {status.words[3], status.words[4]} == 32'hCAFE_0123,
              "register read after a truncated upload answered");
      end
    join
    read_register(17'h00022, 32'd3);
    check(curve_writes[3] == 0, "truncated upload wrote no entry");

    $display("interrupts");
    check(interrupts.size() == 0, "no interrupt while masked");
    write_register(17'h00011, 32'h7FF);
    #20000;
    check(interrupts.size() == 1, $sformatf("%0d interrupts after unmasking", interrupts.size()));
    write_register(17'h00002, 32'h0, RB_PACKET_ERROR_CODE, 1);
    #20000;
    check(interrupts.size() == 1, "no second interrupt before the clear");
    if (interrupts.size() > 0) begin
      logic [31:0] bitmap;
      bitmap = {interrupts[0].words[0], interrupts[0].words[1]};
      check(bitmap == 32'h46F, $sformatf("interrupt bitmap %h", bitmap));
      write_register(17'h00010, bitmap);
      void'(interrupts.pop_front());
    end
    #20000;
    check(interrupts.size() == 0, "no interrupt after its causes are cleared");
    write_register(17'h00002, 32'h0, RB_PACKET_ERROR_CODE, 1);
    #20000;
    check(interrupts.size() == 1, "a new cause after the clear sends a new packet");
    if (interrupts.size() > 0)
      check({interrupts[0].words[0], interrupts[0].words[1]} == 32'h400, "second bitmap");
    read_register(17'h00010, 32'h400);
    write_register(17'h00010, 32'h7FF);
    void'(interrupts.pop_front());
    #20000;
    check(interrupts.size() == 0, "no interrupt after everything is cleared");

    $display("statistics readback with a stalling bridge");
    stall_percent = 20;
    send(PT_CONTROL, Q_STATS, 8'h55, '{16'd2, 16'd2, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0});
    expect_answer(PT_STATUS, 8'h55, answer, 1000000);
    check(answer.words.size() == 144, $sformatf("statistics status of %0d words", answer.words.size()));
    if (answer.words.size() == 144) begin
      check(answer.words[2] == 16'd0, "statistics result 0");
      check({answer.words[8 + 2 * 17], answer.words[9 + 2 * 17]} == 32'h0003_0011, "bin 17 of channel 2");
      check(answer.words[8 + 128 + 1] == 16'hF802, "knee of channel 2");
      check(answer.words[8 + 132 + 1] == 16'hF002, "mean of channel 2");
    end
    stall_percent = 0;

    $display("range table bounds");
    upload_table(0, 1, 1, 3, 4'd2, 16'd0, 0, 1024 + 600);
    upload_table(0, 1, 1, 3, 4'd2, 16'd0, 0, 1024);
    upload_table(0, 1, 1, 3, 4'd0, 16'd1);
    read_register(17'h02001, 32'h2E);

    // Both ends of the rule below d = 0: 8 abs(d) at d = -1 and the support at d = -576
    $display("range table rule below d = 0");
    upload_table(0, 1, 0, 3, 4'd2, 16'd1, 0, 1024 - 1, 1, -8);
    upload_table(0, 1, 0, 3, 4'd0, 16'd1, 0, 1024 - 1, 1, -7);
    upload_table(0, 1, 0, 3, 4'd0, 16'd1, 0, 1024 - 576, 1, -1);
    upload_table(0, 1, 0, 3, 4'd2, 16'd1, 0, 1024 - 577, 1, -1);
    read_register(17'h02001, 32'h2E);

    // Entry d = 9 is 6, so 14 at d = 10 rises by 8 and 13 by 7
    $display("range table slope rule");
    upload_table(0, 1, 0, 3, 4'd2, 16'd1, 0, 1024 + 10, 1, 14);
    upload_table(0, 1, 0, 3, 4'd0, 16'd1, 0, 1024 + 10, 1, 13);
    read_register(17'h02001, 32'h2E);

    // Both signs of the rise rule by register on channel 1, from d = -576 where the
    // support begins: steps of +7, -7, -8 and +7 taken, then +8 answered 4 and the load
    // broken after it
    $display("range table slope rule by register");
    begin
      int         values [$];
      logic [2:0] outcomes [$];
      for (int i = 0; i <= 448; i++) begin
        values.push_back(0);
        outcomes.push_back(RB_OK);
      end
      values = {values, 7, 0, -8, -1, 7, 7};
      outcomes = {outcomes, RB_OK, RB_OK, RB_OK, RB_OK, RB_REJECTED, RB_REJECTED};
      write_entries(17'h0B000, values, outcomes);
      write_register(17'h02109, 32'h2, RB_REJECTED);
      read_register(17'h02101, 32'h1E);
    end

    $display("proc reset during a copy, then register writes continuing the load");
    fork
      upload_table(3, 0, 1, 4, 4'd4, 16'd0);
      begin
        #100000;
        stopped_entry = u_proc.curve_next[3];
        proc_kick = 1;
        #200 proc_kick = 0;
      end
    join
    #2000;
    write_register(17'h0E000 + 17'(stopped_entry), 32'h5, RB_REJECTED);
    write_register(17'h02309, 32'h1, RB_REJECTED);
    read_register(17'h02301, 32'h0E);

    $display("proc reset between the commit and the frame start");
    frame_clocks = 200000;
    fork
      upload_curve(0, 1, 6, 4'd4, 16'd0);
      begin
        while (!u_proc.curve_armed[0]) #100;
        #5000;
        proc_kick = 1;
        #200 proc_kick = 0;
      end
    join
    frame_clocks = 2000;
    #60000;
    read_register(17'h02001, 32'h2E);

    $display("host-link reset during a copy, then register writes continuing the load");
    upload_table(2, 0, 1, 8, 4'd0, 16'd0, 0, -1, 0);
    #100000;
    check(curve_writes[2] > 1024, "copy under way at the host-link reset");
    host_kick = 1;
    #200 host_kick = 0;
    wait (!rst);
    #2000;

    // An access already issued to proc when the reset came still lands, so the
    // next entry of the broken load is taken from the last entry written.
    stopped_entry = int'(u_proc.curve_addr[2]) + 1;
    answers = {};
    write_register(17'h0C000 + 17'(stopped_entry), 32'h5, RB_REJECTED);
    write_register(17'h02209, 32'h1, RB_REJECTED);
    read_register(17'h02201, 32'h0E);

    $display("I2C write with no device answering");
    write_register(17'h00402, 32'd4);
    write_register(17'h00400, 32'h8012_3456);
    #20000;
    read_register(17'h00401, 32'h2);

    $display("I2C write and read with a device answering");
    device_present = 1;
    write_register(17'h00400, 32'h8012_3456);
    #30000;
    read_register(17'h00401, 32'h0);
    check(device_last_write == 8'h56, $sformatf("device got %h", device_last_write));
    write_register(17'h00400, 32'h8012_B400);
    write_register(17'h00400, 32'h8012_B400, RB_REJECTED);
    #40000;
    read_register(17'h00401, 32'hA500);
    device_present = 0;

    $display("every proc register written and read back");
    for (int k = 0; k < 5; k++) begin
      write_register(17'h00300 + 17'(k), 32'd100 + 32'(k));
      read_register(17'h00300 + 17'(k), 32'd100 + 32'(k));
    end
    for (int k = 0; k < 9; k++)
      if (k != 1) begin
        write_register(17'h02300 + 17'(k), 32'h5 + 32'(k));
        read_register(17'h02300 + 17'(k), 32'h5 + 32'(k));
      end
    write_register(17'h02301, 32'h0, RB_REJECTED);
    write_register(17'h0230A, 32'h0, RB_REJECTED);
    write_register(17'h03300, 32'h0, RB_REJECTED);
    read_register(17'h02309, 32'h0, RB_REJECTED);
    read_register(17'h0E000, 32'h0, RB_REJECTED);
    read_register(17'h02311, 32'h0, RB_DECODE);
    read_register(17'h0230A, 32'hF803);
    read_register(17'h0230D, 32'h0);
    read_register(17'h00100, 32'h00100);
    read_register(17'h00200, 32'h00200);

    $display("bad descriptors and a bad statistics packet");
    begin
      packet_t status;
      send(PT_CONTROL, Q_CURVE, 8'h61, '{16'd1, 16'd0, 16'd4, 16'd1024, 16'd0, 16'd0, 16'd0, 16'd0});
      expect_answer(PT_STATUS, 8'h61, status);
      check(status.words.size() == 8 && status.words[2] == 16'd5, "curve descriptor with D2 = 4 gives result 5");
      send(PT_CONTROL, Q_STATS, 8'h62, '{16'd7, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0});
      expect_answer(PT_STATUS, 8'h62, status);
      check(status.words.size() == 144 && status.words[2] == 16'd5, "statistics command 7 gives result 5");
      send(PT_CONTROL, Q_STATS, 8'h63, '{16'd2, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0}, -1, 0, 1);
      expect_answer(PT_STATUS, 8'h63, status);
      check(status.words.size() == 144 && status.words[2] == 16'd1, "statistics packet error gives result 1");
      send(PT_CONTROL, Q_CURVE, 8'h64, '{16'd1, 16'd0, 16'd0, 16'd1024, 16'd0, 16'd0, 16'd0, 16'd0}, -1, 0, 1);
      expect_answer(PT_STATUS, 8'h64, status);
      check(status.words.size() == 8 && status.words[2] == 16'd1, "curve packet error gives result 1");
    end

    $display("upload without commit, then a commit through the register queue");
    upload_curve(1, 0, 11, 4'd0, 16'd1);
    write_register(17'h02109, 32'h1);
    #60000;
    read_register(17'h02101, 32'h0E);
    check(curve_written[1][2] == 16'(11 * 7 + 6), "uploaded entry 2 of channel 1");

    $display("upload while a swap is still pending");
    frame_clocks = 1000000;
    upload_curve(1, 0, 13, 4'd0, 16'd0);
    write_register(17'h02109, 32'h1);
    upload_curve(1, 1, 14, 4'd3, 16'd0);
    read_register(17'h02101, 32'h4E);
    frame_clocks = 2000;
    #60000;
    read_register(17'h02101, 32'h1E);
    check(curve_written[1][2] == 16'(13 * 7 + 6), "the pending table is the one that went live");

    $display("header cut short");
    write_register(17'h00020, 32'd3000);
    down.push_back(PKT_SYNC);
    down.push_back({PT_REG_READ, Q_REGISTER, 8'h70});
    #40000;
    read_register(17'h00022, 32'd3);

    $display("domain reset");
    write_register(17'h00003, 32'h1);
    #2000;
    read_register(17'h00300, 0, RB_NOT_READY);
    read_register(17'h00004, 32'h7E);
    write_register(17'h00003, 32'h0);
    #2000;
    read_register(17'h00300, 32'd2200);
    #40000;
    read_register(17'h02101, 32'h1E);

    #10000;
    check(answers.size() == 0, $sformatf("%0d answers nobody asked for", answers.size()));
    $display("host_link: %0d checks, %0d failures", checks, failures);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  localparam logic [2:0] RB_PACKET_ERROR_CODE = 3'd5;

  initial begin
    #50ms;
    fail("time-out");
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
