// Pulse synchronizer miter

module init_sync_miter (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_pulse,
  input  logic target_clk,
  input  logic target_async_rst_n,
  input  logic target_ignore
);

  logic target_rst_n;
  logic original_pulse;
  logic mutant_pulse;

  // Release the target reset as the top does for the Z receive domains
  // The top's synchronizer output is the receiver's rx_rst_n, which the re-init synchronizer
  // takes unchanged. Its ignore input is left free.
  rtr_reset_sync #(
    .STAGES (2)
  ) u_reset (
    .clk         (target_clk),
    .async_rst_n (target_async_rst_n),
    .sync_rst_n  (target_rst_n)
  );

  // Drive both copies from the same inputs
  pulse_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) original (
    .source_clk    (source_clk),
    .source_rst_n  (source_rst_n),
    .source_pulse  (source_pulse),
    .target_clk    (target_clk),
    .target_rst_n  (target_rst_n),
    .target_ignore (target_ignore),
    .target_pulse  (original_pulse)
  );

  pulse_sync_mutant #(
    .WIDTH  (1),
    .STAGES (2)
  ) mutant (
    .source_clk    (source_clk),
    .source_rst_n  (source_rst_n),
    .source_pulse  (source_pulse),
    .target_clk    (target_clk),
    .target_rst_n  (target_rst_n),
    .target_ignore (target_ignore),
    .target_pulse  (mutant_pulse)
  );

  // Mark the first step
  logic first;

  initial_step u_first (
    .value (first)
  );

  // Count the first target edges
  logic [1:0] edges;

  always_ff @(posedge target_clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  // Start both copies in one power-up state
  // The receive reset is asserted at power-up, as every domain's reset must be. Its synchronizer
  // then holds target_rst_n low over the first two target edges, and only the second edge can
  // show the inverted synchronizer output at the pulse. Later resets are left free.
  always_comb begin
    if (first) begin
      assume (edges == 2'd0);
`ifndef NO_POWER_UP_RESET
      assume (!target_async_rst_n);
`endif
      assume (original.toggle == mutant.toggle);
      assume (original.u_sync.stage[0] == mutant.u_sync.stage[0]);
      assume (original.u_sync.stage[1] == mutant.u_sync.stage[1]);
      assume (original.toggle_delay == mutant.toggle_delay);
      assume (original.toggle_last == mutant.toggle_last);
      assume (original.target_pulse == mutant.target_pulse);
    end
  end

  // Keep the shared state equal and the edge detector's registers inverted from their loads on
`ifndef NO_POWER_UP_RESET
  always_comb begin
    if (edges == 2'd0) begin
      assert (u_reset.stage == 2'b00);
    end
    if (edges == 2'd1) begin
      assert (!u_reset.stage[1]);
    end
  end
`endif

  always_comb begin
    assert (edges != 2'd3);
    assert (original.toggle == mutant.toggle);
    assert (original.u_sync.stage[0] == mutant.u_sync.stage[0]);
    assert (original.u_sync.stage[1] == mutant.u_sync.stage[1]);
    assert (original.toggle_delay == (mutant.toggle_delay ^ (edges != 2'd0)));
    assert (original.toggle_last == (mutant.toggle_last ^ (edges == 2'd2)));
  end

  // Compare the pulse
  always_comb begin
    assert (original_pulse == mutant_pulse);
  end

endmodule
