// Bus side of the 16-bit synchronous FIFO bridge in 245 mode. Every pin is registered in
// its I/O cell, so a strobe reaches the pins a clock after it is decided here and its
// outcome comes back a clock after that: a read word counts when rd_n was low and rxf_n
// low at that edge, and a written word when wr_n was low and txe_n low. Written words stay in a small replay buffer until they are known to
// be taken, and a refused word is sent again. The transmit side decides the turnaround,
// with one idle clock between the bridge driving the bus and the FPGA driving it.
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

  // Replay buffer
  logic [15:0]            buffer [DEPTH];
  logic [$clog2(DEPTH):0] tail, head_send, head_done;
  logic                   buffer_empty, all_taken;

  assign tx_ready     = (tail - head_done) < ($clog2(DEPTH)+1)'(DEPTH);
  assign buffer_empty = head_send == tail;
  assign all_taken    = head_done == tail;

  always_ff @(posedge clk)
    if (tx_valid && tx_ready) buffer[tail[$clog2(DEPTH)-1:0]] <= tx_word;

  // Pin history: what was on the pins during the clock whose flags arrive now
  mode_t                  mode;
  logic                   read_strobe, read_pins, read_before;
  logic                   write_strobe, write_pins, write_before, write_discard;
  logic [$clog2(DEPTH):0] write_pointer, write_pointer_pins, write_pointer_before;
  logic                   read_wanted, turn_wanted, write_allowed, refused;

  assign read_wanted   = !usb_rxf_n && rx_room && !turn_wanted;
  assign turn_wanted   = !buffer_empty && !usb_txe_n;
  assign refused       = write_before && !write_discard && usb_txe_n;
  assign write_allowed = mode == WRITE && !buffer_empty && !usb_txe_n && !refused;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mode          <= READ;
      read_strobe   <= 1'b0;
      read_pins     <= 1'b0;
      read_before   <= 1'b0;
      write_strobe  <= 1'b0;
      write_pins    <= 1'b0;
      write_before  <= 1'b0;
      write_discard <= 1'b0;
      write_pointer <= '0;
      write_pointer_pins   <= '0;
      write_pointer_before <= '0;
      tail          <= '0;
      head_send     <= '0;
      head_done     <= '0;
      rx_valid      <= 1'b0;
      rx_word       <= '0;
    end else begin
      if (tx_valid && tx_ready) tail <= tail + 1'b1;

      // Receive
      read_pins   <= read_strobe;
      read_before <= read_pins;
      rx_valid    <= read_before && !usb_rxf_n;
      rx_word     <= usb_data_in;

      // Transmit bookkeeping for the word that was on the pins
      write_pins           <= write_strobe && !refused;
      write_before         <= write_pins;
      write_pointer_pins   <= write_pointer;
      write_pointer_before <= write_pointer_pins;
      write_discard        <= 1'b0;
      if (write_before && !write_discard) begin
        if (!usb_txe_n) begin
          head_done <= write_pointer_before + 1'b1;
        end else begin
          // We assume the bridge holds txe_n high for at least three clocks once
          // it is full, so the word on the pins behind the refused one is refused
          // too. The word not yet on the pins is cancelled on its way out.
          head_send     <= write_pointer_before;
          write_discard <= write_pins;
        end
      end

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
          if (write_allowed) begin
            write_strobe  <= 1'b1;
            write_pointer <= head_send;
            head_send     <= head_send + 1'b1;
          end else if (!write_strobe && !write_pins && !write_before && (all_taken || usb_txe_n)) begin
            mode <= LEAVE_WRITE;
          end
        LEAVE_WRITE: mode <= ENTER_READ;
        ENTER_READ:  mode <= READ;
        default:     mode <= READ;
      endcase
    end

  // Pin values, registered in the I/O cells outside this module
  always_comb begin
    usb_rd_n       = !read_strobe;
    usb_wr_n       = !(write_strobe && !refused);
    usb_oe_n       = !(mode == READ || mode == LEAVE_READ || mode == ENTER_READ);
    usb_data_drive = {16{mode == WRITE}};
    usb_be_drive   = {2{mode == WRITE}};
    usb_be_out     = 2'b11;
    usb_data_out   = buffer[write_pointer[$clog2(DEPTH)-1:0]];
  end

endmodule
