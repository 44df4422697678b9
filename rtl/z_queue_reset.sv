// Two-clock queue reset handshake, one side

module z_queue_reset #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_request,
  input  logic peer_acknowledge,
  input  logic hold_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic clear,
  output logic idle,
  output logic open,
  output logic peer_reset
);

  // Bit 0 is the request sent to the peer, so it leaves a flop without logic
  typedef enum logic [1:0] {
    IDLE    = 2'b00,
    REQUEST = 2'b01,
    HOLD    = 2'b11,
    RELEASE = 2'b10
  } state_t;

  state_t     state;
  logic [1:0] peer_sync;
  logic       peer_request_seen;
  logic       peer_acknowledge_seen;
  logic       own_clear;
  logic       peer_clear;

  rtr_sync #(
    .STAGES (STAGES),
    .WIDTH  (2)
  ) u_sync (
    .clk (clk),
    .d   ({peer_acknowledge, peer_request}),
    .q   (peer_sync)
  );

  assign peer_request_seen = peer_sync[0];
  assign peer_acknowledge_seen = peer_sync[1];

  // Run our own reset request
  // A new reset always restarts at REQUEST. A stale acknowledge seen there is harmless: the
  // peer keeps its side closed while it acknowledges, and our pointer has not moved since the last clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= REQUEST;
    end else begin
      case (state)
        IDLE: state <= IDLE;
        REQUEST: begin
          if (peer_acknowledge_seen) begin
            state <= HOLD;
          end
        end
        HOLD: state <= RELEASE;
        RELEASE: begin
          if (!peer_acknowledge_seen) begin
            state <= IDLE;
          end
        end
        default: state <= REQUEST;
      endcase
    end
  end

  // Answer the peer's request, also while in reset, once the owner lets go
  always_ff @(posedge clk) begin
    acknowledge <= peer_request_seen && (acknowledge || !hold_acknowledge);
  end

  // Clear our pointers only while the peer is closed
  assign own_clear = (state == REQUEST) && peer_acknowledge_seen;
  assign peer_clear = peer_request_seen && !acknowledge && !hold_acknowledge;
  assign clear = own_clear || peer_clear;

  assign request = state[0];
  assign idle = state == IDLE;
  assign open = (state == IDLE) && !acknowledge && !peer_request_seen;
  assign peer_reset = peer_request_seen;

endmodule
