// PHY stub with unknown receive words

// The project's PHY model needs the testbench's packages, so the reset check
// uses this stub. Its receive words stay X, the worst case for the Z receive
// logic before the link trains.
module rtr_phy (
  input  logic         rx_clk_p,
  input  logic         rx_clk_m,
  input  logic         tx_clk,
  output logic [127:0] rx_data_p,
  output logic [127:0] rx_data_m,
  input  logic [127:0] tx_data_p,
  input  logic [127:0] tx_data_m
);

  assign rx_data_p = 'x;
  assign rx_data_m = 'x;

endmodule
