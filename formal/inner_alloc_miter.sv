// Inner allocator miter

module inner_alloc_miter
  import rtr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [NUM_XBAR-1:0]      req_valid,
  input  logic [NUM_XBAR-1:0][2:0] req_port,
  input  logic [NUM_XBAR-1:0][2:0] req_vc,
  input  logic [3:0]               slice_cr_valid,
  input  logic [3:0][2:0]          slice_cr_vc,
  input  logic                     net_cr_valid,
  input  logic [2:0]               net_cr_vc,
  input  logic [1:0]               z_release_valid,
  input  logic [1:0]               z_release_dateline,
  input  logic [4:0]               link_up,
  input  logic [NUM_PORTS-1:0]     down
);

  localparam int SELECT_BITS = NUM_XBAR * NUM_XBAR;
  localparam int HINT_BITS = NUM_PORTS * NUM_VCS;
  localparam int OUTPUT_BITS = NUM_XBAR + SELECT_BITS + NUM_XBAR + HINT_BITS + NUM_PORTS;

  logic [OUTPUT_BITS-1:0] original_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

  // Drive both copies from the same inputs
  inner_alloc original (
    .clk                (clk),
    .rst_n              (rst_n),
    .req_valid          (req_valid),
    .req_port           (req_port),
    .req_vc             (req_vc),
    .grant              (original_outputs[0 +: NUM_XBAR]),
    .select             (original_outputs[NUM_XBAR +: SELECT_BITS]),
    .load               (original_outputs[NUM_XBAR+SELECT_BITS +: NUM_XBAR]),
    .slice_cr_valid     (slice_cr_valid),
    .slice_cr_vc        (slice_cr_vc),
    .net_cr_valid       (net_cr_valid),
    .net_cr_vc          (net_cr_vc),
    .z_release_valid    (z_release_valid),
    .z_release_dateline (z_release_dateline),
    .link_up            (link_up),
    .down               (down),
    .credit_ok_hint     (original_outputs[2*NUM_XBAR+SELECT_BITS +: HINT_BITS]),
    .drop_event         (original_outputs[2*NUM_XBAR+SELECT_BITS+HINT_BITS +: NUM_PORTS])
  );

  inner_alloc_mutant mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .req_valid          (req_valid),
    .req_port           (req_port),
    .req_vc             (req_vc),
    .grant              (mutant_outputs[0 +: NUM_XBAR]),
    .select             (mutant_outputs[NUM_XBAR +: SELECT_BITS]),
    .load               (mutant_outputs[NUM_XBAR+SELECT_BITS +: NUM_XBAR]),
    .slice_cr_valid     (slice_cr_valid),
    .slice_cr_vc        (slice_cr_vc),
    .net_cr_valid       (net_cr_valid),
    .net_cr_vc          (net_cr_vc),
    .z_release_valid    (z_release_valid),
    .z_release_dateline (z_release_dateline),
    .link_up            (link_up),
    .down               (down),
    .credit_ok_hint     (mutant_outputs[2*NUM_XBAR+SELECT_BITS +: HINT_BITS]),
    .drop_event         (mutant_outputs[2*NUM_XBAR+SELECT_BITS+HINT_BITS +: NUM_PORTS])
  );

  // Mark the first step
  logic first;

  initial_step u_first (
    .value (first)
  );

  // Start in reset
  // The top drives rst_n from the core reset synchronizer, which is low from power-up
  // until at least three core_clk edges after core_rst_n is released.
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // Keep class-2 VC 4 off the network output
  // route_compute discards a class-2 arrival and never gives class 2 to a non-Z port, and
  // outer_route gives class 3 to every flit it sends inward, so no input of the top asks
  // for the network port on VC 4. The request checks in request_vc.sby prove this for the
  // network port, the outer stage and the slices.
  for (genvar i = 0; i < NUM_XBAR; i++) begin : g_input
    always_comb begin
      assume (!(req_valid[i] && req_port[i] == PORT_NET && req_vc[i] == 3'd4));
    end
  end

  // Start both copies in one power-up state and keep their state equal
  // The pairs are generated from the original module.
  `include "inner_alloc_pairs.svh"

  // Compare every output
  always_comb begin
    assert (original_outputs == mutant_outputs);
  end

  // Hold no VC 4 grant toward the network port after the first cycle
  always_comb begin
    if (!first) begin
      assert (!original.take_held[PORT_NET][4]);
    end
  end

endmodule
