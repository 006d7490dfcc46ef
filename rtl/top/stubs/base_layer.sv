// Stand-in for the base layer until the unit lands, with its planned ports
module base_layer
  import itm_pkg::*;
#(
  parameter int BASE_LATENCY = 7
) (
  input  logic              clk,
  input  logic              rst,
  input  chan_bus_t         bus_in,
  output chan_bus_t         bus_out,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              channel_ok,
  input  logic [11:0]       h_active,
  input  logic [10:0]       v_active,
  input  logic              range_wr,
  input  logic [10:0]       range_addr,
  input  logic [8:0]        range_data,
  input  logic              range_select,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              range_live,
  output logic              base_valid,

  input  logic              sdram_clk,
  input  logic              sdram_rst,
  output logic [1:0]        port_req,
  output logic [1:0][9:0]   port_row,
  output logic [1:0][8:0]   port_words,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]        port_done,
  input  logic [8:0]        xfer_col,
  input  logic [1:0]        xfer_rd,
  input  logic [1:0]        xfer_wr,
  input  logic [15:0]       xfer_wdata,
  input  logic              port_error,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0][15:0]  xfer_rdata
);

  // The bus passes with the base taken as the pixel's own luminance, so the tone
  // unit runs its global curve.
  chan_bus_t [BASE_LATENCY-1:0] delay;

  always_ff @(posedge clk or posedge rst)
    if (rst) delay <= '0;
    else     delay <= {delay[BASE_LATENCY-2:0], bus_in};

  always_comb begin
    bus_out = delay[BASE_LATENCY-1];
    bus_out.base = delay[BASE_LATENCY-1].logy;
    bus_out.base_ok = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      range_live <= 1'b0;
      base_valid <= 1'b0;
    end else begin
      range_live <= range_select;
      base_valid <= 1'b0;
    end

  always_ff @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst) xfer_rdata <= '0;
    else           xfer_rdata <= '0;

  assign port_req   = '0;
  assign port_row   = '0;
  assign port_words = '0;

endmodule
