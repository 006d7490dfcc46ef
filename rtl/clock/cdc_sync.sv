// Level synchronizer for independent bits or a gray-coded word
module cdc_sync #(
  parameter int               WIDTH       = 1,
  parameter int               STAGES      = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The flow bounds the routed delay into cdc_meta by name, so the first stage
  // must keep this name and take d straight from its source register.
  (* keep *) logic [WIDTH-1:0] cdc_meta;
  logic [STAGES-2:0][WIDTH-1:0] cdc_stage;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cdc_meta  <= RESET_VALUE;
      cdc_stage <= {(STAGES-1){RESET_VALUE}};
    end else begin
      cdc_meta     <= d;
      cdc_stage[0] <= cdc_meta;
      for (int i = 1; i < STAGES - 1; i++) cdc_stage[i] <= cdc_stage[i-1];
    end

  assign q = cdc_stage[STAGES-2];

endmodule
