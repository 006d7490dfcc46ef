// Activity of a monitored clock, seen from the sampling clock
module clock_monitor #(
  parameter int DIVIDE_LOG2 = 3,
  parameter int TIMEOUT     = 64
) (
  input  logic monitored_clk,
  input  logic clk,
  input  logic rst,
  output logic active
);

  // Divided beat
  // The divider runs free without a reset, because the monitored clock may be
  // absent while everything else is in reset. Only the change of its top bit
  // is used.
  logic [DIVIDE_LOG2-1:0] divider;

  initial divider = '0;

  always_ff @(posedge monitored_clk) divider <= divider + 1'b1;

  // Edge detection
  logic beat, beat_last;

  cdc_sync #(.WIDTH(1), .STAGES(2)) beat_sync (
    .clk(clk), .rst(rst), .d(divider[DIVIDE_LOG2-1]), .q(beat)
  );

  // Timeout
  // One beat change comes every 2**(DIVIDE_LOG2-1) monitored cycles, so TIMEOUT
  // must cover that at the slowest sampling ratio with margin.
  logic [$clog2(TIMEOUT+1)-1:0] idle_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      beat_last  <= 1'b0;
      idle_count <= TIMEOUT[$clog2(TIMEOUT+1)-1:0];
    end else begin
      beat_last <= beat;
      if (beat != beat_last)
        idle_count <= '0;
      else if (idle_count != TIMEOUT[$clog2(TIMEOUT+1)-1:0])
        idle_count <= idle_count + 1'b1;
    end

  assign active = idle_count != TIMEOUT[$clog2(TIMEOUT+1)-1:0];

endmodule
