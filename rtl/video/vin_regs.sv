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

  // Read word
  // The four registers fill offsets 0 to 3, so the low two bits pick the word and
  // the upper six only decide whether the offset exists.
  logic        offset_known, control_write;
  logic [31:0] read_word;

  assign offset_known  = request_offset[7:2] == 6'd0;
  assign control_write = request_write && request_offset[1:0] == VIN_CONTROL[1:0];

  always_comb
    case (request_offset[1:0])
      VIN_STATUS[1:0]:        read_word = {16'd0, line_length, 2'b00, flywheel_running, codes_locked};
      VIN_CORRECTED[1:0]:     read_word = corrected_count;
      VIN_UNCORRECTABLE[1:0]: read_word = uncorrectable_count;
      default:                read_word = request_write ? {24'd0, request_data[4:1], 3'b000, request_data[0]}
                                                        : {24'd0, flywheel_lines, 3'b000, correct_enable};
    endcase

  // Write stage
  // A write takes effect one clock after its response is formed, so that the request
  // flops, which the placer may leave between the crossing and this unit, reach the
  // settings' enables through a flop of their own.
  logic       write_strobe;
  logic [4:0] write_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) write_strobe <= 1'b0;
    else     write_strobe <= request_valid && offset_known && control_write;

  always_ff @(posedge clk) write_data <= request_data;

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
      rs_rdata  <= request_valid && offset_known ? read_word : '0;
      rs_status <= !request_valid || offset_known && (!request_write || control_write) ? RB_OK
                 : offset_known ? RB_REJECTED : RB_DECODE;
      if (write_strobe) begin
        correct_enable <= write_data[0];
        flywheel_lines <= write_data[4:1];
      end
    end

endmodule
