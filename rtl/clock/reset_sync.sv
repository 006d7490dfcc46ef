// Reset asserted asynchronously and released on clk
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst
);

  // The chain starts set so that the domain is in reset from configuration on,
  // before its clock has run.
  (* keep *) logic [STAGES-1:0] reset_chain;

  initial reset_chain = '1;

  // Kept so that yosys does not merge the one-stage copies of a domain's reset,
  // which share their clock and input.
  (* keep *)
  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) reset_chain <= '1;
    else        reset_chain <= STAGES'({reset_chain, 1'b0});

  assign rst = reset_chain[STAGES-1];

endmodule
