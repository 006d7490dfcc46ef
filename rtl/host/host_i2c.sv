// I2C master for the video chips: one register write or read per command
module host_i2c (
  input  logic        clk,
  input  logic        rst,

  input  logic        command,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] command_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] divider,
  output logic        busy,
  output logic        no_ack,
  output logic [7:0]  read_data,

  output logic        scl_low,
  output logic        sda_low,
  input  logic        scl_in,
  input  logic        sda_in
);

  typedef enum logic [2:0] { OP_START, OP_RESTART, OP_WRITE, OP_READ, OP_STOP } operation_t;

  // Inputs from the pins are asynchronous
  logic sda_seen, scl_seen;

  cdc_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) u_sync (
    .clk, .rst, .d({scl_in, sda_in}), .q({scl_seen, sda_seen}));

  logic unused_scl;
  assign unused_scl = scl_seen;

  // Command fields
  logic [7:0] write_byte, register_byte;
  logic [6:0] device;
  logic       is_read;

  // Step list of the command, ending in a stop at step 4 or 6
  logic [2:0]  step;
  operation_t  operation;
  logic [7:0]  byte_out;

  always_comb begin
    byte_out  = '0;
    operation = OP_STOP;
    case (step)
      3'd0: operation = OP_START;
      3'd1: begin operation = OP_WRITE; byte_out = {device, 1'b0}; end
      3'd2: begin operation = OP_WRITE; byte_out = register_byte; end
      3'd3: if (is_read) operation = OP_RESTART;
            else begin operation = OP_WRITE; byte_out = write_byte; end
      3'd4: if (is_read) begin operation = OP_WRITE; byte_out = {device, 1'b1}; end
      3'd5: if (is_read) operation = OP_READ;
      default: ;
    endcase
  end

  // Quarter-period ticks
  logic [15:0] tick_count;
  logic        tick;

  assign tick = tick_count == '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) tick_count <= '0;
    else if (!busy || tick) tick_count <= divider - 16'd1;
    else tick_count <= tick_count - 16'd1;

  // Bit engine: four quarters a bit, nine bits a byte
  logic [1:0] quarter;
  logic [3:0] bit_index;
  logic [7:0] shift;
  logic       ack_bit, scl, sda;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy          <= 1'b0;
      no_ack        <= 1'b0;
      read_data     <= '0;
      write_byte    <= '0;
      register_byte <= '0;
      device        <= '0;
      is_read       <= 1'b0;
      step          <= '0;
      quarter       <= '0;
      bit_index     <= '0;
      shift         <= '0;
      ack_bit       <= 1'b1;
      scl           <= 1'b1;
      sda           <= 1'b1;
    end else if (!busy) begin
      if (command && command_word[31]) begin
        busy          <= 1'b1;
        no_ack        <= 1'b0;
        write_byte    <= command_word[7:0];
        device        <= command_word[14:8];
        is_read       <= command_word[15];
        register_byte <= command_word[23:16];
        step          <= '0;
        quarter       <= '0;
        bit_index     <= '0;
      end
    end else if (tick) begin
      quarter <= quarter + 1'b1;

      case (operation)
        OP_START, OP_RESTART:
          case (quarter)
            2'd0: begin sda <= 1'b1; scl <= operation == OP_START; end
            2'd1: scl <= 1'b1;
            2'd2: sda <= 1'b0;
            default: scl <= 1'b0;
          endcase

        OP_WRITE, OP_READ:
          case (quarter)
            2'd0: sda <= operation == OP_WRITE && bit_index < 4'd8 ? byte_out[3'd7 - bit_index[2:0]] : 1'b1;
            2'd1: scl <= 1'b1;
            2'd2: if (bit_index < 4'd8) shift <= {shift[6:0], sda_seen};
                  else ack_bit <= sda_seen;
            default: scl <= 1'b0;
          endcase

        default:
          case (quarter)
            2'd0: sda <= 1'b0;
            2'd1: scl <= 1'b1;
            2'd2: sda <= 1'b1;
            default: busy <= 1'b0;
          endcase
      endcase

      // End of a symbol
      if (quarter == 2'd3 && operation != OP_STOP) begin
        if (operation == OP_START || operation == OP_RESTART) begin
          step <= step + 1'b1;
        end else if (bit_index != 4'd8) begin
          bit_index <= bit_index + 1'b1;
        end else begin
          bit_index <= '0;
          if (operation == OP_READ) begin
            read_data <= shift;
            step      <= step + 1'b1;
          end else if (ack_bit) begin
            no_ack <= 1'b1;
            step   <= 3'd6;
          end else begin
            step <= step + 1'b1;
          end
        end
      end
    end

  assign scl_low = !scl;
  assign sda_low = !sda;

endmodule
