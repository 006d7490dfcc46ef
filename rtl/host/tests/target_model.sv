// Register target for the unit testbenches: answers after a few clocks and counts writes
module target_model
  import itm_pkg::*;
#(
  parameter int DELAY = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rq_valid,
  input  logic        rq_write,
  input  logic [16:0] rq_addr,
  input  logic [31:0] rq_wdata,
  output logic        rs_valid,
  output logic [31:0] rs_rdata,
  output logic [2:0]  rs_status
);

  logic [DELAY-1:0] delay;
  logic [31:0]      stored;
  logic             busy;

  // Writes seen, by the low bits of their data, which the crossing bench uses as an id
  int writes [4096];

  initial for (int i = 0; i < 4096; i++) writes[i] = 0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      delay    <= '0;
      rs_valid <= 1'b0;
      rs_rdata <= '0;
      stored   <= '0;
      busy     <= 1'b0;
    end else begin
      delay    <= {delay[DELAY-2:0], rq_valid};
      rs_valid <= delay[DELAY-1];
      if (rq_valid) begin
        if (busy) $error("rq_valid while an access is open");
        busy <= 1'b1;
        if (rq_write) begin
          stored <= rq_wdata;
          writes[rq_wdata[11:0]] = writes[rq_wdata[11:0]] + 1;
        end
      end
      if (delay[DELAY-1]) begin
        busy     <= 1'b0;
        rs_rdata <= rq_write ? 32'd0 : stored ^ {15'd0, rq_addr};
      end
    end

  assign rs_status = RB_OK;

endmodule
