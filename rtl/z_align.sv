// Z receive word alignment

module z_align (
  input  logic clk,
  input  logic rst_n,
  input  logic first_half_seen,
  input  logic unlock,
  output logic phase,
  output logic locked
);

  logic [1:0] train_count;

  // Slip one word while phase 0 holds no training first half
  always_ff @(posedge clk) begin
    if (!rst_n || unlock) begin
      phase <= 1'b0;
      locked <= 1'b0;
      train_count <= '0;
    end else if (locked) begin
      phase <= !phase;
    end else if (phase) begin
      phase <= 1'b0;
    end else if (first_half_seen) begin
      phase <= 1'b1;
      train_count <= train_count + 2'd1;
      if (train_count == 2'd3) begin
        locked <= 1'b1;
      end
    end else begin
      train_count <= '0;
    end
  end

endmodule
