// Event pulse synchronizer

module pulse_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_pulse,
  input  logic             target_clk,
  input  logic             target_rst_n,
  output logic [WIDTH-1:0] target_pulse
);

  logic [WIDTH-1:0] toggle;
  logic [WIDTH-1:0] toggle_seen;
  logic [WIDTH-1:0] toggle_last;
  logic             source_running;

  // Flip a toggle per event
  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      toggle <= '0;
    end else begin
      toggle <= toggle ^ source_pulse;
    end
  end

  // The source reset is carried beside the toggles. It falls at least one source cycle before a
  // toggle is cleared, so masking with it hides the flip that the reset itself causes.
  rtr_sync #(
    .STAGES (STAGES),
    .WIDTH  (WIDTH + 1)
  ) u_sync (
    .clk (target_clk),
    .d   ({source_rst_n, toggle}),
    .q   ({source_running, toggle_seen})
  );

  // Turn each flip into one pulse
  always_ff @(posedge target_clk) begin
    toggle_last <= toggle_seen;
    if (!target_rst_n || !source_running) begin
      target_pulse <= '0;
    end else begin
      target_pulse <= toggle_seen ^ toggle_last;
    end
  end

endmodule
