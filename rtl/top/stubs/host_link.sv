// Stand-in for the host link until it lands, with its planned ports
module host_link
  import itm_pkg::*;
#(
  parameter int DOMAINS = 7
) (
  input  logic                       clk,
  input  logic                       rst,

  /* verilator lint_off UNUSEDSIGNAL */
  inout  wire  [15:0]                usb_data,
  inout  wire  [1:0]                 usb_be,
  input  logic                       usb_rxf_n,
  input  logic                       usb_txe_n,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                       usb_rd_n,
  output logic                       usb_wr_n,
  output logic                       usb_oe_n,
  output logic                       usb_siwu_n,
  output logic                       usb_reset_n,

  inout  wire                        i2c_scl,
  inout  wire                        i2c_sda,

  output logic [DOMAINS-1:0]         domain_reset,

  // Register target ports, in DOMAIN_RESET order: proc, vout, sdram, vin0 to vin3
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DOMAINS-1:0]         target_clk,
  input  logic [DOMAINS-1:0]         target_rst,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [DOMAINS-1:0]         target_rq_valid,
  output logic [DOMAINS-1:0]         target_rq_write,
  output logic [DOMAINS-1:0][16:0]   target_rq_addr,
  output logic [DOMAINS-1:0][31:0]   target_rq_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DOMAINS-1:0]         target_rs_valid,
  input  logic [DOMAINS-1:0][31:0]   target_rs_rdata,
  input  logic [DOMAINS-1:0][2:0]    target_rs_status,

  // Interrupt causes, one-clock pulses in their own domains
  input  logic [3:0]                 lock_change,
  input  logic                       sdram_miss,
  input  logic                       ref_realign
  /* verilator lint_on UNUSEDSIGNAL */
);

  assign usb_data = 'z;
  assign usb_be   = 'z;
  assign i2c_scl  = 1'bz;
  assign i2c_sda  = 1'bz;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      usb_rd_n    <= 1'b1;
      usb_wr_n    <= 1'b1;
      usb_oe_n    <= 1'b1;
      usb_siwu_n  <= 1'b1;
      usb_reset_n <= 1'b0;
    end else begin
      usb_rd_n    <= 1'b1;
      usb_wr_n    <= 1'b1;
      usb_oe_n    <= 1'b1;
      usb_siwu_n  <= 1'b1;
      usb_reset_n <= 1'b1;
    end

  assign domain_reset    = '0;
  assign target_rq_valid = '0;
  assign target_rq_write = '0;
  assign target_rq_addr  = '0;
  assign target_rq_wdata = '0;

endmodule
