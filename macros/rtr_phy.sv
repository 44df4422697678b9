// PHY simulation model

`timescale 1ns/1ps

module rtr_phy (
  input  logic         rx_clk_p,
  input  logic         rx_clk_m,
  input  logic         tx_clk,
  output logic [127:0] rx_data_p,
  output logic [127:0] rx_data_m,
  input  logic [127:0] tx_data_p,
  input  logic [127:0] tx_data_m
);

  import rtr_phy_link_pkg::*;

  // Launch receive words
  always @(posedge rx_clk_p) begin
    if (rx_words_p.size() > 0) begin
      rx_data_p <= rx_words_p.pop_front();
    end else begin
      rx_data_p <= '0;
      rx_underruns_p++;
    end
  end

  always @(posedge rx_clk_m) begin
    if (rx_words_m.size() > 0) begin
      rx_data_m <= rx_words_m.pop_front();
    end else begin
      rx_data_m <= '0;
      rx_underruns_m++;
    end
  end

  // Sample transmit words
  always @(posedge tx_clk) begin
    tx_words_p.push_back(tx_data_p);
    tx_words_m.push_back(tx_data_m);
    tx_edges++;
  end

endmodule
