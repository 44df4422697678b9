// Network port request check

module net_port_requests
  import rtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [FLIT_BITS-1:0] in_flit,
  input  logic                 peer_ready,
  input  logic                 credit_in_valid,
  input  logic [2:0]           credit_in_vc,
  input  logic                 cfg_wr_en,
  input  logic [7:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  input  logic                 cfg_link_init,
  input  logic                 xbar_grant,
  input  logic                 xbar_out_valid,
  input  logic [FLIT_BITS-1:0] xbar_out_flit
);

  localparam int QUEUE_SLOTS = NET_FIFO_SLOTS - 1;

  logic       req_valid;
  logic [2:0] req_port;
  logic [2:0] req_vc;

  net_port dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_flit          (in_flit),
    .peer_ready       (peer_ready),
    .ready            (),
    .out_valid        (),
    .out_flit         (),
    .credit_out_valid (),
    .credit_out_vc    (),
    .credit_in_valid  (credit_in_valid),
    .credit_in_vc     (credit_in_vc),
    .cfg_wr_en        (cfg_wr_en),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_link_init    (cfg_link_init),
    .cfg_event        (),
    .xbar_req_valid   (req_valid),
    .xbar_req_port    (req_port),
    .xbar_req_vc      (req_vc),
    .xbar_req_flit    (),
    .xbar_grant       (xbar_grant),
    .xbar_out_valid   (xbar_out_valid),
    .xbar_out_flit    (xbar_out_flit),
    .xbar_cr_valid    (),
    .xbar_cr_vc       (),
    .xbar_link_up     ()
  );

  // Start in reset
  `include "request_reset.svh"

  // Run in the functional mode
  // Scan shift opens every clock gate, and the design is reset before it carries traffic again.
  always_comb begin
    assume (!scan_en);
  end

  // Test a route for the network port on VC 4
  function automatic logic net_vc4(input logic [2:0] port, input logic [2:0] vc);
    return port == PORT_NET && vc == 3'd4;
  endfunction

  // Check the routed arrival
  always_comb begin
    if (reset_done && !dut.discard) begin
      assert (!net_vc4(dut.out_port, dut.out_vc));
    end
  end

  // Check the queue pointers
  always_comb begin
    if (reset_done) begin
      assert (dut.queue_count <= 3'(QUEUE_SLOTS));
      assert (dut.read_pointer < 3'(QUEUE_SLOTS));
      assert (dut.write_pointer == 3'((4'(dut.read_pointer) + 4'(dut.queue_count)) % QUEUE_SLOTS));
    end
  end

  // Check every occupied queue slot
  for (genvar s = 0; s < QUEUE_SLOTS; s++) begin : g_slot
    logic [2:0] offset;

    assign offset = 3'((4'(s) + 4'(QUEUE_SLOTS) - 4'(dut.read_pointer)) % QUEUE_SLOTS);

    always_comb begin
      if (reset_done && offset < dut.queue_count) begin
        assert (!net_vc4(dut.queue_route[s][5:3], dut.queue_route[s][2:0]));
      end
    end
  end

  // Keep VC 4 off the network port
  always_comb begin
    if (reset_done && req_valid) begin
      assert (!net_vc4(req_port, req_vc));
    end
  end

endmodule
