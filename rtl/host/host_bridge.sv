// Bus side of the 16-bit synchronous FIFO bridge in 245 mode. Every pin is registered in
// its I/O cell, so a strobe reaches the pins a clock after it is decided here and its
// outcome comes back a clock after that: a read word counts when rd_n was low and rxf_n
// low at that edge, and a written word when wr_n was low and txe_n low. Reads stream at
// one word a clock. A written word stays at the head of the transmit buffer until it is
// known to be taken, and the next one goes out only then, so a refused word can never be
// overtaken. The transmit side decides the turnaround, with one idle clock between the
// bridge driving the bus and the FPGA driving it.
module host_bridge (
  input  logic        clk,
  input  logic        rst,

  input  logic [15:0] usb_data_in,
  output logic [15:0] usb_data_out,
  output logic [15:0] usb_data_drive,
  output logic [1:0]  usb_be_out,
  output logic [1:0]  usb_be_drive,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,

  output logic        rx_valid,
  output logic [15:0] rx_word,
  input  logic        rx_room,

  input  logic        tx_valid,
  input  logic [15:0] tx_word,
  output logic        tx_ready
);

  localparam int DEPTH = 32;

  typedef enum logic [2:0] { READ, LEAVE_READ, TURN, WRITE, LEAVE_WRITE, ENTER_READ } mode_t;

  // Transmit buffer
  logic [15:0]            buffer [DEPTH];
  logic [$clog2(DEPTH):0] tail, head;
  logic                   buffer_empty;

  assign tx_ready     = (tail - head) < ($clog2(DEPTH)+1)'(DEPTH);
  assign buffer_empty = head == tail;

  always_ff @(posedge clk)
    if (tx_valid && tx_ready) buffer[tail[$clog2(DEPTH)-1:0]] <= tx_word;

  // Strobe history: decided, on the pins, and judged by the flags that arrive now
  mode_t mode;
  logic  read_strobe, read_pins, read_before;
  logic  write_strobe, write_pins, write_before;
  logic  write_idle, read_wanted, turn_wanted;

  assign write_idle  = !write_strobe && !write_pins && !write_before;
  assign read_wanted = !usb_rxf_n && rx_room && !turn_wanted;
  assign turn_wanted = !buffer_empty && !usb_txe_n;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mode         <= READ;
      read_strobe  <= 1'b0;
      read_pins    <= 1'b0;
      read_before  <= 1'b0;
      write_strobe <= 1'b0;
      write_pins   <= 1'b0;
      write_before <= 1'b0;
      tail         <= '0;
      head         <= '0;
      rx_valid     <= 1'b0;
      rx_word      <= '0;
    end else begin
      if (tx_valid && tx_ready) tail <= tail + 1'b1;

      // Receive
      read_pins   <= read_strobe;
      read_before <= read_pins;
      rx_valid    <= read_before && !usb_rxf_n;
      rx_word     <= usb_data_in;

      // Transmit: the head word leaves the buffer once the bridge has taken it
      write_pins   <= write_strobe;
      write_before <= write_pins;
      if (write_before && !usb_txe_n) head <= head + 1'b1;

      // Turnaround
      read_strobe  <= 1'b0;
      write_strobe <= 1'b0;
      case (mode)
        READ:
          if (turn_wanted) mode <= LEAVE_READ;
          else             read_strobe <= read_wanted;
        LEAVE_READ:  mode <= TURN;
        TURN:        mode <= WRITE;
        WRITE:
          if (write_idle && !buffer_empty && !usb_txe_n) write_strobe <= 1'b1;
          else if (write_idle && (buffer_empty || usb_txe_n)) mode <= LEAVE_WRITE;
        LEAVE_WRITE: mode <= ENTER_READ;
        ENTER_READ:  mode <= READ;
        default:     mode <= READ;
      endcase
    end

  // Pin values, registered in the I/O cells outside this module
  always_comb begin
    usb_rd_n       = !read_strobe;
    usb_wr_n       = !write_strobe;
    usb_oe_n       = !(mode == READ || mode == LEAVE_READ || mode == ENTER_READ);
    usb_data_drive = {16{mode == WRITE}};
    usb_be_drive   = {2{mode == WRITE}};
    usb_be_out     = 2'b11;
    usb_data_out   = buffer[head[$clog2(DEPTH)-1:0]];
  end

endmodule
