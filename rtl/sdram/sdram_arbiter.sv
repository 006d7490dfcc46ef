// Round-robin choice among the eight ports, writers first in channel order
module sdram_arbiter
  import sdram_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [PORTS-1:0] eligible,
  input  logic             take,
  output logic             grant_valid,
  output logic [2:0]       grant_port
);

  // Slot s serves port 2s for s < 4 and port 2(s - 4) + 1 above, so two grants
  // in a row land in different banks whenever both kinds of port are busy.
  function automatic logic [2:0] slot_port(input logic [2:0] slot);
    return {slot[1:0], slot[2]};
  endfunction

  logic [2:0] last_slot;
  logic [PORTS-1:0] slot_eligible;

  always_comb
    for (int s = 0; s < PORTS; s++)
      slot_eligible[s] = eligible[slot_port(3'(s))];

  // First eligible slot after the last one served
  logic       pick_valid;
  logic [2:0] pick_port;

  always_comb begin
    logic [2:0] slot;
    pick_valid = 1'b0;
    pick_port  = '0;
    for (int k = PORTS; k >= 1; k--) begin
      slot = last_slot + 3'(k);
      if (slot_eligible[slot]) begin
        pick_valid = 1'b1;
        pick_port  = slot_port(slot);
      end
    end
  end

  // The choice is registered, so a grant may see a port that has just been
  // served. The engine checks the port again before it takes the grant.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last_slot   <= 3'd7;
      grant_valid <= 1'b0;
      grant_port  <= '0;
    end else begin
      grant_valid <= pick_valid && !take;
      grant_port  <= pick_port;
      if (take && grant_valid)
        last_slot <= {grant_port[0], grant_port[2:1]};
    end

endmodule
