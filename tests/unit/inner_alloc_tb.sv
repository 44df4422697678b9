// Inner allocator unit test

`timescale 1ns / 1ps

module inner_alloc_tb;
  import rtr_pkg::*;

  localparam int CYCLES = 200000;
  localparam int PHASE_CYCLES = 700;

  logic clk;
  logic rst_n;

  logic [NUM_XBAR-1:0]               req_valid;
  logic [NUM_XBAR-1:0][2:0]          req_port;
  logic [NUM_XBAR-1:0][2:0]          req_vc;
  logic [NUM_XBAR-1:0]               grant;
  logic [NUM_XBAR-1:0][NUM_XBAR-1:0] select;
  logic [NUM_XBAR-1:0]               load;
  logic [3:0]                        slice_cr_valid;
  logic [3:0][2:0]                   slice_cr_vc;
  logic                              net_cr_valid;
  logic [2:0]                        net_cr_vc;
  logic [1:0]                        z_release_valid;
  logic [1:0]                        z_release_dateline;
  logic [4:0]                        link_up;
  logic [NUM_PORTS-1:0]              down;
  logic [NUM_PORTS*NUM_VCS-1:0]      credit_ok_hint;
  logic [NUM_PORTS-1:0]              drop_event;

  inner_alloc dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .req_valid          (req_valid),
    .req_port           (req_port),
    .req_vc             (req_vc),
    .grant              (grant),
    .select             (select),
    .load               (load),
    .slice_cr_valid     (slice_cr_valid),
    .slice_cr_vc        (slice_cr_vc),
    .net_cr_valid       (net_cr_valid),
    .net_cr_vc          (net_cr_vc),
    .z_release_valid    (z_release_valid),
    .z_release_dateline (z_release_dateline),
    .link_up            (link_up),
    .down               (down),
    .credit_ok_hint     (credit_ok_hint),
    .drop_event         (drop_event)
  );

  // Reference state: the downstream buffers, and the allocator's view one cycle behind
  // A staging release counts in the cycle it arrives.
  int occupancy [5][NUM_VCS];
  int staging [2][2];
  int committed [5][NUM_VCS];
  int pending_take [5][NUM_VCS];
  int pending_give [5][NUM_VCS];
  int staging_committed [2][2];
  int staging_take [2][2];
  int waits [NUM_XBAR][NUM_XBAR];
  int order [NUM_XBAR][NUM_XBAR];
  int round_winner [NUM_XBAR];
  logic [NUM_PORTS*NUM_VCS-1:0] expected_hint;
  logic [NUM_PORTS-1:0] expected_drop;
  logic [NUM_XBAR-1:0] granted_last;

  int errors;
  int grants;
  int drops;
  int pool_full_cycles;
  int staging_full_cycles;
  int max_wait;
  int max_pool;
  int return_percent;

  always #0.5 clk = ~clk;

  function automatic int target_output(input logic [2:0] port);
    if (port <= 3'd4) begin
      return int'(port);
    end
    if (port == 3'd5 || port == 3'd6) begin
      return 5;
    end
    return -1;
  endfunction

  function automatic int pool_used_of(input int o, input logic view);
    int used;
    int count;
    used = 0;
    for (int v = 0; v < NUM_VCS; v++) begin
      count = view ? committed[o][v] : occupancy[o][v];
      if (count > PRIVATE_SLOTS) begin
        used += count - PRIVATE_SLOTS;
      end
    end
    return used;
  endfunction

  // Credit check written from the admission rule, on the true buffer state or on the
  // allocator's view (counters plus the grants of the last cycle)
  function automatic logic model_credit_ok(input int port, input int vc, input logic view);
    logic [NUM_VCS*8-1:0] packed_occupancy;
    int released;
    if (port <= 4) begin
      if (!link_up[port]) begin
        return 1'b0;
      end
      for (int v = 0; v < NUM_VCS; v++) begin
        packed_occupancy[v*8 +: 8] = 8'(view ? committed[port][v] + pending_take[port][v] : occupancy[port][v]);
      end
      return pool_admit(packed_occupancy, vc);
    end
    if (vc != 4 && vc != 5) begin
      return 1'b0;
    end

    // The outer stage signals a release in the cycle after the flit left its staging slot
    released = (z_release_valid[port-5] && z_release_dateline[port-5] == 1'(vc - 4)) ? 1 : 0;
    if (view) begin
      return staging_committed[port-5][vc-4] + staging_take[port-5][vc-4] - released < STAGING_SLOTS;
    end
    return staging[port-5][vc-4] - released < STAGING_SLOTS;
  endfunction

  function automatic logic model_eligible(input int i, input logic view);
    if (!req_valid[i] || target_output(req_port[i]) < 0) begin
      return 1'b0;
    end
    return down[req_port[i]] || model_credit_ok(int'(req_port[i]), int'(req_vc[i]), view);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // Drive requests, credits, link state and down bits
  task automatic drive(input int cycle);
    for (int i = 0; i < NUM_XBAR; i++) begin
      if (!req_valid[i] || granted_last[i] || ($urandom_range(99) < 3)) begin
        req_valid[i] = $urandom_range(99) < 75;
        case ($urandom_range(9))
          0, 1: req_port[i] = 3'(5 + $urandom_range(1));
          2: req_port[i] = 3'($urandom_range(7));
          default: req_port[i] = 3'($urandom_range(4));
        endcase
        if (req_port[i] >= 3'd5 && $urandom_range(49) != 0) begin
          req_vc[i] = 3'(4 + $urandom_range(1));
        end else if ((cycle / PHASE_CYCLES) % 3 == 1) begin
          req_vc[i] = 3'($urandom_range(1));
        end else begin
          req_vc[i] = 3'($urandom_range(7));
        end
      end
    end

    for (int o = 0; o < 5; o++) begin
      if ($urandom_range(link_up[o] ? 2999 : 199) == 0) begin
        link_up[o] = !link_up[o];
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if ($urandom_range(down[p] ? 999 : 7999) == 0) begin
        down[p] = !down[p];
      end
    end

    for (int o = 0; o < 5; o++) begin
      logic valid;
      logic [2:0] vc;
      valid = 1'b0;
      vc = '0;
      if (link_up[o] && $urandom_range(99) < return_percent) begin
        int start;
        start = $urandom_range(NUM_VCS - 1);
        for (int k = 0; k < NUM_VCS; k++) begin
          if (!valid && occupancy[o][(start + k) % NUM_VCS] > 0) begin
            valid = 1'b1;
            vc = 3'((start + k) % NUM_VCS);
          end
        end
      end
      if (o < 4) begin
        slice_cr_valid[o] = valid;
        slice_cr_vc[o] = valid ? vc : 3'($urandom_range(7));
      end else begin
        net_cr_valid = valid;
        net_cr_vc = valid ? vc : 3'($urandom_range(7));
      end
    end
    for (int d = 0; d < 2; d++) begin
      int b;
      b = $urandom_range(1);
      if (staging[d][b] == 0) begin
        b = 1 - b;
      end
      z_release_valid[d] = staging[d][b] > 0 && $urandom_range(99) < return_percent;
      z_release_dateline[d] = 1'(b);
    end
  endtask

  // Check the grants of this cycle against the reference
  // Each output picks the request of the input it picked least recently, and grants it if it
  // has credit or its output is down.
  task automatic check_grants();
    for (int o = 0; o < NUM_XBAR; o++) begin
      int count;
      int winner;
      int expected;
      count = 0;
      winner = -1;
      round_winner[o] = -1;
      for (int k = 0; k < NUM_XBAR; k++) begin
        int i;
        i = order[o][k];
        if (round_winner[o] < 0 && req_valid[i] && target_output(req_port[i]) == o) begin
          round_winner[o] = i;
        end
      end
      expected = -1;
      if (round_winner[o] >= 0 && model_eligible(round_winner[o], 1'b1)) begin
        expected = round_winner[o];
      end
      for (int i = 0; i < NUM_XBAR; i++) begin
        if (select[o][i]) begin
          count++;
          winner = i;
          if (!req_valid[i] || target_output(req_port[i]) != o) begin
            fail($sformatf("output %0d selects input %0d without its request", o, i));
          end else if (!model_eligible(i, 1'b0)) begin
            fail($sformatf("output %0d grants input %0d port %0d vc %0d without credit", o, i, req_port[i], req_vc[i]));
          end else if (!model_eligible(i, 1'b1)) begin
            fail($sformatf("output %0d grants input %0d port %0d vc %0d beyond its own view", o, i, req_port[i], req_vc[i]));
          end
        end
      end
      if (count > 1) begin
        fail($sformatf("output %0d grants %0d inputs", o, count));
      end
      if (count <= 1 && winner != expected) begin
        fail($sformatf("output %0d grants input %0d, expected %0d (pick %0d)", o, winner, expected,
                       round_winner[o]));
      end
      if (winner >= 0) begin
        logic dropped;
        dropped = down[req_port[winner]];
        if (load[o] != !dropped) begin
          fail($sformatf("output %0d load %0b for port %0d down %0b", o, load[o], req_port[winner], dropped));
        end
      end else if (load[o]) begin
        fail($sformatf("output %0d loads without a grant", o));
      end

      // Count the grants each eligible input sees go elsewhere
      for (int i = 0; i < NUM_XBAR; i++) begin
        if (model_eligible(i, 1'b1) && target_output(req_port[i]) == o && winner != i) begin
          if (winner >= 0) begin
            waits[o][i]++;
            if (waits[o][i] > max_wait) begin
              max_wait = waits[o][i];
            end
            if (waits[o][i] > NUM_XBAR - 1) begin
              fail($sformatf("input %0d waited %0d grants at output %0d", i, waits[o][i], o));
            end
          end
        end else begin
          waits[o][i] = 0;
        end
      end
    end
    for (int i = 0; i < NUM_XBAR; i++) begin
      logic any;
      any = 1'b0;
      for (int o = 0; o < NUM_XBAR; o++) begin
        any = any || select[o][i];
      end
      if (grant[i] != any) begin
        fail($sformatf("input %0d grant %0b does not match the selects", i, grant[i]));
      end
    end
  endtask

  // Advance the reference by one clock edge
  task automatic update_model();
    expected_drop = '0;
    for (int o = 0; o < NUM_XBAR; o++) begin
      if (round_winner[o] >= 0) begin
        int place;
        place = 0;
        for (int k = 0; k < NUM_XBAR; k++) begin
          if (order[o][k] != round_winner[o]) begin
            order[o][place] = order[o][k];
            place++;
          end
        end
        order[o][NUM_XBAR-1] = round_winner[o];
      end
    end
    for (int p = 0; p < 5; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        expected_hint[p*NUM_VCS + v] = model_credit_ok(p, v, 1'b1);
      end
    end
    for (int p = 5; p < 7; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        expected_hint[p*NUM_VCS + v] = model_credit_ok(p, v, 1'b1);
      end
    end

    // Commit the changes held from the last cycle
    for (int o = 0; o < 5; o++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (pending_take[o][v] != 0 && pending_give[o][v] == 0) begin
          committed[o][v]++;
        end else if (pending_give[o][v] != 0 && pending_take[o][v] == 0 && committed[o][v] > 0) begin
          committed[o][v]--;
        end
        pending_take[o][v] = 0;
        pending_give[o][v] = 0;
      end
    end
    for (int d = 0; d < 2; d++) begin
      for (int b = 0; b < 2; b++) begin
        logic released;
        released = z_release_valid[d] && z_release_dateline[d] == 1'(b);
        if (staging_take[d][b] != 0 && !released) begin
          staging_committed[d][b]++;
        end else if (released && staging_take[d][b] == 0 && staging_committed[d][b] > 0) begin
          staging_committed[d][b]--;
        end
        staging_take[d][b] = 0;
      end
    end

    for (int i = 0; i < NUM_XBAR; i++) begin
      granted_last[i] = grant[i];
      if (grant[i]) begin
        int port;
        int vc;
        port = int'(req_port[i]);
        vc = int'(req_vc[i]);
        grants++;
        if (down[port]) begin
          expected_drop[port] = 1'b1;
          drops++;
        end else if (port <= 4) begin
          occupancy[port][vc]++;
          pending_take[port][vc] = 1;
        end else begin
          staging[port-5][vc-4]++;
          staging_take[port-5][vc-4] = 1;
        end
      end
    end

    for (int o = 0; o < 4; o++) begin
      if (slice_cr_valid[o]) begin
        occupancy[o][slice_cr_vc[o]]--;
        pending_give[o][slice_cr_vc[o]] = 1;
      end
    end
    if (net_cr_valid) begin
      occupancy[4][net_cr_vc]--;
      pending_give[4][net_cr_vc] = 1;
    end
    for (int d = 0; d < 2; d++) begin
      if (z_release_valid[d]) begin
        staging[d][z_release_dateline[d]]--;
      end
    end
    for (int o = 0; o < 5; o++) begin
      if (!link_up[o]) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          occupancy[o][v] = 0;
          committed[o][v] = 0;
          pending_take[o][v] = 0;
          pending_give[o][v] = 0;
        end
      end
    end
  endtask

  // Compare the registered state with the reference
  task automatic check_state();
    for (int o = 0; o < 5; o++) begin
      int total;
      int pool;
      total = 0;
      for (int v = 0; v < NUM_VCS; v++) begin
        total += occupancy[o][v];
        if (int'(dut.occupancy[o][v]) != committed[o][v]) begin
          fail($sformatf("output %0d vc %0d occupancy %0d, expected %0d", o, v, dut.occupancy[o][v], committed[o][v]));
        end
        if (int'(dut.take_held[o][v]) != pending_take[o][v]) begin
          fail($sformatf("output %0d vc %0d held take %0d, expected %0d", o, v, dut.take_held[o][v], pending_take[o][v]));
        end
      end
      if (int'(dut.pool_used[o]) != pool_used_of(o, 1'b1)) begin
        fail($sformatf("output %0d pool %0d, expected %0d", o, dut.pool_used[o], pool_used_of(o, 1'b1)));
      end
      pool = pool_used_of(o, 1'b0);
      if (total > BUFFER_SLOTS || pool > POOL_SLOTS) begin
        fail($sformatf("output %0d buffer overrun: %0d flits, pool %0d", o, total, pool));
      end
      if (pool == POOL_SLOTS) begin
        pool_full_cycles++;
      end
      if (pool > max_pool) begin
        max_pool = pool;
      end
    end
    for (int d = 0; d < 2; d++) begin
      for (int b = 0; b < 2; b++) begin
        if (int'(dut.staging_used[d][b]) != staging_committed[d][b]) begin
          fail($sformatf("staging %0d/%0d count %0d, expected %0d", d, b, dut.staging_used[d][b], staging_committed[d][b]));
        end
        if (staging[d][b] > STAGING_SLOTS) begin
          fail($sformatf("staging %0d/%0d overrun", d, b));
        end
        if (staging[d][b] == STAGING_SLOTS) begin
          staging_full_cycles++;
        end
      end
    end
    if (credit_ok_hint != expected_hint) begin
      fail($sformatf("hint %h, expected %h", credit_ok_hint, expected_hint));
    end
    if (drop_event != expected_drop) begin
      fail($sformatf("drop events %b, expected %b", drop_event, expected_drop));
    end
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    req_valid = '0;
    req_port = '0;
    req_vc = '0;
    slice_cr_valid = '0;
    slice_cr_vc = '0;
    net_cr_valid = 1'b0;
    net_cr_vc = '0;
    z_release_valid = '0;
    z_release_dateline = '0;
    link_up = '1;
    down = '0;
    granted_last = '0;
    expected_hint = '0;
    expected_drop = '0;
    errors = 0;
    grants = 0;
    drops = 0;
    pool_full_cycles = 0;
    staging_full_cycles = 0;
    max_wait = 0;
    max_pool = 0;
    return_percent = 50;
    for (int o = 0; o < 5; o++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        occupancy[o][v] = 0;
        committed[o][v] = 0;
        pending_take[o][v] = 0;
        pending_give[o][v] = 0;
      end
    end
    for (int d = 0; d < 2; d++) begin
      for (int b = 0; b < 2; b++) begin
        staging[d][b] = 0;
        staging_committed[d][b] = 0;
        staging_take[d][b] = 0;
      end
    end
    for (int o = 0; o < NUM_XBAR; o++) begin
      round_winner[o] = -1;
      for (int i = 0; i < NUM_XBAR; i++) begin
        order[o][i] = i;
        waits[o][i] = 0;
      end
    end

    $display("inner_alloc_tb: reset");
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      case ((cycle / PHASE_CYCLES) % 4)
        0: return_percent = 0;
        1: return_percent = 15;
        2: return_percent = 90;
        default: return_percent = 40;
      endcase
      drive(cycle);
      #0.3;
      check_grants();
      update_model();
      @(posedge clk);
      #0.1;
      check_state();
      if (cycle % 20000 == 0) begin
        $display("inner_alloc_tb: cycle %0d, grants %0d, drops %0d, errors %0d", cycle, grants, drops, errors);
      end
    end

    $display("inner_alloc_tb: %0d cycles, %0d grants, %0d dropped at down outputs", CYCLES, grants, drops);
    $display("inner_alloc_tb: pool full on %0d output-cycles (largest pool %0d), staging full on %0d slot-cycles, longest wait %0d grants",
             pool_full_cycles, max_pool, staging_full_cycles, max_wait);
    if (pool_full_cycles == 0 || staging_full_cycles == 0 || drops == 0) begin
      fail("stimulus never filled a pool, a staging slot pair or dropped at a down output");
    end
    if (errors == 0) begin
      $display("inner_alloc_tb: PASS");
    end else begin
      $display("inner_alloc_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
