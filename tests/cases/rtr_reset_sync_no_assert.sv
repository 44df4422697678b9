// Reset synchronizer without its clear

// Bad input for scripts/reset_xcheck.sh: the stages have no asynchronous
// clear, so they fill with ones from power-up and the domains behind them
// never see their reset. The check must report unknown outputs of rtr_top.
//   XCHECK_REPLACE=tests/cases/rtr_reset_sync_no_assert.sv scripts/reset_xcheck.sh rtr_top
module rtr_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic [STAGES-1:0] stage;

  // Shift ones in, ignoring the reset input
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], 1'b1};
  end

  assign sync_rst_n = stage[STAGES-1];

endmodule
