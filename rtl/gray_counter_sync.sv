// Gray counter synchronizer

module gray_counter_sync #(
  parameter int WIDTH = 7,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] count
);

  logic [WIDTH-1:0] gray_seen;
  logic [WIDTH-1:0] binary;

  rtr_sync #(
    .STAGES (STAGES),
    .WIDTH  (WIDTH)
  ) u_sync (
    .clk (clk),
    .d   (gray),
    .q   (gray_seen)
  );

  // Convert to binary
  always_comb begin
    binary[WIDTH-1] = gray_seen[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray_seen[i];
    end
  end

  // Register the count so that users start from a flop
  always_ff @(posedge clk) begin
    count <= binary;
  end

endmodule
