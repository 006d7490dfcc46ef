// Register target of one video input domain
module vin_regs
  import itm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Only the offset within the domain is decoded, because the crossing routes by
  // domain, and a write uses only the bits of its register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rq_valid,
  input  logic        rq_write,
  input  logic [16:0] rq_addr,
  input  logic [31:0] rq_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rs_valid,
  output logic [31:0] rs_rdata,
  output logic [2:0]  rs_status,

  input  logic        codes_locked,
  input  logic        flywheel_running,
  input  logic [11:0] line_length,
  input  logic        code_corrected,
  input  logic        code_uncorrectable,
  output logic        correct_enable,
  output logic [3:0]  flywheel_lines
);

  localparam logic [7:0] VIN_STATUS        = 8'h00;
  localparam logic [7:0] VIN_CORRECTED     = 8'h01;
  localparam logic [7:0] VIN_UNCORRECTABLE = 8'h02;
  localparam logic [7:0] VIN_CONTROL       = 8'h03;

  // Code counters
  logic [31:0] corrected_count, uncorrectable_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      corrected_count     <= '0;
      uncorrectable_count <= '0;
    end else begin
      if (code_corrected)     corrected_count     <= corrected_count + 32'd1;
      if (code_uncorrectable) uncorrectable_count <= uncorrectable_count + 32'd1;
    end

  // Request stage
  // The request is copied into flops of this unit before the decode, because the
  // crossing's own copy sits beside the host link and its route to us took most of
  // the vin period. The crossing holds its copy from rq_valid until rs_valid.
  logic       request_valid, request_write;
  logic [7:0] request_offset;
  logic [4:0] request_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) request_valid <= 1'b0;
    else     request_valid <= rq_valid;

  always_ff @(posedge clk)
    if (rq_valid) begin
      request_write  <= rq_write;
      request_offset <= rq_addr[7:0];
      request_data   <= {rq_wdata[7:4], rq_wdata[0]};
    end

  // Access
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rs_valid       <= 1'b0;
      rs_rdata       <= '0;
      rs_status      <= RB_OK;
      correct_enable <= 1'b1;
      flywheel_lines <= 4'd4;
    end else begin
      rs_valid  <= request_valid;
      rs_rdata  <= '0;
      rs_status <= RB_OK;
      if (request_valid) begin
        case (request_offset)
          VIN_STATUS: begin
            rs_rdata <= {16'd0, line_length, 2'b00, flywheel_running, codes_locked};
            if (request_write) rs_status <= RB_REJECTED;
          end
          VIN_CORRECTED: begin
            rs_rdata <= corrected_count;
            if (request_write) rs_status <= RB_REJECTED;
          end
          VIN_UNCORRECTABLE: begin
            rs_rdata <= uncorrectable_count;
            if (request_write) rs_status <= RB_REJECTED;
          end
          VIN_CONTROL: begin
            if (request_write) begin
              correct_enable <= request_data[0];
              flywheel_lines <= request_data[4:1];
              rs_rdata       <= {24'd0, request_data[4:1], 3'b000, request_data[0]};
            end else begin
              rs_rdata <= {24'd0, flywheel_lines, 3'b000, correct_enable};
            end
          end
          default: rs_status <= RB_DECODE;
        endcase
      end
    end

endmodule
