// Fixed delay line, optionally cleared by reset
module color_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit RESET = 0,
  parameter int RING_DEPTH = 8
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             rst,        // unused by a short line without RESET
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (DEPTH == 0) begin : g_wire
    assign q = d;
  end else if (RESET) begin : g_cleared
    logic [WIDTH-1:0] stage [DEPTH];

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        for (int i = 0; i < DEPTH; i++) stage[i] <= '0;
      end else begin
        stage[0] <= d;
        for (int i = 1; i < DEPTH; i++) stage[i] <= stage[i-1];
      end
    end

    assign q = stage[DEPTH-1];
  end else if (DEPTH < RING_DEPTH) begin : g_plain
    logic [WIDTH-1:0] stage [DEPTH];

    always_ff @(posedge clk) begin
      stage[0] <= d;
      for (int i = 1; i < DEPTH; i++) stage[i] <= stage[i-1];
    end

    assign q = stage[DEPTH-1];
  end else begin : g_ring
    // A 16-entry ring read DEPTH - 1 entries behind its write, then one register. Deeper
    // lines put plain registers ahead of it. RING_DEPTH sets where the ring takes over,
    // and it works from a depth of two.
    localparam int RING = (DEPTH > 17) ? 17 : DEPTH;
    localparam int AHEAD = DEPTH - RING;

    logic [WIDTH-1:0] ring_in;

    if (AHEAD > 0) begin : g_ahead
      logic [WIDTH-1:0] stage [AHEAD];

      always_ff @(posedge clk) begin
        stage[0] <= d;
        for (int i = 1; i < AHEAD; i++) stage[i] <= stage[i-1];
      end

      assign ring_in = stage[AHEAD-1];
    end else begin : g_direct
      assign ring_in = d;
    end

    logic [WIDTH-1:0] memory [16];
    logic [3:0]       write_address, read_address;

    assign read_address = write_address - 4'(RING - 1);

    always_ff @(posedge clk or posedge rst) begin
      if (rst) write_address <= '0;
      else     write_address <= write_address + 1'b1;
    end

    always_ff @(posedge clk) begin
      memory[write_address] <= ring_in;
      q <= memory[read_address];
    end
  end

endmodule
