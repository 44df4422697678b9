// Z receiver miter

module z_rx_miter
  import rtr_pkg::*;
(
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [127:0] phy_rx_data,
  input  logic         core_link_init,
  input  logic         core_grant,
  input  logic         core_pop_granted,
  input  logic         core_pop_denied,
  input  logic         core_head_switch,
  input  logic         tx_quiet,
  input  logic         tx_busy
);

  localparam int OUTPUT_BITS = 2 + 3 + FLIT_BITS + 1 + 2 + 4 + 14 + 1 + 2 + 1;

  logic [OUTPUT_BITS-1:0] original_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

  // Drive both copies from the same inputs
  z_rx original (
    .rx_clk               (rx_clk),
    .rx_rst_n             (rx_rst_n),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .phy_rx_data          (phy_rx_data),
    .core_link_init       (core_link_init),
    .core_receive_open    (original_outputs[0]),
    .core_link_up         (original_outputs[1]),
    .core_head_new        (original_outputs[2]),
    .core_head_vc         (original_outputs[3]),
    .core_head_crc_ok     (original_outputs[4]),
    .core_head_flit       (original_outputs[5 +: FLIT_BITS]),
    .core_other_nonempty  (original_outputs[FLIT_BITS+5]),
    .core_grant           (core_grant),
    .core_pop_granted     (core_pop_granted),
    .core_pop_denied      (core_pop_denied),
    .core_head_switch     (core_head_switch),
    .core_credit_return   (original_outputs[FLIT_BITS+6 +: 2]),
    .core_event_corrected (original_outputs[FLIT_BITS+8]),
    .core_event_fatal     (original_outputs[FLIT_BITS+9]),
    .core_event_flushed   (original_outputs[FLIT_BITS+10]),
    .core_event_discard   (original_outputs[FLIT_BITS+11]),
    .core_freed_gray      (original_outputs[FLIT_BITS+12 +: 14]),
    .core_send_quiet      (original_outputs[FLIT_BITS+26]),
    .rx_open              (original_outputs[FLIT_BITS+27]),
    .rx_peer_ready        (original_outputs[FLIT_BITS+28]),
    .core_link_fatal      (original_outputs[FLIT_BITS+29]),
    .tx_quiet             (tx_quiet),
    .tx_busy              (tx_busy)
  );

  z_rx_mutant mutant (
    .rx_clk               (rx_clk),
    .rx_rst_n             (rx_rst_n),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .phy_rx_data          (phy_rx_data),
    .core_link_init       (core_link_init),
    .core_receive_open    (mutant_outputs[0]),
    .core_link_up         (mutant_outputs[1]),
    .core_head_new        (mutant_outputs[2]),
    .core_head_vc         (mutant_outputs[3]),
    .core_head_crc_ok     (mutant_outputs[4]),
    .core_head_flit       (mutant_outputs[5 +: FLIT_BITS]),
    .core_other_nonempty  (mutant_outputs[FLIT_BITS+5]),
    .core_grant           (core_grant),
    .core_pop_granted     (core_pop_granted),
    .core_pop_denied      (core_pop_denied),
    .core_head_switch     (core_head_switch),
    .core_credit_return   (mutant_outputs[FLIT_BITS+6 +: 2]),
    .core_event_corrected (mutant_outputs[FLIT_BITS+8]),
    .core_event_fatal     (mutant_outputs[FLIT_BITS+9]),
    .core_event_flushed   (mutant_outputs[FLIT_BITS+10]),
    .core_event_discard   (mutant_outputs[FLIT_BITS+11]),
    .core_freed_gray      (mutant_outputs[FLIT_BITS+12 +: 14]),
    .core_send_quiet      (mutant_outputs[FLIT_BITS+26]),
    .rx_open              (mutant_outputs[FLIT_BITS+27]),
    .rx_peer_ready        (mutant_outputs[FLIT_BITS+28]),
    .core_link_fatal      (mutant_outputs[FLIT_BITS+29]),
    .tx_quiet             (tx_quiet),
    .tx_busy              (tx_busy)
  );

  // Mark the first step
  logic first;

  initial_step u_first (
    .value (first)
  );

  // Start both copies in one power-up state and keep their state equal
  // The pairs are generated from the original module. The mutated flop is only assumed
  // equal at the start, and the check below covers it.
  `include "z_rx_pairs.svh"

  // Tie the read data of the two copies' macros
  // The macros are cut. Their read data are assumed equal, and their ports are asserted
  // equal below. The read is registered, so ports that matched in every earlier cycle
  // give equal contents and equal read data.
  always_comb begin
    assume (original.u_buffer_0.rdata == mutant.u_buffer_0.rdata);
    assume (original.u_buffer_1.rdata == mutant.u_buffer_1.rdata);
    assume (original.u_buffer_2.rdata == mutant.u_buffer_2.rdata);
    assume (original.u_buffer_3.rdata == mutant.u_buffer_3.rdata);
  end

  // Compare the macro ports, addresses and data only where they are used
  always_comb begin
    assert (original.u_buffer_0.wen == mutant.u_buffer_0.wen);
    assert (original.u_buffer_1.wen == mutant.u_buffer_1.wen);
    assert (original.u_buffer_2.wen == mutant.u_buffer_2.wen);
    assert (original.u_buffer_3.wen == mutant.u_buffer_3.wen);
    assert (original.u_buffer_0.ren == mutant.u_buffer_0.ren);
    assert (original.u_buffer_1.ren == mutant.u_buffer_1.ren);
    assert (original.u_buffer_2.ren == mutant.u_buffer_2.ren);
    assert (original.u_buffer_3.ren == mutant.u_buffer_3.ren);
    if (original.u_buffer_0.wen) begin
      assert ({original.u_buffer_0.waddr, original.u_buffer_0.wdata} == {mutant.u_buffer_0.waddr, mutant.u_buffer_0.wdata});
    end
    if (original.u_buffer_1.wen) begin
      assert ({original.u_buffer_1.waddr, original.u_buffer_1.wdata} == {mutant.u_buffer_1.waddr, mutant.u_buffer_1.wdata});
    end
    if (original.u_buffer_2.wen) begin
      assert ({original.u_buffer_2.waddr, original.u_buffer_2.wdata} == {mutant.u_buffer_2.waddr, mutant.u_buffer_2.wdata});
    end
    if (original.u_buffer_3.wen) begin
      assert ({original.u_buffer_3.waddr, original.u_buffer_3.wdata} == {mutant.u_buffer_3.waddr, mutant.u_buffer_3.wdata});
    end
    if (original.u_buffer_0.ren) begin
      assert (original.u_buffer_0.raddr == mutant.u_buffer_0.raddr);
    end
    if (original.u_buffer_1.ren) begin
      assert (original.u_buffer_1.raddr == mutant.u_buffer_1.raddr);
    end
    if (original.u_buffer_2.ren) begin
      assert (original.u_buffer_2.raddr == mutant.u_buffer_2.raddr);
    end
    if (original.u_buffer_3.ren) begin
      assert (original.u_buffer_3.raddr == mutant.u_buffer_3.raddr);
    end
  end

  // Compare every output
  always_comb begin
    assert (original_outputs == mutant_outputs);
  end

  // Keep the held control correction equal while a second half may be written
  always_comb begin
    if (original.second_pending) begin
      assert (original.control_flip == mutant.control_flip);
    end
  end

endmodule
