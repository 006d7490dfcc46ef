// Packet receiver. Words from the bridge go into a ring that keeps every word of the
// packet in progress, and the receiver scans the ring for a sync word, checks the header,
// the type's length rule and the payload check, and only then hands the packet on. A
// failed packet is reported to its consumer for an error answer, and the scan goes back
// to the word after the sync (bad header) or after the header (any later failure), so the
// words that followed are scanned again. A partly received packet fails when no word has
// arrived for RX_TIMEOUT clocks.
module host_rx
  import itm_pkg::*;
  import host_crc::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        word_valid,
  input  logic [15:0] word,
  output logic        room,

  input  logic [31:0] timeout,

  output logic        packet_valid,
  output logic        packet_failed,
  output logic [3:0]  packet_type,
  output logic [3:0]  packet_queue,
  output logic [7:0]  packet_tag,
  output logic [11:0] packet_length,
  output logic [7:0][15:0] packet_head,
  output logic [11:0] packet_base,
  input  logic        packet_taken,

  input  logic [11:0] data_address,
  output logic [15:0] data_word,

  output logic        dropped,
  output logic [2:0]  drop_cause
);

  localparam int RING = 4096;
  localparam int SLACK = 8;

  localparam logic [2:0] CAUSE_CHECK   = 3'd1;
  localparam logic [2:0] CAUSE_LENGTH  = 3'd2;
  localparam logic [2:0] CAUSE_TIMEOUT = 3'd3;
  localparam logic [2:0] CAUSE_TYPE    = 3'd4;

  typedef enum logic [2:0] { HUNT, HEADER, PAYLOAD, CHECK, HANDED } state_t;

  // Ring, kept as four 4096 x 4 memories so that each maps to one block RAM with no
  // output multiplexer. Every read is registered once more in the fabric, because the
  // block RAM's clock-to-out leaves too little of the host clock for the checks.
  logic [12:0] write_pointer, free_pointer;
  logic [11:0] read_address;
  logic [15:0] ring_word, ring_data;

  assign room = (write_pointer - free_pointer) < 13'(RING - SLACK);

  for (genvar n = 0; n < 4; n++) begin : nibble
    (* ram_style = "block" *) logic [3:0] bits [RING];

    always_ff @(posedge clk) begin
      if (word_valid) bits[write_pointer[11:0]] <= word[4*n +: 4];
      ring_word[4*n +: 4] <= bits[read_address];
    end
  end

  always_ff @(posedge clk) ring_data <= ring_word;

  assign data_word = ring_data;

  // Scan copy of the ring word
  // ring_data also feeds the consumers and is placed toward them, so the checks
  // read a copy of their own. It loads only for a fetched word, which also keeps
  // synthesis from merging it with ring_data.
  logic [15:0] scan_word;
  logic        fetched;

  always_ff @(posedge clk)
    if (fetched) scan_word <= ring_word;

  // Scan, one word per three clocks: address, data from the ring, then the checks
  state_t      state;
  logic [12:0] scan, start;
  logic [2:0]  step;
  logic        loaded;
  logic [1:0]  header_index;
  logic [11:0] payload_index;
  logic [15:0] crc;
  logic [15:0] header_1;
  logic [11:0] header_2;
  logic [31:0] idle_clocks;
  logic        word_ready, scanning, timed_out, check_word;
  logic        length_ok, type_ok;
  logic        length_ok_held, type_ok_held;
  logic [3:0]  type_field, queue_field;
  logic [15:0] length_field;

  assign word_ready   = scan != write_pointer;
  assign scanning     = state == HUNT || state == HEADER || state == PAYLOAD;
  assign read_address = state == HANDED ? data_address : scan[11:0];

  assign type_field   = header_1[15:12];
  assign queue_field  = header_1[11:8];
  assign length_field = scan_word;

  always_comb begin
    type_ok   = 1'b0;
    length_ok = 1'b0;
    case (type_field)
      PT_REG_WRITE: begin type_ok = queue_field == Q_REGISTER; length_ok = length_field == 16'd4; end
      PT_REG_READ:  begin type_ok = queue_field == Q_REGISTER; length_ok = length_field == 16'd2; end
      PT_CONTROL: begin
        type_ok   = queue_field == Q_CURVE || queue_field == Q_STATS;
        length_ok = queue_field == Q_CURVE ? length_field >= 16'd8 && length_field <= 16'd2056
                                           : length_field == 16'd8;
      end
      default: ;
    endcase
  end

  // The time-out is judged a clock late, which only lengthens it by that clock.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= '0;
      idle_clocks   <= '0;
      timed_out     <= 1'b0;
    end else begin
      if (word_valid) write_pointer <= write_pointer + 1'b1;
      if (word_valid || state == HUNT || state == HANDED) idle_clocks <= '0;
      else if (!timed_out) idle_clocks <= idle_clocks + 32'd1;
      timed_out <= idle_clocks >= timeout;
    end

  // Fetch pipeline. A fetch is decided from registers alone on the address step, and
  // the checks run two clocks later from scan_word.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      step       <= 3'b001;
      fetched    <= 1'b0;
      loaded     <= 1'b0;
      check_word <= 1'b0;
    end else begin
      step       <= {step[1:0], step[2]};
      fetched    <= step[0] && scanning && word_ready;
      loaded     <= fetched;
      check_word <= payload_index == packet_length;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (loaded === 1'b1 && scan_word !== ring_data)
      $error("host_rx: scan_word differs from ring_data on a loaded clock");
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= HUNT;
      scan          <= '0;
      start         <= '0;
      free_pointer  <= '0;
      header_index  <= '0;
      payload_index <= '0;
      crc           <= CRC_INIT;
      header_1      <= '0;
      header_2      <= '0;
      type_ok_held  <= 1'b0;
      length_ok_held <= 1'b0;
      packet_valid  <= 1'b0;
      packet_failed <= 1'b0;
      packet_type   <= '0;
      packet_queue  <= '0;
      packet_tag    <= '0;
      packet_length <= '0;
      packet_head   <= '0;
      packet_base   <= '0;
      dropped       <= 1'b0;
      drop_cause    <= '0;
    end else begin
      dropped <= 1'b0;

      case (state)
        HUNT:
          if (loaded) begin
            scan <= scan + 1'b1;
            if (scan_word == PKT_SYNC) begin
              start        <= scan;
              header_index <= 2'd1;
              crc          <= CRC_INIT;
              state        <= HEADER;
            end else begin
              free_pointer <= scan + 1'b1;
            end
          end

        HEADER:
          if (loaded) begin
            scan <= scan + 1'b1;
            header_index <= header_index + 1'b1;
            case (header_index)
              2'd1: begin header_1 <= scan_word; crc <= crc_word(crc, scan_word); end
              2'd2: begin
                header_2       <= scan_word[11:0];
                type_ok_held   <= type_ok;
                length_ok_held <= length_ok;
                crc            <= crc_word(crc, scan_word);
              end
              default: begin
                payload_index <= '0;
                packet_type   <= type_field;
                packet_queue  <= queue_field;
                packet_tag    <= header_1[7:0];
                packet_length <= header_2;
                packet_head   <= '0;
                if (scan_word != crc) begin
                  drop(CAUSE_CHECK, 1'b0);
                  scan <= start + 1'b1;
                  free_pointer <= start + 1'b1;
                end else if (!type_ok_held || !length_ok_held) begin
                  drop(type_ok_held ? CAUSE_LENGTH : CAUSE_TYPE, type_ok_held);
                  free_pointer <= start + 13'd4;
                end else begin
                  crc <= CRC_INIT;
                  state <= PAYLOAD;
                end
              end
            endcase
          end else if (!word_ready && timed_out) begin
            drop(CAUSE_TIMEOUT, 1'b0);
            scan <= start + 1'b1;
            free_pointer <= start + 1'b1;
          end

        PAYLOAD:
          if (loaded) begin
            scan <= scan + 1'b1;
            if (check_word) begin
              packet_base <= 12'(start + 13'd4);
              if (scan_word == crc) begin
                packet_failed <= 1'b0;
                packet_valid  <= 1'b1;
                state         <= HANDED;
              end else begin
                drop(CAUSE_CHECK, 1'b1);
                scan <= start + 13'd4;
                free_pointer <= start + 13'd4;
              end
            end else begin
              crc <= crc_word(crc, scan_word);
              if (payload_index < 12'd8) packet_head[payload_index[2:0]] <= scan_word;
              payload_index <= payload_index + 1'b1;
            end
          end else if (!word_ready && timed_out) begin
            drop(CAUSE_TIMEOUT, 1'b1);
            scan <= start + 13'd4;
            free_pointer <= start + 13'd4;
          end

        CHECK:
          if (packet_taken) begin
            packet_valid <= 1'b0;
            state        <= HUNT;
          end

        HANDED:
          if (packet_taken) begin
            packet_valid <= 1'b0;
            if (!packet_failed) free_pointer <= scan;
            state <= HUNT;
          end

        default: state <= HUNT;
      endcase
    end

  // A failed packet with a trusted header goes to its consumer for an error
  // answer, and the scan waits for it there.
  task automatic drop(input logic [2:0] cause, input logic answer);
    dropped    <= 1'b1;
    drop_cause <= cause;
    if (answer) begin
      packet_failed <= 1'b1;
      packet_valid  <= 1'b1;
      state         <= CHECK;
    end else begin
      state <= HUNT;
    end
  endtask

endmodule
