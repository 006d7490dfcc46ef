// Flat ports around base_layer for the C++ testbench
module base_layer_wrap
  import itm_pkg::*;
#(
  parameter TABLE_DIR      = "rtl/tables",
  parameter HORIZONTAL_DIR = "rtl/base/tables"
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [11:0] h_active,
  input  logic [10:0] v_active,
  input  logic [4:0]  raster_in,
  input  logic [15:0] logy0_in,
  input  logic [15:0] logy1_in,
  input  logic [14:0] red_in,
  output logic [4:0]  raster_out,
  output logic [15:0] logy0_out,
  output logic [15:0] logy1_out,
  output logic [14:0] red_out,
  output logic [15:0] base0_out,
  output logic [15:0] base1_out,
  output logic        base_ok_out,
  input  logic        channel_ok,
  output logic        base_valid,
  input  logic        range_wr,
  input  logic [10:0] range_addr,
  input  logic [11:0] range_data,
  input  logic        range_live,
  output logic        range_used,
  input  logic        sdram_clk,
  input  logic        sdram_rst,
  output logic        writer_req,
  output logic [9:0]  writer_row,
  output logic [8:0]  writer_words,
  input  logic        writer_done,
  input  logic        writer_xfer_rd,
  output logic [15:0] writer_xfer_rdata,
  output logic        reader_req,
  output logic [9:0]  reader_row,
  output logic [8:0]  reader_words,
  input  logic        reader_done,
  input  logic        reader_xfer_wr,
  input  logic [15:0] xfer_wdata,
  input  logic [8:0]  xfer_col,
  input  logic        port_error
);

  chan_bus_t bus_in, bus_out;

  // The other colour components ride along as a copy of red.
  always_comb begin
    bus_in         = '0;
    bus_in.r       = raster_t'(raster_in);
    bus_in.logy[0] = logy0_in;
    bus_in.logy[1] = logy1_in;
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 3; c++) bus_in.rgb[p][c] = red_in ^ 15'(p * 3 + c);
  end

  base_layer #(.TABLE_DIR(TABLE_DIR), .HORIZONTAL_DIR(HORIZONTAL_DIR)) u_base (.*);

  // Passthrough check of every rgb lane
  logic rgb_intact;

  always_comb begin
    rgb_intact = 1'b1;
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 3; c++)
        if (bus_out.rgb[p][c] != (bus_out.rgb[0][0] ^ 15'(p * 3 + c))) rgb_intact = 1'b0;
  end

  assign raster_out  = bus_out.r;
  assign logy0_out   = bus_out.logy[0];
  assign logy1_out   = bus_out.logy[1];
  assign red_out     = rgb_intact ? bus_out.rgb[0][0] : 15'h7FFF;
  assign base0_out   = bus_out.base[0];
  assign base1_out   = bus_out.base[1];
  assign base_ok_out = bus_out.base_ok;

endmodule
