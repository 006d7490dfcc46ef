// Row transfer request from proc to the SDRAM port, four-phase handshake.
//
// The proc side raises request_level with a held payload, and the SDRAM side
// turns it into port_req and answers with ack_level once port_done has been
// seen. Every level is a plain register, so nothing is kept in a toggle's
// parity, and each side can recover from the other's reset without a shared
// counter.
module base_request_crossing #(
  parameter int PAYLOAD = 21
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [PAYLOAD-1:0] payload,
  output logic               ready,
  output logic               pending,
  output logic               done,
  output logic               failed,
  output logic               partner_reset,

  input  logic               sdram_clk,
  input  logic               sdram_rst,
  output logic               port_req,
  output logic [PAYLOAD-1:0] port_payload,
  input  logic               port_done
);

  // Proc side
  logic               request_level;
  logic [PAYLOAD-1:0] request_payload;
  logic               waiting;
  logic               busy_seen, ack_seen, fresh_seen;

  // SDRAM side
  typedef enum logic [1:0] {
    S_WAIT_LOW,
    S_IDLE,
    S_BUSY,
    S_ACK
  } sdram_state_t;

  sdram_state_t       sdram_state;
  logic               busy_level, ack_level, fresh_level;
  logic               request_seen;

  // Levels into proc
  cdc_sync #(.WIDTH(3), .RESET_VALUE(3'b111)) sync_to_proc (
    .clk (clk),
    .rst (rst),
    .d   ({busy_level, ack_level, fresh_level}),
    .q   ({busy_seen, ack_seen, fresh_seen})
  );

  // A new request waits until all three levels read low, because they are
  // synchronized separately and one may lag the others by a clock.
  assign ready         = !waiting && !busy_seen && !ack_seen && !fresh_seen;
  assign pending       = waiting;
  assign partner_reset = fresh_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request_level <= 1'b0;
      waiting       <= 1'b0;
      done          <= 1'b0;
      failed        <= 1'b0;
    end else begin
      done   <= 1'b0;
      failed <= 1'b0;

      if (!waiting) begin
        if (start && ready) begin
          request_level <= 1'b1;
          waiting       <= 1'b1;
        end
      end else if (fresh_seen) begin
        request_level <= 1'b0;
        waiting       <= 1'b0;
        failed        <= 1'b1;
      end else if (ack_seen) begin
        request_level <= 1'b0;
        waiting       <= 1'b0;
        done          <= 1'b1;
      end
    end

  // The payload has no reset, so it stays steady while a proc reset drops
  // request_level under an SDRAM side that is still capturing it.
  always_ff @(posedge clk)
    if (!waiting && start && ready) request_payload <= payload;

  // Request and payload into the SDRAM clock
  // The payload changes only with a rising request and is held until the
  // handshake ends, so each bit may be synchronized on its own. The request
  // takes one stage more, which makes every payload bit settled by the time
  // the request is seen.
  logic [PAYLOAD-1:0] payload_seen;

  cdc_sync #(.WIDTH(1), .STAGES(3)) sync_to_sdram (
    .clk (sdram_clk),
    .rst (sdram_rst),
    .d   (request_level),
    .q   (request_seen)
  );

  cdc_sync #(.WIDTH(PAYLOAD), .STAGES(2)) sync_payload (
    .clk (sdram_clk),
    .rst (sdram_rst),
    .d   (request_payload),
    .q   (payload_seen)
  );

  // After its own reset the SDRAM side waits for the request to read low, so
  // it acts only on a request raised after the reset.
  always_ff @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst) begin
      sdram_state <= S_WAIT_LOW;
      port_req    <= 1'b0;
      busy_level  <= 1'b1;
      ack_level   <= 1'b0;
      fresh_level <= 1'b1;
    end else begin
      case (sdram_state)
        S_WAIT_LOW:
          if (!request_seen) begin
            sdram_state <= S_IDLE;
            busy_level  <= 1'b0;
            fresh_level <= 1'b0;
          end

        S_IDLE:
          if (request_seen) begin
            sdram_state <= S_BUSY;
            port_req    <= 1'b1;
            busy_level  <= 1'b1;
          end

        // A transfer the controller has started is always finished, even
        // when proc drops the request under its own reset, because the port
        // must hold port_req until port_done.
        S_BUSY:
          if (port_done) begin
            sdram_state <= S_ACK;
            port_req    <= 1'b0;
            ack_level   <= 1'b1;
          end

        S_ACK:
          if (!request_seen) begin
            sdram_state <= S_IDLE;
            busy_level  <= 1'b0;
            ack_level   <= 1'b0;
          end

        default: sdram_state <= S_WAIT_LOW;
      endcase
    end

  // Payload held for the port
  logic [PAYLOAD-1:0] held_payload;

  always_ff @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst)                                   held_payload <= '0;
    else if (sdram_state == S_IDLE && request_seen) held_payload <= payload_seen;

  assign port_payload = held_payload;

endmodule
