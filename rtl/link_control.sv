// Link ready and acknowledge control

module link_control #(
  parameter int ACK_GUARD_CYCLES = 32
) (
  input  logic clk,
  input  logic rst_n,

  input  logic fatal,
  input  logic link_init,
  input  logic peer_ready,
  input  logic ack_received,

  output logic receiver_open,
  output logic flush,
  output logic send_ack,
  output logic link_up,
  output logic fatal_pending
);

  logic       ack_pending;
  logic       peer_sampled;
  logic       ack_seen;
  logic [5:0] ack_guard;
  logic       peer_ready_last;
  logic       peer_fell;

  // Close on a fatal error, a software request or a falling peer ready
  assign peer_fell = peer_ready_last & ~peer_ready;
  assign flush = fatal | link_init | peer_fell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiver_open <= 1'b0;
      ack_pending <= 1'b0;
      peer_sampled <= 1'b0;
      ack_seen <= 1'b0;
      ack_guard <= 6'(ACK_GUARD_CYCLES);
      fatal_pending <= 1'b0;
      peer_ready_last <= 1'b0;
    end else begin
      peer_ready_last <= peer_ready;

      // Start acking one cycle after reset, once the peer's ready has been sampled
      // The peer_ready register holds its reset value in the first cycle, which is not the peer's.
      peer_sampled <= 1'b1;

      // Latch a fatal error until software restarts the link
      if (fatal) begin
        fatal_pending <= 1'b1;
      end else if (link_init) begin
        fatal_pending <= 1'b0;
      end

      // Open once the peer has acknowledged the closed state
      // Acks that answer an earlier close can still be in flight for one link
      // round trip after the ready rose, so none counts until the guard has run
      // out after this close or after reset.
      if (flush) begin
        receiver_open <= 1'b0;
        ack_pending <= 1'b1;
        ack_seen <= 1'b0;
        ack_guard <= 6'(ACK_GUARD_CYCLES);
      end else begin
        if (ack_guard != 6'd0) begin
          ack_guard <= ack_guard - 6'd1;
        end
        if (!receiver_open) begin
          ack_seen <= ack_seen | (ack_received && (ack_guard == 6'd0));
          receiver_open <= ack_seen & ~fatal_pending;
        end
        if (!peer_sampled) begin
          ack_pending <= 1'b1;
        end
        if (receiver_open && peer_ready) begin
          ack_pending <= 1'b0;
        end
      end
    end
  end

  assign send_ack = ack_pending & ~peer_ready;
  assign link_up = receiver_open & peer_ready;

endmodule
