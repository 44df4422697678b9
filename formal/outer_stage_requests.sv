// Outer stage request check

module outer_stage_requests
  import rtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 cfg_wr_en,
  input  logic [7:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  input  logic [NUM_PORTS-1:0] link_down,
  input  logic [55:0]          xbar_credit_ok,
  input  logic                 xbar_grant,
  input  logic                 xbar_out_valid,
  input  logic [FLIT_BITS-1:0] xbar_out_flit,
  input  logic                 xbar_out_direction,
  input  logic [2:0]           xbar_out_vc,
  input  logic [1:0]           rx_receive_open,
  input  logic [1:0]           rx_link_up,
  input  logic [1:0]           rx_head_new,
  input  logic [1:0]           rx_head_vc,
  input  logic [1:0]           rx_head_crc_ok,
  input  logic [FLIT_BITS-1:0] zp_rx_head_flit,
  input  logic [FLIT_BITS-1:0] zm_rx_head_flit,
  input  logic [1:0]           rx_other_nonempty,
  input  logic [1:0][1:0]      rx_credit_return,
  input  logic [1:0]           rx_event,
  input  logic [1:0]           tx_write_ready
);

  logic       req_valid;
  logic [2:0] req_port;
  logic [2:0] req_vc;

  outer_stage dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .cfg_wr_en              (cfg_wr_en),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .link_down              (link_down),
    .xbar_credit_ok         (xbar_credit_ok),
    .xbar_req_valid         (req_valid),
    .xbar_req_port          (req_port),
    .xbar_req_vc            (req_vc),
    .xbar_req_flit          (),
    .xbar_grant             (xbar_grant),
    .xbar_out_valid         (xbar_out_valid),
    .xbar_out_flit          (xbar_out_flit),
    .xbar_out_direction     (xbar_out_direction),
    .xbar_out_vc            (xbar_out_vc),
    .stage_release_valid    (),
    .stage_release_dateline (),
    .zp_rx_receive_open     (rx_receive_open[0]),
    .zp_rx_link_up          (rx_link_up[0]),
    .zp_rx_head_new         (rx_head_new[0]),
    .zp_rx_head_vc          (rx_head_vc[0]),
    .zp_rx_head_crc_ok      (rx_head_crc_ok[0]),
    .zp_rx_head_flit        (zp_rx_head_flit),
    .zp_rx_other_nonempty   (rx_other_nonempty[0]),
    .zp_rx_pop_granted      (),
    .zp_rx_pop_denied       (),
    .zp_rx_head_switch      (),
    .zp_rx_credit_return    (rx_credit_return[0]),
    .zp_rx_event_corrected  (rx_event[0]),
    .zp_rx_event_fatal      (rx_event[0]),
    .zp_rx_event_flushed    (rx_event[0]),
    .zp_rx_event_discard    (rx_event[0]),
    .zm_rx_receive_open     (rx_receive_open[1]),
    .zm_rx_link_up          (rx_link_up[1]),
    .zm_rx_head_new         (rx_head_new[1]),
    .zm_rx_head_vc          (rx_head_vc[1]),
    .zm_rx_head_crc_ok      (rx_head_crc_ok[1]),
    .zm_rx_head_flit        (zm_rx_head_flit),
    .zm_rx_other_nonempty   (rx_other_nonempty[1]),
    .zm_rx_pop_granted      (),
    .zm_rx_pop_denied       (),
    .zm_rx_head_switch      (),
    .zm_rx_credit_return    (rx_credit_return[1]),
    .zm_rx_event_corrected  (rx_event[1]),
    .zm_rx_event_fatal      (rx_event[1]),
    .zm_rx_event_flushed    (rx_event[1]),
    .zm_rx_event_discard    (rx_event[1]),
    .zp_tx_write_valid      (),
    .zp_tx_write_flit       (),
    .zp_tx_write_ready      (tx_write_ready[0]),
    .zp_tx_event_flushed    (rx_event[0]),
    .zm_tx_write_valid      (),
    .zm_tx_write_flit       (),
    .zm_tx_write_ready      (tx_write_ready[1]),
    .zm_tx_event_flushed    (rx_event[1]),
    .zp_event               (),
    .zm_event               ()
  );

  // Start in reset
  `include "request_reset.svh"

  // Check the held routes
  for (genvar d = 0; d < 2; d++) begin : g_receive
    always_comb begin
      if (reset_done && dut.route_valid[d] && dut.route_to_inner[d]) begin
        assert (dut.route_vc[d][2:1] == 2'd3);
      end
    end
  end

  // Keep VC 4 off the network port
  always_comb begin
    if (reset_done && req_valid) begin
      assert (!(req_port == PORT_NET && req_vc == 3'd4));
    end
  end

endmodule
