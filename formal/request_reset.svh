// Reset at the start of a request check

// Mark the first step
logic first;

initial_step u_first (
  .value (first)
);

// Hold rst_n low until a clock edge has taken it
// The core reset synchronizer holds rst_n low from power-up for at least three core_clk edges.
// Later resets are left free.
logic reset_done;

always_ff @(posedge clk) begin
  reset_done <= reset_done || !rst_n;
end

always_comb begin
  if (first) begin
    assume (!reset_done);
  end
  if (!reset_done) begin
    assume (!rst_n);
  end
end
