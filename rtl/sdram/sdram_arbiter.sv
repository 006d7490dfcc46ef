// Round-robin choice among the eight ports, writers first in channel order.
// The requests and the requests above the last slot served are both kept as
// registers, and the grant is the first set bit of the two laid end to end, found
// in groups of four. Every input of the search is thus a flip-flop of this module.
module sdram_arbiter
  import sdram_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [PORTS-1:0] requests,
  input  logic             take,
  output logic             grant_valid,
  output logic [2:0]       grant_port,
  output logic [PORTS-1:0] grant_select
);

  // Slot s serves port 2s for s < 4 and port 2(s - 4) + 1 above, so two grants
  // in a row land in different banks whenever both kinds of port are busy.
  function automatic logic [2:0] slot_port(input logic [2:0] slot);
    return {slot[1:0], slot[2]};
  endfunction

  function automatic logic [PORTS-1:0] slots_above(input logic [2:0] slot);
    for (int s = 0; s < PORTS; s++) slots_above[s] = 3'(s) > slot;
  endfunction

  function automatic logic [PORTS-1:0] by_slot(input logic [PORTS-1:0] ports);
    for (int s = 0; s < PORTS; s++) by_slot[s] = ports[slot_port(3'(s))];
  endfunction

  // Requests as seen one clock ago, less the port taken in that clock
  logic [PORTS-1:0] seen;
  logic [PORTS-1:0] seen_next;
  logic [PORTS-1:0] after_last;
  logic [PORTS-1:0] after_next;
  logic [PORTS-1:0] upper;

  assign seen_next  = requests & ~(take ? grant_select : '0);
  assign after_next = take && grant_valid ? slots_above({grant_port[0], grant_port[2:1]}) : after_last;

  // upper holds the requesting slots above the last one served. It is loaded from
  // the next values of seen and after_last, so the search starts from flip-flops
  // and not from an AND of two of them.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      seen       <= '0;
      after_last <= '0;
      upper      <= '0;
    end else begin
      seen       <= seen_next;
      after_last <= after_next;
      upper      <= by_slot(seen_next) & after_next;
    end

  // First candidate in groups of four
  // Groups 0 and 1 are the upper slots and groups 2 and 3 all requesting slots, so a
  // request above the last slot always wins over the wrap to slot 0.
  logic [2*PORTS-1:0]   candidate;
  logic [3:0]           group_any;
  logic [3:0][3:0]      group_first;
  logic [3:0]           group_win;
  logic [PORTS-1:0]     slot_first;
  logic [PORTS-1:0]     pick_select;
  logic [2:0]           pick_port;

  always_comb begin
    candidate = {by_slot(seen), upper};

    for (int g = 0; g < 4; g++) begin
      group_any[g]   = candidate[4*g +: 4] != '0;
      group_first[g] = candidate[4*g +: 4] & ~(candidate[4*g +: 4] - 4'd1);
    end

    for (int g = 0; g < 4; g++)
      group_win[g] = group_any[g] && (group_any & 4'((1 << g) - 1)) == '0;

    for (int s = 0; s < PORTS; s++)
      slot_first[s] = group_win[s / 4] && group_first[s / 4][s % 4]
                   || group_win[s / 4 + 2] && group_first[s / 4 + 2][s % 4];

    pick_select = '0;
    pick_port   = '0;
    for (int s = 0; s < PORTS; s++)
      if (slot_first[s]) begin
        pick_select[slot_port(3'(s))] = 1'b1;
        pick_port                    |= slot_port(3'(s));
      end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (upper !== (by_slot(seen) & after_last))
      $error("sdram_arbiter: upper differs from the requests above the last slot");
`endif

  // The choice is registered, so a grant may see a port that has just been
  // served. The engine checks the port's request again before it takes the grant.
  // grant_select stays clear while grant_valid is low.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      grant_valid  <= 1'b0;
      grant_port   <= '0;
      grant_select <= '0;
    end else begin
      grant_valid  <= seen != 0 && !take;
      grant_port   <= pick_port;
      grant_select <= take ? '0 : pick_select;
    end

endmodule
