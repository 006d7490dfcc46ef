// Stand-in for the processing register file until it lands, with its planned ports
module proc_regs
  import itm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    rq_valid,
  input  logic                    rq_write,
  input  logic [16:0]             rq_addr,
  input  logic [31:0]             rq_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    rs_valid,
  output logic [31:0]             rs_rdata,
  output logic [2:0]              rs_status,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    frame_start,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [11:0]             h_total,
  output logic [11:0]             h_active,
  output logic [10:0]             v_total,
  output logic [10:0]             v_active,
  output logic [10:0]             v_start,

  output logic [3:0][3:0]         ch_control,
  output logic [3:0][9:0]         contrast_gain,
  output logic [3:0][11:0]        chroma_gain,
  output logic [3:0][15:0]        knee_default,
  output logic [3:0][15:0]        knee_min,
  output logic [3:0][15:0]        knee_max,
  output logic [3:0][15:0]        hl_fraction,
  output logic [3:0][15:0]        target_peak,

  output logic [3:0]              curve_wr,
  output logic [3:0][9:0]         curve_addr,
  output logic [3:0][15:0]        curve_data,
  output logic [3:0]              curve_select,
  output logic [3:0]              range_wr,
  output logic [3:0][10:0]        range_addr,
  output logic [3:0][8:0]         range_data,
  output logic [3:0]              range_select,

  output logic [3:0][5:0]         hist_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][31:0]        hist_data,
  input  lock_state_t [3:0]       lock_state,
  input  logic [3:0]              search_entry,
  input  logic [3:0][10:0]        fill_at_frame,
  input  logic [3:0]              base_valid,
  input  curve_param_t [3:0]      params,
  input  logic [3:0]              curve_live,
  input  logic [3:0]              range_live
  /* verilator lint_on UNUSEDSIGNAL */
);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rs_valid  <= 1'b0;
      rs_rdata  <= '0;
      rs_status <= RB_DECODE;
    end else begin
      rs_valid  <= rq_valid;
      rs_rdata  <= '0;
      rs_status <= RB_DECODE;
    end

  assign h_total  = 12'd2200;
  assign h_active = 12'd1920;
  assign v_total  = 11'd1125;
  assign v_active = 11'd1080;
  assign v_start  = 11'd41;

  assign ch_control    = {4{4'h5}};
  assign contrast_gain = {4{10'h100}};
  assign chroma_gain   = {4{12'h500}};
  assign knee_default  = {4{16'hFC00}};
  assign knee_min      = {4{16'hF400}};
  assign knee_max      = {4{16'h0000}};
  assign hl_fraction   = {4{16'd1311}};
  assign target_peak   = {4{16'h0933}};

  assign curve_wr     = '0;
  assign curve_addr   = '0;
  assign curve_data   = '0;
  assign curve_select = '0;
  assign range_wr     = '0;
  assign range_addr   = '0;
  assign range_data   = '0;
  assign range_select = '0;
  assign hist_addr    = '0;

endmodule
