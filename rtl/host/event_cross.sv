// Event pulses from another domain into the host domain, as toggles
module event_cross #(
  parameter int WIDTH = 1
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic [WIDTH-1:0] source_event,
  input  logic             clk,
  input  logic             rst,
  output logic [WIDTH-1:0] event_seen
);

  logic [WIDTH-1:0] toggle, toggle_seen, toggle_before;
  logic             receive_rst, hold_rst;

  always_ff @(posedge source_clk or posedge source_rst)
    if (source_rst) toggle <= '0;
    else            toggle <= toggle ^ source_event;

  // The receiver is held in reset while the sender is, so both restart from zero
  reset_sync #(.STAGES(2)) u_hold (.clk, .rst_in(source_rst), .rst(hold_rst));

  assign receive_rst = rst || hold_rst;

  cdc_sync #(.WIDTH(WIDTH)) u_sync (.clk, .rst(receive_rst), .d(toggle), .q(toggle_seen));

  always_ff @(posedge clk or posedge receive_rst)
    if (receive_rst) begin
      toggle_before <= '0;
      event_seen    <= '0;
    end else begin
      toggle_before <= toggle_seen;
      event_seen    <= toggle_seen ^ toggle_before;
    end

endmodule
