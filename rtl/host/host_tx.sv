// Packet transmitter: one source at a time, header, payload and payload check
module host_tx
  import host_crc::*;
#(
  parameter int SOURCES = 4
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic [SOURCES-1:0]        request,
  input  logic [SOURCES-1:0][15:0]  header,
  input  logic [SOURCES-1:0][11:0]  length,
  output logic [SOURCES-1:0]        done,

  output logic [$clog2(SOURCES)-1:0] source,
  output logic [11:0]               index,
  input  logic [15:0]               payload,

  output logic                      word_valid,
  output logic [15:0]               word,
  input  logic                      word_ready
);

  localparam logic [15:0] SYNC = 16'hA5C3;

  typedef enum logic [2:0] { IDLE, HEAD, FETCH, WAIT, SEND, CHECK } state_t;

  state_t      state;
  logic [1:0]  head_index;
  logic [15:0] crc, held;
  logic [11:0] count;

  // Lowest source first: interrupt, acknowledge, then the queues
  logic [$clog2(SOURCES)-1:0] pick;
  always_comb begin
    pick = '0;
    for (int s = SOURCES - 1; s >= 0; s--)
      if (request[s]) pick = ($clog2(SOURCES))'(s);
  end

  logic [15:0] header_word;
  always_comb
    case (head_index)
      2'd0: header_word = SYNC;
      2'd1: header_word = header[source];
      2'd2: header_word = 16'(length[source]);
      default: header_word = crc_word(crc_word(CRC_INIT, header[source]), 16'(length[source]));
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state      <= IDLE;
      source     <= '0;
      head_index <= '0;
      index      <= '0;
      count      <= '0;
      crc        <= CRC_INIT;
      held       <= '0;
      done       <= '0;
    end else begin
      done <= '0;
      case (state)
        // A source drops its request a clock after its done
        IDLE:
          if (request != '0 && done == '0) begin
            source     <= pick;
            head_index <= '0;
            state      <= HEAD;
          end

        HEAD:
          if (word_ready) begin
            head_index <= head_index + 1'b1;
            if (head_index == 2'd3) begin
              index <= '0;
              count <= length[source];
              crc   <= CRC_INIT;
              if (length[source] == '0) state <= CHECK;
              else                      state <= FETCH;
            end
          end

        FETCH: state <= WAIT;

        WAIT: begin
          held  <= payload;
          state <= SEND;
        end

        SEND:
          if (word_ready) begin
            crc   <= crc_word(crc, held);
            index <= index + 1'b1;
            if (index + 12'd1 == count) state <= CHECK;
            else                        state <= FETCH;
          end

        CHECK:
          if (word_ready) begin
            done[source] <= 1'b1;
            state        <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

  assign word_valid = state == HEAD || state == SEND || state == CHECK;
  assign word = state == HEAD ? header_word : state == SEND ? held : crc;

endmodule
