// Inner crossbar

module inner_xbar
  import rtr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [NUM_XBAR-1:0]                 in_valid,
  input  logic [NUM_XBAR-1:0][FLIT_BITS-1:0]  in_flit,
  input  logic [NUM_XBAR-1:0][2:0]            in_port,
  input  logic [NUM_XBAR-1:0][2:0]            in_vc,

  input  logic [NUM_XBAR-1:0][NUM_XBAR-1:0]   select,
  input  logic [NUM_XBAR-1:0]                 load,

  output logic [NUM_XBAR-1:0]                 out_valid,
  output logic [NUM_XBAR-1:0][FLIT_BITS-1:0]  out_flit,
  output logic                                z_direction,
  output logic [2:0]                          z_vc
);

  // Register each requesting flit
  // The grant comes too late in the request cycle to steer 256 bits per output, so the
  // flits and the grants are registered first and crossed in the next cycle.
  logic [NUM_XBAR-1:0][FLIT_BITS-1:0] held_flit;

  for (genvar i = 0; i < NUM_XBAR; i++) begin : g_input
    logic                 gated_clk;
    logic [FLIT_BITS-1:0] flit_q;

    rtr_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      flit_q <= in_flit[i];
    end

    assign held_flit[i] = flit_q;
  end

  // Register the grants
  logic [NUM_XBAR-1:0][NUM_XBAR-1:0] held_select;
  logic [NUM_XBAR-1:0]               held_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_load <= '0;
    end else begin
      held_load <= load;
    end
  end

  always_ff @(posedge clk) begin
    held_select <= select;
  end

  // Carry the direction and VC to the outer stage
  logic [NUM_XBAR-1:0]      outer_direction;
  logic [NUM_XBAR-1:0][2:0] outer_vc;
  logic [2:0]               crossed_vc;
  logic                     held_direction;
  logic [2:0]               held_vc;

  for (genvar i = 0; i < NUM_XBAR; i++) begin : g_outer
    assign outer_direction[i] = select[NUM_XBAR-1][i] & in_port[i][1];
    assign outer_vc[i] = {3{select[NUM_XBAR-1][i]}} & in_vc[i];
  end

  always_comb begin
    crossed_vc = '0;
    for (int i = 0; i < NUM_XBAR; i++) begin
      crossed_vc = crossed_vc | outer_vc[i];
    end
  end

  always_ff @(posedge clk) begin
    held_direction <= |outer_direction;
    held_vc <= crossed_vc;
  end

  // Select one held flit per output
  logic [NUM_XBAR-1:0][FLIT_BITS-1:0] crossed_flit;

  for (genvar o = 0; o < NUM_XBAR; o++) begin : g_mux
    logic [NUM_XBAR-1:0][FLIT_BITS-1:0] masked;

    for (genvar i = 0; i < NUM_XBAR; i++) begin : g_input
      assign masked[i] = {FLIT_BITS{held_select[o][i]}} & held_flit[i];
    end

    always_comb begin
      crossed_flit[o] = '0;
      for (int i = 0; i < NUM_XBAR; i++) begin
        crossed_flit[o] = crossed_flit[o] | masked[i];
      end
    end
  end

  // Register the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= held_load;
    end
  end

  // Register each output flit on a clock gated by its held load
  for (genvar o = 0; o < NUM_XBAR; o++) begin : g_output
    logic                 gated_clk;
    logic [FLIT_BITS-1:0] flit_q;

    rtr_clock_gate u_gate (
      .clk         (clk),
      .enable      (held_load[o]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      flit_q <= crossed_flit[o];
    end

    assign out_flit[o] = flit_q;

    if (o == NUM_XBAR - 1) begin : g_outer
      always_ff @(posedge gated_clk) begin
        z_direction <= held_direction;
        z_vc <= held_vc;
      end
    end
  end

endmodule
