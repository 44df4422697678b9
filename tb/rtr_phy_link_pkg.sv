// PHY model link variables

`timescale 1ns/1ps

package rtr_phy_link_pkg;

  // Receive words, one taken per receive clock edge
  bit [127:0] rx_words_p [$];
  bit [127:0] rx_words_m [$];
  int rx_underruns_p = 0;
  int rx_underruns_m = 0;

  // Transmit words, one added per transmit clock edge
  bit [127:0] tx_words_p [$];
  bit [127:0] tx_words_m [$];
  longint tx_edges = 0;

endpackage
