// SDRAM part timing and controller constants
package sdram_pkg;

  // Controller clock, 133.65 MHz
  localparam int CLOCK_PS = 7482;

  function automatic int clocks(input int picoseconds);
    return (picoseconds + CLOCK_PS - 1) / CLOCK_PS;
  endfunction

  // Part timing, AS4C16M16SA -7 (256 Mbit x16, 143 MHz at CAS latency 3)
  localparam int CAS_LATENCY  = 3;
  localparam int T_RCD        = clocks(21000);
  localparam int T_RP         = clocks(21000);
  localparam int T_RAS        = clocks(42000);
  localparam int T_RC         = clocks(63000);
  localparam int T_RFC        = clocks(63000);
  localparam int T_RRD        = clocks(14000);
  localparam int T_WR         = clocks(14000);
  localparam int T_MRD        = clocks(14000);
  localparam int T_REFI       = 7812500 / CLOCK_PS;
  localparam int INIT_WAIT    = clocks(200000000);
  localparam int INIT_REFRESH = 8;

  // Full-page burst, sequential, CAS latency 3, programmed write burst
  localparam logic [12:0] MODE_REGISTER = 13'h037;

  // Geometry
  localparam int PORTS = 8;
  localparam int BANKS = 4;

  // Beat timing at the port side. Write data come from a buffer two clocks after
  // xfer_rd and pass one mux register, so commands wait three stages in the
  // fabric before the pad register. A read beat reaches the pad register
  // CAPTURE_EXTRA clocks after CAS latency, which covers the shifted launch, the
  // inverted forwarded clock and the board round trip. The README derives it.
  localparam int BUFFER_LATENCY = 2;
  localparam int COMMAND_DELAY  = BUFFER_LATENCY + 1;
  localparam int CAPTURE_EXTRA  = 2;
  localparam int READ_CAPTURE   = COMMAND_DELAY + CAS_LATENCY + CAPTURE_EXTRA;
  localparam int READ_RETURN    = READ_CAPTURE + 1;

  // Scheduling
  localparam int LOOKAHEAD          = 8;
  localparam int DEADLINE_CLOCKS    = 7920;
  localparam int ERROR_HOLD_CLOCKS  = 2227500;

  // Commands as {cs_n, ras_n, cas_n, we_n}
  typedef enum logic [3:0] {
    CMD_INHIBIT   = 4'b1111,
    CMD_NOP       = 4'b0111,
    CMD_ACTIVE    = 4'b0011,
    CMD_READ      = 4'b0101,
    CMD_WRITE     = 4'b0100,
    CMD_TERMINATE = 4'b0110,
    CMD_PRECHARGE = 4'b0010,
    CMD_REFRESH   = 4'b0001,
    CMD_MODE      = 4'b0000
  } command_t;

  typedef struct packed {
    command_t    code;
    logic [1:0]  bank;
    logic [12:0] address;
    logic [1:0]  mask;
  } command_word_t;

endpackage
