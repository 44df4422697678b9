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
  input  logic             target_ignore,
  output logic [WIDTH-1:0] target_pulse
);

  logic [WIDTH-1:0] toggle;
  logic [WIDTH-1:0] toggle_seen;
  logic [WIDTH-1:0] toggle_delay;
  logic [WIDTH-1:0] toggle_last;

  // Flip a toggle per event
  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      toggle <= '0;
    end else begin
      toggle <= toggle ^ source_pulse;
    end
  end

  rtr_sync #(
    .STAGES (STAGES),
    .WIDTH  (WIDTH)
  ) u_sync (
    .clk (target_clk),
    .d   (toggle),
    .q   (toggle_seen)
  );

  // Turn each flip into one pulse, ignoring the flips that a source reset causes
  // target_ignore must rise in the target no later than a toggle cleared by the source reset,
  // through a synchronizer of the same length, and stay high for more than two cycles after it.
  // The extra register lets that toggle arrive one cycle early without passing the mask.
  always_ff @(posedge target_clk) begin
    toggle_delay <= toggle_seen;
    toggle_last <= toggle_delay;
    if (!target_rst_n || target_ignore) begin
      target_pulse <= '0;
    end else begin
      target_pulse <= toggle_delay ^ toggle_last;
    end
  end

endmodule
