// Fixed delay line, optionally cleared by reset
module color_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit RESET = 0,
  parameter int RING_DEPTH = 8,
  parameter bit BLOCK_RAM = 0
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
  end else if (BLOCK_RAM) begin : g_block
    // A block RAM read DEPTH - 2 entries behind its write, then one register, so that
    // the RAM's clock-to-output delay does not start the next stage's path. The RAM is
    // not reset, so a cleared line cannot use it.
    localparam int ADDRESS_BITS = $clog2(DEPTH);

    if (RESET || DEPTH < 3) begin : g_unsupported
      $error("color_delay: a block RAM line must be at least three deep and not cleared");
    end

    (* ram_style = "block" *) logic [WIDTH-1:0] memory [2**ADDRESS_BITS];
    logic [ADDRESS_BITS-1:0] write_address, read_address;
    logic [WIDTH-1:0]        ram_out;

    assign read_address = write_address - ADDRESS_BITS'(DEPTH - 2);

    always_ff @(posedge clk or posedge rst) begin
      if (rst) write_address <= '0;
      else     write_address <= write_address + 1'b1;
    end

    always_ff @(posedge clk) begin
      memory[write_address] <= d;
      ram_out <= memory[read_address];
      q <= ram_out;
    end
  end else if (RESET && DEPTH < RING_DEPTH) begin : g_cleared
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
    // A ring read RING - 1 entries behind its write, then one register. The ring has 16
    // entries, and deeper lines put plain registers ahead of it. A cleared line deeper
    // than 17 gets 32 entries instead, which only pays on narrow words such as the raster
    // flags. RING_DEPTH sets where the ring takes over, and it works from a depth of two.
    localparam int SIZE = (RESET && DEPTH > 17) ? 32 : 16;
    localparam int RING = (DEPTH > SIZE + 1) ? SIZE + 1 : DEPTH;
    localparam int AHEAD = DEPTH - RING;
    localparam int ADDRESS_BITS = $clog2(SIZE);

    logic [WIDTH-1:0] ring_in, ring_out;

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

    logic [WIDTH-1:0]        memory [SIZE];
    logic [ADDRESS_BITS-1:0] write_address, read_address;

    assign read_address = write_address - ADDRESS_BITS'(RING - 1);

    always_ff @(posedge clk or posedge rst) begin
      if (rst) write_address <= '0;
      else     write_address <= write_address + 1'b1;
    end

    always_ff @(posedge clk) begin
      memory[write_address] <= ring_in;
      ring_out <= memory[read_address];
    end

    // A cleared line holds its output at zero until DEPTH clocks after reset, which is
    // what a chain of cleared registers shows, since the ring itself is not reset.
    if (RESET) begin : g_filling
      logic [$clog2(DEPTH + 1)-1:0] filled;

      always_ff @(posedge clk or posedge rst) begin
        if (rst)                                     filled <= '0;
        else if (filled != $clog2(DEPTH + 1)'(DEPTH)) filled <= filled + 1'b1;
      end

      assign q = (filled == $clog2(DEPTH + 1)'(DEPTH)) ? ring_out : '0;
    end else begin : g_open
      assign q = ring_out;
    end
  end

endmodule
