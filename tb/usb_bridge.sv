// Behavioural 16-bit synchronous FIFO bridge in 245 mode, fed by the C++ host model
`timescale 1ps / 1fs
module usb_bridge
  import tb_dpi::*;
(
  input  logic        clk,
  inout  wire  [15:0] data,
  inout  wire  [1:0]  be,
  output logic        rxf_n,
  output logic        txe_n,
  input  logic        rd_n,
  input  logic        wr_n,
  input  logic        oe_n,
  input  logic        fpga_drives
);

  // Bridge outputs change this long after the clock edge (1 to 7 ns assumed)
  localparam real OUTPUT_DELAY = 3000.0;

  int          stall_percent = 0;
  logic [15:0] rx_word;
  longint      words_in, words_out;

  initial begin
    void'($value$plusargs("usb_stall=%d", stall_percent));
    rxf_n = 1'b1;
    txe_n = 1'b1;
    rx_word = '0;
    words_in = 0;
    words_out = 0;
  end

  // The bridge drives the bus whenever OE_N is low
  assign data = !oe_n ? rx_word : 16'bz;
  assign be   = !oe_n ? 2'b11 : 2'bz;

  always @(posedge clk) begin
    bit read_taken, write_taken, stall_rx, stall_tx;

    read_taken  = !rd_n && !rxf_n;
    write_taken = !wr_n && !txe_n;

    if (!oe_n && fpga_drives) tb_error("bridge: bus driven by the bridge and the FPGA together");
    if (!rd_n && oe_n) tb_error("bridge: RD_N low while OE_N is high");
    if (!wr_n && !oe_n) tb_error("bridge: WR_N low while OE_N is low");

    if (read_taken) begin
      tb_bridge_pop();
      words_in++;
    end
    if (write_taken) begin
      if (be != 2'b11) tb_error($sformatf("bridge: byte enables %b on a written word", be));
      tb_bridge_receive(int'(data), $realtime);
      words_out++;
    end

    stall_rx = stall_percent > 0 && ($urandom % 100) < stall_percent;
    stall_tx = stall_percent > 0 && ($urandom % 100) < stall_percent;
    fork
      begin
        #(OUTPUT_DELAY);
        rx_word = 16'(tb_bridge_word());
        rxf_n = !(tb_bridge_ready() != 0 && !stall_rx);
        txe_n = stall_tx;
      end
    join_none
  end

endmodule
