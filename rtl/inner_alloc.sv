// Inner crossbar allocator

module inner_alloc
  import rtr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [NUM_XBAR-1:0]                req_valid,
  input  logic [NUM_XBAR-1:0][2:0]           req_port,
  input  logic [NUM_XBAR-1:0][2:0]           req_vc,
  output logic [NUM_XBAR-1:0]                grant,

  output logic [NUM_XBAR-1:0][NUM_XBAR-1:0]  select,
  output logic [NUM_XBAR-1:0]                load,

  input  logic [3:0]                         slice_cr_valid,
  input  logic [3:0][2:0]                    slice_cr_vc,
  input  logic                               net_cr_valid,
  input  logic [2:0]                         net_cr_vc,
  input  logic [1:0]                         z_release_valid,
  input  logic [1:0]                         z_release_dateline,

  input  logic [4:0]                         link_up,
  input  logic [NUM_PORTS-1:0]               down,

  output logic [NUM_PORTS*NUM_VCS-1:0]       credit_ok_hint,
  output logic [NUM_PORTS-1:0]               drop_event
);

  localparam int INNER_OUTPUTS = 5;
  localparam int Z_OUTPUT = 5;
  localparam int PAIRS = NUM_XBAR * (NUM_XBAR - 1) / 2;

  // Credit state
  // Grants and credit returns of one cycle are held in the take and give registers and
  // reach the counters one cycle later, so nothing behind the grant is arithmetic. The
  // admission check adds the held take to the counters and ignores the held give, which
  // can only refuse a flit early.
  logic [INNER_OUTPUTS-1:0][NUM_VCS-1:0][6:0] occupancy;
  logic [INNER_OUTPUTS-1:0][6:0]              pool_used;
  logic [INNER_OUTPUTS-1:0][NUM_VCS-1:0]      take_held;
  logic [INNER_OUTPUTS-1:0][NUM_VCS-1:0]      give_held;
  logic [INNER_OUTPUTS-1:0][NUM_VCS-1:0]      below_private;
  logic [INNER_OUTPUTS-1:0][NUM_VCS-1:0]      below_private_less_one;
  logic [INNER_OUTPUTS-1:0]                   pool_free;
  logic [INNER_OUTPUTS-1:0]                   pool_free_less_one;
  logic [1:0][1:0][1:0]                       staging_used;
  logic [1:0][1:0]                            staging_take_held;
  logic [1:0][1:0][1:0]                       staging_next;

  logic [INNER_OUTPUTS-1:0][NUM_VCS-1:0]      inner_ok;
  logic [1:0][1:0]                            staging_ok;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]          admit;
  logic [NUM_XBAR-1:0]                        open;

  logic [NUM_XBAR-1:0][NUM_XBAR-1:0]          requested;
  logic [NUM_XBAR-1:0][NUM_XBAR-1:0]          eligible;
  logic [NUM_XBAR-1:0][NUM_XBAR-1:0]          winner;
  logic [NUM_XBAR-1:0][NUM_XBAR-1:0]          keep;
  logic [NUM_XBAR-1:0][PAIRS-1:0]             lower_first;

  logic [NUM_XBAR-1:0]                        z_direction;
  logic [NUM_XBAR-1:0]                        z_dateline;
  logic [NUM_XBAR-1:0][NUM_VCS-1:0]           vc_onehot;

  // Check credit from the counters plus the held grant
  for (genvar o = 0; o < INNER_OUTPUTS; o++) begin : g_inner_ok
    logic pool_grows;

    assign pool_grows = |(take_held[o] & ~below_private[o]);

    for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
      assign inner_ok[o][v] = (take_held[o][v] ? below_private_less_one[o][v] : below_private[o][v])
                              || (pool_grows ? pool_free_less_one[o] : pool_free[o]);
    end
  end

  // Open each output whose link is up or that is marked down
  // The link state leaves a slice late in the cycle, so it gates the arbiter's pick instead
  // of entering the credit check. An output with its link down grants nothing either way.
  for (genvar o = 0; o < INNER_OUTPUTS; o++) begin : g_open
    assign open[o] = link_up[o] || down[o];
  end

  assign open[Z_OUTPUT] = 1'b1;

  // Check staging slots, counting a release in the cycle it arrives
  // The release comes from a register in the outer stage after the flit has left, and taking
  // it at once closes the staging loop in four cycles, which two slots cover at the Z rate.
  for (genvar d = 0; d < 2; d++) begin : g_staging_ok
    for (genvar b = 0; b < 2; b++) begin : g_vc
      logic release_now;

      assign release_now = z_release_valid[d] && (z_release_dateline[d] == 1'(b));

      always_comb begin
        staging_next[d][b] = staging_used[d][b];
        if (staging_take_held[d][b] && !release_now) begin
          staging_next[d][b] = staging_used[d][b] + 2'd1;
        end else if (release_now && !staging_take_held[d][b] && staging_used[d][b] != 2'd0) begin
          staging_next[d][b] = staging_used[d][b] - 2'd1;
        end
      end

      assign staging_ok[d][b] = staging_next[d][b] < 2'(STAGING_SLOTS);
    end
  end

  // Admit each port and VC, or any VC of a down port
  for (genvar o = 0; o < INNER_OUTPUTS; o++) begin : g_admit_inner
    assign admit[o] = inner_ok[o] | {NUM_VCS{down[o]}};
  end

  for (genvar d = 0; d < 2; d++) begin : g_admit_z
    assign admit[PORT_ZP+d] = {2'b00, staging_ok[d], 4'b0000} | {NUM_VCS{down[PORT_ZP+d]}};
  end

  // Decode requests and check them against every port in parallel
  // The port and VC arrive late from the slices, so each input is checked against all
  // seven ports at once and the port decode only picks among the results.
  for (genvar i = 0; i < NUM_XBAR; i++) begin : g_request
    logic [NUM_PORTS-1:0] port_onehot;
    logic [NUM_PORTS-1:0] port_ok;

    for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
      assign vc_onehot[i][v] = req_vc[i] == 3'(v);
    end

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      assign port_onehot[p] = req_valid[i] && (req_port[i] == 3'(p));
      assign port_ok[p] = |(vc_onehot[i] & admit[p]);
    end

    for (genvar o = 0; o < INNER_OUTPUTS; o++) begin : g_inner
      assign requested[o][i] = port_onehot[o];
      assign eligible[o][i] = port_onehot[o] && port_ok[o];
      assign keep[o][i] = !down[o];
    end

    assign requested[Z_OUTPUT][i] = port_onehot[PORT_ZP] || port_onehot[PORT_ZM];
    assign eligible[Z_OUTPUT][i] = (port_onehot[PORT_ZP] && port_ok[PORT_ZP])
                                   || (port_onehot[PORT_ZM] && port_ok[PORT_ZM]);
    assign z_direction[i] = req_port[i][1];
    assign z_dateline[i] = req_vc[i][0];
    assign keep[Z_OUTPUT][i] = z_direction[i] ? !down[PORT_ZM] : !down[PORT_ZP];
  end

  // Number each pair of inputs a < b
  function automatic int pair_of(input int a, input int b);
    return a * (2 * NUM_XBAR - a - 1) / 2 + b - a - 1;
  endfunction

  // Pick one request per output, the input picked least recently first
  // The pick runs on the requests alone and the credit check is applied to the winner, because
  // the VC arrives too late to pass through both. A winner without credit is not granted and
  // still goes to the back of the order, so that a request on another VC of that output is not
  // starved. The order is kept per pair of inputs, and an input keeps its place while it does not
  // request, so a request that lapses for a cycle after a denial still moves up with each pick
  // ahead of it. The inputs ahead of each input are read from registers alone.
  for (genvar o = 0; o < NUM_XBAR; o++) begin : g_arbiter
    for (genvar i = 0; i < NUM_XBAR; i++) begin : g_input
      logic [NUM_XBAR-1:0] ahead;

      for (genvar j = 0; j < NUM_XBAR; j++) begin : g_other
        if (j < i) begin : g_lower
          assign ahead[j] = lower_first[o][pair_of(j, i)];
        end else if (j > i) begin : g_higher
          assign ahead[j] = !lower_first[o][pair_of(i, j)];
        end else begin : g_self
          assign ahead[j] = 1'b0;
        end
      end

      assign winner[o][i] = requested[o][i] && !(|(requested[o] & ahead));
      assign select[o][i] = open[o] && winner[o][i] && eligible[o][i];
    end

    assign load[o] = |(select[o] & keep[o]);

    // Move the winner behind every other input, granted or not
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lower_first[o] <= '1;
      end else begin
        for (int a = 0; a < NUM_XBAR; a++) begin
          for (int b = a + 1; b < NUM_XBAR; b++) begin
            if (winner[o][a]) begin
              lower_first[o][pair_of(a, b)] <= 1'b0;
            end else if (winner[o][b]) begin
              lower_first[o][pair_of(a, b)] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Combine grants
  for (genvar i = 0; i < NUM_XBAR; i++) begin : g_grant
    logic [NUM_XBAR-1:0] column;

    for (genvar o = 0; o < NUM_XBAR; o++) begin : g_output
      assign column[o] = select[o][i];
    end

    assign grant[i] = |column;
  end

  // Count occupancy of the downstream buffers
  for (genvar o = 0; o < INNER_OUTPUTS; o++) begin : g_inner_credit
    logic                    return_valid;
    logic [2:0]              return_vc;
    logic [NUM_VCS-1:0]      take;
    logic [NUM_VCS-1:0]      give;
    logic [NUM_VCS-1:0][6:0] occupancy_next;
    logic [6:0]              pool_next;
    logic                    pool_up;
    logic                    pool_down;

    if (o < 4) begin : g_slice
      assign return_valid = slice_cr_valid[o];
      assign return_vc = slice_cr_vc[o];
    end else begin : g_net
      assign return_valid = net_cr_valid;
      assign return_vc = net_cr_vc;
    end

    // Hold this cycle's grant and credit return
    for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
      logic [NUM_XBAR-1:0] hits;

      for (genvar i = 0; i < NUM_XBAR; i++) begin : g_input
        assign hits[i] = select[o][i] && vc_onehot[i][v];
      end

      assign take[v] = (|hits) && !down[o];
      assign give[v] = return_valid && (return_vc == 3'(v));
    end

    // Apply the held changes to the counters
    always_comb begin
      pool_up = 1'b0;
      pool_down = 1'b0;
      for (int v = 0; v < NUM_VCS; v++) begin
        occupancy_next[v] = occupancy[o][v];
        if (take_held[o][v] && !give_held[o][v]) begin
          occupancy_next[v] = occupancy[o][v] + 7'd1;
          pool_up = pool_up || !below_private[o][v];
        end else if (give_held[o][v] && !take_held[o][v] && occupancy[o][v] != 7'd0) begin
          occupancy_next[v] = occupancy[o][v] - 7'd1;
          pool_down = pool_down || (occupancy[o][v] > 7'(PRIVATE_SLOTS));
        end
      end
      pool_next = pool_used[o];
      if (pool_up && !pool_down) begin
        pool_next = pool_used[o] + 7'd1;
      end else if (pool_down && !pool_up) begin
        pool_next = pool_used[o] - 7'd1;
      end
    end

    // Hold at zero while the link is not up
    always_ff @(posedge clk) begin
      if (!rst_n || !link_up[o]) begin
        take_held[o] <= '0;
        give_held[o] <= '0;
        occupancy[o] <= '0;
        pool_used[o] <= '0;
        below_private[o] <= '1;
        below_private_less_one[o] <= '1;
        pool_free[o] <= 1'b1;
        pool_free_less_one[o] <= 1'b1;
      end else begin
        take_held[o] <= take;
        give_held[o] <= give;
        occupancy[o] <= occupancy_next;
        pool_used[o] <= pool_next;
        for (int v = 0; v < NUM_VCS; v++) begin
          below_private[o][v] <= occupancy_next[v] < 7'(PRIVATE_SLOTS);
          below_private_less_one[o][v] <= occupancy_next[v] < 7'(PRIVATE_SLOTS - 1);
        end
        pool_free[o] <= pool_next < 7'(POOL_SLOTS);
        pool_free_less_one[o] <= pool_next < 7'(POOL_SLOTS - 1);
      end
    end
  end

  // Count staging slots per Z direction and class-2 VC
  for (genvar d = 0; d < 2; d++) begin : g_staging
    for (genvar b = 0; b < 2; b++) begin : g_vc
      logic take;

      always_comb begin
        take = 1'b0;
        for (int i = 0; i < NUM_XBAR; i++) begin
          take = take || (select[Z_OUTPUT][i] && (z_direction[i] == 1'(d)) && (z_dateline[i] == 1'(b)));
        end
        take = take && !down[PORT_ZP + d];
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          staging_take_held[d][b] <= 1'b0;
          staging_used[d][b] <= '0;
        end else begin
          staging_take_held[d][b] <= take;
          staging_used[d][b] <= staging_next[d][b];
        end
      end
    end
  end

  // Register the credit hint and the drop events
  logic [NUM_PORTS*NUM_VCS-1:0] credit_ok_now;
  logic [NUM_PORTS-1:0]         drop_now;

  for (genvar o = 0; o < INNER_OUTPUTS; o++) begin : g_inner_hint
    assign credit_ok_now[o*NUM_VCS +: NUM_VCS] = inner_ok[o] & {NUM_VCS{link_up[o]}};
    assign drop_now[o] = (|select[o]) && down[o];
  end

  for (genvar d = 0; d < 2; d++) begin : g_z_hint
    assign credit_ok_now[(PORT_ZP+d)*NUM_VCS +: NUM_VCS] = {2'b00, staging_ok[d], 4'b0000};
    assign drop_now[PORT_ZP+d] = |(select[Z_OUTPUT] & ~keep[Z_OUTPUT] & (d == 0 ? ~z_direction : z_direction));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ok_hint <= '0;
      drop_event <= '0;
    end else begin
      credit_ok_hint <= credit_ok_now;
      drop_event <= drop_now;
    end
  end

endmodule
